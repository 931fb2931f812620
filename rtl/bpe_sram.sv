// ============================================================================
// bpe_sram.sv : 256x128 single-port SRAM wrapper
// ============================================================================

module bpe_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The SRAM's clock pin draws its full energy on every edge, whatever the
  // chip enable, so the bank is clocked only on its own accesses
  logic ram_clk;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // The SRAM is held idle during scan so that shift never writes it
  logic enable;

  assign enable = ce & ~scan_mode;

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
