// ============================================================================
// bpe_slot_end.sv : noise mean, debias and report narrowing
// ============================================================================

module bpe_slot_end #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [7:0]                  trigger_slot,
  input  logic [BEAMS-1:0][7:0][33:0] port_sum,
  input  logic [BEAMS-1:0][36:0]      noise_sum,
  input  logic [7:0]                  port_mask,
  input  logic [3:0]                  report_shift,
  input  logic                        list_ready,
  output logic                        list_pending,
  output logic [7:0]                  list_pending_slot,
  output logic                        candidate_valid,
  output logic                        candidate_first,
  output logic                        candidate_last,
  output logic [2:0]                  candidate_lane,
  output logic [7:0][25:0]            candidate_power
);

  localparam int         STEPS     = 19;
  localparam logic [2:0] LANE_LAST = 3'(BEAMS - 1);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       dividing;
  logic [4:0] steps_left;
  logic       debias_active;
  logic [2:0] debias_lane;
  logic       debias_step;
  logic       d1_valid;
  logic       d1_first;
  logic       d1_last;
  logic [2:0] d1_lane;
  logic       divide_end;

  assign divide_end  = dividing & (steps_left == 5'd1);
  assign debias_step = debias_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing      <= 1'b0;
      steps_left    <= '0;
      debias_active <= 1'b0;
      debias_lane   <= '0;
      d1_valid      <= 1'b0;
      candidate_valid <= 1'b0;
      list_pending  <= 1'b0;
    end else begin
      if (start) begin
        dividing   <= 1'b1;
        steps_left <= 5'(STEPS);
      end else if (dividing) begin
        dividing   <= ~divide_end;
        steps_left <= steps_left - 5'd1;
      end

      if (divide_end) begin
        debias_active <= 1'b1;
        debias_lane   <= '0;
      end else if (debias_active) begin
        debias_active <= debias_lane != LANE_LAST;
        debias_lane   <= debias_lane + 3'd1;
      end

      d1_valid        <= debias_step;
      candidate_valid <= d1_valid;

      if (start) begin
        list_pending <= 1'b1;
      end else if (list_ready) begin
        list_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      list_pending_slot <= trigger_slot;
    end
  end

  logic unit_load;
  logic unit_clk;

  assign unit_load = start | dividing | debias_active | d1_valid | rst;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_load),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Dividers, two quotient bits per cycle
  // ==========================================================================

  // mean = floor((2 noise + n) / 2n) for n unused codes
  logic [3:0] unused;
  logic [4:0] divisor;

  always_comb begin
    unused = 4'd8;
    for (int p = 0; p < 8; p++) begin
      unused = unused - 4'(port_mask[p]);
    end
    divisor = {unused, 1'b0};
  end

  logic [BEAMS-1:0][37:0] quotient;
  logic [BEAMS-1:0][3:0]  remainder;

  for (genvar b = 0; b < BEAMS; b++) begin : divider
    logic [4:0] high_trial;
    logic [4:0] high_rest;
    logic       high_bit;
    logic [4:0] low_trial;
    logic [4:0] low_rest;
    logic       low_bit;

    always_comb begin
      high_trial = {remainder[b], quotient[b][37]};
      high_bit   = high_trial >= divisor;
      high_rest  = high_bit ? high_trial - divisor : high_trial;
      low_trial  = {high_rest[3:0], quotient[b][36]};
      low_bit    = low_trial >= divisor;
      low_rest   = low_bit ? low_trial - divisor : low_trial;
    end

    always_ff @(posedge unit_clk) begin
      if (start) begin
        quotient[b]  <= {noise_sum[b], 1'b0} + 38'(unused);
        remainder[b] <= '0;
      end else if (dividing) begin
        quotient[b]  <= {quotient[b][35:0], high_bit, low_bit};
        remainder[b] <= low_rest[3:0];
      end
    end
  end

  // ==========================================================================
  // Debias and clamp, one beam per cycle
  // ==========================================================================

  logic [7:0][33:0] debiased;
  logic [7:0][33:0] d1_value;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [37:0] difference;
      difference = {4'd0, port_sum[debias_lane][p]} - quotient[debias_lane];
      if (!port_mask[p] || difference[37]) begin
        debiased[p] = '0;
      end else begin
        debiased[p] = difference[33:0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (debias_step) begin
      d1_value <= debiased;
      d1_lane  <= debias_lane;
      d1_first <= debias_lane == 3'd0;
      d1_last  <= debias_lane == LANE_LAST;
    end
  end

  // ==========================================================================
  // Report narrowing
  // ==========================================================================

  function automatic logic [25:0] narrow(input logic [33:0] value, input logic [3:0] shift);
    logic [34:0] rounded;
    logic [34:0] shifted;
    rounded = 35'(value);
    if (shift != 4'd0) begin
      rounded = rounded + (35'd1 << (shift - 4'd1));
    end
    shifted = rounded >> shift;
    if (shifted > 35'h3ffffff) begin
      return 26'h3ffffff;
    end
    return shifted[25:0];
  endfunction

  always_ff @(posedge unit_clk) begin
    if (d1_valid) begin
      for (int p = 0; p < 8; p++) begin
        candidate_power[p] <= narrow(d1_value[p], report_shift);
      end
      candidate_lane  <= d1_lane;
      candidate_first <= d1_first;
      candidate_last  <= d1_last;
    end
  end

endmodule
