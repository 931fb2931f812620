// ============================================================================
// reset_phase_tb.sv : compute reset swept over the hclk phase
// ============================================================================

`timescale 1ns / 10fs

`ifndef BPE_DUT
`define BPE_DUT sorrel_bpe
`endif

module reset_phase_tb;

  localparam real HCLK_PERIOD_NS = 2.5;

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_APPLY         = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_SCRAMBLE      = 12'h010;
  localparam logic [11:0] ADDR_ERRORS0       = 12'h030;
  localparam logic [11:0] ADDR_ERRORS1       = 12'h034;
  localparam logic [11:0] ADDR_REPORT_ERRORS = 12'h038;

  localparam int STATUS_READY         = 0;
  localparam int STATUS_PENDING       = 1;
  localparam int STATUS_HELD          = 2;
  localparam int STATUS_COMPUTE_RESET = 3;

  // Scenario marks in clk cycles
  localparam int POWER_UP_CYCLES = 24;
  localparam int FIRST_SCENARIO  = 100;
  localparam int SCENARIO_CYCLES = 640;
  localparam int TAKE_SLOT       = 30;
  localparam int EVENT_SYMBOL    = 40;
  localparam int EVENT_END       = 48;
  localparam int SETTLED_RESET   = 120;
  localparam int ERRORS_READ     = 92;
  localparam int SLOT_GAP        = 20;
  localparam int SLOT_CHANGES    = 12;
  localparam int POLL_AFTER      = 40;
  localparam int FINAL_READ      = 560;
  localparam int FINAL_CHECK     = 620;

  // Scenario kinds: the set taken long before the reset, or taken 0, 1 or 2
  // clk edges before the internal reset rises
  localparam int SETTLED   = -1;
  localparam int SCENARIOS = 4;
  localparam int KIND [SCENARIOS] = '{SETTLED, 0, 1, 2};

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  `include "bench_ports.svh"

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  real clk_period_ns;
  int  reset_cycles;
  int  phase_step_ps;
  int  phase_count;

  real phase_ns;
  int  phase_index;
  int  phase_failures;
  bit  phase_failed;
  real hclk_origin;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  bit hclk_running = 0;

  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  // hclk parks low when stopped and restarts with a rising edge, so that its
  // phase against clk is set by the moment of the restart.
  task automatic run_hclk();
    forever begin
      wait (hclk_running);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Failure record
  // --------------------------------------------------------------------------

  int    scenario_mark;
  int    scenario_kind;
  real   scenario_offset;
  bit    kind_failed [SCENARIOS];
  int    kind_failures [SCENARIOS];

  function automatic string scenario_name(int kind);
    if (kind == SETTLED)
      return "settled";
    return $sformatf("take %0d before", kind);
  endfunction

  // The offset is that of the first hclk rising edge at or after the clk edge
  // at which the internal reset rises.
  function automatic void fail_now(string message);
    phase_failed = 1;
    kind_failed[scenario_index(scenario_kind)] = 1;
    $display("FAIL phase %0d, %s, hclk %0.0f ps after the reset edge: %s", phase_index,
             scenario_name(scenario_kind), scenario_offset, message);
  endfunction

  function automatic int scenario_index(int kind);
    for (int index = 0; index < SCENARIOS; index++)
      if (KIND[index] == kind)
        return index;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count and take monitor
  // --------------------------------------------------------------------------

  int cycle = 0;
  int take_cycle [$];

  // A take must answer a request that the fabric side still holds. A take
  // after the request was withdrawn reads the holding set while APPLY may
  // change it.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_cfg_cdc.cfg_take === 1'b1) begin
      take_cycle.push_back(cycle + 1);
      if (dut.u_cfg_cdc.req !== 1'b1)
        fail_now($sformatf("take at cycle %0d with the request withdrawn", cycle + 1 - scenario_mark));
    end
  end

  task automatic to_cycle(int target);
    do
      @(negedge clk);
    while (cycle < target);
    if (cycle != target)
      fail_now($sformatf("bench behind schedule at cycle %0d", target - scenario_mark));
  endtask

  task automatic hclk_to_cycle(int target);
    while (cycle < target)
      @(negedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Clock edge times
  // --------------------------------------------------------------------------

  real cycle_zero_time;

  always @(posedge clk)
    if (cycle == 0)
      cycle_zero_time = $realtime;

  function automatic real clk_edge_time(int edge_number);
    return cycle_zero_time + (edge_number - 1) * clk_period_ns;
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // One transfer. The response is read at the falling edge in its data phase.
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    ahb_address(write, address);
    @(negedge hclk);
    ahb_idle();
    ahb_wdata = data;
    if (ahb_readyout !== 1'b1)
      @(negedge hclk);
    error     = (ahb_resp !== 1'b0);
    read_data = ahb_rdata;
  endtask

  task automatic ahb_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_access(1'b1, address, data, unused, error);
    if (error)
      fail_now($sformatf("write of 0x%08h to 0x%03h answered ERROR", data, address));
  endtask

  task automatic ahb_read_word(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, '0, data, error);
    if (error)
      fail_now($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  // Back-to-back reads of STATUS, one per hclk cycle, up to a clk cycle
  task automatic poll_status(int until_cycle, output bit saw_compute_reset);
    saw_compute_reset = 0;
    @(negedge hclk);
    ahb_address(1'b0, ADDR_STATUS);
    forever begin
      @(negedge hclk);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        fail_now("STATUS poll not answered OKAY");
      if (ahb_rdata[STATUS_COMPUTE_RESET] === 1'b1)
        saw_compute_reset = 1;
      if (cycle >= until_cycle)
        break;
    end
    ahb_idle();
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // Valid samples arrive in every cycle, so the first cycle after a reset
  // starts a slot. The DMRS flag is set only for the counted event.
  logic [7:0] slot_number;
  logic [3:0] symbol_number;
  logic       dmrs;

  task automatic drive_stream();
    stream_in_side = {2'b00, slot_number, symbol_number, dmrs, 1'b1};
  endtask

  task automatic next_slot();
    slot_number   = slot_number + 8'd1;
    symbol_number = 4'd0;
    drive_stream();
  endtask

  // --------------------------------------------------------------------------
  // Scenario schedule
  // --------------------------------------------------------------------------

  function automatic int reset_start(int mark, int kind);
    return mark + (kind == SETTLED ? SETTLED_RESET : TAKE_SLOT + kind);
  endfunction

  // Offset of the first hclk rising edge at or after a clk edge, in ps
  function automatic real hclk_offset(real edge_time);
    real offset;
    offset = hclk_origin - edge_time;
    offset = offset - HCLK_PERIOD_NS * $floor(offset / HCLK_PERIOD_NS);
    return offset * 1000.0;
  endfunction

  task automatic compute_scenario(int mark, int kind);
    int first_take;
    int release_cycle;
    int takes_after;
    int start;

    to_cycle(mark + TAKE_SLOT);
    if (dut.u_cfg_cdc.req_sync !== 1'b1)
      fail_now("request not seen by the compute side before the slot start");
    next_slot();
    first_take = mark + TAKE_SLOT + 2;

    // Event before the reset, counted SKIPPED because READY is 0 after the take
    if (kind == SETTLED) begin
      to_cycle(mark + EVENT_SYMBOL);
      symbol_number = 4'd2;
      dmrs          = 1'b1;
      drive_stream();
      to_cycle(mark + EVENT_END);
      symbol_number = 4'd3;
      dmrs          = 1'b0;
      drive_stream();
    end

    // The internal reset rises two edges after rst_n is first sampled low
    start = reset_start(mark, kind);
    if (start > cycle)
      to_cycle(start);
    rst_n = 1'b0;
    release_cycle = start + reset_cycles;
    to_cycle(release_cycle);
    rst_n = 1'b1;

    if (take_cycle.size() != 1 || take_cycle[0] != first_take)
      fail_now($sformatf("set-up take expected at cycle %0d, takes before the release: %p",
                         TAKE_SLOT + 2, take_cycle));
    take_cycle.delete();

    for (int change = 1; change <= SLOT_CHANGES; change++) begin
      to_cycle(release_cycle + change * SLOT_GAP);
      next_slot();
    end

    to_cycle(mark + FINAL_CHECK);
    takes_after = take_cycle.size();
    if (takes_after != 1)
      fail_now($sformatf("%0d takes after the reset, expected 1", takes_after));
    if (dut.u_cfg_cdc.req !== 1'b0 || dut.u_cfg_cdc.ack !== 1'b0 || dut.u_cfg_cdc.req_sync !== 1'b0
        || dut.u_cfg_cdc.ack_sync !== 1'b0)
      fail_now($sformatf("handshake not at rest: req %b ack %b req_sync %b ack_sync %b",
                         dut.u_cfg_cdc.req, dut.u_cfg_cdc.ack, dut.u_cfg_cdc.req_sync,
                         dut.u_cfg_cdc.ack_sync));
    if (dut.u_core.u_ctrl.cfg_front !== dut.u_cfg_cdc.hold)
      fail_now("applied set differs from the holding set");
    take_cycle.delete();
  endtask

  task automatic fabric_scenario(int mark, int kind, int set_number);
    logic [31:0] data;
    bit          saw_compute_reset;
    int          start;

    hclk_to_cycle(mark);
    ahb_write_word(ADDR_SCRAMBLE, 32'(set_number));
    ahb_write_word(ADDR_APPLY, 32'h0);

    if (kind == SETTLED) begin
      hclk_to_cycle(mark + ERRORS_READ);
      ahb_read_word(ADDR_ERRORS0, data);
      if (data[31:24] == 8'd0)
        fail_now("no SKIPPED event counted before the reset");
      ahb_read_word(ADDR_STATUS, data);
      if (data[STATUS_PENDING] !== 1'b0)
        fail_now("PENDING still 1 before the reset");
    end

    start = reset_start(mark, kind);
    hclk_to_cycle(start - 4);
    poll_status(start + reset_cycles + POLL_AFTER, saw_compute_reset);
    if (!saw_compute_reset)
      fail_now("COMPUTE_RESET never read 1");

    hclk_to_cycle(mark + FINAL_READ);
    ahb_read_word(ADDR_STATUS, data);
    if (data[STATUS_READY] !== 1'b1 || data[STATUS_PENDING] !== 1'b0 || data[STATUS_HELD] !== 1'b1
        || data[STATUS_COMPUTE_RESET] !== 1'b0)
      fail_now($sformatf("STATUS 0x%08h after the reset, expected READY, HELD and no PENDING", data));
    ahb_read_word(ADDR_ERRORS0, data);
    if (data !== 32'h0)
      fail_now($sformatf("ERRORS0 0x%08h after the reset", data));
    ahb_read_word(ADDR_ERRORS1, data);
    if (data !== 32'h0)
      fail_now($sformatf("ERRORS1 0x%08h after the reset", data));
    ahb_read_word(ADDR_REPORT_ERRORS, data);
    if (data !== 32'h0)
      fail_now($sformatf("REPORT_ERRORS 0x%08h after the reset", data));
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // The schedule counts from the clk edge that the new hclk phase refers to
  task automatic power_up(output int base);
    @(negedge hclk);
    hresetn = 1'b0;
    rst_n   = 1'b0;
    ahb_idle();

    hclk_running = 0;
    #(2.0 * HCLK_PERIOD_NS);
    @(negedge clk);
    base = cycle;
    #(clk_period_ns / 2.0 + phase_ns);
    hclk_running = 1;
    hclk_origin  = $realtime;
  endtask

  task automatic compute_phase(int base);
    to_cycle(base + POWER_UP_CYCLES);
    rst_n = 1'b1;
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      scenario_mark   = base + FIRST_SCENARIO + scenario * SCENARIO_CYCLES;
      scenario_kind   = KIND[scenario];
      scenario_offset = hclk_offset(clk_edge_time(reset_start(scenario_mark, scenario_kind) + 2));
      compute_scenario(scenario_mark, scenario_kind);
    end
  endtask

  task automatic fabric_phase(int base);
    repeat (4)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_write_word(ADDR_CTRL, 32'h1);
    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      fabric_scenario(base + FIRST_SCENARIO + scenario * SCENARIO_CYCLES, KIND[scenario],
                      phase_index * SCENARIOS + scenario + 1);
  endtask

  function automatic void record_phase();
    if (phase_failed)
      phase_failures++;
    for (int index = 0; index < SCENARIOS; index++) begin
      if (kind_failed[index])
        kind_failures[index]++;
      kind_failed[index] = 0;
    end
  endfunction

  initial begin
    int    base;
    string failed_kinds;

    if (!$value$plusargs("period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0)
      $fatal(1, "no clk period given (+period_ns)");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1)
      $fatal(1, "no reset length given (+reset_cycles)");
    phase_step_ps = 10;
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    if (phase_step_ps < 1)
      $fatal(1, "phase step of %0d ps", phase_step_ps);
    phase_count = $rtoi(HCLK_PERIOD_NS * 1000.0) / phase_step_ps;
    void'($value$plusargs("phases=%d", phase_count));

    slot_number   = 8'd0;
    symbol_number = 4'd0;
    dmrs          = 1'b0;
    drive_stream();

    fork
      run_clk();
      run_hclk();
    join_none

    hclk_running   = 1;
    phase_failures = 0;

    for (phase_index = 0; phase_index < phase_count; phase_index++) begin
      phase_ns      = phase_index * phase_step_ps / 1000.0;
      phase_failed  = 0;
      scenario_kind = SETTLED;
      power_up(base);
      fork
        compute_phase(base);
        fabric_phase(base);
      join
      record_phase();
    end

    failed_kinds = "";
    for (int index = 0; index < SCENARIOS; index++)
      if (kind_failures[index] > 0)
        failed_kinds = {failed_kinds, $sformatf(", %s in %0d", scenario_name(KIND[index]), kind_failures[index])};

    if (phase_failures == 0) begin
      $display("RESET_PHASE PASS: %0d phases %0d ps apart, %0d scenarios each, rst_n low %0d cycles of %0.4f ns",
               phase_count, phase_step_ps, SCENARIOS, reset_cycles, clk_period_ns);
    end else begin
      $display("RESET_PHASE FAIL: %0d of %0d phases, rst_n low %0d cycles of %0.4f ns%s",
               phase_failures, phase_count, reset_cycles, clk_period_ns, failed_kinds);
      $error("reset phase sweep failed");
    end
    $finish;
  end

endmodule
