// ============================================================================
// bpe_merge.sv : report chain merge of west and own lists
// ============================================================================

module bpe_merge
  import bpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // West word from the west register
  input  logic                       west_valid,
  input  logic [2:0]                 west_port,
  input  logic [7:0]                 west_slot,
  input  logic [LIST_BITS-1:0]       west_list,

  // Own list
  input  logic                       list_pending,
  input  logic [7:0]                 list_pending_slot,
  input  logic                       list_ready,
  input  logic [7:0]                 list_slot,
  input  logic [PORTS*LIST_BITS-1:0] list_words,

  // Back-stage settings, latched at list ready
  input  logic                       head,
  input  logic [2:0]                 beam_group,
  input  logic [9:0]                 west_timeout,

  // East edge
  output logic                       report_out_valid,
  output logic [2:0]                 report_out_port,
  output logic [7:0]                 report_out_slot,
  output logic [LIST_BITS-1:0]       report_out_list,

  // Event pulses: 0 UNMERGED, 1 TIMEOUT, 2 DUPLICATE, 3 LATE
  output logic [3:0]                 events
);

  typedef enum logic [1:0] {
    OWN_IDLE = 2'd0,
    OWN_WAIT = 2'd1,
    OWN_HELD = 2'd2,
    OWN_DONE = 2'd3
  } own_state_t;

  logic                            merge_clk;
  logic                            gate_enable;

  logic                            arrive_valid;
  logic [2:0]                      arrive_port;
  logic [7:0]                      arrive_slot;
  logic [LIST_BITS-1:0]            arrive_list;

  own_state_t                      own_state;
  logic [7:0]                      own_slot;
  logic                            head_latched;
  logic [2:0]                      next_port;
  logic [10:0]                     timeout_left;
  logic                            timeout_expired;
  logic [10:0]                     timeout_total;

  logic [PORTS-1:0]                buffered;
  logic [PORTS-1:0]                sent;
  logic [PORTS-1:0]                late;
  logic [PORTS-1:0][LIST_BITS-1:0] buffer_list;
  logic [PORTS-1:0]                entry_load;
  logic [PORTS-1:0]                entry_clk;

  logic                            list_held;
  logic                            head_now;
  logic                            fresh_list;
  logic                            clear_flags;
  logic                            arrive_tracked;
  logic                            arrive_duplicate;
  logic                            arrive_late;
  logic                            arrive_merge;
  logic                            arrive_forward;
  logic [2:0]                      send_port;
  logic [2:0]                      own_select;
  logic [LIST_BITS-1:0]            own_word;
  logic                            send_buffered;
  logic                            send_bypass;
  logic                            send_expired;
  logic                            send_merge;
  logic                            send_alone;
  logic                            send_head;
  logic                            port_sent;
  logic                            buffer_write;
  logic                            job_entry;

  logic                            job_valid;
  logic [2:0]                      job_port;
  logic [7:0]                      job_slot;
  logic                            job_own_only;
  logic                            job_west_only;
  logic [LIST_BITS-1:0]            job_west;

  logic                            order_valid;
  logic [2:0]                      order_port;
  logic [7:0]                      order_slot;
  logic [LIST_BITS-1:0]            order_own;
  logic [LIST_BITS-1:0]            order_west;
  logic [3:0][3:0]                 order_keep;
  logic [LIST_BITS-1:0]            order_list;

  // --------------------------------------------------------------------------
  // Entry order
  // --------------------------------------------------------------------------

  // Power above the inverted beam index gives one key whose larger value
  // ranks first, with ties to the lower global beam index.
  function automatic logic [ENTRY_BITS-1:0] entry_key(input logic [ENTRY_BITS-1:0] entry);
    entry_key = {entry[POWER_BITS-1:0], ~entry[ENTRY_BITS-1:POWER_BITS]};
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Plain capture at the far end of the wires from the west register
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= west_valid;
    end
  end

  // The word is held as its complement, which passes from the west register
  // and on to the entries without an inverter on the inverted flop output.
  logic [2:0]           arrive_port_n;
  logic [7:0]           arrive_slot_n;
  logic [LIST_BITS-1:0] arrive_list_n;

  always_ff @(posedge clk) begin
    arrive_port_n <= ~west_port;
    arrive_slot_n <= ~west_slot;
    arrive_list_n <= ~west_list;
  end

  assign arrive_port = ~arrive_port_n;
  assign arrive_slot = ~arrive_slot_n;
  assign arrive_list = ~arrive_list_n;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = rst
                     | arrive_valid
                     | (|buffered)
                     | list_pending
                     | list_ready
                     | list_held
                     | job_valid
                     | order_valid
                     | report_out_valid;

  bpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // --------------------------------------------------------------------------
  // West word classification
  // --------------------------------------------------------------------------

  assign list_held = (own_state == OWN_HELD);
  assign head_now  = list_held ? head_latched : head;

  assign arrive_tracked   = arrive_valid
                          & ~head_now
                          & (own_state != OWN_IDLE)
                          & (arrive_slot == own_slot);
  assign arrive_duplicate = arrive_tracked
                          & (buffered[arrive_port] | (sent[arrive_port] & ~late[arrive_port]));
  assign arrive_late      = arrive_tracked & late[arrive_port];
  assign arrive_merge     = arrive_tracked & ~buffered[arrive_port] & ~sent[arrive_port];
  assign arrive_forward   = arrive_valid & ~head_now & ~arrive_tracked;

  // --------------------------------------------------------------------------
  // Port sequencing
  // --------------------------------------------------------------------------

  // next_port is back at zero whenever a list becomes ready, and the own
  // word mux reads it directly to keep list_ready off the compare path.
  assign send_port     = list_ready ? 3'd0 : next_port;
  assign send_buffered = buffered[send_port];
  assign send_bypass   = arrive_merge & (arrive_port == send_port);
  assign send_expired  = timeout_expired;

  // A forwarded word takes the job stage first, so the port in turn waits
  // one cycle. Merged sends begin in the cycle after list ready.
  assign send_merge = list_held
                    & ~head_latched
                    & ~arrive_forward
                    & (send_buffered | send_bypass | send_expired);
  assign send_alone = send_merge & ~send_buffered & ~send_bypass;

  // A head word skips the merge stages and waits until they are empty
  assign send_head = (list_ready ? head : (list_held & head_latched))
                   & ~job_valid
                   & ~order_valid;

  assign port_sent    = send_merge | send_head;
  assign buffer_write = arrive_merge & ~(send_merge & send_bypass);
  assign own_select   = job_valid ? job_port : next_port;
  assign own_word     = list_words[own_select*LIST_BITS +: LIST_BITS];
  assign job_entry    = arrive_forward | send_merge;

  assign timeout_total = {1'b0, west_timeout} + {4'd0, beam_group, 4'd0};

  // --------------------------------------------------------------------------
  // Own list state
  // --------------------------------------------------------------------------

  assign fresh_list  = list_ready & ~((own_state == OWN_WAIT) & (own_slot == list_slot));
  assign clear_flags = fresh_list
                     | (list_pending & ~list_ready & ((own_state == OWN_IDLE) | (own_state == OWN_DONE)));

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      own_state <= OWN_IDLE;
    end else if (list_ready) begin
      own_state <= OWN_HELD;
    end else if (list_held & port_sent & (send_port == 3'd7)) begin
      own_state <= OWN_DONE;
    end else if (clear_flags) begin
      own_state <= OWN_WAIT;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (list_ready) begin
      own_slot <= list_slot;
    end else if (clear_flags) begin
      own_slot <= list_pending_slot;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      next_port <= 3'd0;
    end else if (port_sent) begin
      next_port <= send_port + 3'd1;
    end else if (list_ready) begin
      next_port <= 3'd0;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (list_ready) begin
      head_latched <= head;
    end
  end

  // The timeout expires in the cycle that is the total after list ready.
  // Sends start one cycle after list ready, so a total of zero acts as one.
  always_ff @(posedge merge_clk) begin
    if (list_ready) begin
      timeout_left    <= timeout_total - 11'd1;
      timeout_expired <= (timeout_total <= 11'd1);
    end else if (list_held & ~timeout_expired) begin
      timeout_left    <= timeout_left - 11'd1;
      timeout_expired <= (timeout_left == 11'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Port flags and west buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      buffered <= '0;
      sent     <= '0;
      late     <= '0;
    end else begin
      if (buffer_write) begin
        buffered[arrive_port] <= 1'b1;
      end

      if (clear_flags) begin
        buffered <= '0;
        sent     <= '0;
        late     <= '0;
      end

      if (port_sent) begin
        buffered[send_port] <= 1'b0;
        sent[send_port]     <= 1'b1;
        late[send_port]     <= send_alone;
      end
    end
  end

  // An entry takes every arrival for its port while its flag is clear, so
  // the gate enable stays two gates deep. The flag alone marks a valid word.
  for (genvar q = 0; q < PORTS; q++) begin : g_entry
    assign entry_load[q] = arrive_valid & (arrive_port == 3'(q)) & ~buffered[q];

    bpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[q]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[q])
    );

    logic [LIST_BITS-1:0] entry_word;

    always_ff @(posedge entry_clk[q]) begin
      entry_word <= arrive_list;
    end

    assign buffer_list[q] = entry_word;
  end

  // --------------------------------------------------------------------------
  // Job stage
  // --------------------------------------------------------------------------

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_entry;
    end
  end

  always_ff @(posedge merge_clk) begin
    job_port      <= arrive_forward ? arrive_port : send_port;
    job_slot      <= arrive_forward ? arrive_slot : list_slot;
    job_own_only  <= send_alone;
    job_west_only <= arrive_forward;
    job_west      <= (send_merge & send_buffered) ? buffer_list[send_port] : arrive_list;
  end

  // --------------------------------------------------------------------------
  // Order stage
  // --------------------------------------------------------------------------

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= job_valid;
    end
  end

  // The own word is read here rather than in the job stage, because the
  // list holds still until every port has left. keep[i][j] means own entry
  // i ranks ahead of west entry j.
  always_ff @(posedge merge_clk) begin
    order_port <= job_port;
    order_slot <= job_slot;
    order_own  <= own_word;
    order_west <= job_west;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        order_keep[i][j] <= job_own_only
                          | (~job_west_only
                             & (entry_key(own_word[i*ENTRY_BITS +: ENTRY_BITS])
                                >= entry_key(job_west[j*ENTRY_BITS +: ENTRY_BITS])));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick stage
  // --------------------------------------------------------------------------

  // An entry's place in the merged list is its own index plus the entries
  // of the other list that rank ahead of it. Places 4 and up fall away.
  always_comb begin
    logic [2:0] place;
    order_list = '0;
    for (int i = 0; i < 4; i++) begin
      place = 3'(i);
      for (int j = 0; j < 4; j++) begin
        place = place + {2'd0, ~order_keep[i][j]};
      end
      for (int k = 0; k < 4; k++) begin
        if (place == 3'(k)) begin
          order_list[k*ENTRY_BITS +: ENTRY_BITS] = order_list[k*ENTRY_BITS +: ENTRY_BITS]
                                                 | order_own[i*ENTRY_BITS +: ENTRY_BITS];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      place = 3'(j);
      for (int i = 0; i < 4; i++) begin
        place = place + {2'd0, order_keep[i][j]};
      end
      for (int k = 0; k < 4; k++) begin
        if (place == 3'(k)) begin
          order_list[k*ENTRY_BITS +: ENTRY_BITS] = order_list[k*ENTRY_BITS +: ENTRY_BITS]
                                                 | order_west[j*ENTRY_BITS +: ENTRY_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report-out register
  // --------------------------------------------------------------------------

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      report_out_valid <= 1'b0;
    end else begin
      report_out_valid <= order_valid | send_head;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (order_valid) begin
      report_out_port <= order_port;
      report_out_slot <= order_slot;
      report_out_list <= order_list;
    end else if (send_head) begin
      report_out_port <= send_port;
      report_out_slot <= list_slot;
      report_out_list <= own_word;
    end
  end

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {arrive_late, arrive_duplicate, send_alone, arrive_forward};
    end
  end

endmodule
