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

  // BEAMS and the SRAM count come from ID. The whole word must still match
  // the block named at build time, so a wrong ID fails every run.
  task automatic read_identity();
    logic [31:0] identity;
    logic [31:0] expected;

    expected = block_identity(DUT_NAME);
    check(expected != '0, $sformatf("no ID is known for the block %0s", DUT_NAME));
    bus_read(ADDR_ID, identity);
    check(identity == expected, $sformatf("ID reads 0x%08h, block %0s has 0x%08h", identity, DUT_NAME, expected));
    beams = int'(identity[7:0]);
    srams = int'(identity[15:8]);
    if (beams < 4 || beams > 8) begin
      fail($sformatf("ID gives %0d beams, outside 4 to 8", beams));
      beams = expected != '0 ? int'(expected[7:0]) : 8;
    end
    check(srams == sram_count(beams), $sformatf("ID gives %0d SRAMs for %0d beams, not %0d", srams, beams,
                                                sram_count(beams)));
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

  localparam int SET_REGISTERS = 9;

  // Registers of a set in write order
  function automatic void set_words(int index, output logic [11:0] address [SET_REGISTERS],
                                    output logic [31:0] word [SET_REGISTERS]);
    set_record_t set;
    set     = sets[index];
    address = '{ADDR_CTRL, ADDR_BEAM_GROUP, ADDR_SCRAMBLE, ADDR_CRB_OFFSET, ADDR_PRB_RANGE, ADDR_PORT_MASK,
                ADDR_DMRS_LAST, ADDR_SHIFTS, ADDR_WEST_TIMEOUT};
    word    = '{{30'd0, set.head, set.enable},
                {29'd0, set.beam_group},
                {15'd0, set.n_scid, set.n_id},
                {20'd0, set.crb_offset},
                {7'd0, set.prb_count, 7'd0, set.prb_start},
                {24'd0, set.port_mask},
                {28'd0, set.dmrs_last},
                {20'd0, set.shifts},
                {22'd0, set.west_timeout}};
  endfunction

  function automatic void push_set(int index);
    logic [11:0] address [SET_REGISTERS];
    logic [31:0] word    [SET_REGISTERS];
    set_words(index, address, word);
    for (int i = 0; i < SET_REGISTERS; i++)
      ahb_list.push_back(ahb_word(1, address[i], word[i]));
  endfunction

  task automatic write_set(int index);
    ahb_list.delete();
    push_set(index);
    ahb_run();
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("write %0d of set %0d answered ERROR", i, index));
  endtask

  // Only the registers whose words differ from the previous set
  task automatic write_changes(int previous, int index);
    logic [11:0] address     [SET_REGISTERS];
    logic [31:0] word        [SET_REGISTERS];
    logic [11:0] old_address [SET_REGISTERS];
    logic [31:0] old_word    [SET_REGISTERS];
    set_words(previous, old_address, old_word);
    set_words(index, address, word);
    ahb_list.delete();
    for (int i = 0; i < SET_REGISTERS; i++)
      if (word[i] != old_word[i])
        ahb_list.push_back(ahb_word(1, address[i], word[i]));
    check(ahb_list.size() > 0, $sformatf("sets %0d and %0d are equal", previous, index));
    ahb_run();
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("write %0d of the changes to set %0d answered ERROR", i, index));
  endtask

  // Every setting against the set
  task automatic expect_set(int index, string what);
    logic [11:0] address [SET_REGISTERS];
    logic [31:0] word    [SET_REGISTERS];
    set_words(index, address, word);
    ahb_list.delete();
    for (int i = 0; i < SET_REGISTERS; i++)
      ahb_list.push_back(ahb_word(0, address[i]));
    ahb_run();
    for (int i = 0; i < SET_REGISTERS; i++)
      check(!ahb_error[i] && ahb_data[i] == word[i], $sformatf("%0s: 0x%03h reads 0x%08h, set %0d holds 0x%08h", what,
                                                               address[i], ahb_data[i], index, word[i]));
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
