// ============================================================================
// icg_model.v : ASAP7 integrated clock gate for simulation
// ============================================================================

// The Liberty view describes this cell by a state table, which the cell model
// generator leaves out, so the latch-based gate is written here.
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);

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
