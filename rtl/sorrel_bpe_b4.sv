// ============================================================================
// sorrel_bpe_b4.sv : beam power estimator block top with 4 beams
// Written by scripts/derive_top.py from sorrel_bpe.sv; edit that file, not this one.
// ============================================================================

module sorrel_bpe_b4
  import bpe_pkg::*;
#(
  parameter int BEAMS = 4
) (
  // West edge
  input  logic [1023:0] stream_in_iq,
  input  logic [15:0]   stream_in_side,
  input  logic          report_in_valid,
  input  logic [2:0]    report_in_port,
  input  logic [7:0]    report_in_slot,
  input  logic [123:0]  report_in_list,

  // East edge
  output logic [1023:0] stream_out_iq,
  output logic [15:0]   stream_out_side,
  output logic          report_out_valid,
  output logic [2:0]    report_out_port,
  output logic [7:0]    report_out_slot,
  output logic [123:0]  report_out_list,

  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  input  logic          ahb_mastlock,
  input  logic          ahb_ready,
  input  logic [31:0]   ahb_wdata,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic                       rst;

  logic [1023:0]              west_iq;
  logic [15:0]                west_side;
  logic                       west_report_valid;
  logic [2:0]                 west_report_port;
  logic [7:0]                 west_report_slot;
  logic [LIST_BITS-1:0]       west_report_list;

  logic                       slot_start;
  logic                       cfg_take;
  bpe_cfg_t                   cfg_hold;
  bpe_cfg_t                   cfg_back;
  logic                       ready;
  logic [5:0]                 core_events;
  logic                       list_pending;
  logic [7:0]                 list_pending_slot;
  logic                       list_ready;
  logic [7:0]                 list_slot;
  logic [PORTS*LIST_BITS-1:0] list_words;
  logic [3:0]                 merge_events;

  bpe_cfg_t                   cfg;
  logic                       apply;
  logic                       pending;
  logic                       held;
  logic                       compute_reset;
  logic                       status_ready;
  logic [7:0]                 status_list_slot;
  logic                       status_list_seen;
  logic [79:0]                status_counters;

  // Chains are stitched in the layout, which replaces this tie
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Compute reset
  // --------------------------------------------------------------------------

  bpe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // --------------------------------------------------------------------------
  // Stream pipe
  // --------------------------------------------------------------------------

  bpe_stream_pipe u_stream_pipe (
    .clk               (clk),
    .rst               (rst),
    .stream_in_iq      (stream_in_iq),
    .stream_in_side    (stream_in_side),
    .report_in_valid   (report_in_valid),
    .report_in_port    (report_in_port),
    .report_in_slot    (report_in_slot),
    .report_in_list    (report_in_list),
    .west_iq           (west_iq),
    .west_side         (west_side),
    .west_report_valid (west_report_valid),
    .west_report_port  (west_report_port),
    .west_report_slot  (west_report_slot),
    .west_report_list  (west_report_list),
    .stream_out_iq     (stream_out_iq),
    .stream_out_side   (stream_out_side)
  );

  // --------------------------------------------------------------------------
  // Datapath core
  // --------------------------------------------------------------------------

  bpe_core #(
    .BEAMS (BEAMS)
  ) u_core (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .west_iq           (west_iq),
    .west_side         (west_side),
    .slot_start        (slot_start),
    .cfg_take          (cfg_take),
    .cfg_hold          (cfg_hold),
    .cfg_back          (cfg_back),
    .ready             (ready),
    .events            (core_events),
    .list_pending      (list_pending),
    .list_pending_slot (list_pending_slot),
    .list_ready        (list_ready),
    .list_slot         (list_slot),
    .list_words        (list_words)
  );

  // --------------------------------------------------------------------------
  // Report merge
  // --------------------------------------------------------------------------

  bpe_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .west_valid        (west_report_valid),
    .west_port         (west_report_port),
    .west_slot         (west_report_slot),
    .west_list         (west_report_list),
    .list_pending      (list_pending),
    .list_pending_slot (list_pending_slot),
    .list_ready        (list_ready),
    .list_slot         (list_slot),
    .list_words        (list_words),
    .head              (cfg_back.head),
    .beam_group        (cfg_back.beam_group),
    .west_timeout      (cfg_back.west_timeout),
    .report_out_valid  (report_out_valid),
    .report_out_port   (report_out_port),
    .report_out_slot   (report_out_slot),
    .report_out_list   (report_out_list),
    .events            (merge_events)
  );

  // --------------------------------------------------------------------------
  // Configuration and status crossings
  // --------------------------------------------------------------------------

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
  // Register file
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

endmodule
