// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = `BPE_SCAN_CHAINS;
  localparam int  MAX_CYCLES  = 65536;
  localparam real HALF_PERIOD = 5.0;

  logic              clk;
  logic              hclk;
  logic              rst_n;
  logic              hresetn;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  int    cycles;
  string pattern_file;
  string capture_file;
  int    capture;

  // ----------------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------------

  // The block and its chain count are defines, set from the design
  // description, so that the bench serves every block of this RTL.
  `BPE_DUT dut (
    .stream_in_iq     ('0),
    .stream_in_side   ('0),
    .report_in_valid  (1'b0),
    .report_in_port   ('0),
    .report_in_slot   ('0),
    .report_in_list   ('0),
    .stream_out_iq    (),
    .stream_out_side  (),
    .report_out_valid (),
    .report_out_port  (),
    .report_out_slot  (),
    .report_out_list  (),
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (1'b0),
    .ahb_addr         ('0),
    .ahb_trans        ('0),
    .ahb_write        (1'b0),
    .ahb_size         ('0),
    .ahb_burst        ('0),
    .ahb_prot         ('0),
    .ahb_mastlock     (1'b0),
    .ahb_ready        (1'b1),
    .ahb_wdata        ('0),
    .ahb_rdata        (),
    .ahb_readyout     (),
    .ahb_resp         (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Both clocks run at 100 MHz in phase. A chain holds registers of one clock
  // only, so their phase has no effect on the shift.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_ERROR bad or missing +cycles");
      $finish;
    end
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("captures=%s", capture_file)) begin
      $display("SCAN_ERROR missing +patterns or +captures");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $display("SCAN_ERROR cannot write %s", capture_file);
      $finish;
    end

    clk       = 1'b0;
    hclk      = 1'b0;
    rst_n     = 1'b1;
    hresetn   = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    #(HALF_PERIOD);

    // Each captured word is taken before the rising edge that shifts in the
    // pattern of the same cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD);
      $fwrite(capture, "%h\n", scan_out);
      clk  = 1'b1;
      hclk = 1'b1;
      #(HALF_PERIOD);
      clk  = 1'b0;
      hclk = 1'b0;
    end

    $fclose(capture);
    $display("SCAN_DONE %0d", cycles);
    $finish;
  end

endmodule
