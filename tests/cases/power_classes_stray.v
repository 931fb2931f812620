// ============================================================================
// power_classes_stray.v : netlist that lacks a buffer of the power table
// ============================================================================

module sorrel_bpe(clk, stream_in_side, stream_out_side);
  input clk;
  input stream_in_side;
  output stream_out_side;
  wire side_in;
  wire side_qn;

  BUFx2_ASAP7_75t_R input1 (
    .A(stream_in_side),
    .Y(side_in)
  );
  DFFHQNx1_ASAP7_75t_L \u_stream_pipe.east_side$_DFF_P_  (
    .CLK(clk),
    .D(side_in),
    .QN(side_qn)
  );
  INVx1_ASAP7_75t_L _000001_ (
    .A(side_qn),
    .Y(stream_out_side)
  );
endmodule
