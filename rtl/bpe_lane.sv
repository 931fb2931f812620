// ============================================================================
// bpe_lane.sv : descrambler and despreader for one beam
// ============================================================================

module bpe_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  sample_iq,
  input  logic         s1_sample,
  input  logic         s2_sample,
  input  logic         valid,
  input  logic         comb,
  input  logic         kprime,
  input  logic         first,
  input  logic [1:0]   seq_ab,
  output logic [159:0] sums
);

  parameter bit PIPELINE_1G25 = 1'b0;

  // ==========================================================================
  // Sample register
  // ==========================================================================

  logic [31:0] held_iq;
  logic        held_load;
  logic        held_clk;

  assign held_load = s1_sample | rst;

  bpe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_iq <= sample_iq;
  end

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  // With S = I + Q and T = I - Q the descrambled sample is
  // (ab equal ? S : T) for the real part and (ab equal ? T : S) for the
  // imaginary part, each negated by the sign bits.
  logic signed [16:0] sum_iq;
  logic signed [16:0] diff_iq;
  logic               pair_load;
  logic               pair_clk;

  assign pair_load = s2_sample | rst;

  bpe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    sum_iq  <= 17'(signed'(held_iq[15:0])) + 17'(signed'(held_iq[31:16]));
    diff_iq <= 17'(signed'(held_iq[15:0])) - 17'(signed'(held_iq[31:16]));
  end

  // ==========================================================================
  // Descrambling choice
  // ==========================================================================

  logic               same;
  logic signed [16:0] real_choice;
  logic signed [16:0] imag_choice;
  logic [1:0]         real_choice_negate;
  logic [1:0]         imag_choice_negate;
  logic [1:0][16:0]   real_choice_term;
  logic [1:0][16:0]   imag_choice_term;

  // Code f = 1 takes the second sample of a pair negated. A negation is an
  // inversion here and a carry in at the adder.
  always_comb begin
    same                  = ~(seq_ab[0] ^ seq_ab[1]);
    real_choice           = same ? sum_iq : diff_iq;
    imag_choice           = same ? diff_iq : sum_iq;
    real_choice_negate[0] = seq_ab[0];
    imag_choice_negate[0] = ~seq_ab[1];
    real_choice_negate[1] = seq_ab[0] ^ kprime;
    imag_choice_negate[1] = ~seq_ab[1] ^ kprime;

    for (int f = 0; f < 2; f++) begin
      real_choice_term[f] = real_choice ^ {17{real_choice_negate[f]}};
      imag_choice_term[f] = imag_choice ^ {17{imag_choice_negate[f]}};
    end
  end

  // ==========================================================================
  // Despreader
  // ==========================================================================

  logic [1:0][1:0][19:0] acc_real;
  logic [1:0][1:0][19:0] acc_imag;
  logic [1:0][19:0]      select_real;
  logic [1:0][19:0]      select_imag;
  logic [1:0][16:0]      real_term;
  logic [1:0][16:0]      imag_term;
  logic [1:0]            negate_real;
  logic [1:0]            negate_imag;
  logic [1:0][19:0]      base_real;
  logic [1:0][19:0]      base_imag;
  logic [1:0][19:0]      next_real;
  logic [1:0][19:0]      next_imag;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      select_real[f] = first ? '0 : acc_real[comb][f];
      select_imag[f] = first ? '0 : acc_imag[comb][f];
    end
  end

  // The speed grade adds in the cycle after the choice, so neither the
  // sequence bits nor the comb and first bits fan out into the adders. The
  // comb sum is read a cycle ahead of its add without a bypass, because
  // consecutive samples alternate between the combs.
  if (PIPELINE_1G25) begin : add_stage
    logic stage_load;
    logic stage_clk;

    assign stage_load = valid | rst;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      real_term   <= real_choice_term;
      imag_term   <= imag_choice_term;
      negate_real <= real_choice_negate;
      negate_imag <= imag_choice_negate;
      base_real   <= select_real;
      base_imag   <= select_imag;
    end
  end else begin : add_direct
    assign real_term   = real_choice_term;
    assign imag_term   = imag_choice_term;
    assign negate_real = real_choice_negate;
    assign negate_imag = imag_choice_negate;
    assign base_real   = select_real;
    assign base_imag   = select_imag;
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      next_real[f] = base_real[f] + 20'(signed'(real_term[f])) + 20'(negate_real[f]);
      next_imag[f] = base_imag[f] + 20'(signed'(imag_term[f])) + 20'(negate_imag[f]);
    end
  end

  // One clock gate per comb so that no hold multiplexer is needed. In the
  // speed grade the write follows its sample's load by one cycle.
  for (genvar d = 0; d < 2; d++) begin : comb_sums
    logic             load;
    logic             write;
    logic             gated_clk;
    logic [1:0][19:0] held_real;
    logic [1:0][19:0] held_imag;

    assign load        = (valid & (comb == 1'(d))) | rst;
    assign acc_real[d] = held_real;
    assign acc_imag[d] = held_imag;

    if (PIPELINE_1G25) begin : write_stage
      logic pending;

      always_ff @(posedge clk) begin
        if (rst) begin
          pending <= 1'b0;
        end else begin
          pending <= load;
        end
      end

      assign write = pending | rst;
    end else begin : write_direct
      assign write = load;
    end

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_real <= next_real;
      held_imag <= next_imag;
    end
  end

  // ==========================================================================
  // Sums to the holding registers
  // ==========================================================================

  // Value 2d + f sits in bits 40(2d+f)+39 to 40(2d+f), imaginary above real
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int f = 0; f < 2; f++) begin
        sums[80*d+40*f +: 20]    = acc_real[d][f];
        sums[80*d+40*f+20 +: 20] = acc_imag[d][f];
      end
    end
  end

endmodule
