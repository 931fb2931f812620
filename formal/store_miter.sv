// ============================================================================
// store_miter.sv : store copies fed by the lane and its mutant
// ============================================================================

module store_miter #(
  parameter int BEAMS  = 8,
  parameter bit LEMMAS = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              despread_shift,
  input  logic                    prb_end,
  input  logic                    prb_write,
  input  logic                    prb_in_range,
  input  logic                    prb_first_sum,
  input  logic                    prb_last,
  input  logic                    prb_zero,
  input  logic [BEAMS-1:0][159:0] other_sums,
  input  logic [159:0]            sums_design,
  input  logic [159:0]            sums_mutant,
  input  logic [127:0]            ram_read
);

  localparam int LANE = 1;

  logic [BEAMS-1:0][159:0] lane_sums_design;
  logic [BEAMS-1:0][159:0] lane_sums_mutant;

  always_comb begin
    lane_sums_design       = other_sums;
    lane_sums_mutant       = other_sums;
    lane_sums_design[LANE] = sums_design;
    lane_sums_mutant[LANE] = sums_mutant;
  end

  // --------------------------------------------------------------------------
  // Store copies
  // --------------------------------------------------------------------------

  logic         code_valid_design;
  logic [2:0]   code_lane_design;
  logic         code_in_range_design;
  logic         code_first_sum_design;
  logic         code_last_design;
  logic [127:0] first_word_design;
  logic [127:0] second_word_design;

  logic         code_valid_mutant;
  logic [2:0]   code_lane_mutant;
  logic         code_in_range_mutant;
  logic         code_first_sum_mutant;
  logic         code_last_mutant;
  logic [127:0] first_word_mutant;
  logic [127:0] second_word_mutant;

  `define STORE_PORTS(copy) \
    .clk            (clk), \
    .rst            (rst), \
    .scan_en        (1'b0), \
    .scan_mode      (1'b0), \
    .lane_sums      (lane_sums_``copy), \
    .despread_shift (despread_shift), \
    .prb_end        (prb_end), \
    .prb_write      (prb_write), \
    .prb_in_range   (prb_in_range), \
    .prb_first_sum  (prb_first_sum), \
    .prb_last       (prb_last), \
    .prb_zero       (prb_zero), \
    .code_valid     (code_valid_``copy), \
    .code_lane      (code_lane_``copy), \
    .code_in_range  (code_in_range_``copy), \
    .code_first_sum (code_first_sum_``copy), \
    .code_last      (code_last_``copy), \
    .first_word     (first_word_``copy), \
    .second_word    (second_word_``copy)

  bpe_store #(
    .BEAMS (BEAMS)
  ) u_store_design (
    `STORE_PORTS(design)
  );

  bpe_store #(
    .BEAMS (BEAMS)
  ) u_store_mutant (
    `STORE_PORTS(mutant)
  );

  `undef STORE_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // The lane proof gives equal sums whenever the holding registers load
  // outside reset.
  always_comb begin
    if (settled & u_store_design.done_1) begin
      assume (sums_design == sums_mutant);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins and power unit inputs
  // --------------------------------------------------------------------------

  // The address register has no reset, so it is compared only while a bank
  // is enabled.
  always_comb begin
    if (settled) begin
      sram_ce : assert (u_store_design.ram_ce == u_store_mutant.ram_ce);
      sram_we : assert (u_store_design.ram_we == u_store_mutant.ram_we);
      sram_wdata : assert (u_store_design.ram_wdata == u_store_mutant.ram_wdata);
      if (u_store_design.ram_ce != '0) begin
        sram_address : assert (u_store_design.ram_address == u_store_mutant.ram_address);
      end

      code_valid : assert (code_valid_design == code_valid_mutant);
      if (code_valid_design) begin
        code_tags : assert ({code_lane_design, code_in_range_design, code_first_sum_design, code_last_design}
                            == {code_lane_mutant, code_in_range_mutant, code_first_sum_mutant, code_last_mutant});
        code_first_word : assert (first_word_design == first_word_mutant);
        code_second_word : assert (second_word_design == second_word_mutant);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  logic [BEAMS-1:0][159:0] holding_design;
  logic [BEAMS-1:0][159:0] holding_mutant;
  logic                    words_pending;

  always_comb begin
    holding_design       = u_store_design.holding;
    holding_mutant       = u_store_mutant.holding;
    holding_design[LANE] = '0;
    holding_mutant[LANE] = '0;
    words_pending        = u_store_design.done_2 | u_store_design.word_active;
  end

  always_comb begin
    if (LEMMAS & settled) begin
      assert ({u_store_design.done_1, u_store_design.done_2, u_store_design.word_active,
               u_store_design.word_lane, u_store_design.issue_active, u_store_design.issue_left,
               u_store_design.issue_write, u_store_design.address_count, u_store_design.bank_count,
               u_store_design.ram_ce, u_store_design.ram_we, u_store_design.read_select,
               u_store_design.code_valid}
              == {u_store_mutant.done_1, u_store_mutant.done_2, u_store_mutant.word_active,
                  u_store_mutant.word_lane, u_store_mutant.issue_active, u_store_mutant.issue_left,
                  u_store_mutant.issue_write, u_store_mutant.address_count, u_store_mutant.bank_count,
                  u_store_mutant.ram_ce, u_store_mutant.ram_we, u_store_mutant.read_select,
                  u_store_mutant.code_valid});
      assert (holding_design == holding_mutant);
      assert (u_store_design.holding_shift == u_store_mutant.holding_shift);
      assert (first_word_design == first_word_mutant);
      if (words_pending) begin
        assert (u_store_design.holding[LANE] == u_store_mutant.holding[LANE]);
      end
      if (u_store_design.done_1 | words_pending) begin
        assert ({u_store_design.attr_write, u_store_design.attr_in_range, u_store_design.attr_first_sum,
                 u_store_design.attr_last, u_store_design.attr_zero}
                == {u_store_mutant.attr_write, u_store_mutant.attr_in_range, u_store_mutant.attr_first_sum,
                    u_store_mutant.attr_last, u_store_mutant.attr_zero});
      end
    end
  end

  // Serializer lane and word register
  if (BEAMS == 8) begin : lane_wraps
    always_comb begin
      if (LEMMAS & settled) begin
        assert (u_store_design.word_active | (u_store_design.word_lane == 3'd0));
        assert (u_store_design.word == u_store_mutant.word);
      end
    end
  end else begin : lane_stops
    logic word_unset;

    // Below 8 beams the serializer stops with word_lane at BEAMS, and a reset
    // then loads the word register from holding[BEAMS], which is out of
    // range. The model leaves those bits free in each copy, so the word is
    // compared only after the next serializer step has loaded it again.
    always_ff @(posedge clk) begin
      if (u_store_design.word_step) begin
        word_unset <= 1'b0;
      end else if (rst & (u_store_design.word_lane > 3'(BEAMS - 1))) begin
        word_unset <= 1'b1;
      end
    end

    always_comb begin
      if (LEMMAS & settled) begin
        if (u_store_design.word_active) begin
          assert ((u_store_design.word_lane != 3'd0) & (u_store_design.word_lane <= 3'(BEAMS - 1)));
        end else begin
          assert ((u_store_design.word_lane == 3'd0) | (u_store_design.word_lane == 3'(BEAMS)));
        end
        if (word_unset) begin
          assert (~u_store_design.code_valid & ~u_store_design.ram_we);
          assert (~(u_store_design.issue_active & u_store_design.issue_write));
        end else begin
          assert (u_store_design.word == u_store_mutant.word);
        end
      end
    end
  end

endmodule
