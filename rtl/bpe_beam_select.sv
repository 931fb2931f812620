// ============================================================================
// bpe_beam_select.sv : beam group selection into the lanes
// ============================================================================

module bpe_beam_select #(
  parameter int BEAMS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1023:0]         west_iq,
  input  logic                  s0_load,
  input  logic [2:0]            beam_group,
  output logic [BEAMS-1:0][31:0] lane_iq
);

  localparam int GROUPS = 32 / BEAMS;

  logic                   load;
  logic                   gated_clk;
  logic [BEAMS-1:0][31:0] selected;

  // DMRS samples are taken (the control's stage 0 load)
  assign load = s0_load | rst;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Group multiplexer
  always_comb begin
    selected = '0;
    for (int l = 0; l < BEAMS; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (beam_group == 3'(g)) begin
          selected[l] = west_iq[32*(g*BEAMS+l) +: 32];
        end
      end
    end
  end

  // The lane register holds the complement, so the west register's inverted
  // output reaches it without an inverter.
  logic [BEAMS-1:0][31:0] lane_iq_n;

  always_ff @(posedge gated_clk) begin
    lane_iq_n <= ~selected;
  end

  assign lane_iq = ~lane_iq_n;

endmodule
