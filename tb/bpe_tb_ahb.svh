// ============================================================================
// bpe_tb_ahb.svh : AHB-Lite master with a second subordinate
// ============================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_LONG = 3'b011;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [3:0]  other_wait;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];
  logic          ahb_error[$];
  logic [31:0]   ahb_data[$];
  int            ahb_taken[$];
  logic          ahb_data_dut    = 1'b0;
  logic          ahb_other_ready = 1'b1;
  bit            ahb_busy        = 0;
  bit            ahb_start_now   = 0;

  // Ready of the data phase owner
  assign ahb_ready = ahb_data_dut ? ahb_readyout : ahb_other_ready;

  function automatic ahb_transfer_t ahb_word(bit write, logic [11:0] addr, logic [31:0] data = '0);
    ahb_transfer_t transfer;
    transfer.sel        = 1'b1;
    transfer.trans      = TRANS_NONSEQ;
    transfer.write      = write;
    transfer.addr       = addr;
    transfer.size       = SIZE_WORD;
    transfer.wdata      = data;
    transfer.other_wait = '0;
    return transfer;
  endfunction

  task automatic ahb_present(int index);
    if (index < ahb_list.size()) begin
      ahb_sel   = ahb_list[index].sel;
      ahb_addr  = ahb_list[index].addr;
      ahb_trans = ahb_list[index].trans;
      ahb_write = ahb_list[index].write;
      ahb_size  = ahb_list[index].size;
    end else begin
      ahb_sel   = 1'b0;
      ahb_trans = TRANS_IDLE;
      ahb_write = 1'b0;
      ahb_size  = SIZE_WORD;
    end
  endtask

  task automatic ahb_complete(int index, int cycles);
    logic error;
    error = ahb_list[index].sel ? ahb_resp : 1'b0;
    ahb_error.push_back(error);
    ahb_data.push_back(ahb_rdata);
    if (ahb_list[index].sel && !error)
      check(cycles == 1, $sformatf("OKAY at 0x%03h after %0d cycles", ahb_list[index].addr, cycles));
    if (ahb_list[index].sel && error)
      check(cycles == 2, $sformatf("ERROR at 0x%03h took %0d cycles", ahb_list[index].addr, cycles));
  endtask

  // Each falling edge sets up the cycle that the next rising edge ends, with the
  // data phase of one transfer and the address phase of the next.
  task automatic ahb_run();
    int  next;
    int  active;
    int  cycles;
    int  other_left;
    bit  ready;

    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    ahb_error.delete();
    ahb_data.delete();
    ahb_taken.delete();
    next       = 0;
    active     = -1;
    cycles     = 0;
    other_left = 0;

    // The caller may stand on a falling edge already
    if (!ahb_start_now)
      @(negedge hclk);
    ahb_start_now = 0;

    forever begin
      ready = 1'b1;
      if (active >= 0) begin
        cycles++;
        ahb_wdata = ahb_list[active].wdata;
        ready     = ahb_list[active].sel ? ahb_readyout : other_left == 0;
      end
      ahb_data_dut    = active >= 0 && ahb_list[active].sel;
      ahb_other_ready = !(active >= 0 && !ahb_list[active].sel && other_left != 0);
      ahb_present(next);

      if (ready) begin
        if (active >= 0)
          ahb_complete(active, cycles);
        active = -1;
        if (next < ahb_list.size()) begin
          ahb_taken.push_back(hcycle);
          active     = next;
          cycles     = 0;
          other_left = ahb_list[next].sel ? 0 : int'(ahb_list[next].other_wait);
          next++;
        end
      end else if (ahb_list[active].sel) begin
        check(ahb_resp && cycles == 1, $sformatf("wait state at 0x%03h without ERROR", ahb_list[active].addr));
      end else begin
        other_left--;
      end

      if (active < 0 && next >= ahb_list.size())
        break;
      @(negedge hclk);
    end

    @(negedge hclk);
    ahb_data_dut    = 1'b0;
    ahb_other_ready = 1'b1;
    ahb_busy        = 0;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    ahb_list.delete();
    ahb_list.push_back(ahb_word(1, addr, data));
    ahb_run();
    check(ahb_error[0] == expect_error, $sformatf("write of 0x%08h to 0x%03h answered %0s", data, addr,
                                                  ahb_error[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    ahb_list.delete();
    ahb_list.push_back(ahb_word(0, addr));
    ahb_run();
    data = ahb_data[0];
    check(ahb_error[0] == expect_error, $sformatf("read of 0x%03h answered %0s", addr,
                                                  ahb_error[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic bus_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bus_read(addr, data);
    check((data & mask) == (expected & mask), $sformatf("%0s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                                        what, addr, data, expected, mask));
  endtask
