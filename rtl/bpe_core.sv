// ============================================================================
// bpe_core.sv : beam power estimator datapath
// ============================================================================

module bpe_core
  import bpe_pkg::*;
#(
  parameter int BEAMS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [1023:0]          west_iq,
  input  logic [15:0]            west_side,
  output logic                   slot_start,
  input  logic                   cfg_take,
  input  bpe_cfg_t               cfg_hold,
  output bpe_cfg_t               cfg_back,
  output logic                   ready,
  output logic [5:0]             events,
  output logic                   list_pending,
  output logic [7:0]             list_pending_slot,
  output logic                   list_ready,
  output logic [7:0]             list_slot,
  output logic [8*124-1:0]       list_words
);

  localparam int SRAMS = (BEAMS * PRBS + 255) / 256;

  // Pipeline of the 1.25 GHz speed grade
`ifdef BPE_PIPELINE_1G25
  localparam bit PIPELINE_1G25 = 1'b1;
`else
  localparam bit PIPELINE_1G25 = 1'b0;
`endif

  // ==========================================================================
  // Control and sequence
  // ==========================================================================

  bpe_cfg_t               cfg_front;
  logic                   take_ok;
  logic                   jump_done;
  logic [7:0]             trigger_slot;
  logic                   s0_load;
  logic                   s1_sample;
  logic                   s1_new_symbol;
  logic                   s2_sample;
  logic [BEAMS-1:0]       lane_valid;
  logic [BEAMS-1:0]       lane_comb;
  logic [BEAMS-1:0]       lane_kprime;
  logic [BEAMS-1:0]       lane_first;
  logic                   prb_end;
  logic                   prb_write;
  logic                   prb_in_range;
  logic                   prb_first_sum;
  logic                   prb_last;
  logic                   prb_zero;
  logic [BEAMS-1:0][1:0]  seq_ab;

  bpe_ctrl #(
    .BEAMS         (BEAMS),
    .PIPELINE_1G25 (PIPELINE_1G25)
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

  bpe_gold #(
    .BEAMS (BEAMS)
  ) u_gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .west_side     (west_side),
    .s0_load       (s0_load),
    .take_ok       (take_ok),
    .cfg_hold      (cfg_hold),
    .s1_sample     (s1_sample),
    .s1_new_symbol (s1_new_symbol),
    .jump_done     (jump_done),
    .seq_ab        (seq_ab)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [BEAMS-1:0][31:0]  lane_iq;
  logic [BEAMS-1:0][159:0] lane_sums;

  bpe_beam_select #(
    .BEAMS (BEAMS)
  ) u_beam_select (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .west_iq    (west_iq),
    .s0_load    (s0_load),
    .beam_group (cfg_front.beam_group),
    .lane_iq    (lane_iq)
  );

  for (genvar l = 0; l < BEAMS; l++) begin : lane
    bpe_lane #(
      .PIPELINE_1G25 (PIPELINE_1G25)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .sample_iq      (lane_iq[l]),
      .s1_sample      (s1_sample),
      .s2_sample      (s2_sample),
      .valid          (lane_valid[l]),
      .comb           (lane_comb[l]),
      .kprime         (lane_kprime[l]),
      .first          (lane_first[l]),
      .seq_ab         (seq_ab[l]),
      .sums           (lane_sums[l])
    );
  end

  // ==========================================================================
  // Store and power unit
  // ==========================================================================

  logic         code_valid;
  logic [2:0]   code_lane;
  logic         code_in_range;
  logic         code_first_sum;
  logic         code_last;
  logic [127:0] first_word;
  logic [127:0] second_word;

  bpe_store #(
    .BEAMS (BEAMS),
    .SRAMS (SRAMS)
  ) u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .lane_sums      (lane_sums),
    .despread_shift (cfg_back.despread_shift),
    .prb_end        (prb_end),
    .prb_write      (prb_write),
    .prb_in_range   (prb_in_range),
    .prb_first_sum  (prb_first_sum),
    .prb_last       (prb_last),
    .prb_zero       (prb_zero),
    .code_valid     (code_valid),
    .code_lane      (code_lane),
    .code_in_range  (code_in_range),
    .code_first_sum (code_first_sum),
    .code_last      (code_last),
    .first_word     (first_word),
    .second_word    (second_word)
  );

  logic             energy_valid;
  logic [2:0]       energy_lane;
  logic             energy_in_range;
  logic             energy_first_sum;
  logic             energy_last;
  logic [7:0][23:0] energy;

  bpe_power #(
    .PIPELINE_1G25 (PIPELINE_1G25)
  ) u_power (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .code_valid       (code_valid),
    .code_lane        (code_lane),
    .code_in_range    (code_in_range),
    .code_first_sum   (code_first_sum),
    .code_last        (code_last),
    .first_word       (first_word),
    .second_word      (second_word),
    .code_shift       (cfg_back.code_shift),
    .energy_valid     (energy_valid),
    .energy_lane      (energy_lane),
    .energy_in_range  (energy_in_range),
    .energy_first_sum (energy_first_sum),
    .energy_last      (energy_last),
    .energy           (energy)
  );

  // ==========================================================================
  // Accumulators, slot end and ranking
  // ==========================================================================

  logic [BEAMS-1:0][7:0][33:0] port_sum;
  logic [BEAMS-1:0][36:0]      noise_sum;
  logic                        sums_done;
  logic                        candidate_valid;
  logic                        candidate_first;
  logic                        candidate_last;
  logic [2:0]                  candidate_lane;
  logic [7:0][25:0]            candidate_power;

  bpe_accum #(
    .BEAMS (BEAMS)
  ) u_accum (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .energy_valid     (energy_valid),
    .energy_lane      (energy_lane),
    .energy_in_range  (energy_in_range),
    .energy_first_sum (energy_first_sum),
    .energy_last      (energy_last),
    .energy           (energy),
    .port_mask        (cfg_back.port_mask),
    .port_sum         (port_sum),
    .noise_sum        (noise_sum),
    .sums_done        (sums_done)
  );

  bpe_slot_end #(
    .BEAMS (BEAMS)
  ) u_slot_end (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (sums_done),
    .trigger_slot      (trigger_slot),
    .port_sum          (port_sum),
    .noise_sum         (noise_sum),
    .port_mask         (cfg_back.port_mask),
    .report_shift      (cfg_back.report_shift),
    .list_ready        (list_ready),
    .list_pending      (list_pending),
    .list_pending_slot (list_pending_slot),
    .candidate_valid   (candidate_valid),
    .candidate_first   (candidate_first),
    .candidate_last    (candidate_last),
    .candidate_lane    (candidate_lane),
    .candidate_power   (candidate_power)
  );

  bpe_rank #(
    .BEAMS (BEAMS)
  ) u_rank (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_first (candidate_first),
    .candidate_last  (candidate_last),
    .candidate_lane  (candidate_lane),
    .candidate_power (candidate_power),
    .beam_group      (cfg_back.beam_group),
    .pending_slot    (list_pending_slot),
    .list_ready      (list_ready),
    .list_slot       (list_slot),
    .list_words      (list_words)
  );

endmodule
