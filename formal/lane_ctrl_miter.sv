// ============================================================================
// lane_ctrl_miter.sv : lane against its mutant under the real control
// ============================================================================

module lane_ctrl_miter
  import bpe_pkg::*;
#(
  parameter int BEAMS  = 8,
  parameter bit LEMMAS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] west_side,
  input  logic        cfg_take,
  input  bpe_cfg_t    cfg_hold,
  input  logic        jump_done,
  input  logic [31:0] sample_iq,
  input  logic [1:0]  seq_ab
);

  localparam int LANE = 1;

  logic             slot_start;
  logic             take_ok;
  bpe_cfg_t         cfg_front;
  bpe_cfg_t         cfg_back;
  logic             ready;
  logic [5:0]       events;
  logic [7:0]       trigger_slot;
  logic             s0_load;
  logic             s1_sample;
  logic             s1_new_symbol;
  logic             s2_sample;
  logic [BEAMS-1:0] lane_valid;
  logic [BEAMS-1:0] lane_comb;
  logic [BEAMS-1:0] lane_kprime;
  logic [BEAMS-1:0] lane_first;
  logic             prb_end;
  logic             prb_write;
  logic             prb_in_range;
  logic             prb_first_sum;
  logic             prb_last;
  logic             prb_zero;
  logic [159:0]     sums_design;
  logic [159:0]     sums_mutant;

  bpe_ctrl #(
    .BEAMS (BEAMS)
  ) u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .west_side     (west_side),
    .slot_start    (slot_start),
    .s0_load       (s0_load),
    .cfg_take      (cfg_take),
    .cfg_hold      (cfg_hold),
    .jump_done     (jump_done),
    .take_ok       (take_ok),
    .cfg_front     (cfg_front),
    .cfg_back      (cfg_back),
    .ready         (ready),
    .events        (events),
    .trigger_slot  (trigger_slot),
    .s1_sample     (s1_sample),
    .s1_new_symbol (s1_new_symbol),
    .s2_sample     (s2_sample),
    .lane_valid    (lane_valid),
    .lane_comb     (lane_comb),
    .lane_kprime   (lane_kprime),
    .lane_first    (lane_first),
    .prb_end       (prb_end),
    .prb_write     (prb_write),
    .prb_in_range  (prb_in_range),
    .prb_first_sum (prb_first_sum),
    .prb_last      (prb_last),
    .prb_zero      (prb_zero)
  );

  `define LANE_PORTS(copy) \
    .clk       (clk), \
    .rst       (rst), \
    .scan_en   (1'b0), \
    .sample_iq (sample_iq), \
    .s1_sample (s1_sample), \
    .s2_sample (s2_sample), \
    .valid     (lane_valid[LANE]), \
    .comb      (lane_comb[LANE]), \
    .kprime    (lane_kprime[LANE]), \
    .first     (lane_first[LANE]), \
    .seq_ab    (seq_ab), \
    .sums      (sums_``copy)

  bpe_lane u_lane_design (
    `LANE_PORTS(design)
  );

  bpe_lane_mutant u_lane_mutant (
    `LANE_PORTS(mutant)
  );

  `undef LANE_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // --------------------------------------------------------------------------
  // Sums at each PRB end
  // --------------------------------------------------------------------------

  // Registered like the store's done_1, which loads the holding registers
  logic prb_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_done <= 1'b0;
    end else begin
      prb_done <= prb_end;
    end
  end

  always_comb begin
    if (settled & prb_done) begin
      sums_at_prb_end : assert (sums_design == sums_mutant);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  localparam logic [8:0] PRB_OVER = 9'(PRBS);

  logic       stage3;
  logic       stage3_first;
  logic       stage3_comb;
  logic       stage2;
  logic [3:0] stage2_pos;
  logic [3:0] stage1_pos;
  logic       taking;
  logic       comb0_differs;
  logic       comb1_differs;
  logic       comb0_fresh;
  logic       comb1_fresh;

  // Samples in flight: stage 3 at the lane inputs, stage 2, and the position
  // that stage 1 takes next within a symbol whose samples enter the lanes
  always_comb begin
    stage3        = lane_valid[LANE];
    stage3_first  = lane_first[LANE];
    stage3_comb   = lane_comb[LANE];
    stage2        = u_ctrl.c2_valid;
    stage2_pos    = u_ctrl.c2_pos;
    stage1_pos    = u_ctrl.pos;
    taking        = u_ctrl.sym_live & (u_ctrl.prb != PRB_OVER);
    comb0_differs = sums_design[79:0] != sums_mutant[79:0];
    comb1_differs = sums_design[159:80] != sums_mutant[159:80];

    // The next sample of the comb is the first of its PRB
    comb0_fresh = stage3 ? (stage3_first & ~stage3_comb)
                : stage2 ? (stage2_pos == 4'd0)
                : (~taking | (stage1_pos == 4'd0));
    comb1_fresh = stage3 ? stage3_first
                : stage2 ? (stage2_pos <= 4'd1)
                : (~taking | (stage1_pos <= 4'd1));
  end

  always_comb begin
    if (LEMMAS & settled) begin
      assert (u_lane_design.held_iq == u_lane_mutant.held_iq);
      assert (u_lane_design.sum_iq == u_lane_mutant.sum_iq);
      assert (u_lane_design.diff_iq == u_lane_mutant.diff_iq);

      assert (stage1_pos <= 4'd11);
      if (prb_end) begin
        assert (stage3 & stage3_comb & ~stage3_first);
      end
      if (stage2) begin
        assert (u_ctrl.sym_live);
        assert (stage1_pos == ((stage2_pos == 4'd11) ? 4'd0 : stage2_pos + 4'd1));
      end
      if (stage3 & stage2) begin
        assert ((stage2_pos == 4'd0)
                | (stage3_first ? (stage2_pos == 4'(stage3_comb) + 4'd1)
                                : ((stage2_pos >= 4'd3) & (stage2_pos[0] != stage3_comb))));
      end
      if (stage3 & ~stage2 & taking) begin
        assert (stage3_first ? (stage1_pos == 4'(stage3_comb) + 4'd1)
                             : (((stage1_pos == 4'd0) & stage3_comb)
                                | ((stage1_pos >= 4'd3) & (stage1_pos[0] != stage3_comb))));
      end

      if (comb0_differs) begin
        assert (comb0_fresh);
      end
      if (comb1_differs) begin
        assert (comb1_fresh);
      end
    end
  end

endmodule
