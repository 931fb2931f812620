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

  // Scan shift drives reset straight from the pin
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
