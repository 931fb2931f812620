// ============================================================================
// lane_miter.sv : lane against its mutant, sums compared
// ============================================================================

module lane_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] sample_iq,
  input  logic        s1_sample,
  input  logic        s2_sample,
  input  logic        valid,
  input  logic        comb,
  input  logic        kprime,
  input  logic        first,
  input  logic [1:0]  seq_ab
);

  logic [159:0] sums_design;
  logic [159:0] sums_mutant;

  `define LANE_PORTS(copy) \
    .clk       (clk), \
    .rst       (rst), \
    .scan_en   (1'b0), \
    .sample_iq (sample_iq), \
    .s1_sample (s1_sample), \
    .s2_sample (s2_sample), \
    .valid     (valid), \
    .comb      (comb), \
    .kprime    (kprime), \
    .first     (first), \
    .seq_ab    (seq_ab), \
    .sums      (sums_``copy)

  bpe_lane u_design (
    `LANE_PORTS(design)
  );

  bpe_lane_mutant u_mutant (
    `LANE_PORTS(mutant)
  );

  `undef LANE_PORTS

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (started) begin
      lane_sums_equal : assert (sums_design == sums_mutant);
    end
  end

endmodule
