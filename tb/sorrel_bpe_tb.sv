// ============================================================================
// sorrel_bpe_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// Block under test and its case folder
`ifndef BPE_DUT
`define BPE_DUT sorrel_bpe
`endif
`ifndef BPE_CASES
`define BPE_CASES tests/cases
`endif
`define BPE_TEXT(name) `"name`"

module sorrel_bpe_tb;

  import bpe_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real WATCHDOG_NS    = 2_000_000.0;

  real  clk_period_ns = 0.8888;
  logic clk           = 1'b0;
  logic hclk          = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8888;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Fabric clock off phase
  initial begin
    #0.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          rst_n;
  logic          hresetn;

  logic [1023:0] stream_in_iq;
  logic [15:0]   stream_in_side;
  logic          report_in_valid;
  logic [2:0]    report_in_port;
  logic [7:0]    report_in_slot;
  logic [123:0]  report_in_list;
  logic [1023:0] stream_out_iq;
  logic [15:0]   stream_out_side;
  logic          report_out_valid;
  logic [2:0]    report_out_port;
  logic [7:0]    report_out_slot;
  logic [123:0]  report_out_list;

  logic          ahb_sel;
  logic [11:0]   ahb_addr;
  logic [1:0]    ahb_trans;
  logic          ahb_write;
  logic [2:0]    ahb_size;
  logic [2:0]    ahb_burst;
  logic [3:0]    ahb_prot;
  logic          ahb_mastlock;
  logic          ahb_ready;
  logic [31:0]   ahb_wdata;
  logic [31:0]   ahb_rdata;
  logic          ahb_readyout;
  logic          ahb_resp;

  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  localparam string DUT_NAME    = `BPE_TEXT(`BPE_DUT);
  localparam string CASE_FOLDER = `BPE_TEXT(`BPE_CASES);

  `BPE_DUT dut (
    .stream_in_iq     (stream_in_iq),
    .stream_in_side   (stream_in_side),
    .report_in_valid  (report_in_valid),
    .report_in_port   (report_in_port),
    .report_in_slot   (report_in_slot),
    .report_in_list   (report_in_list),
    .stream_out_iq    (stream_out_iq),
    .stream_out_side  (stream_out_side),
    .report_out_valid (report_out_valid),
    .report_out_port  (report_out_port),
    .report_out_slot  (report_out_slot),
    .report_out_list  (report_out_list),
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_burst        (ahb_burst),
    .ahb_prot         (ahb_prot),
    .ahb_mastlock     (ahb_mastlock),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Cycle counts and verdict
  // ==========================================================================

  // Bench processes act on falling edges, where cycle numbers the current clk
  // cycle. Driving on rising edges raced with the design's flops in Verilator.
  int    cycle  = 1;
  int    hcycle = 1;
  string test_name = "";
  int    failures = 0;
  int    checks   = 0;
  int    beams    = 8;
  int    srams    = 9;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  task automatic fail(string what);
    failures++;
    if (failures <= 200)
      $display("FAIL %0s cycle %0d: %0s", test_name, cycle, what);
  endtask

  task automatic check(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_until(int tag);
    while (cycle < tag)
      @(negedge clk);
  endtask

  `include "bpe_tb_case.svh"
  `include "bpe_tb_stream.svh"
  `include "bpe_tb_report.svh"
  `include "bpe_tb_ahb.svh"
  `include "bpe_tb_flow.svh"
  `include "bpe_tb_tests.svh"
  `include "bpe_tb_inject.svh"

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %0s: watchdog after %0.0f ns", test_name, WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    ahb_sel      = 1'b0;
    ahb_addr     = '0;
    ahb_trans    = 2'b00;
    ahb_write    = 1'b0;
    ahb_size     = 3'b010;
    ahb_burst    = 3'b000;
    ahb_prot     = 4'b0011;
    ahb_mastlock = 1'b0;
    ahb_wdata    = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    power_on_reset();
    read_identity();

    case (test_name)
      "workload": test_workload();
      "head":     test_head();
      "west":     test_west();
      "errors":   test_errors();
      "ahb":      test_ahb();
      "resets":   test_resets();
      "band":     test_band();
      "config":   test_config();
      "counters": test_counters();
      "row":      test_row();
      "inject":   test_inject();
      default:    fail($sformatf("unknown test %0s", test_name));
    endcase

    finish_run();
  end

endmodule
