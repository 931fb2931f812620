// ============================================================================
// bpe_tb_report.svh : west report source and report scoreboard
// ============================================================================

  typedef struct packed {
    logic [31:0]  tag;
    logic [2:0]   port;
    logic [7:0]   slot;
    logic [123:0] list;
  } report_word_t;

  // ==========================================================================
  // West report source
  // ==========================================================================

  report_word_t west_schedule[$];
  report_word_t west_sent[$];

  task automatic send_west(int tag, int port, logic [7:0] slot, logic [123:0] list);
    report_word_t word;
    check(tag > cycle, $sformatf("west word for cycle %0d scheduled too late", tag));
    foreach (west_schedule[i])
      check(int'(west_schedule[i].tag) != tag, $sformatf("two west words scheduled for cycle %0d", tag));
    word.tag  = tag;
    word.port = port[2:0];
    word.slot = slot;
    word.list = list;
    west_schedule.push_back(word);
  endtask

  always @(negedge clk) begin : west_source
    report_word_t word;
    bit           found;
    int unsigned  noise;

    found = 0;
    foreach (west_schedule[i])
      if (!found && int'(west_schedule[i].tag) == cycle) begin
        word  = west_schedule[i];
        found = 1;
      end
    if (found) begin
      for (int i = 0; i < west_schedule.size(); i++)
        if (int'(west_schedule[i].tag) == cycle) begin
          west_schedule.delete(i);
          break;
        end
      west_sent.push_back(word);
      report_in_valid = 1'b1;
      report_in_port  = word.port;
      report_in_slot  = word.slot;
      report_in_list  = word.list;
    end else begin
      noise = junk(cycle, 40);
      report_in_valid = 1'b0;
      report_in_port  = noise[2:0];
      report_in_slot  = noise[10:3];
      for (int i = 0; i < 4; i++)
        report_in_list[31*i +: 31] = junk(cycle, 41 + i);
    end
  end

  // Junk words with valid set
  task automatic send_west_junk(int first, int count);
    int unsigned noise;
    logic [123:0] list;
    for (int i = 0; i < count; i++) begin
      noise = mix32(first + i);
      for (int j = 0; j < 4; j++)
        list[31*j +: 31] = mix32(noise + j);
      send_west(first + 3 * i, int'(noise[2:0]), noise[10:3], list);
    end
  endtask

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  report_word_t seen_words[$];
  bit           seen_claimed[$];
  bit           report_watch = 0;

  always @(negedge clk) begin : report_monitor
    report_word_t word;
    if (report_watch && report_out_valid) begin
      word.tag  = cycle;
      word.port = report_out_port;
      word.slot = report_out_slot;
      word.list = report_out_list;
      seen_words.push_back(word);
      seen_claimed.push_back(1'b0);
    end
  end

  function automatic string list_text(logic [123:0] list);
    string text;
    text = "";
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" %0d:%0d", list[31*i+26 +: 5], list[31*i +: 26])};
    return text;
  endfunction

  // First unclaimed word of slot and port
  task automatic take_word(logic [7:0] slot, int port, int deadline, output bit found, output report_word_t word);
    found = 0;
    word  = '0;
    forever begin
      for (int i = 0; i < seen_words.size(); i++)
        if (!seen_claimed[i] && seen_words[i].slot == slot && int'(seen_words[i].port) == port) begin
          seen_claimed[i] = 1'b1;
          word            = seen_words[i];
          found           = 1;
          return;
        end
      if (cycle > deadline)
        return;
      @(negedge clk);
    end
  endtask

  // Cycle of the word, -1 if missing
  task automatic expect_word(logic [7:0] slot, int port, logic [123:0] list, int deadline, string what,
                             output int tag);
    bit           found;
    report_word_t word;
    take_word(slot, port, deadline, found, word);
    tag = -1;
    if (!found) begin
      fail($sformatf("%0s: no word for slot %0d port %0d by cycle %0d", what, slot, port, deadline));
      return;
    end
    tag = int'(word.tag);
    checks++;
    if (word.list != list)
      fail($sformatf("%0s: slot %0d port %0d at cycle %0d, expected%0s, seen%0s", what, slot, port, tag,
                     list_text(list), list_text(word.list)));
  endtask

  // Unclaimed words
  task automatic check_stray();
    for (int i = 0; i < seen_words.size(); i++)
      if (!seen_claimed[i]) begin
        seen_claimed[i] = 1'b1;
        fail($sformatf("unexpected report word at cycle %0d: slot %0d port %0d%0s", seen_words[i].tag,
                       seen_words[i].slot, seen_words[i].port, list_text(seen_words[i].list)));
      end
  endtask

  // ==========================================================================
  // Timing figures
  // ==========================================================================

  int list_ready_latency = -1;
  int list_ready_worst   = -1;
  int merge_worst        = -1;

  // Head timing, R + 1 + p
  task automatic expect_head(int plan, int last_sample, output int ready);
    int tags [PORTS];
    int latency;

    for (int port = 0; port < PORTS; port++)
      expect_word(plan_slot(plan), port, merged_word(plan, port), last_sample + 160,
                  $sformatf("head plan %0d", plan), tags[port]);
    ready = -1;
    if (tags[0] < 0)
      return;

    ready   = tags[0] - 1;
    latency = ready - last_sample;
    for (int port = 1; port < PORTS; port++)
      check(tags[port] == ready + 1 + port,
            $sformatf("head plan %0d: port %0d left in cycle %0d, not R + 1 + p = %0d", plan, port, tags[port],
                      ready + 1 + port));
    check(latency <= 128, $sformatf("head plan %0d: own list ready %0d cycles after the last DMRS sample", plan,
                                    latency));
    if (list_ready_latency < 0)
      list_ready_latency = latency;
    check(latency == list_ready_latency,
          $sformatf("head plan %0d: R is %0d cycles after the last DMRS sample, earlier %0d", plan, latency,
                    list_ready_latency));
    if (latency > list_ready_worst)
      list_ready_worst = latency;
  endtask

  // O(p) <= max(W(p) + 6, R + 5, O(p-1) + 1)
  task automatic check_merge_bound(int plan, int port, int west_tag, int ready, int previous, int out_tag);
    int bound;
    bound = west_tag + 6;
    if (ready + 5 > bound)
      bound = ready + 5;
    if (previous >= 0 && previous + 1 > bound)
      bound = previous + 1;
    check(out_tag <= bound, $sformatf("plan %0d port %0d: west word in cycle %0d, merged word in cycle %0d, after %0d",
                                      plan, port, west_tag, out_tag, bound));
    check(previous < 0 || out_tag > previous,
          $sformatf("plan %0d port %0d: merged word before the word of port %0d", plan, port, port - 1));
    if (west_tag >= ready - 1 && previous < west_tag + 6 && out_tag - west_tag > merge_worst)
      merge_worst = out_tag - west_tag;
  endtask
