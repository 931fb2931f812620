// ============================================================================
// mask_legality.sv : port mask of every taken set, register file to take
// ============================================================================

module mask_legality
  import bpe_pkg::*;
#(
  parameter int BEAMS = 8
) (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,

  // Compute side
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_start,
  input  logic        ready,
  input  logic        list_ready,
  input  logic [7:0]  list_slot,
  input  logic [5:0]  core_events,
  input  logic [3:0]  merge_events
);

  bpe_cfg_t    cfg;
  bpe_cfg_t    cfg_hold;
  logic        apply;
  logic        pending;
  logic        held;
  logic        compute_reset;
  logic        status_ready;
  logic [7:0]  status_list_slot;
  logic        status_list_seen;
  logic [79:0] status_counters;
  logic        cfg_take;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  // --------------------------------------------------------------------------
  // Register file and crossing as in the block top
  // --------------------------------------------------------------------------

  bpe_ahb #(
    .BEAMS (BEAMS)
  ) u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_ready        (ahb_ready),
    .ahb_wdata        (ahb_wdata),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .cfg              (cfg),
    .apply            (apply),
    .pending          (pending),
    .held             (held),
    .compute_reset    (compute_reset),
    .status_ready     (status_ready),
    .status_list_slot (status_list_slot),
    .status_list_seen (status_list_seen),
    .status_counters  (status_counters)
  );

  bpe_cfg_cdc u_cfg_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .cfg              (cfg),
    .apply            (apply),
    .pending          (pending),
    .held             (held),
    .compute_reset    (compute_reset),
    .status_ready     (status_ready),
    .status_list_slot (status_list_slot),
    .status_list_seen (status_list_seen),
    .status_counters  (status_counters),
    .clk              (clk),
    .rst              (rst),
    .slot_start       (slot_start),
    .cfg_take         (cfg_take),
    .cfg_hold         (cfg_hold),
    .ready            (ready),
    .list_ready       (list_ready),
    .list_slot        (list_slot),
    .core_events      (core_events),
    .merge_events     (merge_events)
  );

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // The compute edges are counted from the first fabric edge on, because the
  // request synchronizer is flushed only once the fabric reset has cleared
  // the request.
  logic [1:0] fabric_edges = 2'd0;
  logic [1:0] compute_edges = 2'd0;

  always_ff @(posedge hclk) begin
    if (fabric_edges != 2'd3) begin
      fabric_edges <= fabric_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((fabric_edges != 2'd0) & (compute_edges != 2'd3)) begin
      compute_edges <= compute_edges + 2'd1;
    end
  end

  always_comb begin
    if (fabric_edges < 2'd2) begin
      assume (!hresetn);
    end
    if (compute_edges < 2'd2) begin
      assume (rst);
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  always_comb begin
    if (cfg_take) begin
      take_mask_legal : assert (cfg_hold.port_mask != 8'hFF);
    end
  end

  // A take of a seven-port set is reachable, so the assumptions leave room
  always_comb begin
    take_seven_ports : cover (cfg_take & (cfg_hold.port_mask == 8'h7F));
  end

  // Groups above 3 are refused at eight beams, so a take of the last group
  // shows that the register file was built with the block's own BEAMS.
  if (BEAMS < 8) begin : narrow
    always_comb begin
      take_last_group : cover (cfg_take & (cfg_hold.beam_group == 3'(STREAM_BEAMS / BEAMS - 1)));
    end
  end

endmodule
