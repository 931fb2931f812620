// ============================================================================
// bpe_reset_sync.sv : compute reset synchronizer with scan bypass
// ============================================================================

module bpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  // Both edges of rst_n pass the chain, so assertion is synchronous too
  bpe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan shift drives reset straight from the pin. The bypass is one
  // instantiated cell because synthesis otherwise adds a consensus term that
  // lets rst_n reach the registers around the synchronizer in func.
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (rst_n_sync),
    .Y  (rst)
  );

endmodule
