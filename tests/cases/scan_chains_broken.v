// ============================================================================
// scan_chains_broken.v : sixteen short chains, one with a stuck scan enable
// ============================================================================

module sorrel_bpe (
  input  wire [1023:0] stream_in_iq,
  input  wire [15:0]   stream_in_side,
  input  wire          report_in_valid,
  input  wire [2:0]    report_in_port,
  input  wire [7:0]    report_in_slot,
  input  wire [123:0]  report_in_list,
  output wire [1023:0] stream_out_iq,
  output wire [15:0]   stream_out_side,
  output wire          report_out_valid,
  output wire [2:0]    report_out_port,
  output wire [7:0]    report_out_slot,
  output wire [123:0]  report_out_list,
  input  wire          clk,
  input  wire          rst_n,
  input  wire          hclk,
  input  wire          hresetn,
  input  wire          ahb_sel,
  input  wire [11:0]   ahb_addr,
  input  wire [1:0]    ahb_trans,
  input  wire          ahb_write,
  input  wire [2:0]    ahb_size,
  input  wire [2:0]    ahb_burst,
  input  wire [3:0]    ahb_prot,
  input  wire          ahb_mastlock,
  input  wire          ahb_ready,
  input  wire [31:0]   ahb_wdata,
  output wire [31:0]   ahb_rdata,
  output wire          ahb_readyout,
  output wire          ahb_resp,
  input  wire          scan_en,
  input  wire          scan_mode,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

  wire clk_root;
  wire clk_gated;
  wire hclk_root;
  wire stuck_low;
  wire [15:0] first;
  wire [15:0] second;
  wire third;

  // Clocks
  BUFx4_ASAP7_75t_L u_clk_root  (.A(clk),  .Y(clk_root));
  BUFx4_ASAP7_75t_L u_hclk_root (.A(hclk), .Y(hclk_root));
  ICGx1_ASAP7_75t_L u_gate      (.CLK(clk_root), .ENA(stuck_low), .SE(scan_en), .GCLK(clk_gated));

  TIELOx1_ASAP7_75t_L u_tie (.L(stuck_low));

  // Chain 0
  SDFHx1_ASAP7_75t_L u_chain0_0 (.CLK(clk_root), .D(stream_in_iq[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_L u_chain0_1 (.CLK(clk_root), .D(stream_in_iq[16]), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  BUFx2_ASAP7_75t_L  u_chain0_out (.A(second[0]), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L u_chain1_0 (.CLK(clk_root), .D(stream_in_iq[1]), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_L u_chain1_1 (.CLK(clk_root), .D(stream_in_iq[17]), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  BUFx2_ASAP7_75t_L  u_chain1_out (.A(second[1]), .Y(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_L u_chain2_0 (.CLK(clk_root), .D(stream_in_iq[2]), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_L u_chain2_1 (.CLK(clk_root), .D(stream_in_iq[18]), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  BUFx2_ASAP7_75t_L  u_chain2_out (.A(second[2]), .Y(scan_out[2]));

  // Chain 3, three flops
  SDFHx1_ASAP7_75t_L u_chain3_0 (.CLK(clk_root), .D(stream_in_iq[3]), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_L u_chain3_1 (.CLK(clk_root), .D(stream_in_iq[19]), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  SDFHx1_ASAP7_75t_L u_chain3_2 (.CLK(clk_root), .D(stream_in_iq[48]), .SE(scan_en), .SI(second[3]), .QN(third));
  BUFx2_ASAP7_75t_L  u_chain3_out (.A(third), .Y(scan_out[3]));

  // Chain 4
  SDFHx1_ASAP7_75t_L u_chain4_0 (.CLK(clk_root), .D(stream_in_iq[4]), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_L u_chain4_1 (.CLK(clk_root), .D(stream_in_iq[20]), .SE(scan_en), .SI(first[4]), .QN(second[4]));
  BUFx2_ASAP7_75t_L  u_chain4_out (.A(second[4]), .Y(scan_out[4]));

  // Chain 5
  SDFHx1_ASAP7_75t_L u_chain5_0 (.CLK(clk_root), .D(stream_in_iq[5]), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_L u_chain5_1 (.CLK(clk_root), .D(stream_in_iq[21]), .SE(scan_en), .SI(first[5]), .QN(second[5]));
  BUFx2_ASAP7_75t_L  u_chain5_out (.A(second[5]), .Y(scan_out[5]));

  // Chain 6, behind the clock gate
  SDFHx1_ASAP7_75t_L u_chain6_0 (.CLK(clk_gated), .D(stream_in_iq[6]), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_L u_chain6_1 (.CLK(clk_gated), .D(stream_in_iq[22]), .SE(scan_en), .SI(first[6]), .QN(second[6]));
  BUFx2_ASAP7_75t_L  u_chain6_out (.A(second[6]), .Y(scan_out[6]));

  // Chain 7, behind the clock gate
  SDFHx1_ASAP7_75t_L u_chain7_0 (.CLK(clk_gated), .D(stream_in_iq[7]), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_L u_chain7_1 (.CLK(clk_gated), .D(stream_in_iq[23]), .SE(scan_en), .SI(first[7]), .QN(second[7]));
  BUFx2_ASAP7_75t_L  u_chain7_out (.A(second[7]), .Y(scan_out[7]));

  // Chain 8
  SDFHx1_ASAP7_75t_L u_chain8_0 (.CLK(clk_root), .D(stream_in_iq[8]), .SE(scan_en), .SI(scan_in[8]), .QN(first[8]));
  SDFHx1_ASAP7_75t_L u_chain8_1 (.CLK(clk_root), .D(stream_in_iq[24]), .SE(scan_en), .SI(first[8]), .QN(second[8]));
  BUFx2_ASAP7_75t_L  u_chain8_out (.A(second[8]), .Y(scan_out[8]));

  // Chain 9, inverted at the output
  SDFHx1_ASAP7_75t_L u_chain9_0 (.CLK(clk_root), .D(stream_in_iq[9]), .SE(scan_en), .SI(scan_in[9]), .QN(first[9]));
  SDFHx1_ASAP7_75t_L u_chain9_1 (.CLK(clk_root), .D(stream_in_iq[25]), .SE(scan_en), .SI(first[9]), .QN(second[9]));
  INVx1_ASAP7_75t_L  u_chain9_out (.A(second[9]), .Y(scan_out[9]));

  // Chain 10
  SDFHx1_ASAP7_75t_L u_chain10_0 (.CLK(clk_root), .D(stream_in_iq[10]), .SE(scan_en), .SI(scan_in[10]), .QN(first[10]));
  SDFHx1_ASAP7_75t_L u_chain10_1 (.CLK(clk_root), .D(stream_in_iq[26]), .SE(scan_en), .SI(first[10]), .QN(second[10]));
  BUFx2_ASAP7_75t_L  u_chain10_out (.A(second[10]), .Y(scan_out[10]));

  // Chain 11
  SDFHx1_ASAP7_75t_L u_chain11_0 (.CLK(clk_root), .D(stream_in_iq[11]), .SE(scan_en), .SI(scan_in[11]), .QN(first[11]));
  SDFHx1_ASAP7_75t_L u_chain11_1 (.CLK(clk_root), .D(stream_in_iq[27]), .SE(scan_en), .SI(first[11]), .QN(second[11]));
  BUFx2_ASAP7_75t_L  u_chain11_out (.A(second[11]), .Y(scan_out[11]));

  // Chain 12, second flop never shifts
  SDFHx1_ASAP7_75t_L u_chain12_0 (.CLK(clk_root), .D(stream_in_iq[12]), .SE(scan_en), .SI(scan_in[12]), .QN(first[12]));
  SDFHx1_ASAP7_75t_L u_chain12_1 (.CLK(clk_root), .D(stream_in_iq[28]), .SE(stuck_low), .SI(first[12]), .QN(second[12]));
  BUFx2_ASAP7_75t_L  u_chain12_out (.A(second[12]), .Y(scan_out[12]));

  // Chain 13
  SDFHx1_ASAP7_75t_L u_chain13_0 (.CLK(clk_root), .D(stream_in_iq[13]), .SE(scan_en), .SI(scan_in[13]), .QN(first[13]));
  SDFHx1_ASAP7_75t_L u_chain13_1 (.CLK(clk_root), .D(stream_in_iq[29]), .SE(scan_en), .SI(first[13]), .QN(second[13]));
  BUFx2_ASAP7_75t_L  u_chain13_out (.A(second[13]), .Y(scan_out[13]));

  // Chain 14
  SDFHx1_ASAP7_75t_L u_chain14_0 (.CLK(clk_root), .D(stream_in_iq[14]), .SE(scan_en), .SI(scan_in[14]), .QN(first[14]));
  SDFHx1_ASAP7_75t_L u_chain14_1 (.CLK(clk_root), .D(stream_in_iq[30]), .SE(scan_en), .SI(first[14]), .QN(second[14]));
  BUFx2_ASAP7_75t_L  u_chain14_out (.A(second[14]), .Y(scan_out[14]));

  // Chain 15, on hclk
  SDFHx1_ASAP7_75t_L u_chain15_0 (.CLK(hclk_root), .D(stream_in_iq[15]), .SE(scan_en), .SI(scan_in[15]), .QN(first[15]));
  SDFHx1_ASAP7_75t_L u_chain15_1 (.CLK(hclk_root), .D(stream_in_iq[31]), .SE(scan_en), .SI(first[15]), .QN(second[15]));
  BUFx2_ASAP7_75t_L  u_chain15_out (.A(second[15]), .Y(scan_out[15]));

endmodule
