// ============================================================================
// bpe_store.sv : holding registers, SRAM serializer and read path
// ============================================================================

module bpe_store #(
  parameter int BEAMS = 8,
  parameter int SRAMS = (BEAMS * 273 + 255) / 256
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [BEAMS-1:0][159:0] lane_sums,
  input  logic [2:0]              despread_shift,
  input  logic                    prb_end,
  input  logic                    prb_write,
  input  logic                    prb_in_range,
  input  logic                    prb_first_sum,
  input  logic                    prb_last,
  input  logic                    prb_zero,
  output logic                    code_valid,
  output logic [2:0]              code_lane,
  output logic                    code_in_range,
  output logic                    code_first_sum,
  output logic                    code_last,
  output logic [127:0]            first_word,
  output logic [127:0]            second_word
);

  localparam logic [2:0] LANE_LAST = 3'(BEAMS - 1);

  // ==========================================================================
  // PRB attributes and step timing
  // ==========================================================================

  logic       done_1;
  logic       done_2;
  logic       attr_write;
  logic       attr_in_range;
  logic       attr_first_sum;
  logic       attr_last;
  logic       attr_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_1 <= 1'b0;
      done_2 <= 1'b0;
    end else begin
      done_1 <= prb_end;
      done_2 <= done_1;
    end
  end

  always_ff @(posedge clk) begin
    if (prb_end) begin
      attr_write     <= prb_write;
      attr_in_range  <= prb_in_range;
      attr_first_sum <= prb_first_sum;
      attr_last      <= prb_last;
      attr_zero      <= prb_zero;
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  // The lane sums are final in the cycle after the last sample of a PRB. They
  // are held at full width and narrowed one lane at a time by the serializer,
  // since narrowing in every lane toggled on each sample.
  logic [BEAMS-1:0][159:0] holding;
  logic [2:0]              holding_shift;
  logic                    holding_load;
  logic                    holding_clk;

  assign holding_load = done_1 | rst;

  bpe_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding       <= lane_sums;
    holding_shift <= despread_shift;
  end

  // ==========================================================================
  // Word serializer
  // ==========================================================================

  logic         word_active;
  logic [2:0]   word_lane;
  logic         word_step;
  logic [2:0]   step_lane;
  logic         word_load;
  logic         word_clk;
  logic [127:0] word;

  assign word_step = done_2 | word_active;
  assign step_lane = done_2 ? 3'd0 : word_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_active <= 1'b0;
      word_lane   <= '0;
    end else if (word_step) begin
      word_active <= step_lane != LANE_LAST;
      word_lane   <= step_lane + 3'd1;
    end
  end

  assign word_load = word_step | rst;

  bpe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  function automatic logic [15:0] narrow(input logic signed [19:0] value, input logic [2:0] shift);
    logic signed [20:0] rounded;
    logic signed [20:0] shifted;
    rounded = 21'(value);
    if (shift != 3'd0) begin
      rounded = rounded + (21'sd1 <<< (shift - 3'd1));
    end
    shifted = rounded >>> shift;
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [127:0] narrowed;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      narrowed[16*v +: 16] = narrow(signed'(holding[step_lane][20*v +: 20]), holding_shift);
    end
  end

  always_ff @(posedge word_clk) begin
    word <= narrowed;
  end

  // ==========================================================================
  // SRAM access sequence
  // ==========================================================================

  // Reads start two cycles ahead of the word serializer so that the read
  // data and the second-symbol word reach the power unit together.
  logic             read_start;
  logic             write_start;
  logic             issue_active;
  logic [2:0]       issue_left;
  logic             issue_write;
  logic             issue_now;
  logic             issue_write_now;
  logic             restart;
  logic [7:0]       address_count;
  logic [SRAMS-1:0] bank_count;
  logic [7:0]       address_now;
  logic [SRAMS-1:0] bank_now;
  logic [SRAMS-1:0] ram_ce;
  logic             ram_we;
  logic [7:0]       ram_address;
  logic [SRAMS-1:0] read_select;

  assign read_start      = prb_end & ~prb_write;
  assign write_start     = done_2 & attr_write;
  assign issue_now       = read_start | write_start | issue_active;
  assign issue_write_now = write_start | (issue_active & issue_write);
  assign restart         = (read_start & prb_zero) | (write_start & attr_zero);
  assign address_now     = restart ? 8'd0 : address_count;
  assign bank_now        = restart ? SRAMS'(1) : bank_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active  <= 1'b0;
      issue_left    <= '0;
      issue_write   <= 1'b0;
      address_count <= '0;
      bank_count    <= SRAMS'(1);
      ram_ce        <= '0;
      ram_we        <= 1'b0;
      read_select   <= '0;
    end else begin
      if (read_start | write_start) begin
        issue_active <= BEAMS > 1;
        issue_left   <= LANE_LAST;
        issue_write  <= write_start;
      end else if (issue_active) begin
        issue_active <= issue_left != 3'd1;
        issue_left   <= issue_left - 3'd1;
      end

      if (issue_now) begin
        address_count <= address_now + 8'd1;
        bank_count    <= (address_now == 8'd255) ? {bank_now[SRAMS-2:0], 1'b0} : bank_now;
        ram_ce        <= bank_now;
        ram_we        <= issue_write_now;
      end else begin
        ram_ce        <= '0;
        ram_we        <= 1'b0;
      end

      read_select <= ram_we ? '0 : ram_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      ram_address <= address_now;
    end
  end

  // ==========================================================================
  // SRAMs and read register
  // ==========================================================================

  logic [SRAMS-1:0][127:0] ram_data;
  logic [127:0]            ram_wdata;
  logic [127:0]            read_data;
  logic                    read_load;
  logic                    read_clk;

  // The write bus runs past all nine SRAMs, and the word register also
  // serves the reads of second symbols, so the bus is held low between writes
  assign ram_wdata = word & {128{ram_we}};

  for (genvar i = 0; i < SRAMS; i++) begin : bank
    bpe_sram u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (ram_ce[i]),
      .we        (ram_we),
      .addr      (ram_address),
      .wdata     (ram_wdata),
      .rdata     (ram_data[i])
    );
  end

  // One-hot select, so an idle bank's output never reaches the register
  always_comb begin
    read_data = '0;
    for (int i = 0; i < SRAMS; i++) begin
      read_data = read_data | (ram_data[i] & {128{read_select[i]}});
    end
  end

  assign read_load = (|read_select) | rst;

  bpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    first_word <= read_data;
  end

  assign second_word = word;

  // ==========================================================================
  // Power unit handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= word_step & ~attr_write;
    end
  end

  always_ff @(posedge clk) begin
    if (word_step) begin
      code_lane      <= step_lane;
      code_in_range  <= attr_in_range;
      code_first_sum <= attr_first_sum;
      code_last      <= attr_last & (step_lane == LANE_LAST);
    end
  end

endmodule
