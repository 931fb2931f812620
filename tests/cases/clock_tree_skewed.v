// ============================================================================
// clock_tree_skewed.v : clock tree with one long branch
// ============================================================================

module clock_tree_skewed (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  input  wire data_in,
  output wire data_out
);

  wire root;
  wire near;
  wire [17:0] far;
  wire gated;
  wire [4:0] q;

  // Short branch
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(root));
  BUFx2_ASAP7_75t_L u_near (.A(root), .Y(near));

  DFFHQNx1_ASAP7_75t_L u_reg0 (.CLK(near), .D(data_in), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_reg1 (.CLK(near), .D(q[0]),    .QN(q[1]));

  // Long branch, eighteen buffers deep with three hold buffers
  BUFx2_ASAP7_75t_L   u_far0  (.A(root),    .Y(far[0]));
  BUFx2_ASAP7_75t_L   u_far1  (.A(far[0]),  .Y(far[1]));
  BUFx2_ASAP7_75t_L   u_far2  (.A(far[1]),  .Y(far[2]));
  BUFx2_ASAP7_75t_L   u_far3  (.A(far[2]),  .Y(far[3]));
  HB1xp67_ASAP7_75t_L u_far4  (.A(far[3]),  .Y(far[4]));
  HB1xp67_ASAP7_75t_L u_far5  (.A(far[4]),  .Y(far[5]));
  HB1xp67_ASAP7_75t_L u_far6  (.A(far[5]),  .Y(far[6]));
  BUFx2_ASAP7_75t_L   u_far7  (.A(far[6]),  .Y(far[7]));
  BUFx2_ASAP7_75t_L   u_far8  (.A(far[7]),  .Y(far[8]));
  BUFx2_ASAP7_75t_L   u_far9  (.A(far[8]),  .Y(far[9]));
  BUFx2_ASAP7_75t_L   u_far10 (.A(far[9]),  .Y(far[10]));
  BUFx2_ASAP7_75t_L   u_far11 (.A(far[10]), .Y(far[11]));
  BUFx2_ASAP7_75t_L   u_far12 (.A(far[11]), .Y(far[12]));
  BUFx2_ASAP7_75t_L   u_far13 (.A(far[12]), .Y(far[13]));
  BUFx2_ASAP7_75t_L   u_far14 (.A(far[13]), .Y(far[14]));
  BUFx2_ASAP7_75t_L   u_far15 (.A(far[14]), .Y(far[15]));
  BUFx2_ASAP7_75t_L   u_far16 (.A(far[15]), .Y(far[16]));
  BUFx2_ASAP7_75t_L   u_far17 (.A(far[16]), .Y(far[17]));

  DFFHQNx1_ASAP7_75t_L u_reg2 (.CLK(far[17]), .D(q[1]), .QN(q[2]));

  // Gated leaf behind the long branch
  ICGx1_ASAP7_75t_L u_gate (.CLK(far[17]), .ENA(enable), .SE(scan_en), .GCLK(gated));

  DFFHQNx1_ASAP7_75t_L u_reg3 (.CLK(gated), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L u_reg4 (.CLK(gated), .D(q[3]), .QN(q[4]));

  assign data_out = q[4];

endmodule
