// ============================================================================
// bpe_tb_stream.svh : stream source and pass-through monitor
// ============================================================================

  // ==========================================================================
  // Stream source
  // ==========================================================================

  localparam int MAX_SYMBOLS = 4096;
  localparam int STREAM_BITS = 1040;
  localparam int HISTORY     = 8;
  localparam int VALID_BIT   = 1024;

  symbol_record_t           source_queue[$];
  int                       source_queue_id[$];
  symbol_record_t           source_symbol;
  logic [SEQUENCE_BITS-1:0] source_bits;
  int unsigned              source_key;
  bit                       source_busy    = 0;
  bit                       source_hold    = 0;
  int                       source_sent    = 0;
  int                       source_gap     = 0;
  int                       source_id      = 0;
  int                       symbols_queued = 0;
  int                       first_tag    [MAX_SYMBOLS];
  int                       last_tag     [MAX_SYMBOLS];
  int                       count_tag    [MAX_SYMBOLS];
  int                       first_hcycle [MAX_SYMBOLS];
  logic [STREAM_BITS-1:0]   driven       [HISTORY];
  int                       driven_tag   [HISTORY];

  function automatic int queue_symbol(symbol_record_t symbol);
    int id;
    id = symbols_queued;
    first_tag[id] = -1;
    last_tag[id]  = -1;
    count_tag[id] = -1;
    source_queue.push_back(symbol);
    source_queue_id.push_back(id);
    symbols_queued++;
    return id;
  endfunction

  always @(negedge clk) begin : stream_source
    logic [1023:0] iq;
    logic [15:0]   side;
    int unsigned   noise;

    if (!source_busy && !source_hold && source_queue.size() != 0) begin
      source_symbol = source_queue.pop_front();
      source_id     = source_queue_id.pop_front();
      source_key    = seed_key(source_symbol.seed);
      source_sent   = 0;
      source_gap    = 0;
      source_busy   = 1;
      if (source_symbol.strong_on)
        source_bits = symbol_sequence(c_init(source_symbol.slot, source_symbol.symbol, source_symbol.n_id,
                                             source_symbol.n_scid), source_symbol.crb_offset);
    end

    noise = junk(cycle, 32);
    if (source_busy && !source_hold && source_gap == 0) begin
      for (int beam = 0; beam < STREAM_BEAMS; beam++)
        iq[32*beam +: 32] = sample(source_symbol, source_key, beam, source_sent, source_bits, beams);
      side = {noise[15:14], source_symbol.slot, source_symbol.symbol, source_symbol.dmrs, 1'b1};
      if (source_sent == 0) begin
        first_tag[source_id]    = cycle;
        first_hcycle[source_id] = hcycle;
      end
      source_sent++;
      if (source_sent <= SUBCARRIERS)
        count_tag[source_id] = cycle;
      if (source_sent == int'(source_symbol.samples)) begin
        last_tag[source_id] = cycle;
        source_busy = 0;
      end else if (source_symbol.gap_every != 0 && source_sent % int'(source_symbol.gap_every) == 0) begin
        source_gap = int'(source_symbol.gap_length);
      end
    end else begin
      if (source_busy && !source_hold && source_gap > 0)
        source_gap--;
      for (int beam = 0; beam < STREAM_BEAMS; beam++)
        iq[32*beam +: 32] = junk(cycle, beam);
      side = {noise[15:1], 1'b0};
    end

    stream_in_iq                = iq;
    stream_in_side              = side;
    driven[cycle % HISTORY]     = {side, iq};
    driven_tag[cycle % HISTORY] = cycle;
  end

  task automatic wait_symbol_start(int id);
    while (first_tag[id] < 0)
      @(negedge clk);
  endtask

  // Samples beyond 3276 are dropped, so count_tag marks the last counted one
  task automatic wait_symbol_end(int id);
    while (last_tag[id] < 0)
      @(negedge clk);
    wait_until(last_tag[id]);
  endtask

  task automatic wait_stream_idle();
    while (source_busy || source_queue.size() != 0)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Compute reset window
  // ==========================================================================

  // First cycles with rst_n sampled low and high again
  int reset_low      = -1000;
  int reset_high     = -1000;
  bit reset_bypass   = 1'b0;
  bit rst_n_previous = 1'b0;

  always @(posedge clk) begin : reset_window
    if (!rst_n && rst_n_previous) begin
      reset_low    = cycle;
      reset_high   = 32'h3FFF_FFFF;
      reset_bypass = scan_mode;
    end
    if (rst_n && !rst_n_previous)
      reset_high = cycle;
    rst_n_previous = rst_n;
  end

  // In scan_mode the reset follows the pin without the synchronizer
  function automatic bit outputs_forced_low(int tag);
    if (reset_bypass)
      return tag >= reset_low + 1 && tag <= reset_high;
    return tag >= reset_low + 3 && tag <= reset_high + 2;
  endfunction

  // ==========================================================================
  // Pass-through monitor
  // ==========================================================================

  logic [STREAM_BITS-1:0] latency_miss [HISTORY];
  bit                     passthrough_on      = 0;
  int                     passthrough_cycles  = 0;
  int                     passthrough_reports = 0;

  initial begin
    for (int d = 0; d < HISTORY; d++) begin
      driven[d]       = '0;
      driven_tag[d]   = -1;
      latency_miss[d] = '0;
    end
  end

  // Latency 0 cannot be judged, because the source writes the current cycle's
  // entry on the same edge.
  always @(negedge clk) begin : passthrough
    logic [STREAM_BITS-1:0] seen;
    logic [STREAM_BITS-1:0] ignore;
    logic [STREAM_BITS-1:0] differ;
    int                     slot;

    seen = {stream_out_side, stream_out_iq};

    if (passthrough_on) begin
      ignore = '0;
      if (outputs_forced_low(cycle)) begin
        ignore[VALID_BIT] = 1'b1;
        if (stream_out_side[0] || report_out_valid) begin
          passthrough_reports++;
          if (passthrough_reports <= 10)
            fail("stream_out_side[0] or report_out_valid high during compute reset");
        end
      end
      latency_miss[0] = '1;
      for (int d = 1; d < HISTORY; d++) begin
        slot = (cycle - d) % HISTORY;
        if (driven_tag[slot] == cycle - d)
          latency_miss[d] |= (seen ^ driven[slot]) & ~ignore;
        else
          latency_miss[d] = '1;
      end
      slot   = (cycle - 2) % HISTORY;
      differ = (seen ^ driven[slot]) & ~ignore;
      if (differ != '0) begin
        passthrough_reports++;
        if (passthrough_reports <= 10)
          for (int b = 0; b < STREAM_BITS; b++)
            if (differ[b]) begin
              fail($sformatf("stream bit %0d differs from its input 2 cycles before", b));
              break;
            end
      end
      passthrough_cycles++;
    end
  end

  // Per-bit latency figure
  task automatic passthrough_figure();
    int worst;
    int unresolved;
    int candidates;
    int latency;

    worst      = -1;
    unresolved = 0;
    for (int b = 0; b < STREAM_BITS; b++) begin
      candidates = 0;
      latency = -1;
      for (int d = 0; d < HISTORY; d++)
        if (!latency_miss[d][b]) begin
          candidates++;
          latency = d;
        end
      if (candidates != 1) begin
        unresolved++;
        if (unresolved <= 5)
          fail($sformatf("stream bit %0d has %0d candidate latencies", b, candidates));
      end else if (latency > worst) begin
        worst = latency;
      end
    end
    check(passthrough_cycles > 100, "pass-through monitor saw too few cycles");
    if (unresolved == 0 && passthrough_cycles > 100)
      $display("FIGURE passthrough_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Symbol length at the east pins
  // ==========================================================================

  int          symbol_cycles_low  = 32'h7FFF_FFFF;
  int          symbol_cycles_high = -1;
  bit          symbol_watch       = 0;
  int          east_start         = -1;
  bit          east_dmrs          = 0;
  logic [11:0] east_name          = '0;
  int          east_last          = -1;

  // A DMRS symbol counts when the next symbol follows it without an idle cycle
  always @(negedge clk) begin : east_symbols
    if (symbol_watch && stream_out_side[0]) begin
      if (east_start < 0 || stream_out_side[13:2] != east_name) begin
        if (east_start >= 0 && east_dmrs && east_last == cycle - 1) begin
          if (cycle - east_start < symbol_cycles_low)
            symbol_cycles_low = cycle - east_start;
          if (cycle - east_start > symbol_cycles_high)
            symbol_cycles_high = cycle - east_start;
        end
        east_start = cycle;
        east_dmrs  = stream_out_side[1];
        east_name  = stream_out_side[13:2];
      end
      east_last = cycle;
    end
  end
