// ============================================================================
// accum_miter.sv : accumulator copies fed as the power proof gives
// ============================================================================

module accum_miter #(
  parameter int BEAMS  = 8,
  parameter bit LEMMAS = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             energy_valid,
  input  logic [7:0]       port_mask,
  input  logic [5:0]       tags_design,
  input  logic [5:0]       tags_mutant,
  input  logic [7:0][23:0] energy_design,
  input  logic [7:0][23:0] energy_mutant
);

  logic [BEAMS-1:0][7:0][33:0] port_sum_design;
  logic [BEAMS-1:0][36:0]      noise_sum_design;
  logic                        sums_done_design;

  logic [BEAMS-1:0][7:0][33:0] port_sum_mutant;
  logic [BEAMS-1:0][36:0]      noise_sum_mutant;
  logic                        sums_done_mutant;

  `define ACCUM_PORTS(copy) \
    .clk              (clk), \
    .rst              (rst), \
    .scan_en          (1'b0), \
    .energy_valid     (energy_valid), \
    .energy_lane      (tags_``copy[5:3]), \
    .energy_in_range  (tags_``copy[2]), \
    .energy_first_sum (tags_``copy[1]), \
    .energy_last      (tags_``copy[0]), \
    .energy           (energy_``copy), \
    .port_mask        (port_mask), \
    .port_sum         (port_sum_``copy), \
    .noise_sum        (noise_sum_``copy), \
    .sums_done        (sums_done_``copy)

  bpe_accum #(
    .BEAMS (BEAMS)
  ) u_accum_design (
    `ACCUM_PORTS(design)
  );

  bpe_accum #(
    .BEAMS (BEAMS)
  ) u_accum_mutant (
    `ACCUM_PORTS(mutant)
  );

  `undef ACCUM_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // The power proof gives equal tags and energies whenever energy_valid is
  // high
  always_comb begin
    if (settled & energy_valid) begin
      assume (tags_design == tags_mutant);
      assume (energy_design == energy_mutant);
    end
  end

  // The noise tree and the adders are cut from their inputs for the proof,
  // and each copy's outputs are assumed equal whenever its inputs are, which
  // holds for every combinational function.
  always_comb begin
    if (energy_design == energy_mutant) begin
      assume (u_accum_design.noise_row_sum == u_accum_mutant.noise_row_sum);
      assume (u_accum_design.noise_row_carry == u_accum_mutant.noise_row_carry);
    end
    if ((u_accum_design.port_base == u_accum_mutant.port_base) & (energy_design == energy_mutant)) begin
      assume (u_accum_design.port_next == u_accum_mutant.port_next);
    end
    if (u_accum_design.noise_add_rows == u_accum_mutant.noise_add_rows) begin
      assume (u_accum_design.noise_next == u_accum_mutant.noise_next);
    end
  end

  // --------------------------------------------------------------------------
  // Sums read by the slot end
  // --------------------------------------------------------------------------

  always_comb begin
    if (settled) begin
      accumulators : assert ({port_sum_design, noise_sum_design, sums_done_design}
                             == {port_sum_mutant, noise_sum_mutant, sums_done_mutant});
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  always_comb begin
    if (LEMMAS & settled) begin
      assert ({u_accum_design.noise_valid, u_accum_design.noise_update}
              == {u_accum_mutant.noise_valid, u_accum_mutant.noise_update});
      assert (u_accum_design.noise_valid | ~u_accum_design.noise_update);
      if (u_accum_design.noise_valid) begin
        assert ({u_accum_design.noise_sum_reg, u_accum_design.noise_carry_reg, u_accum_design.noise_lane,
                 u_accum_design.noise_first_sum, u_accum_design.noise_last}
                == {u_accum_mutant.noise_sum_reg, u_accum_mutant.noise_carry_reg, u_accum_mutant.noise_lane,
                    u_accum_mutant.noise_first_sum, u_accum_mutant.noise_last});
      end
    end
  end

endmodule
