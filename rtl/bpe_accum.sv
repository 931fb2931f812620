// ============================================================================
// bpe_accum.sv : per-beam port sums and noise sums
// ============================================================================

module bpe_accum #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        energy_valid,
  input  logic [2:0]                  energy_lane,
  input  logic                        energy_in_range,
  input  logic                        energy_first_sum,
  input  logic                        energy_last,
  input  logic [7:0][23:0]            energy,
  input  logic [7:0]                  port_mask,
  output logic [BEAMS-1:0][7:0][33:0] port_sum,
  output logic [BEAMS-1:0][36:0]      noise_sum,
  output logic                        sums_done
);

  // ==========================================================================
  // Port sums
  // ==========================================================================

  logic            port_update;
  logic [7:0][33:0] port_base;
  logic [7:0][33:0] port_next;

  assign port_update = energy_valid & energy_in_range;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_base[p] = energy_first_sum ? 34'd0 : port_sum[energy_lane][p];
      port_next[p] = port_base[p] + 34'(energy[p]);
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : port_bank
    logic             load;
    logic             gated_clk;
    logic [7:0][33:0] sums;

    assign port_sum[b] = sums;

    assign load = (port_update & (energy_lane == 3'(b))) | rst;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        sums <= '0;
      end else begin
        sums <= port_next;
      end
    end
  end

  // ==========================================================================
  // Unused-code energy
  // ==========================================================================

  logic [7:0][26:0] noise_rows;
  logic [26:0]      noise_row_sum;
  logic [26:0]      noise_row_carry;
  logic [26:0]      noise_sum_reg;
  logic [26:0]      noise_carry_reg;
  logic             noise_valid;
  logic             noise_update;
  logic [2:0]       noise_lane;
  logic             noise_first_sum;
  logic             noise_last;
  logic             noise_stage_load;
  logic             noise_stage_clk;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      noise_rows[p] = port_mask[p] ? 27'd0 : 27'(energy[p]);
    end
  end

  bpe_csa_tree #(
    .ROWS  (8),
    .WIDTH (27)
  ) u_noise_tree (
    .rows  (noise_rows),
    .sum   (noise_row_sum),
    .carry (noise_row_carry)
  );

  assign noise_stage_load = energy_valid | rst;

  bpe_clock_gate u_noise_stage_gate (
    .clk         (clk),
    .enable      (noise_stage_load),
    .test_enable (scan_en),
    .gated_clk   (noise_stage_clk)
  );

  always_ff @(posedge noise_stage_clk) begin
    noise_sum_reg   <= noise_row_sum;
    noise_carry_reg <= noise_row_carry;
    noise_lane      <= energy_lane;
    noise_first_sum <= energy_first_sum;
    noise_last      <= energy_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_valid  <= 1'b0;
      noise_update <= 1'b0;
    end else begin
      noise_valid  <= energy_valid;
      noise_update <= port_update;
    end
  end

  // ==========================================================================
  // Noise sums
  // ==========================================================================

  logic [2:0][36:0] noise_add_rows;
  logic [36:0]      noise_add_sum;
  logic [36:0]      noise_add_carry;
  logic [36:0]      noise_next;

  assign noise_add_rows[0] = noise_first_sum ? 37'd0 : noise_sum[noise_lane];
  assign noise_add_rows[1] = 37'(noise_sum_reg);
  assign noise_add_rows[2] = 37'(noise_carry_reg);

  bpe_csa_tree #(
    .ROWS  (3),
    .WIDTH (37)
  ) u_noise_add (
    .rows  (noise_add_rows),
    .sum   (noise_add_sum),
    .carry (noise_add_carry)
  );

  assign noise_next = noise_add_sum + noise_add_carry;

  for (genvar b = 0; b < BEAMS; b++) begin : noise_bank
    logic        load;
    logic        gated_clk;
    logic [36:0] sum;

    assign noise_sum[b] = sum;

    assign load = (noise_update & (noise_lane == 3'(b))) | rst;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        sum <= '0;
      end else begin
        sum <= noise_next;
      end
    end
  end

  // The slot end may start once the last noise write has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= noise_valid & noise_last;
    end
  end

endmodule
