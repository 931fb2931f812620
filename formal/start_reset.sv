// ============================================================================
// start_reset.sv : compute reset held for three cycles at the start
// ============================================================================

module start_reset (
  input  logic clk,
  input  logic rst,
  output logic settled
);

  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  assign settled = (cycles == 2'd3);

  always_comb begin
    if (!settled) begin
      assume (rst);
    end
  end

endmodule
