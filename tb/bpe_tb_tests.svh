// ============================================================================
// bpe_tb_tests.svh : test runs
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int ready_after(int last_sample);
    return last_sample + (list_ready_latency >= 0 ? list_ready_latency : 128);
  endfunction

  function automatic int later(int first, int second);
    return first > second ? first : second;
  endfunction

  function automatic symbol_record_t data_symbol(logic [7:0] slot, int samples);
    symbol_record_t symbol;
    symbol          = '0;
    symbol.kind     = RECORD_SYMBOL;
    symbol.slot     = slot;
    symbol.samples  = samples[12:0];
    symbol.seed     = 16'd77;
    symbol.prb_high = 9'd272;
    return symbol;
  endfunction

  // No word of a slot
  task automatic expect_no_words(logic [7:0] slot, int last_cycle, string what);
    wait_until(last_cycle);
    for (int i = 0; i < seen_words.size(); i++)
      if (!seen_claimed[i] && seen_words[i].slot == slot) begin
        seen_claimed[i] = 1'b1;
        fail($sformatf("%0s: unexpected word for slot %0d port %0d at cycle %0d", what, slot, seen_words[i].port,
                       seen_words[i].tag));
      end
  endtask

  // STATUS after an own list
  task automatic check_list_status(int plan);
    logic [31:0] status;
    bus_read(ADDR_STATUS, status);
    check(status[0] && status[16] && status[15:8] == plan_slot(plan),
          $sformatf("STATUS 0x%08h after the list of slot %0d", status, plan_slot(plan)));
  endtask

  // Slot of a head instance
  task automatic head_plan(int plan);
    int last_sample;
    int ready;
    run_plan(plan, last_sample);
    if (plans[plan].own_valid)
      expect_head(plan, last_sample, ready);
    else
      expect_no_words(plan_slot(plan), last_sample + 300, $sformatf("void plan %0d", plan));
    wait_stream_idle();
    check_errors(plan);
    if (plans[plan].own_valid)
      check_list_status(plan);
  endtask

  // Arrival -1 means never. A word up to R + T - 2 merges and one from
  // R + T + 2 is late; the cycles between have a free outcome and are not used.
  task automatic row_words(int plan, int ready, int timeout, int arrival [PORTS]);
    int leave [PORTS];
    row_words_leave(plan, ready, timeout, arrival, leave);
  endtask

  // The same, with the cycle in which each word left
  task automatic row_words_leave(int plan, int ready, int timeout, int arrival [PORTS], output int leave [PORTS]);
    int previous;
    int out_tag;
    int deadline;

    for (int port = 0; port < PORTS; port++)
      if (arrival[port] >= 0)
        send_west(arrival[port], port, plan_slot(plan), west_word(plan, port));

    previous = -1;
    for (int port = 0; port < PORTS; port++) begin
      deadline = later(arrival[port], ready + timeout) + 40;
      if (arrival[port] >= 0 && arrival[port] <= ready + timeout - 2) begin
        expect_word(plan_slot(plan), port, merged_word(plan, port), deadline,
                    $sformatf("row plan %0d", plan), out_tag);
        if (out_tag >= 0)
          check_merge_bound(plan, port, arrival[port], ready, previous, out_tag);
      end else begin
        expect_word(plan_slot(plan), port, own_word(plan, port), deadline, $sformatf("row plan %0d timeout", plan),
                    out_tag);
        if (out_tag >= 0) begin
          check(out_tag >= ready + timeout - 1,
                $sformatf("row plan %0d port %0d: own word alone in cycle %0d, before the timeout at %0d", plan,
                          port, out_tag, ready + timeout));
          check_merge_bound(plan, port, ready + timeout, ready, previous, out_tag);
        end
        expect_timeout++;
        if (arrival[port] >= 0)
          expect_late++;
      end
      if (out_tag >= 0)
        previous = out_tag;
      leave[port] = out_tag;
    end
  endtask

  // Head neighbour's words at R - 1 + p
  task automatic row_plan(int plan, int timeout);
    int last_sample;
    int arrival [PORTS];
    run_plan(plan, last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = ready_after(last_sample) - 1 + port;
    row_words(plan, ready_after(last_sample), timeout, arrival);
    wait_stream_idle();
    check_errors(plan);
    check_list_status(plan);
  endtask

  // Unmerged within 6 cycles
  task automatic expect_forward(int tag, int port, logic [7:0] slot, logic [123:0] list, string what);
    int out_tag;
    forward_word(tag, port, slot, list, what, out_tag);
  endtask

  task automatic forward_word(int tag, int port, logic [7:0] slot, logic [123:0] list, string what,
                              output int out_tag);
    expect_word(slot, port, list, tag + 6, what, out_tag);
    if (out_tag >= 0)
      check(out_tag - tag <= 6, $sformatf("%0s: unmerged word %0d cycles after its west word", what,
                                          out_tag - tag));
    expect_unmerged++;
  endtask

  task automatic forward_plan(int plan, int first, int ports, string what);
    for (int port = 0; port < ports; port++)
      send_west(first + 2 * port, port, plan_slot(plan), west_word(plan, port));
    for (int port = 0; port < ports; port++)
      expect_forward(first + 2 * port, port, plan_slot(plan), west_word(plan, port), what);
  endtask

  // ==========================================================================
  // workload: back-to-back full-band slots of two pairs in a row
  // ==========================================================================

  task automatic test_workload();
    int first_id [4];
    int dmrs_id  [4];
    int ready;
    int last_sample;
    int arrival [PORTS];

    load_case("workload");
    apply_set(0);
    wait_clk(100);

    for (int plan = 0; plan < 4; plan++)
      queue_plan(plan, first_id[plan], dmrs_id[plan]);

    // Row settings during the head slot
    wait_symbol_start(first_id[0] + 2);
    apply_set(1);

    wait_symbol_end(dmrs_id[0]);
    expect_head(0, count_tag[dmrs_id[0]], ready);

    for (int plan = 1; plan < 4; plan++) begin
      wait_symbol_end(dmrs_id[plan]);
      last_sample = count_tag[dmrs_id[plan]];
      for (int port = 0; port < PORTS; port++)
        arrival[port] = ready_after(last_sample) - 1 + port;
      row_words(plan, ready_after(last_sample), int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group),
                arrival);
    end

    wait_stream_idle();
    check_errors(3);
    check_report_errors("workload");

    check(symbol_cycles_high >= 0, "no DMRS symbol followed by another one at the east pins");
    check(symbol_cycles_low == symbol_cycles_high,
          $sformatf("DMRS symbols took %0d to %0d cycles", symbol_cycles_low, symbol_cycles_high));
    if (symbol_cycles_high >= 0)
      $display("FIGURE symbol_cycles %0d", symbol_cycles_high);
  endtask

  // ==========================================================================
  // head: words at R + 1 + p, west input ignored
  // ==========================================================================

  task automatic test_head();
    int first;
    load_case("head");
    apply_set(0);
    for (int plan = 0; plan < 4; plan++) begin
      if (plan == 2)
        apply_set(1);
      first = cycle + 40;
      for (int i = 0; i < plan_symbols(plan); i++)
        first += int'(plan_symbol(plan, i).samples);
      send_west_junk(first - 200, 120);
      head_plan(plan);
    end
    check_report_errors("head");
  endtask

  // ==========================================================================
  // west: early, late, missing, duplicate and late-after-timeout words
  // ==========================================================================

  task automatic test_west();
    int start;
    int last_sample;
    int ready;
    int timeout;
    int arrival [PORTS];
    int first_id;
    int dmrs_id;
    logic [123:0] list;

    load_case("west");
    apply_set(0);
    head_plan(0);
    apply_set(1);
    timeout = int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group);

    // Buffered, port 7 first
    run_plan(1, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = ready - 1 + (PORTS - 1 - port);
    row_words(1, ready, timeout, arrival);
    check_report_errors("buffered");

    // Late but before the timeout
    run_plan(2, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = ready + 20 + 3 * port;
    row_words(2, ready, timeout, arrival);
    check_report_errors("late");

    // Two ports missing
    run_plan(3, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = (port == 2 || port == 5) ? -1 : ready - 1 + port;
    row_words(3, ready, timeout, arrival);
    check_report_errors("missing");

    // Duplicates, sent and buffered
    run_plan(4, last_sample);
    ready = ready_after(last_sample);
    arrival = '{ready - 1, ready, ready + 1, ready + 30, ready + 3, ready + 4, ready + 5, ready + 6};
    send_west(ready + 12, 1, plan_slot(4), west_word(4, 1));
    send_west(ready + 8, 4, plan_slot(4), west_word(4, 4));
    expect_duplicate += 2;
    row_words(4, ready, timeout, arrival);
    check_report_errors("duplicate");

    // Port 6 after its timeout
    run_plan(5, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = port == 6 ? ready + timeout + 10 : ready - 1 + port;
    row_words(5, ready, timeout, arrival);
    check_report_errors("after timeout");

    // Void and unknown slots
    run_plan(6, last_sample);
    forward_plan(6, last_sample + 150, PORTS, "void slot");
    for (int port = 3; port < PORTS; port += 3) begin
      start = cycle + 20;
      list  = west_word(port - 2, port);
      send_west(start, port, 8'd200, list);
      expect_forward(start, port, 8'd200, list, "unknown slot");
    end
    wait_stream_idle();
    check_errors(6);
    check_report_errors("no own list");

    // Port 0 before the last sample
    queue_plan(7, first_id, dmrs_id);
    wait_symbol_start(dmrs_id);
    send_west(first_tag[dmrs_id] + 3000, 0, plan_slot(7), west_word(7, 0));
    expect_forward(first_tag[dmrs_id] + 3000, 0, plan_slot(7), west_word(7, 0), "early word");
    wait_symbol_end(dmrs_id);
    ready = ready_after(count_tag[dmrs_id]);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = port == 0 ? -1 : ready - 1 + port;
    row_words(7, ready, timeout, arrival);
    check_report_errors("early word");

    // Timeout of the east set's beam group
    apply_set(2);
    timeout = int'(sets[2].west_timeout) + 16 * int'(sets[2].beam_group);
    run_plan(8, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = port == 7 ? -1 : ready + 40 + port;
    row_words(8, ready, timeout, arrival);
    wait_stream_idle();
    check_errors(8);
    check_report_errors("beam group timeout");

    // Counter saturation
    start = cycle + 20;
    for (int i = 0; i < 250; i++) begin
      list = west_word(1 + i % 8, i % 8);
      send_west(start + 2 * i, i % 8, 8'd201, list);
    end
    for (int i = 0; i < 250; i++)
      expect_forward(start + 2 * i, i % 8, 8'd201, west_word(1 + i % 8, i % 8), "saturation");
    expect_unmerged = 255;
    check_report_errors("saturated");
  endtask

  // ==========================================================================
  // errors: stream events, voiding, illegal APPLY
  // ==========================================================================

  task automatic test_errors();
    int last_sample;

    load_case("errors");
    apply_set(0);
    for (int plan = 0; plan < 4; plan++)
      head_plan(plan);

    // Eight ports refused
    write_set(3);
    apply(1);
    bus_expect(ADDR_APPLY, 32'd2, 32'h3, "after a refused APPLY");

    apply_set(2);
    head_plan(4);
    apply_set(1);
    head_plan(5);
    head_plan(6);
    apply_set(0);
    head_plan(7);

    // ENABLE clear
    apply_set(4);
    run_plan(8, last_sample);
    forward_plan(8, last_sample + 150, 3, "ENABLE clear");
    wait_stream_idle();
    check_errors(8);
    check_report_errors("errors");
  endtask

  // ==========================================================================
  // ahb: register file, responses, fabric reset and APPLY races
  // ==========================================================================

  task automatic check_register_map();
    logic [11:0]   address [9];
    logic [31:0]   writable [9];
    logic [31:0]   reset_value [9];
    logic [31:0]   pattern [9];
    logic [31:0]   expected [9];
    logic [11:0]   read_only [5];
    logic [11:0]   target;
    int            ones [3];
    int            zeros [2];
    ahb_transfer_t idle;

    ones      = '{1, 3, 6};
    zeros     = '{8, 10};
    read_only = '{ADDR_STATUS, ADDR_ERRORS0, ADDR_ERRORS1, ADDR_REPORT_ERRORS, ADDR_ID};

    address     = '{ADDR_CTRL, ADDR_BEAM_GROUP, ADDR_SCRAMBLE, ADDR_CRB_OFFSET, ADDR_PRB_RANGE, ADDR_PORT_MASK,
                    ADDR_DMRS_LAST, ADDR_SHIFTS, ADDR_WEST_TIMEOUT};
    writable    = '{32'h3, 32'hF, 32'h1FFFF, 32'hFFF, 32'h01FF01FF, 32'hFF, 32'hF, 32'hF77, 32'h3FF};
    reset_value = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h01110000, 32'hF, 32'h3, 32'h854, 32'h40};

    for (int i = 0; i < 9; i++)
      bus_expect(address[i], reset_value[i], '1, "reset value");
    bus_expect(ADDR_APPLY, 32'h0, '1, "reset value");
    bus_expect(ADDR_STATUS, 32'h0, '1, "reset value");
    bus_expect(ADDR_ERRORS0, 32'h0, '1, "reset value");
    bus_expect(ADDR_ERRORS1, 32'h0, '1, "reset value");
    bus_expect(ADDR_REPORT_ERRORS, 32'h0, '1, "reset value");
    bus_expect(ADDR_ID, block_identity(DUT_NAME), '1, "identity");

    // Each value read back at once and after one and two idle cycles
    for (int i = 0; i < 9; i++) begin
      idle       = ahb_word(1, address[i], 32'h0);
      idle.trans = TRANS_IDLE;
      ahb_list.delete();
      ahb_list.push_back(ahb_word(1, address[i], 32'hFFFF_FFFF));
      ahb_list.push_back(ahb_word(0, address[i]));
      ahb_list.push_back(idle);
      ahb_list.push_back(ahb_word(0, address[i]));
      ahb_list.push_back(idle);
      ahb_list.push_back(idle);
      ahb_list.push_back(ahb_word(0, address[i]));
      ahb_list.push_back(ahb_word(1, address[i], 32'h0));
      ahb_list.push_back(ahb_word(0, address[i]));
      ahb_list.push_back(idle);
      ahb_list.push_back(ahb_word(0, address[i]));
      ahb_list.push_back(ahb_word(1, address[i], reset_value[i]));
      ahb_run();
      foreach (ahb_error[j])
        check(!ahb_error[j], $sformatf("register 0x%03h: transfer %0d answered ERROR", address[i], j));
      foreach (ones[j])
        check(ahb_data[ones[j]] == writable[i], $sformatf("register 0x%03h reads 0x%08h after all ones",
                                                          address[i], ahb_data[ones[j]]));
      foreach (zeros[j])
        check(ahb_data[zeros[j]] == 32'h0, $sformatf("register 0x%03h reads 0x%08h after zero", address[i],
                                                     ahb_data[zeros[j]]));
    end

    // Read-only registers
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_ERRORS0, 32'hFFFF_FFFF);
    bus_write(ADDR_ERRORS1, 32'hFFFF_FFFF);
    bus_write(ADDR_REPORT_ERRORS, 32'hFFFF_FFFF);
    bus_write(ADDR_ID, 32'h0);
    bus_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
    bus_expect(ADDR_ERRORS0, 32'h0, '1, "ERRORS0 after a write");
    bus_expect(ADDR_ERRORS1, 32'h0, '1, "ERRORS1 after a write");
    bus_expect(ADDR_REPORT_ERRORS, 32'h0, '1, "REPORT_ERRORS after a write");
    bus_expect(ADDR_ID, block_identity(DUT_NAME), '1, "ID after a write");

    // Each write leaves the other settings alone
    foreach (address[i])
      pattern[i] = 32'hA5A5_5A5A & writable[i];
    ahb_list.delete();
    foreach (address[i])
      ahb_list.push_back(ahb_word(1, address[i], pattern[i]));
    ahb_run();
    expected = pattern;
    for (int i = 0; i < 14; i++) begin
      target = i < 9 ? address[i] : read_only[i - 9];
      ahb_list.delete();
      ahb_list.push_back(ahb_word(1, target, i < 9 ? ~pattern[i] : 32'hFFFF_FFFF));
      foreach (address[j])
        ahb_list.push_back(ahb_word(0, address[j]));
      ahb_run();
      if (i < 9)
        expected[i] = ~pattern[i] & writable[i];
      foreach (address[j])
        check(!ahb_error[j + 1] && ahb_data[j + 1] == expected[j],
              $sformatf("register 0x%03h reads 0x%08h after a write to 0x%03h, expected 0x%08h", address[j],
                        ahb_data[j + 1], target, expected[j]));
    end
    ahb_list.delete();
    foreach (address[i])
      ahb_list.push_back(ahb_word(1, address[i], reset_value[i]));
    ahb_run();
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("reset value write %0d answered ERROR", i));
  endtask

  task automatic check_error_responses();
    logic [31:0]   data;
    ahb_transfer_t transfer;
    logic [11:0]   unmapped [5];

    unmapped = '{12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    bus_write(ADDR_CTRL, 32'h2);
    foreach (unmapped[i]) begin
      bus_read(unmapped[i], data, 1);
      bus_write(unmapped[i], 32'h1, 1);
    end

    // Misaligned and narrow accesses
    for (int offset = 1; offset < 4; offset++)
      bus_write(ADDR_CTRL + offset[11:0], 32'h1, 1);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      transfer      = ahb_word(1, ADDR_CTRL, 32'h1);
      transfer.size = size[2:0];
      ahb_list.delete();
      ahb_list.push_back(transfer);
      transfer.write = 1'b0;
      ahb_list.push_back(transfer);
      ahb_run();
      check(ahb_error[0] && ahb_error[1], $sformatf("size %0d not answered with ERROR", size));
    end
    bus_expect(ADDR_CTRL, 32'h2, '1, "CTRL after refused writes");

    // Transfer behind an ERROR
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, 12'h044, 32'h1));
    ahb_list.push_back(ahb_word(1, ADDR_CTRL, 32'h3));
    ahb_list.push_back(ahb_word(0, ADDR_CTRL));
    ahb_run();
    check(ahb_error[0] && !ahb_error[1] && !ahb_error[2], "ERROR then OKAY responses");
    check(ahb_data[2] == 32'h3, $sformatf("write behind an ERROR reads back 0x%08h", ahb_data[2]));
    bus_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_back_to_back();
    ahb_transfer_t transfer;
    logic [31:0]   expected [7];

    // Read after write
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_CRB_OFFSET, 32'h123));
    ahb_list.push_back(ahb_word(0, ADDR_CRB_OFFSET));
    ahb_list.push_back(ahb_word(1, ADDR_SCRAMBLE, 32'h1_ABCD));
    ahb_list.push_back(ahb_word(1, ADDR_WEST_TIMEOUT, 32'h155));
    ahb_list.push_back(ahb_word(0, ADDR_SCRAMBLE));
    ahb_list.push_back(ahb_word(0, ADDR_WEST_TIMEOUT));
    ahb_list.push_back(ahb_word(1, ADDR_CRB_OFFSET, 32'h0));
    ahb_list.push_back(ahb_word(0, ADDR_CRB_OFFSET));
    ahb_run();
    check(ahb_data[1] == 32'h123, $sformatf("read after write gives 0x%08h", ahb_data[1]));
    check(ahb_data[4] == 32'h1_ABCD, $sformatf("back-to-back SCRAMBLE gives 0x%08h", ahb_data[4]));
    check(ahb_data[5] == 32'h155, $sformatf("back-to-back WEST_TIMEOUT gives 0x%08h", ahb_data[5]));
    check(ahb_data[7] == 32'h0, $sformatf("read after write gives 0x%08h", ahb_data[7]));
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("back-to-back transfer %0d answered ERROR", i));

    // IDLE, BUSY and another subordinate's wait states
    ahb_list.delete();
    transfer       = ahb_word(1, ADDR_CTRL, 32'h3);
    transfer.trans = TRANS_IDLE;
    ahb_list.push_back(transfer);
    transfer.trans = TRANS_BUSY;
    ahb_list.push_back(transfer);
    transfer            = ahb_word(1, ADDR_CTRL, 32'h1);
    transfer.sel        = 1'b0;
    transfer.other_wait = 4'd3;
    ahb_list.push_back(transfer);
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'h2));
    transfer.write = 1'b0;
    ahb_list.push_back(transfer);
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_list.push_back(ahb_word(0, ADDR_CTRL));
    transfer            = ahb_word(1, ADDR_BEAM_GROUP, 32'h5);
    transfer.sel        = 1'b0;
    transfer.other_wait = 4'd2;
    ahb_list.push_back(transfer);
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_run();
    foreach (ahb_error[i])
      check(!ahb_error[i], $sformatf("IDLE, BUSY or wait-state transfer %0d answered ERROR", i));
    check(ahb_data[5] == 32'h2, $sformatf("BEAM_GROUP after wait states reads 0x%08h", ahb_data[5]));
    check(ahb_data[6] == 32'h0, $sformatf("CTRL after IDLE and BUSY writes reads 0x%08h", ahb_data[6]));
    check(ahb_data[8] == 32'h2, $sformatf("BEAM_GROUP after another subordinate's write reads 0x%08h", ahb_data[8]));
    bus_write(ADDR_BEAM_GROUP, 32'h0);
  endtask

  task automatic check_illegal_sets();
    logic [11:0] address [4];
    logic [31:0] value   [4];
    logic [31:0] restore [4];
    int          groups  [3];
    int          group;
    int          last_group;
    bit          refused;
    bit          held;

    address = '{ADDR_PORT_MASK, ADDR_PRB_RANGE, ADDR_PRB_RANGE, ADDR_CRB_OFFSET};
    value   = '{32'hFF, 32'h0000_0000, 32'h004A_00C8, 32'd2200};
    restore = '{32'h0F, 32'h0111_0000, 32'h0111_0000, 32'd0};
    for (int i = 0; i < 4; i++) begin
      bus_write(address[i], value[i]);
      apply(1);
      bus_expect(ADDR_APPLY, 32'h0, '1, $sformatf("PENDING and HELD after illegal set %0d", i));
      bus_write(address[i], restore[i]);
    end

    // Groups against BEAM_GROUP <= 32 / BEAMS - 1
    groups     = '{4, 7, 8};
    last_group = STREAM_BEAMS / beams - 1;
    held       = 0;
    foreach (groups[i]) begin
      group   = groups[i] % 16;
      refused = group > last_group;
      bus_write(ADDR_BEAM_GROUP, groups[i]);
      bus_expect(ADDR_BEAM_GROUP, group, '1, $sformatf("BEAM_GROUP after a write of %0d", groups[i]));
      apply(refused);
      if (!refused) begin
        void'(queue_symbol(data_symbol(8'(241 + i % 2), 64)));
        wait_not_pending(40, $sformatf("group %0d", group));
        held = 1;
      end
      bus_expect(ADDR_APPLY, {30'd0, held, 1'b0}, '1,
                 $sformatf("PENDING and HELD after an APPLY of group %0d at %0d beams", group, beams));
      bus_write(ADDR_BEAM_GROUP, 32'd0);
    end

    // Write in the data phase of APPLY
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_PORT_MASK, 32'hFF));
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    ahb_list.push_back(ahb_word(1, ADDR_PORT_MASK, 32'h7F));
    ahb_list.push_back(ahb_word(1, ADDR_PRB_RANGE, 32'h0001_0110));
    ahb_list.push_back(ahb_word(1, ADDR_CRB_OFFSET, 32'd2199));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, last_group));
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    ahb_list.push_back(ahb_word(0, ADDR_APPLY));
    ahb_run();
    check(!ahb_error[0] && ahb_error[1], "APPLY behind a write of eight ports not refused");
    for (int i = 2; i < 8; i++)
      check(!ahb_error[i], $sformatf("legal boundary set: transfer %0d answered ERROR", i));
    check(ahb_data[7][1:0] == 2'b11, $sformatf("APPLY reads 0x%08h after an accepted APPLY", ahb_data[7]));

    // Slot start to end the transfer
    void'(queue_symbol(data_symbol(8'd240, 64)));
    wait_not_pending(40, "boundary set");
    bus_expect(ADDR_APPLY, 32'h2, '1, "HELD after the transfer");
  endtask

  // First transfers after a fabric reset
  task automatic check_fabric_release();
    bus_write(ADDR_CTRL, 32'h3);

    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_WEST_TIMEOUT, 32'h2AA));
    ahb_list.push_back(ahb_word(0, ADDR_WEST_TIMEOUT));
    ahb_list.push_back(ahb_word(0, ADDR_CTRL));
    ahb_start_now = 1;
    ahb_run();
    check(!ahb_error[0] && ahb_data[1] == 32'h2AA,
          $sformatf("write in the first cycle after a fabric reset reads back 0x%08h", ahb_data[1]));
    check(ahb_data[2] == 32'h0, $sformatf("CTRL after a fabric reset reads 0x%08h", ahb_data[2]));

    bus_write(ADDR_CTRL, 32'h3);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_word(0, ADDR_CTRL));
    ahb_list.push_back(ahb_word(0, ADDR_WEST_TIMEOUT));
    ahb_start_now = 1;
    ahb_run();
    check(ahb_data[0] == 32'h0 && ahb_data[1] == 32'h40,
          $sformatf("reads in the first cycles after a fabric reset give 0x%08h and 0x%08h", ahb_data[0],
                    ahb_data[1]));
  endtask

  // All ports from one of two sets
  task automatic expect_either(int plan, int other, int last_sample, string what, output int chosen);
    bit           found;
    report_word_t word;
    int           tag;

    chosen = -1;
    take_word(plan_slot(plan), 0, last_sample + 160, found, word);
    if (!found) begin
      fail($sformatf("%0s: no word for slot %0d", what, plan_slot(plan)));
      return;
    end
    if (word.list == merged_word(plan, 0))
      chosen = plan;
    else if (word.list == merged_word(other, 0))
      chosen = other;
    else
      fail($sformatf("%0s: port 0 gives%0s, from neither set", what, list_text(word.list)));
    if (chosen < 0)
      chosen = plan;
    for (int port = 1; port < PORTS; port++)
      expect_word(plan_slot(plan), port, merged_word(chosen, port), int'(word.tag) + 20, what, tag);
  endtask

  // Second APPLY or fabric reset in each cycle of a transfer
  task automatic check_apply_races();
    int first_id;
    int dmrs_id;
    int ready;
    int taken;
    int chosen;
    int other;
    int plan;
    ahb_transfer_t idle;

    for (int offset = 1; offset <= 8; offset++) begin
      plan   = offset - 1;
      chosen = plan % 2;
      other  = 1 - chosen;
      write_set(chosen);
      ahb_list.delete();
      ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
      for (int i = 1; i < offset; i++) begin
        idle       = ahb_word(1, ADDR_CTRL, 32'h0);
        idle.trans = TRANS_IDLE;
        ahb_list.push_back(i == 1 ? ahb_word(1, ADDR_PORT_MASK, {24'd0, sets[other].port_mask}) : idle);
      end
      ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
      fork
        ahb_run();
        begin
          wait_hclk(6);
          queue_plan(plan, first_id, dmrs_id);
        end
      join
      check(!ahb_error[0], $sformatf("first APPLY of race %0d refused", offset));
      check(ahb_error[offset], $sformatf("second APPLY %0d cycles after the first answered OKAY", offset));
      if (offset == 8)
        check(ahb_taken[offset] >= first_hcycle[first_id] + 2, "APPLY races end before the slot start");
      wait_symbol_end(dmrs_id);
      expect_head(plan, count_tag[dmrs_id], ready);
      wait_stream_idle();
      wait_not_pending(40, "after an APPLY race");
    end

    for (int offset = 1; offset <= 8; offset++) begin
      plan   = 8 + 3 * (offset - 1);
      chosen = (offset - 1) % 2;
      other  = 1 - chosen;
      apply_set(other);
      run_plan(plan, ready);
      wait_not_pending(40, "before a fabric reset race");
      write_set(chosen);
      ahb_list.delete();
      ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
      fork
        ahb_run();
        begin
          wait_hclk(offset);
          hresetn = 1'b0;
          wait_hclk(2);
          hresetn = 1'b1;
        end
        begin
          wait_hclk(6);
          queue_plan(plan + 1, first_id, dmrs_id);
        end
      join
      check(!ahb_error[0], $sformatf("APPLY before a fabric reset at offset %0d refused", offset));
      wait_symbol_end(dmrs_id);
      expect_either(plan + 1, plan + 2, count_tag[dmrs_id], $sformatf("fabric reset race %0d", offset), taken);
      if (offset <= 2)
        check(taken == plan + 2, $sformatf("fabric reset at offset %0d: the lost APPLY was taken", offset));
      bus_expect(ADDR_CTRL, 32'h0, '1, "CTRL after a fabric reset");
      wait_stream_idle();
      wait_not_pending(40, "after a fabric reset race");
      bus_expect(ADDR_APPLY, 32'h0, '1, "HELD after a fabric reset race");
    end
  endtask

  // BEAM_GROUP over its four bits
  task automatic check_group_range();
    int last_group;
    int group;
    bit refused;
    bit held;

    last_group = STREAM_BEAMS / beams - 1;
    held       = 0;
    wait_not_pending(40, "before the group range");
    bus_expect(ADDR_APPLY, 32'h0, '1, "HELD before the group range");

    // Each value written, read back and applied
    for (int value = 0; value <= 16; value++) begin
      group   = value % 16;
      refused = (group + 1) * beams > STREAM_BEAMS;
      bus_write(ADDR_BEAM_GROUP, value);
      bus_expect(ADDR_BEAM_GROUP, group, '1, $sformatf("BEAM_GROUP after a write of %0d", value));
      apply(refused);
      if (!refused) begin
        void'(queue_symbol(data_symbol(8'(241 + value % 2), 64)));
        wait_not_pending(40, $sformatf("group %0d", group));
        held = 1;
      end
      bus_expect(ADDR_APPLY, {30'd0, held, 1'b0}, '1,
                 $sformatf("PENDING and HELD after an APPLY of %0d at %0d beams", value, beams));
    end

    // APPLY and reads in the data phase of a write
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd0));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd8 + last_group));
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, last_group));
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd8));
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, last_group));
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    ahb_list.push_back(ahb_word(0, ADDR_APPLY));
    ahb_run();
    check(ahb_error[2], $sformatf("APPLY behind a write of %0d answered OKAY", 8 + last_group));
    check(!ahb_error[9], $sformatf("APPLY behind a write of %0d over %0d answered ERROR", last_group, 8 + last_group));
    foreach (ahb_error[i])
      if (i != 2 && i != 9)
        check(!ahb_error[i], $sformatf("back-to-back BEAM_GROUP transfer %0d answered ERROR", i));
    check(ahb_data[3] == 8 + last_group, $sformatf("BEAM_GROUP after a refused APPLY reads 0x%08h", ahb_data[3]));
    check(ahb_data[5] == last_group, $sformatf("read behind a write of %0d gives 0x%08h", last_group, ahb_data[5]));
    check(ahb_data[7] == 32'd8, $sformatf("read behind a write of 8 gives 0x%08h", ahb_data[7]));
    check(ahb_data[10][1:0] == 2'b11, $sformatf("APPLY reads 0x%08h after an accepted APPLY", ahb_data[10]));
    void'(queue_symbol(data_symbol(8'd240, 64)));
    wait_not_pending(40, "group behind a write");
    bus_write(ADDR_BEAM_GROUP, 32'd0);
  endtask

  task automatic test_ahb();
    load_case("ahb");
    check_register_map();
    check_error_responses();
    check_back_to_back();
    check_illegal_sets();
    check_fabric_release();
    check_apply_races();
    check_errors(plans.size() - 1);
    check_report_errors("ahb");
    check_group_range();
  endtask

  // ==========================================================================
  // resets: each reset alone and together, and at minimum length
  // ==========================================================================

  // Cycles from APPLY to PENDING clear, which the reset offsets must span
  task automatic measure_transfer(output int span);
    int first_id;
    write_set(3);
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    for (int i = 0; i < 40; i++)
      ahb_list.push_back(ahb_word(0, ADDR_APPLY));
    fork
      ahb_run();
      begin
        wait_hclk(6);
        first_id = queue_symbol(data_symbol(8'd98, 200));
      end
    join
    span = -1;
    for (int i = 40; i > 0; i--)
      if (!ahb_data[i][0])
        span = ahb_taken[i] - ahb_taken[0];
    check(span > 0, "PENDING did not clear within 40 cycles of APPLY");
  endtask

  // Reset in one cycle of a transfer
  task automatic reset_race(int plan, int offset, bit compute, bit fabric);
    int           first_id;
    int           dmrs_id;
    int           last_sample;
    int           chosen;

    wait_not_pending(40, "before a reset race");
    apply_set(4);
    run_plan(plan, last_sample);
    wait_not_pending(40, "after the take before a reset race");
    write_set(3);
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    fork
      ahb_run();
      begin
        wait_hclk(offset);
        fork
          if (fabric) begin
            hresetn = 1'b0;
            wait_hclk(2);
            hresetn = 1'b1;
          end
          if (compute) begin
            @(negedge clk);
            rst_n = 1'b0;
            wait_clk(16);
            rst_n = 1'b1;
          end
        join
      end
      begin
        wait_hclk(6);
        queue_plan(plan + 1, first_id, dmrs_id);
      end
    join
    check(!ahb_error[0], $sformatf("APPLY before a reset race at offset %0d refused", offset));
    if (compute)
      clear_report_errors();
    wait_stream_idle();
    wait_clk(100);

    if (compute && fabric) begin
      wait_status();
      bus_expect(ADDR_STATUS, 32'h0, 32'h7, $sformatf("both resets at offset %0d", offset));
      run_plan(plan + 2, last_sample);
      wait_status();
      bus_expect(ADDR_STATUS, 32'h0, 32'h7, $sformatf("slot start after both resets at offset %0d", offset));
      return;
    end

    // The held set may already be taken by the rest of the trigger symbol,
    // the first slot start after the compute reset.
    if (compute) begin
      run_plan(plan + 2, last_sample);
      expect_head(plan + 2, last_sample, chosen);
    end else begin
      bus_expect(ADDR_CTRL, 32'h0, '1, "CTRL after a fabric reset race");
      wait_not_pending(40, "after a fabric reset race");
      run_plan(plan + 2, last_sample);
      expect_either(plan + 2, plan + 3, last_sample, $sformatf("fabric reset race %0d", offset), chosen);
      if (offset <= 2)
        check(chosen == plan + 3, $sformatf("fabric reset at offset %0d: the lost APPLY was taken", offset));
    end
    wait_stream_idle();
  endtask

  // Fabric reset clears BEAM_GROUP, so APPLY in the first cycle takes group 0
  task automatic group_after_fabric_reset(logic [7:0] slot, string what);
    ahb_list.delete();
    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
    ahb_list.push_back(ahb_word(0, ADDR_APPLY));
    ahb_start_now = 1;
    ahb_run();
    check(ahb_data[0] == 32'h0, $sformatf("%0s: BEAM_GROUP reads 0x%08h", what, ahb_data[0]));
    check(!ahb_error[0] && !ahb_error[1] && !ahb_error[2], $sformatf("%0s: APPLY of group 0 refused", what));
    check(ahb_data[2][1:0] == 2'b11, $sformatf("%0s: APPLY reads 0x%08h", what, ahb_data[2]));
    void'(queue_symbol(data_symbol(slot, 64)));
    wait_not_pending(40, what);
    bus_expect(ADDR_APPLY, 32'h2, '1, what);
  endtask

  task automatic check_group_resets();
    int illegal;

    illegal = 8 + STREAM_BEAMS / beams - 1;
    wait_not_pending(40, "before the group resets");

    // Fabric reset between the write and APPLY
    bus_write(ADDR_BEAM_GROUP, illegal);
    fabric_reset(2);
    group_after_fabric_reset(8'd243, "fabric reset between the write and APPLY");

    // Fabric reset in the first cycle after the write
    bus_write(ADDR_BEAM_GROUP, illegal);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
    group_after_fabric_reset(8'd244, "fabric reset in the first cycle after the write");

    // Compute reset between the write and APPLY, the held set taken again first
    bus_write(ADDR_BEAM_GROUP, illegal);
    compute_reset(16);
    bus_expect(ADDR_BEAM_GROUP, illegal, '1, "BEAM_GROUP after a compute reset");
    wait_pending(40, "held set requested again after a compute reset");
    void'(queue_symbol(data_symbol(8'd245, 64)));
    wait_not_pending(40, "held set taken after a compute reset");
    apply(1);
    bus_expect(ADDR_APPLY, 32'h2, '1, "PENDING and HELD after a refused APPLY behind a compute reset");
    bus_expect(ADDR_BEAM_GROUP, illegal, '1, "BEAM_GROUP after a refused APPLY");
    bus_write(ADDR_BEAM_GROUP, 32'd0);
  endtask

  task automatic test_resets();
    int span;
    int last_sample;
    int ready;
    int first_id;
    int dmrs_id;
    int start;
    int plan;
    int arrival [PORTS];
    bit found;
    report_word_t word;
    logic [123:0] list;

    load_case("resets");
    apply_set(0);
    head_plan(0);

    // Compute reset among the west words of a slot
    apply_set(1);
    run_plan(1, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < 4; port++)
      send_west(ready - 1 + port, port, plan_slot(1), west_word(1, port));
    for (int port = 4; port < PORTS; port++)
      send_west(ready + 40 + port, port, plan_slot(1), west_word(1, port));
    wait_until(ready);
    start = cycle + 17;
    list  = west_word(2, 0);
    send_west(start, 3, 8'd201, list);
    send_west(start + 1, 5, 8'd202, list);
    compute_reset(16);
    wait_clk(1);
    check(reset_high == start, $sformatf("compute reset ended in cycle %0d, not %0d", reset_high, start));
    clear_report_errors();

    // Ports 0 to 3 merged or lost
    for (int port = 0; port < 4; port++) begin
      take_word(plan_slot(1), port, ready + 20, found, word);
      check(!found || word.list == merged_word(1, port),
            $sformatf("word of port %0d around the reset is neither merged nor absent", port));
    end
    for (int port = 4; port < PORTS; port++)
      expect_forward(ready + 40 + port, port, plan_slot(1), west_word(1, port), "after a compute reset");
    expect_forward(start + 1, 5, 8'd202, list, "first cycle after a compute reset");
    expect_no_words(8'd201, start + 20, "west word in the last cycle of a compute reset");
    wait_stream_idle();
    row_plan(2, int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group));
    check_report_errors("compute reset in mid slot");

    // Fabric reset in mid slot
    queue_plan(3, first_id, dmrs_id);
    wait_symbol_start(dmrs_id);
    wait_clk(1000);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    hresetn = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, ADDR_CTRL, 32'h1));
    ahb_list.push_back(ahb_word(0, ADDR_CTRL));
    ahb_list.push_back(ahb_word(0, ADDR_PORT_MASK));
    ahb_start_now = 1;
    ahb_run();
    check(ahb_data[1] == 32'h1 && ahb_data[2] == 32'hF,
          $sformatf("after a fabric reset CTRL reads 0x%08h and PORT_MASK 0x%08h", ahb_data[1], ahb_data[2]));
    wait_symbol_end(dmrs_id);
    ready = ready_after(count_tag[dmrs_id]);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = ready - 1 + port;
    row_words(3, ready, int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group), arrival);
    wait_stream_idle();
    check_errors(3);
    check_report_errors("fabric reset in mid slot");

    // Compute reset without HELD
    fork
      compute_reset(16);
      begin
        wait_hclk(4);
        bus_expect(ADDR_STATUS, 32'h8, 32'h8, "COMPUTE_RESET during a compute reset");
      end
    join
    clear_report_errors();
    wait_clk(100);
    wait_status();
    bus_expect(ADDR_STATUS, 32'h0, 32'h1_000F, "unconfigured after a compute reset");
    run_plan(4, last_sample);
    forward_plan(4, last_sample + 150, PORTS, "unconfigured");
    wait_stream_idle();
    check_errors(4);
    apply_set(1);
    row_plan(5, int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group));
    check_report_errors("unconfigured");

    // Skipped slot
    apply_set(2);
    run_plan(6, last_sample);
    forward_plan(6, last_sample + 150, PORTS, "skipped slot");
    wait_stream_idle();
    check_errors(6);
    check_report_errors("skipped slot");

    // Compute reset in mid pair
    apply_set(1);
    queue_symbols(7, 0, 2, first_id, dmrs_id);
    wait_symbol_start(dmrs_id);
    wait_clk(1500);
    source_hold = 1;
    compute_reset(16);
    clear_report_errors();
    source_busy = 0;
    source_hold = 0;
    wait_clk(200);
    expect_no_words(plan_slot(7), cycle, "slot cut by a compute reset");
    row_plan(8, int'(sets[1].west_timeout) + 16 * int'(sets[1].beam_group));
    check_report_errors("compute reset in mid pair");

    // Minimum lengths, alone and together
    wait_not_pending(40, "before the transfer length");
    measure_transfer(span);
    $display("NOTE transfer from APPLY to PENDING clear: %0d hclk cycles", span);
    check(span <= 14, $sformatf("a transfer takes %0d hclk cycles, beyond the reset offsets", span));
    wait_stream_idle();
    plan = 9;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 1; offset <= 14; offset++) begin
        reset_race(plan, offset, kind != 1, kind != 0);
        plan += kind == 2 ? 3 : 4;
      end

    // Reset bypass in scan_mode, seen on a stream with valid samples
    void'(queue_symbol(data_symbol(8'd250, 400)));
    wait_clk(100);
    scan_mode = 1'b1;
    wait_clk(4);
    compute_reset(16);
    wait_clk(4);
    scan_mode = 1'b0;
    wait_stream_idle();

    check_group_resets();
  endtask

  // ==========================================================================
  // band: full band, PRB 272, extreme samples, ranges and shifts
  // ==========================================================================

  task automatic test_band();
    int set_of [15];
    load_case("band");
    set_of = '{0, 1, 0, 0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    for (int plan = 0; plan < 15; plan++) begin
      if (plan == 0 || set_of[plan] != set_of[plan - 1])
        apply_set(set_of[plan]);
      head_plan(plan);
    end
  endtask

  // ==========================================================================
  // config: jump-ahead, stale SRAM words, settings changed behind a slot
  // ==========================================================================

  task automatic test_config();
    int first_id;
    int dmrs_id;
    int next_id;
    int next_dmrs_id;
    int ready;
    int take;
    logic [31:0] status;

    load_case("config");
    apply_set(0);
    head_plan(0);

    // DMRS at symbols 0 and 1 behind APPLY
    apply_set(1);
    head_plan(1);
    head_plan(2);

    // Same behind a compute reset
    compute_reset(16);
    clear_report_errors();
    wait_pending(40, "held set requested again");
    head_plan(3);

    // CRB_OFFSET 2199 at a slot start
    apply_set(2);
    queue_plan(4, first_id, dmrs_id);
    wait_symbol_start(first_id);
    take = first_tag[first_id];
    wait_until(take + 120);
    bus_read(ADDR_STATUS, status);
    check(!status[0], "READY set right after a take at CRB_OFFSET 2199");
    wait_until(take + SUBCARRIERS + 48);
    wait_hclk(3);
    bus_read(ADDR_STATUS, status);
    check(status[0], "READY not set one symbol after a take at CRB_OFFSET 2199");
    wait_symbol_end(dmrs_id);
    expect_head(4, count_tag[dmrs_id], ready);
    wait_stream_idle();
    check_errors(4);

    // Settings pending behind a slot
    apply_set(3);
    queue_plan(5, first_id, dmrs_id);
    queue_plan(6, next_id, next_dmrs_id);
    wait_symbol_start(dmrs_id);
    wait_clk(1500);
    apply_set(4);
    check(last_tag[dmrs_id] < 0, "settings for the next slot written after the slot ended");
    wait_symbol_end(dmrs_id);
    expect_head(5, count_tag[dmrs_id], ready);
    wait_symbol_end(next_dmrs_id);
    expect_head(6, count_tag[next_dmrs_id], ready);
    wait_stream_idle();
    check_errors(6);

    // DMRS_LAST 13, 6 and 9, written with SHIFTS alone
    for (int plan = 7; plan < 10; plan++) begin
      write_changes(plan - 3, plan - 2);
      expect_set(plan - 2, $sformatf("before plan %0d", plan));
      apply();
      head_plan(plan);
    end
    check_report_errors("config");

    // Group of set 0 written 16 higher, then its lanes measured
    write_set(0);
    bus_write(ADDR_BEAM_GROUP, 32'd16 + sets[0].beam_group);
    bus_expect(ADDR_BEAM_GROUP, sets[0].beam_group, '1, "BEAM_GROUP after a write of 16 more");
    apply();
    queue_plan(0, first_id, dmrs_id);
    wait_symbol_end(dmrs_id);
    expect_head(0, count_tag[dmrs_id], ready);
    wait_stream_idle();
    wait_status();
    check_list_status(0);
  endtask

  // ==========================================================================
  // counters: status fields, counters at 255, compute resets in a pair
  // ==========================================================================

  // Plan without an own list, read at once
  task automatic void_plan(int plan);
    int last_sample;
    run_plan(plan, last_sample);
    wait_stream_idle();
    check_errors(plan);
  endtask

  // West words dropped as DUPLICATE (port 0) and LATE (port 7)
  task automatic drop_words(int plan, int count);
    int start;
    start = cycle + 20;
    for (int i = 0; i < count; i++) begin
      send_west(start + 2 * i, 0, plan_slot(plan), west_word(plan, 0));
      send_west(start + 2 * i + 1, 7, plan_slot(plan), west_word(plan, 7));
    end
    wait_until(start + 2 * count + 10);
    expect_duplicate = expect_duplicate + count > 255 ? 255 : expect_duplicate + count;
    expect_late      = expect_late + count > 255 ? 255 : expect_late + count;
  endtask

  // Compute reset in the last queued symbol of a plan, then the next slot in full
  task automatic reset_in_pair(int plan, int last, int offset);
    int first_id;
    int dmrs_id;

    queue_symbols(plan, 0, last, first_id, dmrs_id);
    wait_symbol_start(dmrs_id);
    wait_clk(offset);
    source_hold = 1;
    compute_reset(16);
    clear_report_errors();
    source_busy = 0;
    source_hold = 0;
    wait_clk(100);
    wait_status();
    bus_expect(ADDR_STATUS, 32'h6, 32'h1_000F, $sformatf("held set requested again after the reset in plan %0d", plan));
    bus_expect(ADDR_ERRORS0, 32'h0, '1, $sformatf("ERRORS0 after the reset in plan %0d", plan));
    bus_expect(ADDR_ERRORS1, 32'h0, '1, $sformatf("ERRORS1 after the reset in plan %0d", plan));
    check_report_errors($sformatf("reset in plan %0d", plan));
    expect_no_words(plan_slot(plan), cycle, "slot cut by a compute reset");
    head_plan(plan + 1);
  endtask

  task automatic test_counters();
    int first_id;
    int dmrs_id;
    int take;
    int ready;
    int last_sample;
    int arrival [PORTS];

    load_case("counters");

    // PENDING and HELD before the take, LIST_SLOT 255 after it
    write_set(0);
    apply();
    bus_expect(ADDR_STATUS, 32'h6, '1, "STATUS after APPLY before a slot start");
    head_plan(0);
    bus_expect(ADDR_STATUS, 32'h1_FF05, '1, "STATUS after the list of slot 255");

    // SHORT to 253, to 255, then held
    for (int plan = 1; plan <= 5; plan++)
      void_plan(plan);

    // SKIPPED and UNPAIRED to 252, to 255, then held, all while READY is low
    apply_set(1);
    queue_plan(6, first_id, dmrs_id);
    wait_symbol_start(first_id);
    take = first_tag[first_id];
    wait_stream_idle();
    check_errors(6);
    for (int plan = 7; plan <= 11; plan++)
      void_plan(plan);
    bus_expect(ADDR_STATUS, 32'h0, 32'h1, "READY after the skipped symbols");
    check(cycle < take + 2800, $sformatf("skipped symbols ran to cycle %0d, %0d after the take", cycle, cycle - take));
    wait_until(take + SUBCARRIERS + 48);
    wait_hclk(3);
    bus_expect(ADDR_STATUS, 32'h1, 32'h1, "READY one symbol after a take at CRB_OFFSET 2199");

    // DUPLICATE and LATE to 200, to 255, then held
    apply_set(2);
    run_plan(12, last_sample);
    ready = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = port < 4 ? ready - 1 + port : -1;
    row_words(12, ready, int'(sets[2].west_timeout) + 16 * int'(sets[2].beam_group), arrival);
    wait_stream_idle();
    check_errors(12);
    check_list_status(12);
    check_report_errors("timeouts");
    drop_words(12, 200);
    check_report_errors("200 duplicate and late words");
    drop_words(12, 55);
    check_report_errors("255 duplicate and late words");
    drop_words(12, 10);
    check_report_errors("265 duplicate and late words");

    // Resets in the first and in the second DMRS symbol of a slot
    apply_set(0);
    reset_in_pair(13, 1, 1501);
    reset_in_pair(15, 2, 1507);
    check_report_errors("counters");
  endtask

  // ==========================================================================
  // row: report chain of a full row with the head off, played copy by copy,
  // and a compute reset of the middle copy
  // ==========================================================================

  // Each copy sees the west copy's words in the cycles in which they left it,
  // and its own list is ready 2 cycles after the west copy's.

  function automatic int set_timeout(int index);
    return int'(sets[index].west_timeout) + 16 * int'(sets[index].beam_group);
  endfunction

  task automatic test_row();
    int copies;
    int middle;
    int plan;
    int first_id;
    int dmrs_id;
    int last_sample;
    int ready;
    int timeout;
    int tag;
    int arrival     [PORTS];
    int leave       [PORTS];
    int offset      [PORTS];
    int west_offset [PORTS];
    int forwarded   [PORTS];

    load_case("row");
    copies = STREAM_BEAMS / beams;
    middle = copies / 2;
    check(sets.size() == copies && plans.size() == 2 * copies + 4,
          $sformatf("case file row holds %0d sets and %0d plans, not %0d and %0d for %0d beams", sets.size(),
                    plans.size(), copies, 2 * copies + 4, beams));

    // Own list ready time, from a head
    apply_set(0);
    head_plan(0);

    // Head off: copy 1 sends its own words at its timeout, and every copy
    // east of it must merge every west word
    plan = 1;
    for (int copy = 1; copy < copies; copy++) begin
      apply_set(copy);
      void_plan(plan);
      run_plan(plan + 1, last_sample);
      ready   = ready_after(last_sample);
      timeout = set_timeout(copy);
      for (int port = 0; port < PORTS; port++) begin
        arrival[port] = copy == 1 ? -1 : ready + offset[port] - 2;
        if (copy > 1)
          check(arrival[port] <= ready + timeout - 2,
                $sformatf("copy %0d: west word of port %0d at R + %0d, after R + T - 2 = R + %0d", copy, port,
                          arrival[port] - ready, timeout - 2));
      end
      row_words_leave(plan + 1, ready, timeout, arrival, leave);
      if (copy == 1)
        $display("NOTE copy 1: no west words, T = %0d, words left at R + %0d to R + %0d", timeout,
                 leave[0] - ready, leave[PORTS - 1] - ready);
      else
        $display("NOTE copy %0d: west words at R + %0d to R + %0d, T = %0d, words left at R + %0d to R + %0d", copy,
                 arrival[0] - ready, arrival[PORTS - 1] - ready, timeout, leave[0] - ready,
                 leave[PORTS - 1] - ready);
      for (int port = 0; port < PORTS; port++)
        offset[port] = leave[port] - ready;
      if (copy == middle - 1)
        west_offset = offset;
      wait_stream_idle();
      check_errors(plan + 1);
      check_list_status(plan + 1);
      check_report_errors($sformatf("copy %0d of %0d", copy, copies));
      plan += 2;
    end

    // Middle copy reset in its second DMRS symbol while the stream runs on.
    // The west words of the slot then pass unmerged.
    apply_set(middle);
    void_plan(plan);
    queue_plan(plan + 1, first_id, dmrs_id);
    wait_symbol_start(dmrs_id);
    wait_clk(1500);
    compute_reset(16);
    clear_report_errors();
    wait_symbol_end(dmrs_id);
    last_sample = count_tag[dmrs_id];
    ready       = ready_after(last_sample);
    for (int port = 0; port < PORTS; port++)
      send_west(ready + west_offset[port] - 2, port, plan_slot(plan + 1), west_word(plan + 1, port));
    for (int port = 0; port < PORTS; port++) begin
      forward_word(ready + west_offset[port] - 2, port, plan_slot(plan + 1), west_word(plan + 1, port),
                   "copy in reset", tag);
      forwarded[port] = tag - last_sample;
    end
    wait_stream_idle();
    wait_status();
    bus_expect(ADDR_STATUS, 32'h6, 32'h1_000F, "held set requested again after a reset in mid-row");
    check_errors(plan + 1);
    check_report_errors("copy in reset");

    // Held set taken at the next slot start, west words merged again
    run_plan(plan + 2, last_sample);
    ready   = ready_after(last_sample);
    timeout = set_timeout(middle);
    for (int port = 0; port < PORTS; port++)
      arrival[port] = ready + west_offset[port] - 2;
    row_words(plan + 2, ready, timeout, arrival);
    wait_stream_idle();
    check_errors(plan + 2);
    check_list_status(plan + 2);
    check_report_errors("copy after its reset");

    // East neighbour: the cut symbol arrives short and voids the slot, and
    // the words that the reset copy passed leave unmerged again
    apply_set(middle + 1);
    void_plan(plan + 3);
    run_plan(plan + 4, last_sample);
    for (int port = 0; port < PORTS; port++)
      send_west(last_sample + forwarded[port] - 2, port, plan_slot(plan + 4), west_word(plan + 4, port));
    for (int port = 0; port < PORTS; port++)
      expect_forward(last_sample + forwarded[port] - 2, port, plan_slot(plan + 4), west_word(plan + 4, port),
                     "east of the copy in reset");
    wait_stream_idle();
    check_errors(plan + 4);
    check_report_errors("east of the copy in reset");
  endtask
