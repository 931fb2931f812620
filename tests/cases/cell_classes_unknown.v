// ============================================================================
// cell_classes_unknown.v : control register behind a latch
// ============================================================================

module sorrel_bpe(clk, mode_in, hold_in, ahb_resp);
  input clk;
  input mode_in;
  input hold_in;
  output ahb_resp;
  wire mode_open;
  wire mode_next;
  wire mode_qn;
  wire mode;
  wire tie_low;

  DHLx1_ASAP7_75t_L \u_core.u_ctrl.mode_latch  (
    .CLK(clk),
    .D(mode_in),
    .Q(mode_open)
  );
  NAND2xp5_ASAP7_75t_L _000001_ (
    .A(mode_open),
    .B(hold_in),
    .Y(mode_next)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.u_ctrl.mode_reg$_DFF_P_  (
    .CLK(clk),
    .D(mode_next),
    .QN(mode_qn)
  );
  INVx1_ASAP7_75t_L _000002_ (
    .A(mode_qn),
    .Y(mode)
  );
  BUFx2_ASAP7_75t_L output1 (
    .A(mode),
    .Y(ahb_resp)
  );
  TIELOx1_ASAP7_75t_L _000003_ (
    .L(tie_low)
  );
endmodule
