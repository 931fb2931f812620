// ============================================================================
// bpe_ahb.sv : AHB-Lite subordinate and register file
// ============================================================================

module bpe_ahb
  import bpe_pkg::*;
#(
  parameter int BEAMS = 8
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Register set and APPLY
  output bpe_cfg_t    cfg,
  output logic        apply,

  // Crossing state
  input  logic        pending,
  input  logic        held,
  input  logic        compute_reset,

  // Status mirror
  input  logic        status_ready,
  input  logic [7:0]  status_list_slot,
  input  logic        status_list_seen,
  input  logic [79:0] status_counters
);

  localparam int          SRAMS     = (BEAMS * PRBS + 255) / 256;
  localparam int          MAX_GROUP = STREAM_BEAMS / BEAMS - 1;
  localparam logic [15:0] ID_CODE   = 16'h5B9E;

  // Word addresses
  localparam logic [3:0] ADDR_CTRL          = 4'h0;
  localparam logic [3:0] ADDR_APPLY         = 4'h1;
  localparam logic [3:0] ADDR_STATUS        = 4'h2;
  localparam logic [3:0] ADDR_BEAM_GROUP    = 4'h3;
  localparam logic [3:0] ADDR_SCRAMBLE      = 4'h4;
  localparam logic [3:0] ADDR_CRB_OFFSET    = 4'h5;
  localparam logic [3:0] ADDR_PRB_RANGE     = 4'h6;
  localparam logic [3:0] ADDR_PORT_MASK     = 4'h7;
  localparam logic [3:0] ADDR_DMRS_LAST     = 4'h8;
  localparam logic [3:0] ADDR_SHIFTS        = 4'h9;
  localparam logic [3:0] ADDR_WEST_TIMEOUT  = 4'hA;
  localparam logic [3:0] ADDR_UNMAPPED      = 4'hB;
  localparam logic [3:0] ADDR_ERRORS0       = 4'hC;
  localparam logic [3:0] ADDR_ERRORS1       = 4'hD;
  localparam logic [3:0] ADDR_REPORT_ERRORS = 4'hE;
  localparam logic [3:0] ADDR_ID            = 4'hF;

  bpe_cfg_t    cfg_next;
  bpe_cfg_t    cfg_reset;

  // Bit 3 of BEAM_GROUP stays out of the configuration set, because APPLY
  // refuses every set with it high.
  logic        beam_group_high;
  logic        beam_group_high_next;

  logic        transfer;
  logic [3:0]  index;
  logic        mapped;
  logic        apply_write;
  logic        set_legal;
  logic [9:0]  prb_end;
  logic        refused;
  logic [31:0] read_value;

  logic        write_phase;
  logic [3:0]  write_index;
  logic        apply_phase;
  logic        pending_view;
  logic        held_view;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  always_comb begin
    cfg_reset                = '0;
    cfg_reset.prb_count      = 9'd273;
    cfg_reset.port_mask      = 8'h0F;
    cfg_reset.dmrs_last      = 4'd3;
    cfg_reset.despread_shift = 3'd4;
    cfg_reset.code_shift     = 3'd5;
    cfg_reset.report_shift   = 4'd8;
    cfg_reset.west_timeout   = 10'd64;
  end

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------

  // cfg_next carries a write in its data phase, so the APPLY checks and
  // reads in the following address phase already see the new value.
  always_comb begin
    cfg_next             = cfg;
    beam_group_high_next = beam_group_high;
    if (write_phase) begin
      case (write_index)
        ADDR_CTRL: begin
          cfg_next.enable = ahb_wdata[0];
          cfg_next.head   = ahb_wdata[1];
        end
        ADDR_BEAM_GROUP: begin
          cfg_next.beam_group  = ahb_wdata[2:0];
          beam_group_high_next = ahb_wdata[3];
        end
        ADDR_SCRAMBLE: begin
          cfg_next.n_id   = ahb_wdata[15:0];
          cfg_next.n_scid = ahb_wdata[16];
        end
        ADDR_CRB_OFFSET: begin
          cfg_next.crb_offset = ahb_wdata[11:0];
        end
        ADDR_PRB_RANGE: begin
          cfg_next.prb_start = ahb_wdata[8:0];
          cfg_next.prb_count = ahb_wdata[24:16];
        end
        ADDR_PORT_MASK: begin
          cfg_next.port_mask = ahb_wdata[7:0];
        end
        ADDR_DMRS_LAST: begin
          cfg_next.dmrs_last = ahb_wdata[3:0];
        end
        ADDR_SHIFTS: begin
          cfg_next.despread_shift = ahb_wdata[2:0];
          cfg_next.code_shift     = ahb_wdata[6:4];
          cfg_next.report_shift   = ahb_wdata[11:8];
        end
        ADDR_WEST_TIMEOUT: begin
          cfg_next.west_timeout = ahb_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg             <= cfg_reset;
      beam_group_high <= 1'b0;
    end else begin
      cfg             <= cfg_next;
      beam_group_high <= beam_group_high_next;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase checks
  // --------------------------------------------------------------------------

  assign transfer    = ahb_sel & ahb_trans[1] & ahb_ready;
  assign index       = ahb_addr[5:2];
  assign mapped      = (ahb_addr[11:6] == 6'd0) & (index != ADDR_UNMAPPED);
  assign apply_write = ahb_write & (index == ADDR_APPLY);

  assign prb_end   = {1'b0, cfg_next.prb_start} + {1'b0, cfg_next.prb_count};
  assign set_legal = ~(&cfg_next.port_mask)
                   & (cfg_next.prb_count != 9'd0)
                   & (prb_end <= 10'(PRBS))
                   & (cfg_next.crb_offset <= 12'(MAX_CRB_OFFSET))
                   & ~beam_group_high_next
                   & (cfg_next.beam_group <= 3'(MAX_GROUP));

  // An APPLY in its data phase counts as pending, which refuses a second
  // APPLY back to back before the request flag has risen.
  assign pending_view = pending | apply_phase;
  assign held_view    = held | apply_phase;

  assign refused = ~mapped
                 | (ahb_addr[1:0] != 2'd0)
                 | (ahb_size != 3'b010)
                 | (apply_write & (pending_view | ~set_legal));

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      apply_phase <= 1'b0;
    end else begin
      write_phase <= transfer & ahb_write & ~apply_write & ~refused;
      apply_phase <= transfer & apply_write & ~refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_index <= index;
    end
  end

  assign apply = apply_phase;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // ERROR takes two cycles: readyout low with resp high, then both high
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      ahb_readyout <= ~(transfer & refused);
      ahb_resp     <= (transfer & refused) | ~ahb_readyout;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (index)
      ADDR_CTRL: begin
        read_value[0] = cfg_next.enable;
        read_value[1] = cfg_next.head;
      end
      ADDR_APPLY: begin
        read_value[0] = pending_view;
        read_value[1] = held_view;
      end
      ADDR_STATUS: begin
        read_value[0]    = status_ready;
        read_value[1]    = pending_view;
        read_value[2]    = held_view;
        read_value[3]    = compute_reset;
        read_value[15:8] = status_list_slot;
        read_value[16]   = status_list_seen;
      end
      ADDR_BEAM_GROUP: begin
        read_value[2:0] = cfg_next.beam_group;
        read_value[3]   = beam_group_high_next;
      end
      ADDR_SCRAMBLE: begin
        read_value[15:0] = cfg_next.n_id;
        read_value[16]   = cfg_next.n_scid;
      end
      ADDR_CRB_OFFSET: begin
        read_value[11:0] = cfg_next.crb_offset;
      end
      ADDR_PRB_RANGE: begin
        read_value[8:0]   = cfg_next.prb_start;
        read_value[24:16] = cfg_next.prb_count;
      end
      ADDR_PORT_MASK: begin
        read_value[7:0] = cfg_next.port_mask;
      end
      ADDR_DMRS_LAST: begin
        read_value[3:0] = cfg_next.dmrs_last;
      end
      ADDR_SHIFTS: begin
        read_value[2:0]  = cfg_next.despread_shift;
        read_value[6:4]  = cfg_next.code_shift;
        read_value[11:8] = cfg_next.report_shift;
      end
      ADDR_WEST_TIMEOUT: begin
        read_value[9:0] = cfg_next.west_timeout;
      end
      ADDR_ERRORS0: begin
        read_value = status_counters[31:0];
      end
      ADDR_ERRORS1: begin
        read_value[15:0] = status_counters[47:32];
      end
      ADDR_REPORT_ERRORS: begin
        read_value = status_counters[79:48];
      end
      ADDR_ID: begin
        read_value[7:0]   = 8'(BEAMS);
        read_value[15:8]  = 8'(SRAMS);
        read_value[31:16] = ID_CODE;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer & ~ahb_write & ~refused) begin
      ahb_rdata <= read_value;
    end
  end

endmodule
