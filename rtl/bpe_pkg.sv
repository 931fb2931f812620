// ============================================================================
// bpe_pkg.sv : shared constants and configuration set
// ============================================================================

package bpe_pkg;

  // Carrier
  localparam int STREAM_BEAMS   = 32;
  localparam int PRBS           = 273;
  localparam int SUBCARRIERS    = 12 * PRBS;
  localparam int MAX_CRB_OFFSET = 2199;

  // Report word
  localparam int POWER_BITS = 26;
  localparam int ENTRY_BITS = 31;
  localparam int LIST_BITS  = 4 * ENTRY_BITS;
  localparam int PORTS      = 8;

  // Configuration set
  typedef struct packed {
    logic        enable;
    logic        head;
    logic [2:0]  beam_group;
    logic [15:0] n_id;
    logic        n_scid;
    logic [11:0] crb_offset;
    logic [8:0]  prb_start;
    logic [8:0]  prb_count;
    logic [7:0]  port_mask;
    logic [3:0]  dmrs_last;
    logic [2:0]  despread_shift;
    logic [2:0]  code_shift;
    logic [3:0]  report_shift;
    logic [9:0]  west_timeout;
  } bpe_cfg_t;

endpackage
