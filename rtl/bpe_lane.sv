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
  // Despreader
  // ==========================================================================

  logic               same;
  logic [19:0]        real_part;
  logic [19:0]        imag_part;
  logic               real_negate;
  logic               imag_negate;
  logic [1:0]         negate_real;
  logic [1:0]         negate_imag;
  logic [1:0][1:0][19:0] acc_real;
  logic [1:0][1:0][19:0] acc_imag;
  logic [1:0][19:0]      next_real;
  logic [1:0][19:0]      next_imag;
  logic [19:0]           base_real;
  logic [19:0]           base_imag;

  // Negation is folded into the adders as invert plus carry in
  always_comb begin
    same           = ~(seq_ab[0] ^ seq_ab[1]);
    real_part      = 20'(same ? sum_iq : diff_iq);
    imag_part      = 20'(same ? diff_iq : sum_iq);
    real_negate    = seq_ab[0];
    imag_negate    = ~seq_ab[1];
    negate_real[0] = real_negate;
    negate_imag[0] = imag_negate;
    negate_real[1] = real_negate ^ kprime;
    negate_imag[1] = imag_negate ^ kprime;

    for (int f = 0; f < 2; f++) begin
      base_real    = first ? '0 : acc_real[comb][f];
      base_imag    = first ? '0 : acc_imag[comb][f];
      next_real[f] = base_real + (real_part ^ {20{negate_real[f]}}) + 20'(negate_real[f]);
      next_imag[f] = base_imag + (imag_part ^ {20{negate_imag[f]}}) + 20'(negate_imag[f]);
    end
  end

  // One clock gate per comb so that no hold multiplexer is needed
  for (genvar d = 0; d < 2; d++) begin : comb_sums
    logic             load;
    logic             gated_clk;
    logic [1:0][19:0] held_real;
    logic [1:0][19:0] held_imag;

    assign load        = (valid & (comb == 1'(d))) | rst;
    assign acc_real[d] = held_real;
    assign acc_imag[d] = held_imag;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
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
