// ============================================================================
// bpe_sync.sv : flip-flop chain synchronizer
// ============================================================================

module bpe_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter bit               RESET_USED  = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] chain;

  // Each bit samples the foreign signal on its own, so a multi-bit
  // input must be a Gray code or a set of unrelated levels.
  if (RESET_USED) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        chain <= {STAGES{RESET_VALUE}};
      end else begin
        chain <= {chain[STAGES-2:0], d};
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      chain <= {chain[STAGES-2:0], d};
    end
  end

  assign q = chain[STAGES-1];

endmodule
