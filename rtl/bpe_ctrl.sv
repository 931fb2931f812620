// ============================================================================
// bpe_ctrl.sv : symbol tracking, pairing and configuration sets
// ============================================================================

module bpe_ctrl
  import bpe_pkg::*;
#(
  parameter int BEAMS         = 8,
  parameter bit PIPELINE_1G25 = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      west_side,
  output logic             slot_start,

  // Stage 0
  output logic             s0_load,
  input  logic             cfg_take,
  input  bpe_cfg_t         cfg_hold,
  input  logic             jump_done,
  output logic             take_ok,
  output bpe_cfg_t         cfg_front,
  output bpe_cfg_t         cfg_back,
  output logic             ready,
  output logic [5:0]       events,
  output logic [7:0]       trigger_slot,

  // Stage 1
  output logic             s1_sample,
  output logic             s1_new_symbol,

  // Stage 2
  output logic             s2_sample,

  // Stage 3, one copy per lane
  output logic [BEAMS-1:0] lane_valid,
  output logic [BEAMS-1:0] lane_comb,
  output logic [BEAMS-1:0] lane_kprime,
  output logic [BEAMS-1:0] lane_first,

  // Stage 3 (stage 4 in the speed grade), PRB end
  output logic             prb_end,
  output logic             prb_write,
  output logic             prb_in_range,
  output logic             prb_first_sum,
  output logic             prb_last,
  output logic             prb_zero
);

  localparam logic [8:0] PRB_LAST = 9'(PRBS - 1);
  localparam logic [8:0] PRB_OVER = 9'(PRBS);

  // ==========================================================================
  // Stage 0: symbol and slot edges at the west register
  // ==========================================================================

  logic       valid0;
  logic       dmrs0;
  logic [3:0] symbol0;
  logic [7:0] slot0;
  logic       seen;
  logic [3:0] prev_symbol;
  logic [7:0] prev_slot;
  logic       new_slot0;
  logic       new_symbol0;
  logic       sym0_dmrs;
  logic       flag0;
  logic       take_reject;

  assign valid0      = west_side[0];
  assign dmrs0       = west_side[1];
  assign symbol0     = west_side[5:2];
  assign slot0       = west_side[13:6];
  assign new_slot0   = valid0 & (~seen | (slot0 != prev_slot));
  assign new_symbol0 = new_slot0 | (valid0 & (symbol0 != prev_symbol));
  assign slot_start  = new_slot0;

  // The DMRS flag of a symbol is that of its first sample, whatever its
  // later samples carry.
  assign flag0       = new_symbol0 ? dmrs0 : sym0_dmrs;

  // The stage 0 registers load on a sample with either flag, which keeps the
  // symbol compare off the clock gates' enables. The extra loads are
  // overwritten by the next DMRS symbol's first sample before stage 1 reads
  // them, and stage 1 loads on the symbol's flag alone.
  assign s0_load     = valid0 & (dmrs0 | sym0_dmrs);

  // A mask of eight ports leaves no unused code for the noise estimate
  assign take_ok     = cfg_take & ~(&cfg_hold.port_mask);
  assign take_reject = cfg_take & (&cfg_hold.port_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      seen      <= 1'b0;
      sym0_dmrs <= 1'b0;
    end else if (valid0) begin
      seen      <= 1'b1;
      sym0_dmrs <= flag0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      prev_symbol <= symbol0;
      prev_slot   <= slot0;
    end
  end

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_front <= '0;
      cfg_back  <= '0;
      ready     <= 1'b0;
    end else begin
      if (take_ok) begin
        cfg_front <= cfg_hold;
        ready     <= 1'b0;
      end else if (jump_done) begin
        ready     <= 1'b1;
      end

      if (jump_done) begin
        cfg_back <= cfg_front;
      end
    end
  end

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  logic       c1_valid;
  logic       c1_dmrs;
  logic       c1_new_symbol;
  logic       c1_new_slot;
  logic [3:0] c1_symbol;
  logic [7:0] c1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid      <= 1'b0;
      c1_new_symbol <= 1'b0;
      c1_new_slot   <= 1'b0;
    end else begin
      c1_valid      <= valid0;
      c1_new_symbol <= new_symbol0;
      c1_new_slot   <= new_slot0;
    end
  end

  always_ff @(posedge clk) begin
    c1_dmrs   <= flag0;
    c1_symbol <= symbol0;
    c1_slot   <= slot0;
  end

  // c1_dmrs holds the symbol's flag on every sample
  assign s1_sample     = c1_valid & c1_dmrs;
  assign s1_new_symbol = c1_new_symbol;

  // ==========================================================================
  // Stage 1: pairing, voiding and subcarrier count
  // ==========================================================================

  // Symbol state
  logic       sym_taken;
  logic       sym_live;
  logic       sym_write;
  logic       sym_last;
  logic       sym_first_pair;
  logic       sym_dmrs;
  logic       sym_extra;
  logic [3:0] pos;
  logic [8:0] prb;

  // Pair and slot state
  logic       pair_open;
  logic       pair_taken;
  logic       slot_void;
  logic       slot_paired;
  logic       slot_done;

  // Symbol start decisions
  logic       is_dmrs;
  logic       pair_continues;
  logic       opens;
  logic       seconds;
  logic       take_first;
  logic       take_second;
  logic       skip_symbol;
  logic       drop_second;
  logic       short_symbol;
  logic       close_unpaired;
  logic       cut_slot;
  logic       void_before;
  logic       void_after;
  logic       paired_before;
  logic       last_pair;

  // Per sample
  logic       cur_taken;
  logic       cur_live;
  logic       cur_write;
  logic       cur_last;
  logic       cur_first_pair;
  logic       cur_dmrs;
  logic       cur_extra;
  logic [3:0] pos_cur;
  logic [8:0] prb_cur;
  logic       in_symbol;
  logic       processed;
  logic       extra_now;
  logic       trigger;
  logic       in_range;
  logic [9:0] range_end;

  always_comb begin
    is_dmrs        = c1_dmrs & cfg_front.enable;
    pair_continues = pair_open & ~c1_new_slot;
    opens          = is_dmrs & ~pair_continues;
    seconds        = is_dmrs & pair_continues;
    take_first     = opens & ready;
    take_second    = seconds & pair_taken & ready;
    drop_second    = seconds & ~pair_taken;
    skip_symbol    = (opens & ~ready) | (seconds & pair_taken & ~ready);
    short_symbol   = sym_taken & (prb != PRB_OVER);
    close_unpaired = pair_open & pair_taken & (c1_new_slot | ~is_dmrs);

    // A slot that had a pair but never reached its last symbol is cut
    cut_slot       = c1_new_slot & slot_paired & ~slot_done & ~slot_void & ~short_symbol & ~close_unpaired;

    void_before    = ~c1_new_slot & (slot_void | short_symbol | close_unpaired);
    void_after     = void_before | drop_second | skip_symbol;
    paired_before  = ~c1_new_slot & slot_paired;
    last_pair      = take_second & (c1_symbol == cfg_front.dmrs_last) & ~void_after;
  end

  always_comb begin
    if (c1_new_symbol) begin
      cur_taken      = take_first | take_second;
      cur_live       = take_first | (take_second & ~void_before);
      cur_write      = take_first;
      cur_last       = last_pair;
      cur_first_pair = take_second & ~paired_before;
      cur_dmrs       = is_dmrs;
      cur_extra      = 1'b0;
      pos_cur        = '0;
      prb_cur        = '0;
    end else begin
      cur_taken      = sym_taken;
      cur_live       = sym_live;
      cur_write      = sym_write;
      cur_last       = sym_last;
      cur_first_pair = sym_first_pair;
      cur_dmrs       = sym_dmrs;
      cur_extra      = sym_extra;
      pos_cur        = pos;
      prb_cur        = prb;
    end

    range_end = {1'b0, cfg_front.prb_start} + {1'b0, cfg_front.prb_count};
    in_symbol = prb_cur != PRB_OVER;
    // A second symbol taken into a slot that is already void is still
    // counted, but its data stays out of the lanes, the store's reads, the
    // power unit and the sums, because the previous slot's end may still be
    // reading them.
    processed = c1_valid & cur_live & in_symbol;
    extra_now = c1_valid & cur_dmrs & ~in_symbol & ~cur_extra;
    trigger   = processed & cur_last & (prb_cur == PRB_LAST) & (pos_cur == 4'd11);
    in_range  = (prb_cur >= cfg_front.prb_start) & ({1'b0, prb_cur} < range_end);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_taken   <= 1'b0;
      sym_live    <= 1'b0;
      sym_dmrs    <= 1'b0;
      sym_extra   <= 1'b0;
      pos         <= '0;
      prb         <= PRB_OVER;
      pair_open   <= 1'b0;
      pair_taken  <= 1'b0;
      slot_void   <= 1'b0;
      slot_paired <= 1'b0;
      slot_done   <= 1'b0;
    end else if (c1_valid) begin
      if (c1_new_symbol) begin
        sym_taken   <= cur_taken;
        sym_live    <= cur_live;
        sym_dmrs    <= cur_dmrs;
        pair_open   <= opens;
        pair_taken  <= take_first;
        slot_void   <= void_after;
        slot_paired <= paired_before | take_second;
        slot_done   <= ~c1_new_slot & slot_done;
      end

      if (extra_now) begin
        sym_extra <= 1'b1;
      end else if (c1_new_symbol) begin
        sym_extra <= 1'b0;
      end

      if (trigger) begin
        slot_done <= 1'b1;
      end

      if (in_symbol) begin
        pos <= (pos_cur == 4'd11) ? 4'd0 : pos_cur + 4'd1;
        prb <= (pos_cur == 4'd11) ? prb_cur + 9'd1 : prb_cur;
      end else begin
        pos <= pos_cur;
        prb <= prb_cur;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid & c1_new_symbol) begin
      sym_write      <= cur_write;
      sym_last       <= cur_last;
      sym_first_pair <= cur_first_pair;
    end

    if (trigger) begin
      trigger_slot <= c1_slot;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= c1_new_symbol & short_symbol;
      events[1] <= extra_now;
      events[2] <= c1_new_symbol & (close_unpaired | drop_second);
      events[3] <= c1_new_symbol & skip_symbol;
      events[4] <= c1_new_symbol & cut_slot;
      events[5] <= take_reject;
    end
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  logic       c2_valid;
  logic [3:0] c2_pos;
  logic       c2_write;
  logic       c2_in_range;
  logic       c2_first_sum;
  logic       c2_last;
  logic       c2_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= processed;
    end
  end

  always_ff @(posedge clk) begin
    c2_pos       <= pos_cur;
    c2_write     <= cur_write;
    c2_in_range  <= in_range;
    c2_first_sum <= cur_first_pair & (prb_cur == cfg_front.prb_start);
    c2_last      <= cur_last & (prb_cur == PRB_LAST);
    c2_zero      <= prb_cur == '0;
  end

  assign s2_sample = c2_valid;

  // ==========================================================================
  // PRB end of the speed grade
  // ==========================================================================

  // The speed grade's lanes add in stage 4, so their sums are final one cycle
  // later and the PRB end follows them.
  logic       end_valid;
  logic [3:0] end_pos;
  logic       end_write;
  logic       end_in_range;
  logic       end_first_sum;
  logic       end_last;
  logic       end_zero;

  if (PIPELINE_1G25) begin : end_stage
    logic       c3_valid;
    logic [3:0] c3_pos;
    logic       c3_write;
    logic       c3_in_range;
    logic       c3_first_sum;
    logic       c3_last;
    logic       c3_zero;

    always_ff @(posedge clk) begin
      if (rst) begin
        c3_valid <= 1'b0;
      end else begin
        c3_valid <= c2_valid;
      end
    end

    always_ff @(posedge clk) begin
      c3_pos       <= c2_pos;
      c3_write     <= c2_write;
      c3_in_range  <= c2_in_range;
      c3_first_sum <= c2_first_sum;
      c3_last      <= c2_last;
      c3_zero      <= c2_zero;
    end

    assign end_valid     = c3_valid;
    assign end_pos       = c3_pos;
    assign end_write     = c3_write;
    assign end_in_range  = c3_in_range;
    assign end_first_sum = c3_first_sum;
    assign end_last      = c3_last;
    assign end_zero      = c3_zero;
  end else begin : end_direct
    assign end_valid     = c2_valid;
    assign end_pos       = c2_pos;
    assign end_write     = c2_write;
    assign end_in_range  = c2_in_range;
    assign end_first_sum = c2_first_sum;
    assign end_last      = c2_last;
    assign end_zero      = c2_zero;
  end

  // ==========================================================================
  // Stage 3 registers
  // ==========================================================================

  // Each lane gets its own copy to keep the fanout local
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      prb_end    <= 1'b0;
    end else begin
      lane_valid <= {BEAMS{c2_valid}};
      prb_end    <= end_valid & (end_pos == 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    lane_comb     <= {BEAMS{c2_pos[0]}};
    lane_kprime   <= {BEAMS{c2_pos[1]}};
    lane_first    <= {BEAMS{c2_pos < 4'd2}};
    prb_write     <= end_write;
    prb_in_range  <= end_in_range;
    prb_first_sum <= end_first_sum;
    prb_last      <= end_last;
    prb_zero      <= end_zero;
  end

endmodule
