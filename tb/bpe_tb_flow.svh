// ============================================================================
// bpe_tb_flow.svh : resets, settings, plans and counters
// ============================================================================

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Nothing is judged before both resets have acted, because a netlist may
  // start in any state.
  task automatic power_on_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    wait_clk(24);
    rst_n = 1'b1;
    wait_clk(40);
    passthrough_on = 1;
    report_watch   = 1;
    symbol_watch   = 1;
  endtask

  // Low for exactly length cycles
  task automatic compute_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Low for exactly length hclk cycles
  task automatic fabric_reset(int length);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  function automatic void push_set(int index);
    set_record_t set;
    set = sets[index];
    ahb_list.push_back(ahb_word(1, ADDR_CTRL,         {30'd0, set.head, set.enable}));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP,   {29'd0, set.beam_group}));
    ahb_list.push_back(ahb_word(1, ADDR_SCRAMBLE,     {15'd0, set.n_scid, set.n_id}));
    ahb_list.push_back(ahb_word(1, ADDR_CRB_OFFSET,   {20'd0, set.crb_offset}));
    ahb_list.push_back(ahb_word(1, ADDR_PRB_RANGE,    {7'd0, set.prb_count, 7'd0, set.prb_start}));
    ahb_list.push_back(ahb_word(1, ADDR_PORT_MASK,    {24'd0, set.port_mask}));
    ahb_list.push_back(ahb_word(1, ADDR_DMRS_LAST,    {28'd0, set.dmrs_last}));
    ahb_list.push_back(ahb_word(1, ADDR_SHIFTS,       {20'd0, set.shifts}));
    ahb_list.push_back(ahb_word(1, ADDR_WEST_TIMEOUT, {22'd0, set.west_timeout}));
  endfunction

  task automatic write_set(int index);
    ahb_list.delete();
    push_set(index);
    ahb_run();
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("write %0d of set %0d answered ERROR", i, index));
  endtask

  task automatic apply(bit expect_error = 0);
    bus_write(ADDR_APPLY, 32'd1, expect_error);
  endtask

  task automatic apply_set(int index);
    write_set(index);
    apply();
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  // Snapshot age bound
  task automatic wait_status();
    wait_clk(48);
    wait_hclk(4);
  endtask

  task automatic wait_not_pending(int limit, string what);
    logic [31:0] data;
    int          reads;
    reads = 0;
    data  = 32'd1;
    while (data[0] && reads < limit) begin
      bus_read(ADDR_APPLY, data);
      reads++;
    end
    check(!data[0], $sformatf("%0s: PENDING still set after %0d reads", what, reads));
  endtask

  task automatic wait_pending(int limit, string what);
    logic [31:0] data;
    int          reads;
    reads = 0;
    data  = 32'd0;
    while (!data[0] && reads < limit) begin
      bus_read(ADDR_APPLY, data);
      reads++;
    end
    check(data[0], $sformatf("%0s: PENDING not set after %0d reads", what, reads));
  endtask

  // ==========================================================================
  // Plans
  // ==========================================================================

  function automatic symbol_record_t plan_symbol(int plan, int index);
    return symbols[plan_first[plan] + index];
  endfunction

  function automatic int plan_symbols(int plan);
    return int'(plans[plan].symbols);
  endfunction

  // Symbols first to last of a plan
  task automatic queue_symbols(int plan, int first, int last, output int first_id, output int dmrs_id);
    int id;
    first_id = -1;
    dmrs_id  = -1;
    for (int i = first; i <= last; i++) begin
      id = queue_symbol(plan_symbol(plan, i));
      if (first_id < 0)
        first_id = id;
      if (plan_symbol(plan, i).dmrs)
        dmrs_id = id;
    end
  endtask

  task automatic queue_plan(int plan, output int first_id, output int dmrs_id);
    queue_symbols(plan, 0, plan_symbols(plan) - 1, first_id, dmrs_id);
  endtask

  // Returns at the last DMRS sample
  task automatic run_plan(int plan, output int last_sample);
    int first_id;
    int dmrs_id;
    queue_plan(plan, first_id, dmrs_id);
    last_sample = -1;
    if (dmrs_id >= 0) begin
      wait_symbol_end(dmrs_id);
      last_sample = count_tag[dmrs_id];
    end else begin
      wait_stream_idle();
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  int expect_unmerged  = 0;
  int expect_timeout   = 0;
  int expect_duplicate = 0;
  int expect_late      = 0;

  function automatic void clear_report_errors();
    expect_unmerged  = 0;
    expect_timeout   = 0;
    expect_duplicate = 0;
    expect_late      = 0;
  endfunction

  function automatic string errors_text(logic [31:0] errors0, logic [31:0] errors1);
    return $sformatf("SHORT %0d EXTRA %0d UNPAIRED %0d SKIPPED %0d CUT %0d MASK_REJECT %0d", errors0[7:0],
                     errors0[15:8], errors0[23:16], errors0[31:24], errors1[7:0], errors1[15:8]);
  endfunction

  // Stream events against the model
  task automatic check_errors(int plan);
    logic [31:0] errors0;
    logic [31:0] errors1;
    wait_status();
    bus_read(ADDR_ERRORS0, errors0);
    bus_read(ADDR_ERRORS1, errors1);
    checks++;
    if (errors0 != plans[plan].errors0 || errors1 != plans[plan].errors1)
      fail($sformatf("counters after plan %0d: expected %0s, read %0s", plan,
                     errors_text(plans[plan].errors0, plans[plan].errors1), errors_text(errors0, errors1)));
  endtask

  task automatic check_report_errors(string what);
    logic [31:0] data;
    logic [31:0] expected;
    wait_status();
    bus_read(ADDR_REPORT_ERRORS, data);
    expected = {expect_late[7:0], expect_duplicate[7:0], expect_timeout[7:0], expect_unmerged[7:0]};
    check(data == expected, $sformatf("%0s: REPORT_ERRORS expected UNMERGED %0d TIMEOUT %0d DUPLICATE %0d LATE %0d, read %0d %0d %0d %0d",
                                      what, expected[7:0], expected[15:8], expected[23:16], expected[31:24],
                                      data[7:0], data[15:8], data[23:16], data[31:24]));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    wait_clk(200);
    check_stray();
    passthrough_figure();
    if (list_ready_worst >= 0)
      $display("FIGURE list_ready_cycles %0d", list_ready_worst);
    if (merge_worst >= 0)
      $display("FIGURE merge_cycles %0d", merge_worst);
    $display("RESULT %0s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
