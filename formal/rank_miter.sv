// ============================================================================
// rank_miter.sv : ranker against its mutant behind the slot end
// ============================================================================

module rank_miter
  import bpe_pkg::*;
#(
  parameter int BEAMS  = 4,
  parameter bit LEMMAS = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic [7:0]                  trigger_slot,
  input  logic [BEAMS-1:0][7:0][33:0] port_sum,
  input  logic [BEAMS-1:0][36:0]      noise_sum,
  input  logic [7:0]                  port_mask,
  input  logic [3:0]                  report_shift,
  input  logic [2:0]                  beam_group
);

  logic                   list_pending;
  logic [7:0]             list_pending_slot;
  logic                   candidate_valid;
  logic                   candidate_first;
  logic                   candidate_last;
  logic [2:0]             candidate_lane;
  logic [7:0][25:0]       candidate_power;

  logic                   list_ready_design;
  logic [7:0]             list_slot_design;
  logic [8*LIST_BITS-1:0] list_words_design;

  logic                   list_ready_mutant;
  logic [7:0]             list_slot_mutant;
  logic [8*LIST_BITS-1:0] list_words_mutant;

  // --------------------------------------------------------------------------
  // Slot end and the two ranker copies
  // --------------------------------------------------------------------------

  // The slot end reads list_ready only for list_pending, which no candidate
  // output depends on, so one slot end serves both copies.
  bpe_slot_end #(
    .BEAMS (BEAMS)
  ) u_slot_end (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .start             (start),
    .trigger_slot      (trigger_slot),
    .port_sum          (port_sum),
    .noise_sum         (noise_sum),
    .port_mask         (port_mask),
    .report_shift      (report_shift),
    .list_ready        (list_ready_design),
    .list_pending      (list_pending),
    .list_pending_slot (list_pending_slot),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_last    (candidate_last),
    .candidate_lane    (candidate_lane),
    .candidate_power   (candidate_power)
  );

  `define RANK_PORTS(copy) \
    .clk             (clk), \
    .rst             (rst), \
    .scan_en         (1'b0), \
    .candidate_valid (candidate_valid), \
    .candidate_first (candidate_first), \
    .candidate_last  (candidate_last), \
    .candidate_lane  (candidate_lane), \
    .candidate_power (candidate_power), \
    .beam_group      (beam_group), \
    .pending_slot    (list_pending_slot), \
    .list_ready      (list_ready_``copy), \
    .list_slot       (list_slot_``copy), \
    .list_words      (list_words_``copy)

  bpe_rank #(
    .BEAMS (BEAMS)
  ) u_rank_design (
    `RANK_PORTS(design)
  );

  bpe_rank_mutant #(
    .BEAMS (BEAMS)
  ) u_rank_mutant (
    `RANK_PORTS(mutant)
  );

  `undef RANK_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // --------------------------------------------------------------------------
  // Ranker outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (settled) begin
      rank_outputs : assert ({list_ready_design, list_slot_design, list_words_design}
                             == {list_ready_mutant, list_slot_mutant, list_words_mutant});
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  localparam logic [2:0] LANE_LAST = 3'(BEAMS - 1);
  localparam logic [5:0] READ_LAST = 6'(8 * BEAMS - 1);

  function automatic logic [3:0] first_entries(input logic [2:0] count);
    return 4'((5'd1 << count) - 5'd1);
  endfunction

  logic       reading;
  logic [5:0] read_index;
  logic       read_valid;
  logic [5:0] read_position;
  logic       debias_valid;
  logic [2:0] debias_lane;
  logic [5:0] debias_position;
  logic [3:0] held;

  always_comb begin
    reading         = u_slot_end.reading;
    read_index      = u_slot_end.read_index;
    read_valid      = u_slot_end.read_valid;
    read_position   = {u_slot_end.read_lane, u_slot_end.read_port};
    debias_valid    = u_slot_end.debias_valid;
    debias_lane     = u_slot_end.debias_lane;
    debias_position = {u_slot_end.debias_lane, u_slot_end.debias_port};
    held            = u_rank_design.port_list[0].held;
  end

  // The reads since the last read start are contiguous in all three stages,
  // and a lane's candidate leaves only after every lower lane's has.
  always_comb begin
    if (LEMMAS & settled) begin
      if (reading) begin
        assert (read_index <= READ_LAST);
      end
      if (reading & (read_index != 6'd0)) begin
        assert (read_valid & (read_position == read_index - 6'd1));
      end
      if (read_valid) begin
        assert (read_position <= READ_LAST);
      end
      if (read_valid & (read_position != 6'd0)) begin
        assert (debias_valid & (debias_position == read_position - 6'd1));
      end
      if (debias_valid) begin
        assert (debias_lane <= LANE_LAST);
      end
      if (candidate_valid) begin
        assert ((candidate_lane <= LANE_LAST) & (candidate_first == (candidate_lane == 3'd0)));
      end

      // Entries held against the lane of the last candidate
      if (candidate_valid & ~candidate_first) begin
        assert (held == first_entries(candidate_lane));
      end
      if (~candidate_valid & (held != 4'd0)) begin
        assert ((candidate_lane <= LANE_LAST) & (held == first_entries(candidate_lane + 3'd1)));
      end
      if (debias_valid & (debias_lane != 3'd0)) begin
        assert (candidate_lane == debias_lane - 3'd1);
        assert (candidate_valid | (held == first_entries(debias_lane)));
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : port_list
    always_comb begin
      if (LEMMAS & settled) begin
        assert (u_rank_design.port_list[q].held == held);
        assert ({u_rank_design.port_list[q].held, u_rank_design.port_list[q].beam, u_rank_design.port_list[q].power}
                == {u_rank_mutant.port_list[q].held, u_rank_mutant.port_list[q].beam, u_rank_mutant.port_list[q].power});
      end
    end
  end

endmodule
