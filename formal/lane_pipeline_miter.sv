// ============================================================================
// lane_pipeline_miter.sv : speed grade lane against the default lane
// ============================================================================

module lane_pipeline_miter
  import bpe_pkg::*;
#(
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

  localparam int LANE = 2;

  logic         slot_start;
  logic         take_ok;
  bpe_cfg_t     cfg_front;
  bpe_cfg_t     cfg_back;
  logic         ready;
  logic [5:0]   events;
  logic [7:0]   trigger_slot;
  logic         s0_load;
  logic         s1_sample;
  logic         s1_new_symbol;
  logic         s2_sample;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_comb;
  logic [7:0]   lane_kprime;
  logic [7:0]   lane_first;
  logic         prb_end;
  logic         prb_write;
  logic         prb_in_range;
  logic         prb_first_sum;
  logic         prb_last;
  logic         prb_zero;
  logic [159:0] sums_1g25;
  logic [159:0] sums_default;

  // The control of the speed grade drives both lanes. Its lane outputs do not
  // depend on the pipeline, only its PRB end does.
  bpe_ctrl #(
    .PIPELINE_1G25 (1'b1)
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

  `define LANE_PORTS(grade) \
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
    .sums      (sums_``grade)

  bpe_lane #(
    .PIPELINE_1G25 (1'b1)
  ) u_lane_1g25 (
    `LANE_PORTS(1g25)
  );

  bpe_lane #(
    .PIPELINE_1G25 (1'b0)
  ) u_lane_default (
    `LANE_PORTS(default)
  );

  `undef LANE_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // --------------------------------------------------------------------------
  // Default sums one cycle late
  // --------------------------------------------------------------------------

  logic [159:0] sums_default_late;

  always_ff @(posedge clk) begin
    sums_default_late <= sums_default;
  end

  // --------------------------------------------------------------------------
  // Defined comb sums
  // --------------------------------------------------------------------------

  // A comb sum is defined once the first sample of a PRB has reached it, in
  // the cycle after that sample leaves the default lane and a cycle later in
  // the speed grade's. The flags start at stage 1 and follow the samples.
  logic       valid;
  logic       first;
  logic       comb;
  logic [1:0] started_1;
  logic [1:0] started_2;
  logic [1:0] started;
  logic [1:0] started_late;
  logic       prb_done;

  assign valid = lane_valid[LANE];
  assign first = lane_first[LANE];
  assign comb  = lane_comb[LANE];

  always_ff @(posedge clk) begin
    if (rst) begin
      started_1    <= '0;
      started_2    <= '0;
      started      <= '0;
      started_late <= '0;
      prb_done     <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (u_ctrl.processed & (u_ctrl.pos_cur == 4'(d))) begin
          started_1[d] <= 1'b1;
        end
      end
      started_2    <= started_1;
      started      <= started_2;
      started_late <= started;
      prb_done     <= prb_end;
    end
  end

  // --------------------------------------------------------------------------
  // Sums at each PRB end and in every cycle
  // --------------------------------------------------------------------------

  // The store loads its holding registers in the cycle after the PRB end. The
  // bad input runs without the lemmas, so that its failure must come from a
  // PRB end.
  always_comb begin
    if (settled & prb_done) begin
      sums_at_prb_end : assert (sums_1g25 == sums_default_late);
    end
    if (LEMMAS & settled & started_late[0]) begin
      comb0_follows : assert (sums_1g25[79:0] == sums_default_late[79:0]);
    end
    if (LEMMAS & settled & started_late[1]) begin
      comb1_follows : assert (sums_1g25[159:80] == sums_default_late[159:80]);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  localparam logic [8:0] PRB_OVER = 9'(PRBS);

  logic       stage2;
  logic [3:0] stage2_pos;
  logic [3:0] stage1_pos;
  logic       taking;
  logic       later_prb;
  logic       valid_late;
  logic       comb_late;
  logic [1:0] load_late;

  always_comb begin
    stage2     = u_ctrl.c2_valid;
    stage2_pos = u_ctrl.c2_pos;
    stage1_pos = u_ctrl.pos;
    taking     = u_ctrl.sym_live & (u_ctrl.prb != PRB_OVER);
    later_prb  = u_ctrl.prb != 9'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_late <= 1'b0;
      load_late  <= '0;
    end else begin
      valid_late <= valid;
      load_late  <= {valid & comb, valid & ~comb};
    end
  end

  always_ff @(posedge clk) begin
    comb_late <= comb;
  end

  always_comb begin
    if (LEMMAS & settled) begin
      assert (u_lane_1g25.held_iq == u_lane_default.held_iq);
      assert (u_lane_1g25.sum_iq == u_lane_default.sum_iq);
      assert (u_lane_1g25.diff_iq == u_lane_default.diff_iq);

      // Samples in flight
      assert (stage1_pos <= 4'd11);
      if (stage2) begin
        assert (u_ctrl.sym_live);
        assert (stage1_pos == ((stage2_pos == 4'd11) ? 4'd0 : stage2_pos + 4'd1));
      end
      if (valid & stage2) begin
        assert ((stage2_pos == 4'd0)
                | (first ? (stage2_pos == 4'(comb) + 4'd1)
                         : ((stage2_pos >= 4'd3) & (stage2_pos[0] != comb))));
      end
      if (valid & ~stage2 & taking) begin
        assert (first ? (stage1_pos == 4'(comb) + 4'd1)
                      : (((stage1_pos == 4'd0) & comb)
                         | ((stage1_pos >= 4'd3) & (stage1_pos[0] != comb))));
      end

      // A sample that reads its comb sum never follows one of the same comb
      if (valid & valid_late & ~first) begin
        comb_alternates : assert (comb != comb_late);
      end

      // Comb sums that a sample reads are defined
      if (taking & ((stage1_pos >= 4'd1) | later_prb)) begin
        assert (started_1[0]);
      end
      if (taking & ((stage1_pos >= 4'd2) | later_prb)) begin
        assert (started_1[1]);
        assert (started_2[0]);
      end
      if (taking & ((stage1_pos >= 4'd3) | later_prb)) begin
        assert (started_2[1]);
      end
      if (stage2 & (stage2_pos >= 4'd2)) begin
        assert (&started_2);
        assert (started[stage2_pos[0]]);
      end
      if (valid & ~first) begin
        assert (&started);
        assert (started_late[comb]);
      end

      // The PRB end of the speed grade trails its last sample by one cycle
      assert (u_ctrl.end_stage.c3_valid == valid);
      if (valid) begin
        assert (u_ctrl.end_stage.c3_pos[0] == comb);
        assert ((u_ctrl.end_stage.c3_pos < 4'd2) == first);
      end
      if (prb_end | prb_done) begin
        assert (&started_late);
      end

      // Each comb write of the speed grade follows its load by one cycle
      assert (u_lane_1g25.comb_sums[0].write_stage.pending == load_late[0]);
      assert (u_lane_1g25.comb_sums[1].write_stage.pending == load_late[1]);
    end
  end

endmodule
