// ============================================================================
// bpe_gold.sv : DMRS Gold sequence with jump-ahead engine
// ============================================================================

module bpe_gold
  import bpe_pkg::*;
#(
  parameter int BEAMS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           west_side,
  input  logic                  s0_load,
  input  logic                  take_ok,
  input  bpe_cfg_t              cfg_hold,
  input  logic                  s1_sample,
  input  logic                  s1_new_symbol,
  output logic                  jump_done,
  output logic [BEAMS-1:0][1:0] seq_ab
);

  localparam int COLUMNS = 14;
  localparam int NC      = 1600;

  // ==========================================================================
  // Register steps
  // ==========================================================================

  function automatic logic [30:0] x1_steps(input logic [30:0] state, input int count);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = {next[0] ^ next[3], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [30:0] x2_steps(input logic [30:0] state, input int count);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = {next[0] ^ next[1] ^ next[2] ^ next[3], next[30:1]};
    end
    return next;
  endfunction

  // ==========================================================================
  // Jump-ahead engine
  // ==========================================================================

  // Columns hold the x2 state reached from each upper bit of c_init, the
  // constant holds it for the lower 17 bits, and x1 starts from one.
  logic                           running;
  logic [15:0]                    remaining;
  logic [COLUMNS-1:0][30:0]       column;
  logic [30:0]                    constant;
  logic [30:0]                    x1_jump;
  logic [COLUMNS-1:0][30:0]       column_next;
  logic [30:0]                    constant_next;
  logic [30:0]                    x1_next;
  logic                           final_step;
  logic [3:0]                     residue_next;
  logic [3:0]                     residue;
  logic [COLUMNS+1:0]             tap_even;
  logic [COLUMNS+1:0]             tap_odd;
  logic [13:0]                    factor;
  logic [13:0]                    factor14;
  logic [13:0]                    hold_factor;
  logic [13:0]                    hold_factor14;
  logic                           engine_load;
  logic                           engine_clk;

  assign final_step   = running & (remaining < 16'd18);
  assign jump_done    = final_step & ~take_ok;
  assign residue_next = 4'(remaining - 16'd9);
  assign engine_load  = take_ok | running | rst;

  // 2 N_ID + 1 and 14 times it, modulo 2^14
  assign hold_factor   = {cfg_hold.n_id[12:0], 1'b1};
  assign hold_factor14 = (hold_factor << 4) - (hold_factor << 1);

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      column_next[j] = x2_steps(column[j], 9);
    end
    constant_next = x2_steps(constant, 9);
    x1_next       = x1_steps(x1_jump, 9);
  end

  bpe_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_load),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (take_ok) begin
      running <= 1'b1;
    end else if (final_step) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (take_ok) begin
      for (int j = 0; j < COLUMNS; j++) begin
        column[j] <= 31'(1) << (17 + j);
      end
      constant  <= {14'd0, cfg_hold.n_id, cfg_hold.n_scid};
      x1_jump   <= 31'd1;
      remaining <= 16'(NC) + {1'b0, cfg_hold.crb_offset, 3'd0} + {2'b0, cfg_hold.crb_offset, 2'd0};
      factor    <= hold_factor;
      factor14  <= hold_factor14;
    end else if (running) begin
      column    <= column_next;
      constant  <= constant_next;
      x1_jump   <= x1_next;
      remaining <= remaining - 16'd9;
    end

    // The engine stops up to eight steps short of the skip, so the
    // sequence is read at that offset from here on.
    if (final_step) begin
      residue <= residue_next;
      for (int j = 0; j < COLUMNS; j++) begin
        tap_even[j] <= column_next[j][{1'b0, residue_next}];
        tap_odd[j]  <= column_next[j][{1'b0, residue_next} + 5'd1];
      end
      tap_even[COLUMNS]   <= constant_next[{1'b0, residue_next}];
      tap_odd[COLUMNS]    <= constant_next[{1'b0, residue_next} + 5'd1];
      tap_even[COLUMNS+1] <= x1_next[{1'b0, residue_next}];
      tap_odd[COLUMNS+1]  <= x1_next[{1'b0, residue_next} + 5'd1];
    end
  end

  // ==========================================================================
  // Stage 0: upper bits of c_init in carry-save form
  // ==========================================================================

  // (14 slot + symbol + 1)(2 N_ID + 1) mod 2^14 as slot x 14K + symbol x K + K
  logic [12:0][13:0] product_rows;
  logic [13:0]       product_sum;
  logic [13:0]       product_carry;
  logic [13:0]       row_sum;
  logic [13:0]       row_carry;
  logic              front_load;
  logic              front_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_rows[i] = west_side[6+i] ? (factor14 << i) : '0;
    end
    for (int i = 0; i < 4; i++) begin
      product_rows[8+i] = west_side[2+i] ? (factor << i) : '0;
    end
    product_rows[12] = factor;
  end

  bpe_csa_tree #(
    .ROWS  (13),
    .WIDTH (14)
  ) u_product (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  assign front_load = s0_load | rst;

  bpe_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    row_sum   <= product_sum;
    row_carry <= product_carry;
  end

  // ==========================================================================
  // Stage 1: c_init upper bits
  // ==========================================================================

  logic [13:0] upper;
  logic        c2_sample;
  logic        c2_new_symbol;
  logic        upper_load;
  logic        upper_clk;

  assign upper_load = s1_sample | rst;

  bpe_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper <= row_sum + row_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_sample     <= 1'b0;
      c2_new_symbol <= 1'b0;
    end else begin
      c2_sample     <= s1_sample;
      c2_new_symbol <= s1_new_symbol;
    end
  end

  // ==========================================================================
  // Stage 2: symbol start state and sequence output
  // ==========================================================================

  logic [30:0] x2_start;
  logic        start_even;
  logic        start_odd;
  logic [30:0] x1_state;
  logic [30:0] x2_state;
  logic        odd;
  logic [1:0]  ab_next;
  logic        sequence_load;
  logic        sequence_clk;

  always_comb begin
    x2_start = constant;
    for (int j = 0; j < COLUMNS; j++) begin
      x2_start = x2_start ^ (column[j] & {31{upper[j]}});
    end
    start_even = ^(upper & tap_even[COLUMNS-1:0]) ^ tap_even[COLUMNS] ^ tap_even[COLUMNS+1];
    start_odd  = ^(upper & tap_odd[COLUMNS-1:0]) ^ tap_odd[COLUMNS] ^ tap_odd[COLUMNS+1];

    if (c2_new_symbol) begin
      ab_next = {start_odd, start_even};
    end else begin
      ab_next = {x2_state[{1'b0, residue} + 5'd1] ^ x1_state[{1'b0, residue} + 5'd1], x2_state[{1'b0, residue}] ^ x1_state[{1'b0, residue}]};
    end
  end

  assign sequence_load = c2_sample | rst;

  bpe_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // Both samples of a pair share c(2m) and c(2m+1), so the output is taken
  // on even subcarriers and the registers step two bits on odd ones.
  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      odd <= 1'b0;
    end else if (c2_new_symbol) begin
      odd <= 1'b1;
    end else begin
      odd <= ~odd;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (c2_new_symbol) begin
      x2_state <= x2_start;
      x1_state <= x1_jump;
    end else if (odd) begin
      x2_state <= x2_steps(x2_state, 2);
      x1_state <= x1_steps(x1_state, 2);
    end

    if (c2_new_symbol | ~odd) begin
      seq_ab <= {BEAMS{ab_next}};
    end
  end

endmodule
