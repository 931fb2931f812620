// ============================================================================
// bpe_tb_inject.svh : port mask check at the take, by fault injection
// ============================================================================

  // A fault injection top reads these and forces the mask onto the holding
  // set. Without that top no mask is forced, so this run fails on purpose.
  logic       inject_request = 1'b0;
  logic [7:0] inject_mask    = 8'd0;

  // Take of a forced mask and the handshake behind it
  task automatic forced_take(int plan, logic [7:0] mask, string what);
    bus_expect(ADDR_APPLY, 32'h3, '1, $sformatf("%0s: PENDING and HELD before the take", what));
    inject_mask    = mask;
    inject_request = 1'b1;
    wait_hclk(2);

    head_plan(plan);
    wait_not_pending(40, what);
    bus_expect(ADDR_APPLY, 32'h2, '1, $sformatf("%0s: APPLY after the take", what));
    bus_expect(ADDR_STATUS, 32'h5, 32'h7, $sformatf("%0s: STATUS after the take", what));

    inject_request = 1'b0;
    wait_hclk(2);
  endtask

  // Rejected take at a slot start without DMRS
  task automatic forced_reject(int plan, logic [7:0] mask);
    int last_sample;
    apply();
    inject_mask    = mask;
    inject_request = 1'b1;
    wait_hclk(2);

    run_plan(plan, last_sample);
    wait_not_pending(40, $sformatf("reject of plan %0d", plan));
    check_errors(plan);

    inject_request = 1'b0;
    wait_hclk(2);
  endtask

  // ==========================================================================
  // inject: masks of eight and seven ports forced at the take, and the
  // counter of rejects up to its limit
  // ==========================================================================

  task automatic test_inject();
    string name;

    if (!$value$plusargs("inject_case=%s", name))
      name = "inject";
    load_case(name);
    check(sets.size() == 4 && plans.size() == 260, $sformatf("case file %0s does not hold 4 sets and 260 plans",
                                                               name));

    apply_set(0);
    head_plan(0);

    // Rejected, and the old set stays
    write_set(1);
    apply();
    forced_take(1, sets[2].port_mask, "eight ports");

    // Taken, and kept after the release
    apply();
    forced_take(2, sets[3].port_mask, "seven ports");
    head_plan(3);

    // MASK_REJECT up to its limit, and the set in force after that
    for (int plan = 4; plan < 259; plan++)
      forced_reject(plan, sets[2].port_mask);
    head_plan(259);
    check_report_errors("inject");
  endtask
