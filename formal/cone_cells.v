// ============================================================================
// cone_cells.v : cell and SRAM ports for the structural check
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
endmodule

(* blackbox *)
module AOI22x1_ASAP7_75t_L (A1, A2, B1, B2, Y);
  input  A1;
  input  A2;
  input  B1;
  input  B2;
  output Y;
endmodule

(* blackbox *)
module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;
endmodule
