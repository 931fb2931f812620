// ============================================================================
// icg_model.v : ASAP7 integrated clock gates for simulation
// ============================================================================

// The Liberty view describes these cells by a state table, which the cell
// model generator leaves out, so the latch-based gate is written here. The
// clock tree sizes the gates from ICGx1 up to ICGx5, which share the function.
module icg_latch_gate (CLK, ENA, SE, GCLK);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
