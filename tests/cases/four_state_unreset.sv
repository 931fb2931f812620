// ============================================================================
// four_state_unreset.sv : block stand-in with an unreset valid flag
// ============================================================================

module sorrel_bpe (
  input  logic [1023:0] stream_in_iq,
  input  logic [15:0]   stream_in_side,
  input  logic          report_in_valid,
  input  logic [2:0]    report_in_port,
  input  logic [7:0]    report_in_slot,
  input  logic [123:0]  report_in_list,
  output logic [1023:0] stream_out_iq,
  output logic [15:0]   stream_out_side,
  output logic          report_out_valid,
  output logic [2:0]    report_out_port,
  output logic [7:0]    report_out_slot,
  output logic [123:0]  report_out_list,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  input  logic          ahb_mastlock,
  input  logic          ahb_ready,
  input  logic [31:0]   ahb_wdata,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic [15:0] west_side;
  logic        valid_hold;

  // Stream sideband, reset as specified
  always_ff @(posedge clk) begin
    west_side       <= stream_in_side;
    stream_out_side <= west_side;
    if (!rst_n) begin
      west_side[0]       <= 1'b0;
      stream_out_side[0] <= 1'b0;
    end
  end

  // Report valid held in a register that no reset reaches
  always_ff @(posedge clk)
    valid_hold <= valid_hold | report_in_valid;

  assign report_out_valid = valid_hold;

  always_ff @(posedge hclk) begin
    ahb_readyout <= 1'b1;
    ahb_resp     <= 1'b0;
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end
  end

  assign stream_out_iq   = '0;
  assign report_out_port = '0;
  assign report_out_slot = '0;
  assign report_out_list = '0;
  assign ahb_rdata       = '0;
  assign scan_out        = '0;

endmodule
