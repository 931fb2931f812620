// ============================================================================
// sram_model.v : SRAM stand-in that flags any access
// ============================================================================

// The SRAMs are disabled in scan mode, so an enabled clock edge is reported
// and the read data stays at zero.
module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  assign rd_out = 128'd0;

  always @(posedge clk)
    if (ce_in)
      $display("SCAN_SRAM_ENABLED %m");

endmodule
