// ============================================================================
// sram_model.sv : SRAM read data shared by both store copies
// ============================================================================

// Every bank of both copies returns the miter's one free read word. That
// covers any real read data as long as the two copies access the SRAMs alike,
// which the miter asserts.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = store_miter.ram_read;

endmodule
