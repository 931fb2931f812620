// ============================================================================
// bpe_cfg_cdc.sv : configuration and status crossings, event counters
// ============================================================================

module bpe_cfg_cdc
  import bpe_pkg::*;
(
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  bpe_cfg_t    cfg,
  input  logic        apply,
  output logic        pending,
  output logic        held,
  output logic        compute_reset,
  output logic        status_ready,
  output logic [7:0]  status_list_slot,
  output logic        status_list_seen,
  output logic [79:0] status_counters,

  // Compute side
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_start,
  output logic        cfg_take,
  output bpe_cfg_t    cfg_hold,
  input  logic        ready,
  input  logic        list_ready,
  input  logic [7:0]  list_slot,
  input  logic [5:0]  core_events,
  input  logic [3:0]  merge_events
);

  localparam int COUNTERS      = 10;
  localparam int SNAPSHOT_BITS = 8 * COUNTERS + 10;

  bpe_cfg_t                 hold;
  logic                     req;
  logic                     ack;
  logic                     req_sync;
  logic                     ack_sync;
  logic                     compute_reset_seen;

  logic [COUNTERS-1:0]      event_pulse;
  logic [COUNTERS-1:0][7:0] counter;
  logic                     list_seen;
  logic [4:0]               mirror_timer;
  logic                     mirror_tick;
  logic                     mirror_toggle;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     toggle_sync;
  logic                     toggle_seen;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Holding set
  // --------------------------------------------------------------------------

  // No reset, so that a fabric reset during a take never changes the set
  always_ff @(posedge hclk) begin
    if (apply) begin
      hold <= cfg;
    end
  end

  assign cfg_hold = hold;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held <= 1'b0;
    end else if (apply) begin
      held <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  bpe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  bpe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_compute_reset (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (compute_reset)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      compute_reset_seen <= 1'b0;
    end else begin
      compute_reset_seen <= compute_reset;
    end
  end

  // The compute side loses its applied set in reset, so a held set is
  // requested again as soon as that reset is seen to end.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else if (apply) begin
      req <= 1'b1;
    end else if (req & ack_sync) begin
      req <= 1'b0;
    end else if (compute_reset_seen & ~compute_reset & held) begin
      req <= 1'b1;
    end
  end

  assign pending = req | ack_sync;

  // --------------------------------------------------------------------------
  // Status mirror copy
  // --------------------------------------------------------------------------

  bpe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_mirror (
    .clk (hclk),
    .rst (1'b0),
    .d   (mirror_toggle),
    .q   (toggle_sync)
  );

  // toggle_seen follows the synchronized toggle through a fabric reset, so
  // the first copy after it waits for a toggle: the status fields read zero
  // until the next snapshot, and no copy meets a reload in flight.
  always_ff @(posedge hclk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ready     <= 1'b0;
      status_list_slot <= 8'd0;
      status_list_seen <= 1'b0;
      status_counters  <= '0;
    end else if (toggle_sync ^ toggle_seen) begin
      status_ready     <= snapshot[0];
      status_list_slot <= snapshot[8:1];
      status_list_seen <= snapshot[9];
      status_counters  <= snapshot[SNAPSHOT_BITS-1:10];
    end
  end

  // ==========================================================================
  // Compute side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Take and acknowledge
  // --------------------------------------------------------------------------

  bpe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  assign cfg_take = slot_start & req_sync & ~ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (~req_sync) begin
      ack <= 1'b0;
    end else if (cfg_take) begin
      ack <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Counter n sits in byte n of the error registers, from ERRORS0 upwards
  assign event_pulse = {merge_events, core_events};

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (rst) begin
        counter[n] <= 8'd0;
      end else if (event_pulse[n] & (counter[n] != 8'hFF)) begin
        counter[n] <= counter[n] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_seen <= 1'b0;
    end else if (list_ready) begin
      list_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  // The snapshot holds for 32 clk cycles after each toggle, far longer than
  // the fabric side needs to see the toggle and copy it.
  assign mirror_tick = (mirror_timer == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_timer  <= 5'd0;
      mirror_toggle <= 1'b0;
    end else begin
      mirror_timer  <= mirror_timer + 5'd1;
      mirror_toggle <= mirror_toggle ^ mirror_tick;
    end
  end

  // Reloading in reset as well gives the fabric side cleared values when it
  // copies on the toggle edge that the reset itself may cause.
  always_ff @(posedge clk) begin
    if (mirror_tick | rst) begin
      snapshot <= {counter, list_seen, list_slot, ready};
    end
  end

endmodule
