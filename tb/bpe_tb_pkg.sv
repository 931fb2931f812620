// ============================================================================
// bpe_tb_pkg.sv : stimulus recipe and case records of the testbench
// ============================================================================

package bpe_tb_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int SUBCARRIERS   = 3276;
  localparam int SEQUENCE_BITS = SUBCARRIERS;
  localparam int PORTS         = 8;
  localparam int STREAM_BEAMS  = 32;
  localparam int PRBS          = 273;
  localparam int RECORD_BITS   = 192;

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_APPLY         = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_BEAM_GROUP    = 12'h00C;
  localparam logic [11:0] ADDR_SCRAMBLE      = 12'h010;
  localparam logic [11:0] ADDR_CRB_OFFSET    = 12'h014;
  localparam logic [11:0] ADDR_PRB_RANGE     = 12'h018;
  localparam logic [11:0] ADDR_PORT_MASK     = 12'h01C;
  localparam logic [11:0] ADDR_DMRS_LAST     = 12'h020;
  localparam logic [11:0] ADDR_SHIFTS        = 12'h024;
  localparam logic [11:0] ADDR_WEST_TIMEOUT  = 12'h028;
  localparam logic [11:0] ADDR_ERRORS0       = 12'h030;
  localparam logic [11:0] ADDR_ERRORS1       = 12'h034;
  localparam logic [11:0] ADDR_REPORT_ERRORS = 12'h038;
  localparam logic [11:0] ADDR_ID            = 12'h03C;

  // ID of each block that shares this bench, 0 for an unknown one
  function automatic logic [31:0] block_identity(string name);
    case (name)
      "sorrel_bpe":    return 32'h5B9E0908;
      "sorrel_bpe_b4": return 32'h5B9E0504;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic int sram_count(int beams);
    return (beams * PRBS + 255) / 256;
  endfunction

  // ==========================================================================
  // Case records
  // ==========================================================================

  localparam logic [7:0] RECORD_SET    = 8'h01;
  localparam logic [7:0] RECORD_PLAN   = 8'h02;
  localparam logic [7:0] RECORD_SYMBOL = 8'h03;
  localparam logic [7:0] RECORD_WORD   = 8'h04;

  localparam logic [1:0] ROLE_OWN    = 2'd0;
  localparam logic [1:0] ROLE_WEST   = 2'd1;
  localparam logic [1:0] ROLE_MERGED = 2'd2;

  typedef struct packed {
    logic [7:0]  kind;
    logic [97:0] unused;
    logic [9:0]  west_timeout;
    logic [11:0] shifts;
    logic [3:0]  dmrs_last;
    logic [7:0]  port_mask;
    logic [8:0]  prb_count;
    logic [8:0]  prb_start;
    logic [11:0] crb_offset;
    logic        n_scid;
    logic [15:0] n_id;
    logic [2:0]  beam_group;
    logic        head;
    logic        enable;
  } set_record_t;

  typedef struct packed {
    logic [7:0]   kind;
    logic [103:0] unused;
    logic [31:0]  errors1;
    logic [31:0]  errors0;
    logic         own_valid;
    logic [6:0]   symbols;
    logic [7:0]   slot;
  } plan_record_t;

  typedef struct packed {
    logic [7:0]  kind;
    logic [56:0] unused;
    logic        every_beam;
    logic        ready;
    logic [11:0] crb_offset;
    logic        n_scid;
    logic [15:0] n_id;
    logic [2:0]  beam_group;
    logic [4:0]  const_beam;
    logic        const_on;
    logic [8:0]  prb_high;
    logic [8:0]  prb_low;
    logic [3:0]  port_select;
    logic [3:0]  amplitude_shift;
    logic        strong_on;
    logic [4:0]  noise_shift;
    logic [15:0] seed;
    logic [3:0]  gap_length;
    logic [7:0]  gap_every;
    logic [12:0] samples;
    logic        second;
    logic        dmrs;
    logic [3:0]  symbol;
    logic [7:0]  slot;
  } symbol_record_t;

  typedef struct packed {
    logic [7:0]   kind;
    logic [54:0]  unused;
    logic [1:0]   role;
    logic [2:0]   port;
    logic [123:0] list;
  } word_record_t;

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned seed_key(logic [15:0] seed);
    return mix32({16'd0, seed} + 32'h9E3779B9);
  endfunction

  // Junk for idle cycles
  function automatic int unsigned junk(int unsigned cycle, int unsigned lane);
    return mix32(cycle * 32'd64 + lane + 32'h6A09E667);
  endfunction

  // ==========================================================================
  // Gold sequence
  // ==========================================================================

  function automatic logic [30:0] c_init(logic [7:0] slot, logic [3:0] symbol, logic [15:0] n_id, logic n_scid);
    longint unsigned upper;
    longint unsigned value;
    upper = (64'd14 * slot + symbol + 64'd1) * (64'd2 * n_id + 64'd1);
    value = (upper << 17) + 64'd2 * n_id + n_scid;
    return value[30:0];
  endfunction

  // c(n) from n = 12 x CRB_OFFSET on
  function automatic logic [SEQUENCE_BITS-1:0] symbol_sequence(logic [30:0] init, logic [11:0] crb_offset);
    logic [30:0]              x1;
    logic [30:0]              x2;
    logic [SEQUENCE_BITS-1:0] bits;
    int                       skip;
    x1 = 31'd1;
    x2 = init;
    skip = 1600 + 12 * int'(crb_offset);
    for (int n = 0; n < skip; n++) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    for (int n = 0; n < SEQUENCE_BITS; n++) begin
      bits[n] = x1[0] ^ x2[0];
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return bits;
  endfunction

  // ==========================================================================
  // Samples
  // ==========================================================================

  function automatic logic [15:0] saturate16(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // One {Q, I} sample. The strong signal sits on the beams of the set's
  // group, or on every beam for a row whose copies share one stream.
  function automatic logic [31:0] sample(symbol_record_t symbol, int unsigned key, int beam, int k,
                                         logic [SEQUENCE_BITS-1:0] code_bits, int beams);
    int unsigned hash;
    int unsigned strong_hash;
    int          noise_i;
    int          noise_q;
    int          strong_i;
    int          strong_q;
    int          amplitude;
    int          signed_amplitude;
    int          prb;
    logic [2:0]  port;
    logic        negate;
    int          first_lane;

    prb = k / 12;
    if (symbol.const_on && beam == int'(symbol.const_beam))
      return 32'h8000_8000;
    if (prb < int'(symbol.prb_low) || prb > int'(symbol.prb_high))
      return 32'd0;

    hash = mix32({beam[4:0], symbol.slot, symbol.symbol, k[11:0]} ^ key);
    noise_i = 0;
    noise_q = 0;
    if (symbol.noise_shift < 16) begin
      noise_i = int'($signed(hash[15:0])) >>> symbol.noise_shift;
      noise_q = int'($signed(hash[31:16])) >>> symbol.noise_shift;
    end

    strong_i = 0;
    strong_q = 0;
    first_lane = beams * int'(symbol.beam_group);
    if (symbol.strong_on && (symbol.every_beam || (beam >= first_lane && beam < first_lane + beams))) begin
      strong_hash = mix32((32'h4000_0000 | (beam << 8) | symbol.slot) ^ key);
      port = symbol.port_select[3] ? strong_hash[2:0] : symbol.port_select[2:0];
      amplitude = int'(strong_hash[15:3] | 13'h0400) >> symbol.amplitude_shift;
      if (k[0] == port[1]) begin
        negate = (port[0] & k[1]) ^ (port[2] & symbol.second);
        signed_amplitude = negate ? -amplitude : amplitude;
        strong_i = code_bits[2 * (k / 2)]     ? -signed_amplitude : signed_amplitude;
        strong_q = code_bits[2 * (k / 2) + 1] ? -signed_amplitude : signed_amplitude;
      end
    end

    return {saturate16(strong_q + noise_q), saturate16(strong_i + noise_i)};
  endfunction

endpackage
