// ============================================================================
// power_miter.sv : power unit copies fed as the store proof gives
// ============================================================================

module power_miter #(
  parameter bit LEMMAS = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         code_valid,
  input  logic [2:0]   code_shift,
  input  logic [7:0]   port_mask,
  input  logic [5:0]   tags_design,
  input  logic [5:0]   tags_mutant,
  input  logic [127:0] first_word_design,
  input  logic [127:0] first_word_mutant,
  input  logic [127:0] second_word_design,
  input  logic [127:0] second_word_mutant
);

  // --------------------------------------------------------------------------
  // Power unit copies
  // --------------------------------------------------------------------------

  logic             energy_valid_design;
  logic [2:0]       energy_lane_design;
  logic             energy_in_range_design;
  logic             energy_first_sum_design;
  logic             energy_last_design;
  logic [7:0][23:0] energy_design;

  logic             energy_valid_mutant;
  logic [2:0]       energy_lane_mutant;
  logic             energy_in_range_mutant;
  logic             energy_first_sum_mutant;
  logic             energy_last_mutant;
  logic [7:0][23:0] energy_mutant;

  `define POWER_PORTS(copy) \
    .clk              (clk), \
    .rst              (rst), \
    .scan_en          (1'b0), \
    .code_valid       (code_valid), \
    .code_lane        (tags_``copy[5:3]), \
    .code_in_range    (tags_``copy[2]), \
    .code_first_sum   (tags_``copy[1]), \
    .code_last        (tags_``copy[0]), \
    .first_word       (first_word_``copy), \
    .second_word      (second_word_``copy), \
    .code_shift       (code_shift), \
    .energy_valid     (energy_valid_``copy), \
    .energy_lane      (energy_lane_``copy), \
    .energy_in_range  (energy_in_range_``copy), \
    .energy_first_sum (energy_first_sum_``copy), \
    .energy_last      (energy_last_``copy), \
    .energy           (energy_``copy)

  bpe_power u_power_design (
    `POWER_PORTS(design)
  );

  bpe_power u_power_mutant (
    `POWER_PORTS(mutant)
  );

  `undef POWER_PORTS

  // --------------------------------------------------------------------------
  // Reset of three cycles at the start
  // --------------------------------------------------------------------------

  logic settled;

  start_reset u_start (.clk, .rst, .settled);

  // The store proof gives equal tags and words whenever code_valid is high
  always_comb begin
    if (settled & code_valid) begin
      assume (tags_design == tags_mutant);
      assume (first_word_design == first_word_mutant);
      assume (second_word_design == second_word_mutant);
    end
  end

  // The narrowing and the squarer trees are cut from their inputs for the
  // proof, and each copy's outputs are assumed equal whenever its inputs are,
  // which holds for every combinational function.
  always_comb begin
    if ((u_power_design.cover_real == u_power_mutant.cover_real)
        & (u_power_design.cover_imag == u_power_mutant.cover_imag)) begin
      assume (u_power_design.narrowed_real == u_power_mutant.narrowed_real);
      assume (u_power_design.narrowed_imag == u_power_mutant.narrowed_imag);
    end
    if ((u_power_design.magnitude_real == u_power_mutant.magnitude_real)
        & (u_power_design.magnitude_imag == u_power_mutant.magnitude_imag)
        & (u_power_design.sign_real == u_power_mutant.sign_real)
        & (u_power_design.sign_imag == u_power_mutant.sign_imag)) begin
      assume (u_power_design.partial_sum == u_power_mutant.partial_sum);
      assume (u_power_design.partial_carry == u_power_mutant.partial_carry);
    end
  end

  // --------------------------------------------------------------------------
  // Energies
  // --------------------------------------------------------------------------

  always_comb begin
    if (settled) begin
      energy_valid : assert (energy_valid_design == energy_valid_mutant);
      if (energy_valid_design) begin
        energy_values : assert ({energy_lane_design, energy_in_range_design, energy_first_sum_design,
                                 energy_last_design, energy_design}
                                == {energy_lane_mutant, energy_in_range_mutant, energy_first_sum_mutant,
                                    energy_last_mutant, energy_mutant});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for induction
  // --------------------------------------------------------------------------

  logic [3:0] valid;

  assign valid = u_power_design.valid;

  always_comb begin
    if (LEMMAS & settled) begin
      assert (u_power_design.valid == u_power_mutant.valid);
      for (int s = 0; s < 4; s++) begin
        if (valid[s]) begin
          assert ({u_power_design.lane[s], u_power_design.in_range[s], u_power_design.first_sum[s],
                   u_power_design.last[s]}
                  == {u_power_mutant.lane[s], u_power_mutant.in_range[s], u_power_mutant.first_sum[s],
                      u_power_mutant.last[s]});
        end
      end
      if (valid[0]) begin
        assert (u_power_design.cover_real == u_power_mutant.cover_real);
        assert (u_power_design.cover_imag == u_power_mutant.cover_imag);
      end
      if (valid[1]) begin
        assert (u_power_design.magnitude_real == u_power_mutant.magnitude_real);
        assert (u_power_design.magnitude_imag == u_power_mutant.magnitude_imag);
        assert (u_power_design.sign_real == u_power_mutant.sign_real);
        assert (u_power_design.sign_imag == u_power_mutant.sign_imag);
      end
      if (valid[2]) begin
        assert (u_power_design.row_sum == u_power_mutant.row_sum);
        assert (u_power_design.row_carry == u_power_mutant.row_carry);
      end
    end
  end

endmodule
