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

  localparam logic [2:0] LANE_LAST = 3'(BEAMS - 1);
  localparam logic [5:0] READ_LAST = 6'(8 * BEAMS - 1);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       dividing;
  logic [2:0] divide_step;
  logic [2:0] divide_lane;
  logic       divide_done;
  logic       divide_load;
  logic [2:0] load_lane;
  logic       reading;
  logic       read_start;
  logic [5:0] read_index;
  logic       read_valid;
  logic       debias_valid;
  logic [2:0] debias_port;
  logic       candidate_end;

  // The divider takes 8 cycles per beam and the reads 8 per beam, so the
  // reads start 7 cycles after the first load and each beam's ports meet its
  // mean one cycle later, in the debias stage.
  assign divide_done   = dividing & (divide_step == 3'd7);
  assign divide_load   = start | (divide_done & (divide_lane != LANE_LAST));
  assign load_lane     = start ? 3'd0 : divide_lane + 3'd1;
  assign read_start    = dividing & (divide_lane == 3'd0) & (divide_step == 3'd6);
  assign candidate_end = debias_valid & (debias_port == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing        <= 1'b0;
      reading         <= 1'b0;
      read_valid      <= 1'b0;
      debias_valid    <= 1'b0;
      candidate_valid <= 1'b0;
      list_pending    <= 1'b0;
    end else begin
      if (start) begin
        dividing <= 1'b1;
      end else if (divide_done) begin
        dividing <= divide_lane != LANE_LAST;
      end

      if (read_start) begin
        reading <= 1'b1;
      end else if (reading) begin
        reading <= read_index != READ_LAST;
      end

      read_valid      <= reading;
      debias_valid    <= read_valid;
      candidate_valid <= candidate_end;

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

  assign unit_load = start | dividing | reading | read_valid | debias_valid | rst;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_load),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (start) begin
      divide_step <= '0;
      divide_lane <= '0;
    end else if (dividing) begin
      divide_step <= divide_step + 3'd1;
      if (divide_done) begin
        divide_lane <= divide_lane + 3'd1;
      end
    end

    if (read_start) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 6'd1;
    end
  end

  // ==========================================================================
  // Divider, five quotient bits per cycle, one beam at a time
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

  logic [39:0] quotient;
  logic [3:0]  remainder;
  logic [39:0] quotient_next;
  logic [3:0]  remainder_next;
  logic [37:0] mean;

  always_comb begin
    logic [3:0] rest;
    logic [4:0] trial;
    logic [4:0] bits;
    rest = remainder;
    for (int s = 0; s < 5; s++) begin
      trial     = {rest, quotient[39-s]};
      bits[4-s] = trial >= divisor;
      if (bits[4-s]) begin
        trial = trial - divisor;
      end
      rest = trial[3:0];
    end
    quotient_next  = {quotient[34:0], bits};
    remainder_next = rest;
  end

  always_ff @(posedge unit_clk) begin
    if (divide_load) begin
      quotient  <= 40'({noise_sum[load_lane], 1'b0} + 38'(unused));
      remainder <= '0;
    end else begin
      quotient  <= quotient_next;
      remainder <= remainder_next;
    end

    if (divide_done) begin
      mean <= quotient_next[37:0];
    end
  end

  // ==========================================================================
  // Port sum read, one beam and port per cycle
  // ==========================================================================

  logic [33:0] read_sum;
  logic [2:0]  read_port;
  logic [2:0]  read_lane;

  always_ff @(posedge unit_clk) begin
    read_sum  <= port_sum[read_index[5:3]][read_index[2:0]];
    read_port <= read_index[2:0];
    read_lane <= read_index[5:3];
  end

  // ==========================================================================
  // Debias and clamp
  // ==========================================================================

  logic [37:0] difference;
  logic [33:0] debias_value;
  logic [2:0]  debias_lane;

  assign difference = {4'd0, read_sum} - mean;

  always_ff @(posedge unit_clk) begin
    if (!port_mask[read_port] || difference[37]) begin
      debias_value <= '0;
    end else begin
      debias_value <= difference[33:0];
    end
    debias_port <= read_port;
    debias_lane <= read_lane;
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

  // Port 0 enters first and has shifted down to entry 0 when the beam's
  // last port is in.
  always_ff @(posedge unit_clk) begin
    candidate_power <= {narrow(debias_value, report_shift), candidate_power[7:1]};

    if (candidate_end) begin
      candidate_lane  <= debias_lane;
      candidate_first <= debias_lane == 3'd0;
      candidate_last  <= debias_lane == LANE_LAST;
    end
  end

endmodule
