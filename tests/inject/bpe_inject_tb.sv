// ============================================================================
// bpe_inject_tb.sv : testbench top that forces the holding set
// ============================================================================

`timescale 1ns/1ps

module bpe_inject_tb;

  import bpe_pkg::*;

  sorrel_bpe_tb bench ();

  bpe_cfg_t forced;
  bit       inject_off;

  initial
    inject_off = $test$plusargs("inject_off");

  // The holding set is stable while its request is pending, so the copy
  // taken here differs from it in the mask alone. The sign-off bench must not
  // name signals inside the design, which is why the force lives in this top.
  always @(bench.inject_request) begin
    if (bench.inject_request === 1'b1 && !inject_off) begin
      forced           = bench.dut.u_cfg_cdc.hold;
      forced.port_mask = bench.inject_mask;
      force bench.dut.u_cfg_cdc.hold = forced;
      $display("INJECT port_mask 0x%02h at %0t", forced.port_mask, $time);
    end else if (bench.inject_request === 1'b0 && !inject_off) begin
      release bench.dut.u_cfg_cdc.hold;
    end
  end

endmodule
