// ============================================================================
// bpe_power.sv : time-domain cover, narrowing and code energies
// ============================================================================

module bpe_power #(
  parameter bit PIPELINE_1G25 = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              code_valid,
  input  logic [2:0]        code_lane,
  input  logic              code_in_range,
  input  logic              code_first_sum,
  input  logic              code_last,
  input  logic [127:0]      first_word,
  input  logic [127:0]      second_word,
  input  logic [2:0]        code_shift,
  output logic              energy_valid,
  output logic [2:0]        energy_lane,
  output logic              energy_in_range,
  output logic              energy_first_sum,
  output logic              energy_last,
  output logic [7:0][23:0]  energy
);

  // ==========================================================================
  // Valid and tag pipeline
  // ==========================================================================

  // The speed grade sums the energies over one more stage
  localparam int STAGES = PIPELINE_1G25 ? 5 : 4;

  logic [STAGES-1:0] valid;
  logic [2:0]        lane      [STAGES];
  logic              in_range  [STAGES];
  logic              first_sum [STAGES];
  logic              last      [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], code_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane[0]      <= code_lane;
    in_range[0]  <= code_in_range;
    first_sum[0] <= code_first_sum;
    last[0]      <= code_last;
    for (int s = 1; s < STAGES; s++) begin
      lane[s]      <= lane[s-1];
      in_range[s]  <= in_range[s-1];
      first_sum[s] <= first_sum[s-1];
      last[s]      <= last[s-1];
    end
  end

  assign energy_valid     = valid[STAGES-1];
  assign energy_lane      = lane[STAGES-1];
  assign energy_in_range  = in_range[STAGES-1];
  assign energy_first_sum = first_sum[STAGES-1];
  assign energy_last      = last[STAGES-1];

  // One clock gate per stage, opened by the valid bit entering it. The
  // speed grade's last stage has its gate beside its registers.
  logic [3:0] stage_clk;
  logic [3:0] stage_load;

  assign stage_load = {valid[2:0], code_valid} | {4{rst}};

  for (genvar s = 0; s < 4; s++) begin : stage_gate
    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // Stage 0: time-domain cover
  // ==========================================================================

  // Port p = 4t + 2d + f takes S1 + S2 for t = 0 and S1 - S2 for t = 1
  logic signed [16:0] cover_real [8];
  logic signed [16:0] cover_imag [8];

  always_ff @(posedge stage_clk[0]) begin
    for (int v = 0; v < 4; v++) begin
      cover_real[v]   <= 17'(signed'(first_word[32*v +: 16])) + 17'(signed'(second_word[32*v +: 16]));
      cover_imag[v]   <= 17'(signed'(first_word[32*v+16 +: 16])) + 17'(signed'(second_word[32*v+16 +: 16]));
      cover_real[4+v] <= 17'(signed'(first_word[32*v +: 16])) - 17'(signed'(second_word[32*v +: 16]));
      cover_imag[4+v] <= 17'(signed'(first_word[32*v+16 +: 16])) - 17'(signed'(second_word[32*v+16 +: 16]));
    end
  end

  // ==========================================================================
  // Stage 1: narrowing to the squarer inputs
  // ==========================================================================

  function automatic logic [11:0] narrow(input logic signed [16:0] value, input logic [2:0] shift);
    logic signed [17:0] rounded;
    logic signed [17:0] shifted;
    rounded = 18'(value);
    if (shift != 3'd0) begin
      rounded = rounded + (18'sd1 <<< (shift - 3'd1));
    end
    shifted = rounded >>> shift;
    if (shifted > 18'sd2047) begin
      return 12'h7ff;
    end
    if (shifted < -18'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // A negative value is kept as its complement u = -v - 1 and a sign, and
  // the square is taken as u^2 + 2u + 1, so no negation is needed here.
  logic [11:0] narrowed_real [8];
  logic [11:0] narrowed_imag [8];
  logic [10:0] magnitude_real [8];
  logic [10:0] magnitude_imag [8];
  logic        sign_real [8];
  logic        sign_imag [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      narrowed_real[p] = narrow(cover_real[p], code_shift);
      narrowed_imag[p] = narrow(cover_imag[p], code_shift);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int p = 0; p < 8; p++) begin
      sign_real[p]      <= narrowed_real[p][11];
      sign_imag[p]      <= narrowed_imag[p][11];
      magnitude_real[p] <= narrowed_real[p][10:0] ^ {11{narrowed_real[p][11]}};
      magnitude_imag[p] <= narrowed_imag[p][10:0] ^ {11{narrowed_imag[p][11]}};
    end
  end

  // ==========================================================================
  // Squarer rows
  // ==========================================================================

  function automatic logic [23:0] square_row(input logic [10:0] u, input int i);
    logic [23:0] row;
    row = ((24'(u) >> (i + 1)) << 2) | 24'd1;
    return u[i] ? (row << (2 * i)) : 24'd0;
  endfunction

  logic [7:0][23:0] partial_sum;
  logic [7:0][23:0] partial_carry;
  logic [7:0][23:0] row_sum;
  logic [7:0][23:0] row_carry;

  if (PIPELINE_1G25) begin : sum_1g25

    // ========================================================================
    // Stage 2: each square in carry-save form
    // ========================================================================

    // Two trees of 12 rows take five adder levels where one of 24 takes seven
    logic [7:0][3:0][23:0] square_rows;
    logic [7:0][3:0][23:0] square_next;

    for (genvar p = 0; p < 8; p++) begin : squarer
      logic [11:0][23:0] real_rows;
      logic [11:0][23:0] imag_rows;

      always_comb begin
        for (int i = 0; i < 11; i++) begin
          real_rows[i] = square_row(magnitude_real[p], i);
          imag_rows[i] = square_row(magnitude_imag[p], i);
        end
        real_rows[11] = sign_real[p] ? {12'd0, magnitude_real[p], 1'b1} : 24'd0;
        imag_rows[11] = sign_imag[p] ? {12'd0, magnitude_imag[p], 1'b1} : 24'd0;
      end

      bpe_csa_tree #(
        .ROWS  (12),
        .WIDTH (24)
      ) u_real_tree (
        .rows  (real_rows),
        .sum   (square_next[p][0]),
        .carry (square_next[p][1])
      );

      bpe_csa_tree #(
        .ROWS  (12),
        .WIDTH (24)
      ) u_imag_tree (
        .rows  (imag_rows),
        .sum   (square_next[p][2]),
        .carry (square_next[p][3])
      );
    end

    always_ff @(posedge stage_clk[2]) begin
      square_rows <= square_next;
    end

    // ========================================================================
    // Stage 3: energy rows and the low half of their sum
    // ========================================================================

    logic [7:0][12:0] low_next;
    logic [7:0][12:0] low_sum;
    logic [7:0][11:0] high_sum;
    logic [7:0][11:0] high_carry;

    for (genvar p = 0; p < 8; p++) begin : energy_rows
      bpe_csa_tree #(
        .ROWS  (4),
        .WIDTH (24)
      ) u_tree (
        .rows  (square_rows[p]),
        .sum   (partial_sum[p]),
        .carry (partial_carry[p])
      );

      assign low_next[p] = {1'b0, partial_sum[p][11:0]} + {1'b0, partial_carry[p][11:0]};
    end

    always_ff @(posedge stage_clk[3]) begin
      for (int p = 0; p < 8; p++) begin
        low_sum[p]    <= low_next[p];
        high_sum[p]   <= partial_sum[p][23:12];
        high_carry[p] <= partial_carry[p][23:12];
      end
    end

    // ========================================================================
    // Stage 4: code energies
    // ========================================================================

    logic high_load;
    logic high_clk;

    assign high_load = valid[3] | rst;

    bpe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      for (int p = 0; p < 8; p++) begin
        energy[p] <= {high_sum[p] + high_carry[p] + 12'(low_sum[p][12]), low_sum[p][11:0]};
      end
    end

  end else begin : sum_base

    // ========================================================================
    // Stage 2: squarer rows in carry-save form
    // ========================================================================

    for (genvar p = 0; p < 8; p++) begin : squarer
      logic [23:0][23:0] rows;

      always_comb begin
        for (int i = 0; i < 11; i++) begin
          rows[i]      = square_row(magnitude_real[p], i);
          rows[11 + i] = square_row(magnitude_imag[p], i);
        end
        rows[22] = sign_real[p] ? {12'd0, magnitude_real[p], 1'b1} : 24'd0;
        rows[23] = sign_imag[p] ? {12'd0, magnitude_imag[p], 1'b1} : 24'd0;
      end

      bpe_csa_tree #(
        .ROWS  (24),
        .WIDTH (24)
      ) u_tree (
        .rows  (rows),
        .sum   (partial_sum[p]),
        .carry (partial_carry[p])
      );
    end

    always_ff @(posedge stage_clk[2]) begin
      row_sum   <= partial_sum;
      row_carry <= partial_carry;
    end

    // ========================================================================
    // Stage 3: code energies
    // ========================================================================

    always_ff @(posedge stage_clk[3]) begin
      for (int p = 0; p < 8; p++) begin
        energy[p] <= row_sum[p] + row_carry[p];
      end
    end

  end

endmodule
