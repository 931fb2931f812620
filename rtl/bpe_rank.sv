// ============================================================================
// bpe_rank.sv : top four beams per port
// ============================================================================

module bpe_rank
  import bpe_pkg::*;
#(
  parameter int BEAMS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  candidate_valid,
  input  logic                  candidate_first,
  input  logic                  candidate_last,
  input  logic [2:0]            candidate_lane,
  input  logic [7:0][25:0]      candidate_power,
  input  logic [2:0]            beam_group,
  input  logic [7:0]            pending_slot,
  output logic                  list_ready,
  output logic [7:0]            list_slot,
  output logic [8*LIST_BITS-1:0] list_words
);

  localparam int ENTRIES = 4;

  logic [4:0] candidate_beam;
  logic       rank_load;
  logic       rank_clk;

  assign candidate_beam = 5'(beam_group) * 5'(BEAMS) + 5'(candidate_lane);
  assign rank_load      = candidate_valid | rst;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (rank_load),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  // ==========================================================================
  // Sorted insertion, all ports in parallel
  // ==========================================================================

  // Beams arrive in index order, so a candidate only passes an entry of
  // strictly lower power and ties stay with the lower beam index.
  for (genvar q = 0; q < PORTS; q++) begin : port_list
    logic [ENTRIES-1:0]       held;
    logic [ENTRIES-1:0][4:0]  beam;
    logic [ENTRIES-1:0][25:0] power;
    logic [ENTRIES-1:0]       occupied;
    logic [ENTRIES-1:0]       passes;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        occupied[i] = held[i] & ~candidate_first;
        passes[i]   = ~occupied[i] | (candidate_power[q] > power[i]);
      end
    end

    always_ff @(posedge rank_clk) begin
      if (rst) begin
        held  <= '0;
        beam  <= '0;
        power <= '0;
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (i > 0 && passes[i-1]) begin
            held[i]  <= occupied[i-1];
            beam[i]  <= beam[i-1];
            power[i] <= power[i-1];
          end else if (passes[i]) begin
            held[i]  <= 1'b1;
            beam[i]  <= candidate_beam;
            power[i] <= candidate_power[q];
          end else begin
            held[i]  <= occupied[i];
          end
        end
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : entry
      assign list_words[LIST_BITS*q + ENTRY_BITS*i +: ENTRY_BITS] = {beam[i], power[i]};
    end
  end

  // ==========================================================================
  // List complete
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      list_ready <= 1'b0;
      list_slot  <= '0;
    end else begin
      list_ready <= candidate_valid & candidate_last;
      if (candidate_valid & candidate_last) begin
        list_slot <= pending_slot;
      end
    end
  end

endmodule
