// ============================================================================
// faults_tb.sv : DMRS flag, short symbol, status copy and rank tests
// ============================================================================

`timescale 1ns / 10fs

`ifndef BPE_DUT
`define BPE_DUT sorrel_bpe
`endif

module bpe_faults_tb;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real WATCHDOG_NS    = 400_000.0;

  localparam int SUBCARRIERS  = 3276;
  localparam int PORTS        = 8;
  localparam int STREAM_BEAMS = 32;
  localparam int SIGNAL_BEAMS = 8;
  localparam int COUNTERS     = 10;
  localparam int MAX_RUNS     = 12;

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_APPLY         = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_PORT_MASK     = 12'h01C;
  localparam logic [11:0] ADDR_ERRORS0       = 12'h030;
  localparam logic [11:0] ADDR_ERRORS1       = 12'h034;
  localparam logic [11:0] ADDR_REPORT_ERRORS = 12'h038;
  localparam logic [11:0] ADDR_ID            = 12'h03C;

  localparam logic [31:0] STATUS_READY   = 32'h0000_0001;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0002;
  localparam logic [31:0] STATUS_FABRIC  = 32'h0000_000E;

  localparam logic [31:0] CTRL_ENABLE_HEAD = 32'h3;

  // Slots of the tests
  localparam int PRIMER_SLOT    = 0;
  localparam int TEST_SLOT      = 5;
  localparam int FOLLOWING_SLOT = 6;
  localparam int SEPARATOR_SLOT = 200;

  // Flag of the later samples of a symbol
  localparam int LATER_SAME   = 0;
  localparam int LATER_ZERO   = 1;
  localparam int LATER_RANDOM = 2;

  // Own list ready within 128 cycles of the last DMRS sample, with margin
  localparam int COLLECT_CYCLES = 200;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  `include "bench_ports.svh"

  // --------------------------------------------------------------------------
  // Clocks and cycle counts
  // --------------------------------------------------------------------------

  real clk_period_ns;
  int  cycle = 0;

  task automatic run_clk();
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_hclk();
    #0.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  endtask

  // The bench acts on falling edges, where cycle numbers the current cycle
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Failure record
  // --------------------------------------------------------------------------

  string test_name = "";
  string summary   = "";
  int    failures  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60)
      $display("FAIL %s: %s", test_name, message);
  endfunction

  // --------------------------------------------------------------------------
  // Hash and sequence
  // --------------------------------------------------------------------------

  function automatic int unsigned mix(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // c(n) of the symbol at N_ID 0, N_SCID 0 and CRB_OFFSET 0, from the
  // testbench's package
  logic [SUBCARRIERS-1:0] code;

  function automatic void load_code(int slot, int symbol);
    code = bpe_tb_pkg::symbol_sequence(bpe_tb_pkg::c_init(8'(slot), 4'(symbol), 16'd0, 1'b0), 12'd0);
  endfunction

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // Port 7 levels of the port_seven_order test in slots 5 and 6. A ranker
  // slot that takes every candidate lists the last beams in reverse order,
  // so neither row ranks that way at 4 or at 8 beams.
  localparam int SEVEN_LEVEL [2][SIGNAL_BEAMS] = '{'{1600,  400, 2800, 1000, 2200, 3400,  700, 1900},
                                                   '{2500, 3100,  700, 1900,  400, 1300, 2800, 1000}};

  bit seven_signal = 0;

  // Ports 0 to 3 carry a signal whose amplitude is distinct on each beam
  function automatic int amplitude(int beam, int port, int slot = TEST_SLOT);
    if (port == 7 && seven_signal)
      return SEVEN_LEVEL[slot == FOLLOWING_SLOT][beam];
    if (port > 3)
      return 0;
    return 400 + 300 * ((5 * beam + 3 * port) % 8);
  endfunction

  // Port p = 4t + 2d + f sits on comb d with cover (-1)^(f k') in frequency
  // and (-1)^t on the second symbol, times the QPSK value of subcarrier k.
  function automatic logic [31:0] beam_sample(int beam, int slot, int symbol, int k, bit second);
    int          level;
    int          value;
    int unsigned noise;
    bit          negate;
    int          a;
    int          b;

    level = 0;
    for (int port = 0; port < PORTS; port++)
      if (k % 2 == (port >> 1) % 2) begin
        negate = ((port % 2) & ((k / 2) % 2)) ^ ((port >> 2) & second);
        value  = amplitude(beam, port, slot);
        level  = negate ? level - value : level + value;
      end

    a = code[2 * (k / 2)]     ? -1 : 1;
    b = code[2 * (k / 2) + 1] ? -1 : 1;
    noise = mix({beam[7:0], slot[7:0], symbol[3:0], k[11:0]} ^ 32'h3C6E_F372);
    return {bpe_tb_pkg::saturate16(b * level + (int'($signed(noise[31:16])) >>> 3)),
            bpe_tb_pkg::saturate16(a * level + (int'($signed(noise[15:0])) >>> 3))};
  endfunction

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------

  typedef struct {
    int slot;
    int symbol;
    int samples;
    bit first_flag;
    int later_flag;
    bit second;
    int idle_before;
    int gap_every;
    int gap_length;
  } symbol_t;

  symbol_t symbol_queue[$];
  int      symbol_id_queue[$];
  int      symbols_queued = 0;
  int      last_cycle[int];
  bit      source_busy = 0;

  function automatic symbol_t make_symbol(int slot, int symbol, int samples, bit first_flag,
                                          int later_flag = LATER_SAME, bit second = 0);
    symbol_t item;
    item.slot        = slot;
    item.symbol      = symbol;
    item.samples     = samples;
    item.first_flag  = first_flag;
    item.later_flag  = later_flag;
    item.second      = second;
    item.idle_before = 0;
    item.gap_every   = 0;
    item.gap_length  = 0;
    return item;
  endfunction

  function automatic int queue_symbol(symbol_t item);
    int id;
    id = symbols_queued;
    symbols_queued++;
    last_cycle[id] = -1;
    symbol_queue.push_back(item);
    symbol_id_queue.push_back(id);
    return id;
  endfunction

  // Idle cycles carry junk with valid low
  function automatic void drive_idle();
    int unsigned noise;
    noise = mix(cycle * 64 + 33);
    for (int beam = 0; beam < STREAM_BEAMS; beam++)
      stream_in_iq[32*beam +: 32] = mix(cycle * 64 + beam);
    stream_in_side = {noise[15:1], 1'b0};
  endfunction

  always @(negedge clk) begin : source
    symbol_t     current;
    int          current_id;
    int          sent;
    int          idle_left;
    int          gap_left;
    bit          flag;
    int unsigned noise;

    if (!source_busy && symbol_queue.size() != 0) begin
      current     = symbol_queue.pop_front();
      current_id  = symbol_id_queue.pop_front();
      sent        = 0;
      idle_left   = current.idle_before;
      gap_left    = 0;
      source_busy = 1;
      load_code(current.slot, current.symbol);
    end

    if (source_busy && idle_left == 0 && gap_left == 0) begin
      flag = current.first_flag;
      if (sent > 0)
        case (current.later_flag)
          LATER_ZERO:   flag = 1'b0;
          LATER_RANDOM: flag = mix(cycle * 64 + 40) >> 31;
          default:      flag = current.first_flag;
        endcase
      for (int beam = 0; beam < STREAM_BEAMS; beam++)
        if (beam < SIGNAL_BEAMS)
          stream_in_iq[32*beam +: 32] = beam_sample(beam, current.slot, current.symbol, sent, current.second);
        else
          stream_in_iq[32*beam +: 32] = mix(cycle * 64 + beam);
      noise = mix(cycle * 64 + 41);
      stream_in_side = {noise[1:0], 8'(current.slot), 4'(current.symbol), flag, 1'b1};
      sent++;
      if (sent == current.samples) begin
        last_cycle[current_id] = cycle;
        source_busy = 0;
      end else if (current.gap_every != 0 && sent % current.gap_every == 0) begin
        gap_left = current.gap_length;
      end
    end else begin
      if (idle_left > 0)
        idle_left--;
      else if (gap_left > 0)
        gap_left--;
      drive_idle();
    end
  end

  task automatic wait_symbol_end(int id);
    while (last_cycle[id] < 0)
      @(negedge clk);
  endtask

  task automatic wait_stream_idle();
    while (source_busy || symbol_queue.size() != 0)
      @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Report monitor
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]  cycle;
    logic [2:0]   port;
    logic [7:0]   slot;
    logic [123:0] list;
  } word_t;

  word_t seen_words[$];

  always @(negedge clk) begin : report_monitor
    word_t word;
    if (report_out_valid === 1'b1) begin
      word.cycle = cycle;
      word.port  = report_out_port;
      word.slot  = report_out_slot;
      word.list  = report_out_list;
      seen_words.push_back(word);
    end
  end

  function automatic string list_text(logic [123:0] list);
    string text;
    text = "";
    for (int entry = 0; entry < 4; entry++)
      text = {text, (entry == 0) ? "[" : " ", $sformatf("%0d:%0d", list[31*entry+26 +: 5], list[31*entry +: 26])};
    return {text, "]"};
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // The response is read at the falling edge in the data phase
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_address(write, address);
    @(negedge hclk);
    ahb_idle();
    ahb_wdata = data;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("%s of 0x%03h not answered OKAY", write ? "write" : "read", address));
    while (ahb_readyout !== 1'b1)
      @(negedge hclk);
    read_data = ahb_rdata;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  typedef int counts_t [COUNTERS];

  localparam string COUNTER_NAME [COUNTERS] = '{"SHORT", "EXTRA", "UNPAIRED", "SKIPPED", "CUT", "MASK_REJECT",
                                                "UNMERGED", "TIMEOUT", "DUPLICATE", "LATE"};
  localparam int    SHORT                   = 0;

  counts_t counts_before;

  // A read returns a snapshot at most 40 clk plus 3 hclk cycles old
  task automatic read_counters(output counts_t counts);
    logic [31:0] errors0;
    logic [31:0] errors1;
    logic [31:0] report_errors;
    wait_clk(48);
    wait_hclk(4);
    read_register(ADDR_ERRORS0, errors0);
    read_register(ADDR_ERRORS1, errors1);
    read_register(ADDR_REPORT_ERRORS, report_errors);
    for (int n = 0; n < 4; n++) begin
      counts[n]     = int'(errors0[8*n +: 8]);
      counts[6 + n] = int'(report_errors[8*n +: 8]);
    end
    counts[4] = int'(errors1[7:0]);
    counts[5] = int'(errors1[15:8]);
  endtask

  function automatic bit counts_equal(counts_t left, counts_t right);
    for (int n = 0; n < COUNTERS; n++)
      if (left[n] != right[n])
        return 0;
    return 1;
  endfunction

  function automatic string counts_text(counts_t counts);
    string text;
    text = "";
    for (int n = 0; n < COUNTERS; n++)
      text = {text, (n == 0) ? "" : " ", $sformatf("%s %0d", COUNTER_NAME[n], counts[n])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Runs and their lists
  // --------------------------------------------------------------------------

  // Beams per instance, from ID
  int           beams = SIGNAL_BEAMS;

  string        run_name   [MAX_RUNS];
  int           run_words  [MAX_RUNS];
  logic [123:0] run_list   [MAX_RUNS][PORTS];
  int           run_offset [MAX_RUNS][PORTS];
  counts_t      run_counts [MAX_RUNS];

  // Words of the slot after its last DMRS sample, in port order. Any other
  // word since the previous run is a failure.
  task automatic collect_run(int run, int slot, int last_sample);
    word_t word;
    wait_stream_idle();
    while (cycle < last_sample + COLLECT_CYCLES)
      @(negedge clk);

    run_words[run] = 0;
    while (seen_words.size() != 0) begin
      word = seen_words.pop_front();
      if (int'(word.slot) != slot || int'(word.cycle) <= last_sample) begin
        fail($sformatf("%s: report word for slot %0d port %0d, %0d cycles after the last DMRS sample of slot %0d",
                       run_name[run], word.slot, word.port, int'(word.cycle) - last_sample, slot));
      end else if (run_words[run] >= PORTS || int'(word.port) != run_words[run]) begin
        fail($sformatf("%s: slot %0d word for port %0d where port %0d was due", run_name[run], slot, word.port,
                       run_words[run]));
      end else begin
        run_list[run][word.port]   = word.list;
        run_offset[run][word.port] = int'(word.cycle) - last_sample;
        run_words[run]++;
      end
    end

    read_counters(run_counts[run]);
    for (int n = 0; n < COUNTERS; n++) begin
      run_counts[run][n] -= counts_before[n];
      counts_before[n]   += run_counts[run][n];
    end
  endtask

  // No word may follow the last run
  task automatic check_quiet();
    wait_clk(COLLECT_CYCLES);
    foreach (seen_words[i])
      fail($sformatf("report word for slot %0d port %0d after the last run", seen_words[i].slot,
                     seen_words[i].port));
  endtask

  // Every word bit for bit, at the same distance from the last DMRS sample
  function automatic void compare_run(int run, int reference, counts_t expected_counts);
    if (run_words[run] != PORTS)
      fail($sformatf("%s: %0d of %0d list words of slot %0d came out", run_name[run], run_words[run], PORTS,
                     TEST_SLOT));
    for (int port = 0; port < run_words[run] && port < run_words[reference]; port++) begin
      if (run_list[run][port] !== run_list[reference][port])
        fail($sformatf("%s: slot %0d port %0d list expected %s, read %s", run_name[run], TEST_SLOT, port,
                       list_text(run_list[reference][port]), list_text(run_list[run][port])));
      if (run_offset[run][port] != run_offset[reference][port])
        fail($sformatf("%s: slot %0d port %0d word %0d cycles after the last DMRS sample, expected %0d",
                       run_name[run], TEST_SLOT, port, run_offset[run][port], run_offset[reference][port]));
    end
    if (!counts_equal(run_counts[run], expected_counts))
      fail($sformatf("%s: counters expected to rise by %s, rose by %s", run_name[run],
                     counts_text(expected_counts), counts_text(run_counts[run])));
  endfunction

  // A run with no counter risen and all eight words out
  function automatic bit run_complete(int run);
    counts_t none;

    none = '{default: 0};
    if (!counts_equal(run_counts[run], none))
      fail($sformatf("%s: counters rose by %s", run_name[run], counts_text(run_counts[run])));
    if (run_words[run] != PORTS) begin
      fail($sformatf("%s: %0d of %0d list words came out", run_name[run], run_words[run], PORTS));
      return 0;
    end
    return 1;
  endfunction

  // Beams by falling amplitude, ties to the lower beam index
  function automatic void amplitude_order(int port, int slot, output int order [SIGNAL_BEAMS]);
    int held;

    for (int beam = 0; beam < beams; beam++)
      order[beam] = beam;
    for (int i = 1; i < beams; i++)
      for (int j = i; j > 0 && amplitude(order[j], port, slot) > amplitude(order[j - 1], port, slot); j--) begin
        held         = order[j];
        order[j]     = order[j - 1];
        order[j - 1] = held;
      end
  endfunction

  // The reference must hold a list in which the beams of ports 0 to 3 rank
  // as their signal amplitudes do
  function automatic void check_reference(int run);
    int      order [SIGNAL_BEAMS];
    string   expected;
    bit      wrong;

    if (!run_complete(run))
      return;

    for (int port = 0; port < 4; port++) begin
      amplitude_order(port, TEST_SLOT, order);

      expected = "";
      wrong    = 0;
      for (int entry = 0; entry < 4; entry++) begin
        expected = {expected, $sformatf(" %0d", order[entry])};
        if (int'(run_list[run][port][31*entry+26 +: 5]) != order[entry] || run_list[run][port][31*entry +: 26] == 0)
          wrong = 1;
      end
      if (wrong)
        fail($sformatf("%s: port %0d list %s, expected beams%s with power", run_name[run], port,
                       list_text(run_list[run][port]), expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets and configuration
  // --------------------------------------------------------------------------

  task automatic power_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    wait_clk(24);
    rst_n = 1'b1;
    wait_clk(40);
  endtask

  // The primer sample starts the slot that takes the set
  task automatic configure(logic [7:0] port_mask);
    logic [31:0] status;
    logic [31:0] identity;
    int          primer;

    read_register(ADDR_ID, identity);
    beams = int'(identity[7:0]);
    if (identity[31:16] != 16'h5B9E || beams < 4 || beams > SIGNAL_BEAMS) begin
      fail($sformatf("ID reads 0x%08h", identity));
      beams = SIGNAL_BEAMS;
    end

    write_register(ADDR_CTRL, CTRL_ENABLE_HEAD);
    write_register(ADDR_PORT_MASK, {24'd0, port_mask});
    write_register(ADDR_APPLY, 32'd1);
    wait_clk(8);
    primer = queue_symbol(make_symbol(PRIMER_SLOT, 0, 1, 1'b0));
    wait_symbol_end(primer);

    status = '0;
    for (int poll = 0; poll < 10 && (status & (STATUS_READY | STATUS_PENDING)) != STATUS_READY; poll++) begin
      wait_clk(100);
      read_register(ADDR_STATUS, status);
    end
    if ((status & (STATUS_READY | STATUS_PENDING)) != STATUS_READY)
      fail($sformatf("STATUS 0x%08h after the set was applied, expected READY and no PENDING", status));
    read_counters(counts_before);
  endtask

  // One sample of another slot between two runs of the same slot number
  task automatic separate();
    void'(queue_symbol(make_symbol(SEPARATOR_SLOT, 0, 1, 1'b0)));
  endtask

  // ==========================================================================
  // Test first_flag
  // ==========================================================================

  // Slot 5 carries a DMRS pair on symbols 0 and 3 and a data symbol 4. The
  // reference sets the flag on every sample, the other runs on the first
  // sample of each symbol only.
  task automatic queue_flag_slot(int later_flag, int gap_every, output int last_id);
    symbol_t item;

    item = make_symbol(TEST_SLOT, 0, SUBCARRIERS, 1'b1, later_flag);
    item.gap_every  = gap_every;
    item.gap_length = 3;
    void'(queue_symbol(item));

    item = make_symbol(TEST_SLOT, 3, SUBCARRIERS, 1'b1, later_flag, 1'b1);
    item.gap_every  = gap_every;
    item.gap_length = 3;
    last_id = queue_symbol(item);

    void'(queue_symbol(make_symbol(TEST_SLOT, 4, 600, 1'b0, later_flag)));
  endtask

  task automatic test_first_flag();
    counts_t none;
    int      last_id;
    int      runs;

    none = '{default: 0};
    run_name[0] = "flag on every sample";
    run_name[1] = "later flags 0";
    run_name[2] = "later flags random, valid gaps";
    runs = 3;

    configure(8'h7F);

    for (int run = 0; run < runs; run++) begin
      if (run > 0)
        separate();
      case (run)
        0:       queue_flag_slot(LATER_SAME, 0, last_id);
        1:       queue_flag_slot(LATER_ZERO, 0, last_id);
        default: queue_flag_slot(LATER_RANDOM, 700, last_id);
      endcase
      wait_symbol_end(last_id);
      collect_run(run, TEST_SLOT, last_cycle[last_id]);
    end

    check_quiet();
    check_reference(0);
    for (int run = 1; run < runs; run++)
      compare_run(run, 0, none);
    summary = $sformatf("%0d runs against the reference, %0d words each", runs - 1, PORTS);
  endtask

  // ==========================================================================
  // Test short_after_slot
  // ==========================================================================

  // Slot 6 opens with a short DMRS symbol and its partner directly behind
  // slot 5, while slot 5's end still reads its sums.
  localparam int PLACEMENTS                = 8;
  localparam int SHORT_GAP     [PLACEMENTS] = '{0, 4, 10, 20, 35, 55, 0, 400};
  localparam int SHORT_SAMPLES [PLACEMENTS] = '{1, 1, 1, 1, 1, 1, 30, 1};

  task automatic test_short_after_slot();
    counts_t none;
    counts_t short_once;
    symbol_t item;
    int      last_id;
    int      partner_id;
    int      run;

    none       = '{default: 0};
    short_once = none;
    short_once[SHORT] = 1;

    configure(8'h0F);

    run_name[0] = "slot 5 alone";
    void'(queue_symbol(make_symbol(TEST_SLOT, 0, SUBCARRIERS, 1'b1)));
    last_id = queue_symbol(make_symbol(TEST_SLOT, 3, SUBCARRIERS, 1'b1, LATER_SAME, 1'b1));
    wait_symbol_end(last_id);
    collect_run(0, TEST_SLOT, last_cycle[last_id]);

    for (int placement = 0; placement < PLACEMENTS; placement++) begin
      run = placement + 1;
      run_name[run] = $sformatf("short symbol at L+%0d, %0d sample%s", SHORT_GAP[placement] + 1,
                                SHORT_SAMPLES[placement], (SHORT_SAMPLES[placement] == 1) ? "" : "s");
      separate();
      void'(queue_symbol(make_symbol(TEST_SLOT, 0, SUBCARRIERS, 1'b1)));
      last_id = queue_symbol(make_symbol(TEST_SLOT, 3, SUBCARRIERS, 1'b1, LATER_SAME, 1'b1));
      item = make_symbol(FOLLOWING_SLOT, 4, SHORT_SAMPLES[placement], 1'b1);
      item.idle_before = SHORT_GAP[placement];
      void'(queue_symbol(item));
      partner_id = queue_symbol(make_symbol(FOLLOWING_SLOT, 0, SUBCARRIERS, 1'b1, LATER_SAME, 1'b1));
      wait_symbol_end(last_id);
      wait_symbol_end(partner_id);
      collect_run(run, TEST_SLOT, last_cycle[last_id]);
    end

    check_quiet();
    check_reference(0);
    for (run = 1; run <= PLACEMENTS; run++)
      compare_run(run, 0, short_once);
    summary = $sformatf("%0d placements of the short symbol against the reference, %0d words each", PLACEMENTS,
                        PORTS);
  endtask

  // ==========================================================================
  // Test fabric_reset_status
  // ==========================================================================

  localparam int POLL_READS     = 18;
  localparam int FIRST_DISTANCE = 1;
  localparam int LAST_DISTANCE  = 8;
  // Reads more than this many edges after a toggle must show the snapshot
  localparam int COPY_EDGES     = 3;

  logic [31:0] expected_status;
  logic [31:0] expected_errors0;
  int          placements_total;
  int          placements_high;
  int          placements_failed;
  bit          placement_failed;

  // The first wrong read of a placement is enough
  function automatic void placement_fail(string message);
    if (!placement_failed)
      fail(message);
    placement_failed = 1;
  endfunction

  // Value of the synchronized toggle that the next hclk edge samples
  function automatic bit toggle_level();
    return dut.u_cfg_cdc.toggle_sync === 1'b1;
  endfunction

  task automatic wait_toggle_to(bit level);
    bit previous;
    previous = toggle_level();
    forever begin
      @(negedge hclk);
      if (toggle_level() == level && previous != level)
        return;
      previous = toggle_level();
    end
  endtask

  // Back-to-back reads of STATUS and ERRORS0 from the first edge with
  // hresetn high on. Read n reflects the copies of edges 0 to n - 1 out of
  // reset. It must read zero until the synchronized toggle has changed at
  // one of them, and the snapshot from COPY_EDGES edges after that change.
  task automatic poll_after_reset(string placement, bit level_at_release);
    bit          level [-1:POLL_READS];
    int          change;
    int          read;
    logic [31:0] data;
    logic [31:0] expected;
    string       where;

    placements_total++;
    placement_failed = 0;
    level[-1]        = toggle_level();
    @(negedge hclk);
    level[0] = toggle_level();
    hresetn  = 1'b1;
    ahb_address(1'b0, ADDR_STATUS);
    if (level[0] == level[-1] && level[0] == level_at_release) begin
      if (level[0])
        placements_high++;
    end else begin
      placement_fail($sformatf("%s: placement missed, toggle %0d then %0d before the first edge out of reset",
                               placement, level[-1], level[0]));
    end
    change = (level[0] != level[-1]) ? 0 : -1;

    for (int edge_number = 1; edge_number <= POLL_READS; edge_number++) begin
      @(negedge hclk);
      level[edge_number] = toggle_level();
      if (change < 0 && level[edge_number] != level[edge_number - 1])
        change = edge_number;
      if (edge_number < POLL_READS)
        ahb_address(1'b0, (edge_number % 2 == 0) ? ADDR_STATUS : ADDR_ERRORS0);
      else
        ahb_idle();

      // Data phase of the read whose address phase ended one edge ago
      read     = edge_number - 1;
      data     = ahb_rdata;
      expected = (read % 2 == 0) ? expected_status : expected_errors0;
      where    = $sformatf("%s: %s read 0x%08h at edge %0d out of reset", placement,
                           (read % 2 == 0) ? "STATUS" : "ERRORS0", data, read);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        placement_fail({where, ", not answered OKAY"});
      else if ((change < 0 || read <= change) && data !== 32'h0)
        placement_fail({where, ", before the next snapshot, expected 0x00000000"});
      else if (change >= 0 && read > change + COPY_EDGES && data !== expected)
        placement_fail({where, $sformatf(", after the next snapshot, expected 0x%08h", expected)});
      else if (data !== 32'h0 && data !== expected)
        placement_fail({where, $sformatf(", expected 0x00000000 or 0x%08h", expected)});
    end

    if (change < 0)
      placement_fail($sformatf("%s: no toggle within %0d edges of the release", placement, POLL_READS));
    if (placement_failed)
      placements_failed++;
  endtask

  // The reset spans the toggle's change to the level (long) or lies wholly
  // after it (two cycles, the minimum), and the first edge out of reset is
  // distance edges after the change.
  task automatic fabric_reset_at(bit level, int distance, bit minimum);
    string placement;
    placement = $sformatf("toggle %0d, %0s reset, first edge %0d after the toggle", level,
                          minimum ? "2-cycle" : "long", distance);
    if (!minimum) begin
      wait_toggle_to(!level);
      wait_hclk(1);
      hresetn = 1'b0;
    end
    wait_toggle_to(level);
    if (minimum) begin
      wait_hclk(distance - 2);
      hresetn = 1'b0;
      wait_hclk(1);
    end else begin
      wait_hclk(distance - 1);
    end
    poll_after_reset(placement, level);
    wait_hclk(8);
  endtask

  task automatic test_fabric_reset_status();
    logic [31:0] data;
    int          id;

    configure(8'h0F);

    // A one-sample DMRS symbol, short and left unpaired
    void'(queue_symbol(make_symbol(1, 0, 1, 1'b1)));
    id = queue_symbol(make_symbol(1, 1, 1, 1'b0));
    wait_symbol_end(id);
    wait_clk(48);
    wait_hclk(4);
    read_register(ADDR_STATUS, data);
    expected_status = data & ~STATUS_FABRIC;
    read_register(ADDR_ERRORS0, expected_errors0);
    if (expected_errors0[7:0] == 8'd0 || expected_status != STATUS_READY)
      fail($sformatf("before the resets: ERRORS0 0x%08h and STATUS 0x%08h, expected SHORT counted and READY",
                     expected_errors0, data));

    placements_total  = 0;
    placements_high   = 0;
    placements_failed = 0;
    for (int level = 1; level >= 0; level--)
      for (int distance = FIRST_DISTANCE; distance <= LAST_DISTANCE; distance++) begin
        fabric_reset_at(level, distance, 1'b0);
        if (distance >= 2)
          fabric_reset_at(level, distance, 1'b1);
      end

    if (placements_failed > 0)
      fail($sformatf("%0d of %0d placements failed", placements_failed, placements_total));
    read_register(ADDR_ERRORS0, data);
    if (data !== expected_errors0)
      fail($sformatf("after the resets: ERRORS0 0x%08h, expected 0x%08h", data, expected_errors0));
    summary = $sformatf("%0d fabric resets, %0d with the toggle at 1, %0d reads each", placements_total,
                        placements_high, POLL_READS);
  endtask

  // ==========================================================================
  // Test port_seven_order
  // ==========================================================================

  // Port 7 is scheduled with ports 0 to 3, and codes 4 to 6 carry the noise
  localparam logic [7:0] SEVEN_MASK = 8'h8F;

  // Each word must hold the beams in the order of the amplitudes that its
  // slot applied, ties to the lower beam index, with power on the scheduled
  // ports and power 0 on the others.
  function automatic void check_order(int run, int slot, logic [7:0] port_mask);
    int      order [SIGNAL_BEAMS];
    int      beam  [4];
    int      power [4];
    string   expected;
    bit      wrong;
    bit      unranked;

    if (!run_complete(run))
      return;

    for (int port = 0; port < PORTS; port++) begin
      amplitude_order(port, slot, order);

      expected = "";
      wrong    = 0;
      unranked = 0;
      for (int entry = 0; entry < 4; entry++) begin
        beam[entry]  = int'(run_list[run][port][31*entry+26 +: 5]);
        power[entry] = int'(run_list[run][port][31*entry +: 26]);
        expected     = {expected, $sformatf(" %0d", order[entry])};
        if (beam[entry] != order[entry])
          wrong = 1;
        if (port_mask[port] ? power[entry] == 0 : power[entry] != 0)
          wrong = 1;
        if (entry > 0 && (power[entry] > power[entry - 1]
                          || (power[entry] == power[entry - 1] && beam[entry] <= beam[entry - 1])))
          unranked = 1;
      end

      if (unranked)
        fail($sformatf("%s port %0d list %s is not ranked strongest first, ties to the lower beam",
                       run_name[run], port, list_text(run_list[run][port])));
      if (wrong)
        fail($sformatf("%s port %0d list %s, expected beams%s %s", run_name[run], port,
                       list_text(run_list[run][port]), expected, port_mask[port] ? "with power" : "at power 0"));
    end
  endfunction

  // Two slots with different port 7 orders, so that a list left over from
  // the first slot also fails
  task automatic test_port_seven_order();
    int slots [2];
    int last_id;

    slots        = '{TEST_SLOT, FOLLOWING_SLOT};
    seven_signal = 1;
    configure(SEVEN_MASK);

    for (int run = 0; run < 2; run++) begin
      run_name[run] = $sformatf("slot %0d", slots[run]);
      void'(queue_symbol(make_symbol(slots[run], 0, SUBCARRIERS, 1'b1)));
      last_id = queue_symbol(make_symbol(slots[run], 3, SUBCARRIERS, 1'b1, LATER_SAME, 1'b1));
      wait_symbol_end(last_id);
      collect_run(run, slots[run], last_cycle[last_id]);
    end

    check_quiet();
    for (int run = 0; run < 2; run++)
      check_order(run, slots[run], SEVEN_MASK);
    summary = $sformatf("2 slots with PORT_MASK 0x%02h, %0d words each", SEVEN_MASK, PORTS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    $display("FAULTS FAIL: %s, %0d failures", test_name, failures);
    $error("faults test %s did not finish", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0)
      $fatal(1, "no clk period given (+period_ns)");
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "no test given (+test)");

    fork
      run_clk();
      run_hclk();
    join_none

    power_up();
    case (test_name)
      "first_flag":          test_first_flag();
      "short_after_slot":    test_short_after_slot();
      "fabric_reset_status": test_fabric_reset_status();
      "port_seven_order":    test_port_seven_order();
      default:               fail("unknown test");
    endcase

    if (failures == 0 && summary != "") begin
      $display("FAULTS PASS: %s, %s, %0d cycles of %0.4f ns", test_name, summary, cycle, clk_period_ns);
    end else begin
      $display("FAULTS FAIL: %s, %0d failures, clk %0.4f ns", test_name, failures, clk_period_ns);
      $error("faults test %s failed", test_name);
    end
    $finish;
  end

endmodule
