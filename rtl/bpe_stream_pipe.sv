// ============================================================================
// bpe_stream_pipe.sv : west and east stream registers
// ============================================================================

module bpe_stream_pipe (
  input  logic          clk,
  input  logic          rst,

  // West edge
  input  logic [1023:0] stream_in_iq,
  input  logic [15:0]   stream_in_side,
  input  logic          report_in_valid,
  input  logic [2:0]    report_in_port,
  input  logic [7:0]    report_in_slot,
  input  logic [123:0]  report_in_list,

  // West register
  output logic [1023:0] west_iq,
  output logic [15:0]   west_side,
  output logic          west_report_valid,
  output logic [2:0]    west_report_port,
  output logic [7:0]    west_report_slot,
  output logic [123:0]  west_report_list,

  // East edge
  output logic [1023:0] stream_out_iq,
  output logic [15:0]   stream_out_side
);

  // --------------------------------------------------------------------------
  // West register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    west_iq           <= stream_in_iq;
    west_side         <= stream_in_side;
    west_report_valid <= report_in_valid;
    west_report_port  <= report_in_port;
    west_report_slot  <= report_in_slot;
    west_report_list  <= report_in_list;
  end

  // --------------------------------------------------------------------------
  // East register
  // --------------------------------------------------------------------------

  // The east register holds the complement. The scan flops have only an
  // inverted output, so the stream then passes both registers without an
  // inverter.
  logic [1023:0] east_iq_n;
  logic [15:0]   east_side_n;

  always_ff @(posedge clk) begin
    east_iq_n         <= ~west_iq;
    east_side_n[15:1] <= ~west_side[15:1];
  end

  // Only the valid bit of the outgoing stream is cleared by reset
  always_ff @(posedge clk) begin
    if (rst) begin
      east_side_n[0] <= 1'b1;
    end else begin
      east_side_n[0] <= ~west_side[0];
    end
  end

  assign stream_out_iq   = ~east_iq_n;
  assign stream_out_side = ~east_side_n;

endmodule
