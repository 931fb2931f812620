// ============================================================================
// bench_ports.svh : block ports, instance and AHB-Lite address phase
// ============================================================================

  logic          clk     = 1'b0;
  logic          hclk    = 1'b0;
  logic          rst_n   = 1'b0;
  logic          hresetn = 1'b0;

  logic [1023:0] stream_in_iq    = '0;
  logic [15:0]   stream_in_side  = '0;
  logic          report_in_valid = 1'b0;
  logic [2:0]    report_in_port  = '0;
  logic [7:0]    report_in_slot  = '0;
  logic [123:0]  report_in_list  = '0;

  logic [1023:0] stream_out_iq;
  logic [15:0]   stream_out_side;
  logic          report_out_valid;
  logic [2:0]    report_out_port;
  logic [7:0]    report_out_slot;
  logic [123:0]  report_out_list;

  logic          ahb_sel   = 1'b0;
  logic [11:0]   ahb_addr  = '0;
  logic [1:0]    ahb_trans = 2'b00;
  logic          ahb_write = 1'b0;
  logic [2:0]    ahb_size  = 3'b010;
  logic [31:0]   ahb_wdata = '0;
  logic [31:0]   ahb_rdata;
  logic          ahb_readyout;
  logic          ahb_resp;

  logic [15:0]   scan_out;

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
    .ahb_burst        (3'b000),
    .ahb_prot         (4'b0011),
    .ahb_mastlock     (1'b0),
    .ahb_ready        (ahb_readyout),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // AHB-Lite address phase
  task automatic ahb_idle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
  endtask

  task automatic ahb_address(bit write, logic [11:0] address);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = address;
    ahb_size  = 3'b010;
  endtask
