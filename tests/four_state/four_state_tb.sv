// ============================================================================
// four_state_tb.sv : control outputs known after both resets
// ============================================================================

`timescale 1ps / 1ps

module four_state_tb;

  // Half the clk period of the level in whole ps, set by the run script
  localparam time CLK_HALF       = `BPE_CLK_HALF_PS;
  localparam time HCLK_HALF      = 1250;
  localparam int  RESET_CYCLES   = 32;
  localparam int  CHECKED_CYCLES = 256;
  localparam int  READ_DELAY     = 8;

  localparam logic [11:0] ADDR_BEAM_GROUP = 12'h00C;

  logic          clk;
  logic          hclk;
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

  logic          released;
  logic          read_checked;
  int            unknown_count;

  // The block is a define, set from the make include, so that the bench
  // serves every block of this RTL.
  `BPE_DUT dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ----------------------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------------------

  // Functional mode with every bus idle. Data inputs that no idle control
  // selects stay unknown for the whole run.
  initial begin
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = 'x;

    stream_in_iq      = 'x;
    stream_in_side    = 'x;
    stream_in_side[0] = 1'b0;
    report_in_valid   = 1'b0;
    report_in_port    = 'x;
    report_in_slot    = 'x;
    report_in_list    = 'x;

    ahb_sel           = 1'b0;
    ahb_trans         = 2'b00;
    ahb_ready         = 1'b1;
    ahb_addr          = 'x;
    ahb_write         = 1'bx;
    ahb_size          = 'x;
    ahb_burst         = 'x;
    ahb_prot          = 'x;
    ahb_mastlock      = 1'bx;
    ahb_wdata         = 'x;
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // hresetn is released on a rising hclk edge, as an AHB-Lite bus does, and
  // rst_n some time later on its own.
  initial begin
    released = 1'b0;
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    #(3 * CLK_HALF / 2);
    rst_n = 1'b1;
    @(posedge clk);
    released = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge clk);
    if (!read_checked) begin
      unknown_count++;
      $error("the read of BEAM_GROUP did not end by %0t ps", $time);
    end
    if (unknown_count == 0)
      $display("FOUR_STATE_PASS at %0t ps: stream_out_side[0]=%b report_out_valid=%b ahb_readyout=%b ahb_resp=%b",
        $time, stream_out_side[0], report_out_valid, ahb_readyout, ahb_resp);
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------------------

  // One read of BEAM_GROUP after both resets, so that a register file field
  // that hresetn leaves unknown shows on ahb_rdata.
  initial begin
    read_checked = 1'b0;
    wait (released);
    repeat (READ_DELAY) @(posedge hclk);

    ahb_sel   <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_write <= 1'b0;
    ahb_size  <= 3'b010;
    ahb_addr  <= ADDR_BEAM_GROUP;
    @(posedge hclk);

    ahb_sel   <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'bx;
    ahb_size  <= 'x;
    ahb_addr  <= 'x;
    @(negedge hclk);

    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      unknown_count++;
      $error("the read of BEAM_GROUP was answered with ahb_readyout=%b ahb_resp=%b", ahb_readyout, ahb_resp);
    end
    if ($isunknown(ahb_rdata)) begin
      unknown_count++;
      $error("ahb_rdata is unknown in the read of BEAM_GROUP at %0t ps: %b", $time, ahb_rdata);
    end
    else begin
      $display("BEAM_GROUP read after reset: %h", ahb_rdata);
    end
    read_checked = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always @(negedge clk) begin
    if (released && $isunknown(stream_out_side[0])) begin
      unknown_count++;
      $error("stream_out_side[0] is unknown at %0t ps", $time);
    end
    if (released && $isunknown(report_out_valid)) begin
      unknown_count++;
      $error("report_out_valid is unknown at %0t ps", $time);
    end
  end

  always @(negedge hclk) begin
    if (released && $isunknown(ahb_readyout)) begin
      unknown_count++;
      $error("ahb_readyout is unknown at %0t ps", $time);
    end
    if (released && $isunknown(ahb_resp)) begin
      unknown_count++;
      $error("ahb_resp is unknown at %0t ps", $time);
    end
  end

endmodule
