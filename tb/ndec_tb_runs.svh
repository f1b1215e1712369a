  // HAS TEST
  task automatic load_gf_messages(input string name, output int first, output int count);
    int w;
    first = msg_top;
    w = word_top;
    $readmemh({"tests/cases/", name, ".msg"}, word_mem, w);
    while (w < WORD_SPACE - 1 && word_mem[w] != WORD_END) begin
      int m;
      m = add_message(w);
      w += msg_words[m];
    end
    word_top = w;
    count = msg_top - first;
    $display("NOTE case %s: %0d messages", name, count);
  endtask

  // Frees one used slot while the run is busy and polls HAS_USED. The free is held until the
  // run's message is complete, so the slot must read used while GF_STATUS still shows the run,
  // and a read that shows it freed must find gf_done already set.
  task automatic held_free(input int slot, input logic [31:0] used, input int gf_before);
    logic [31:0] data;
    logic [31:0] events;
    logic [31:0] status;
    bit          left;
    int          polls;
    int          early;
    write_reg(HAS_FREE, 32'h1 << slot);
    polls = 0;
    early = 0;
    left = 0;
    while (!left && polls < 400) begin
      read_reg(HAS_USED, data);
      left = received[GF] > gf_before;
      read_reg(IRQ_STATUS, events);
      read_reg(GF_STATUS, status);
      polls++;
      check((data | (32'h1 << slot)) === used, $sformatf("HAS_USED %h during the run, expected %h apart from slot %0d", data, used, slot));
      if (status[0]) check(data[slot] === 1'b1, $sformatf("HAS_USED %h shows slot %0d freed while GF_STATUS is still busy", data, slot));
      if (data[slot] !== 1'b1) begin
        check(events[GF_DONE] === 1'b1, $sformatf("HAS_USED %h shows slot %0d freed before gf_done (IRQ_STATUS %h)", data, slot, events));
        if (!left) early++;
      end
    end
    check(polls > 1, "the GF run ended before HAS_USED could be read during it");
    check(left, "the GF message did not leave while HAS_USED was polled");
    $display("NOTE held free of slot %0d: %0d polls, %0d of them after the free took effect and before the message left", slot, polls, early);
    wait_ctl(2);
    read_expect(HAS_USED, used & ~(32'h1 << slot), '1);
  endtask

  // HAS STORE LIMITS
  // Batches of E6-B pages fill the page-information FIFO and then every slot. The
  // store's state after each batch and the HAS_INFO reads come from the model.
  task automatic has_full_test();
    int          first_pkt;
    int          packets;
    int          first_msg;
    int          messages;
    int          next_pkt;
    int          next_info;
    logic [31:0] state_mem [64];
    int          batch_pages [8];
    int          batch_reads [8];
    logic [31:0] batch_free [8];
    bit          batch_store [8];

    batch_pages = '{9, 6, 6, 6, 6, 3, 2, 1};
    batch_reads = '{8, 6, 6, 6, 6, 0, 2, 0};
    batch_free  = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0008_0020, 32'h0000_0001};
    batch_store = '{1, 1, 1, 1, 1, 1, 1, 0};
    for (int i = 0; i < 64; i++) state_mem[i] = ITEM_END;
    for (int i = 0; i < 1024; i++) info_mem[i] = ITEM_END;
    load_case("has_full", 1, first_pkt, packets, first_msg, messages);
    $readmemh("tests/cases/has_full.state", state_mem);
    $readmemh("tests/cases/has_full.info", info_mem);
    write_reg(IRQ_ENABLE, (32'h1 << HAS_PAGE) | (32'h1 << HAS_DROP));
    next_pkt = first_pkt;
    next_info = 0;

    for (int b = 0; b < 8; b++) begin
      logic [31:0] used;
      logic [31:0] drops;
      logic [31:0] entries;
      logic [31:0] events;
      used = state_mem[4 * b];
      drops = state_mem[4 * b + 1];
      entries = state_mem[4 * b + 2];
      events = state_mem[4 * b + 3];
      if (batch_free[b] != 32'h0) write_reg(HAS_FREE, batch_free[b]);
      write_reg(CTRL, batch_store[b] ? 32'h3 : 32'h1);
      for (int i = 0; i < batch_pages[b] && next_pkt < first_pkt + packets; i++) begin
        send_packet(next_pkt, 0.0);
        next_pkt++;
      end
      drain($sformatf("has_full batch %0d", b), 2.0e6);
      read_expect(HAS_USED, used, '1);
      read_expect(HAS_DROPS, drops, '1);
      read_expect(STATUS, entries << 8, 32'h0F1F);
      read_expect(IRQ_STATUS, events, 32'h1F);
      expect_irq(events != 32'h0, 0, $sformatf("after has_full batch %0d", b));
      if (events != 32'h0) begin
        write_reg(IRQ_STATUS, events);
        expect_irq(1'b0, 3, $sformatf("after clearing the events of has_full batch %0d", b));
      end
      for (int i = 0; i < batch_reads[b]; i++) begin
        read_expect(HAS_INFO, info_mem[next_info], '1);
        next_info++;
      end
      read_expect(STATUS, (entries - 32'(batch_reads[b])) << 8, 32'h0F00);
    end
    checks++;
    if (next_pkt != first_pkt + packets || info_mem[next_info] != ITEM_END || state_mem[32] != ITEM_END)
      fail($sformatf("has_full: %0d of %0d packets sent, case files do not match the batches", next_pkt - first_pkt, packets));

    write_reg(CTRL, 32'h3);
    write_reg(HAS_FREE, 32'hFFFF_FFFF);
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(HAS_INFO, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
  endtask

  // HAS_FREE AGAINST A STORE
  // A HAS_FREE write accepted at ctl edge e reaches the core in the core cycle that ends
  // at edge e + 1, and has_page of a store is taken at the first ctl edge after the store's
  // cycle. The page is kept when the write reaches the core in the store's cycle or
  // earlier, which from the ports is a write accepted two or more ctl edges before the
  // edge that takes has_page. Edges below are counted in core_clk edges, ctl edge n being
  // core edge 2n - 1.
  localparam int RACE_MIN_TRIALS = 12;
  localparam int RACE_MAX_TRIALS = 40;
  localparam int RACE_WATCH      = 3000;

  int          msg_start_cycle [$];
  logic [31:0] msg_start_header [$];
  bit          msg_watch = 0;

  int          race_accept [$];   // ctl edge that accepted HAS_FREE
  int          race_take [$];     // ctl edge that took has_page
  int          race_message [$];  // core edge at which the page's message showed on msg_tvalid
  int          race_latency;      // ctl edges from the last beat to the edge that takes has_page
  int          race_cases [5];    // store 2, 1, 0, -1, -2 core cycles after the strobe's cycle
  int          race_edge_stores;
  int          race_other;

  // The core edge of each message's first word, so that a store's cycle can be told
  // apart from its neighbour where ctl_irq cannot.
  initial begin : message_starts
    bit open;
    setup();
    open = 0;
    forever begin
      @(posedge core_clk);
      #(DRIVE + 2.0 * LOOK);
      if (!core_rst_n) begin
        open = 0;
      end else begin
        if (msg_tvalid === 1'b1 && !open) begin
          if (msg_watch) begin
            msg_start_cycle.push_back(int'(core_cycle));
            msg_start_header.push_back(msg_tdata);
          end
          open = 1;
        end
        if (msg_tvalid === 1'b1 && msg_tready && msg_tlast === 1'b1) open = 0;
      end
    end
  end

  function automatic int ctl_edge_at_or_before(input real t);
    return int'($floor((t - core_first_t) / ctl_period + 0.001)) + 1;
  endfunction

  // A page is stored a fixed number D of core cycles after its message starts on msg_tvalid,
  // so has_page is taken D + 1 core edges after that start when the store's cycle ends
  // between ctl edges and D + 2 after it when it ends on one. The smaller of the two gaps
  // gives D once both have been seen. A third value means that the store and the message
  // are not a fixed time apart, and the trials cannot be sorted.
  task automatic race_sort(input bit report, output bit sorted);
    int low;
    int high;
    low = 1 << 30;
    high = -(1 << 30);
    foreach (race_take[i]) begin
      int gap;
      gap = 2 * race_take[i] - 1 - race_message[i];
      if (gap < low) low = gap;
      if (gap > high) high = gap;
    end
    for (int c = 0; c < 5; c++) race_cases[c] = 0;
    race_edge_stores = 0;
    race_other = 0;
    if (high != low + 1) begin
      if (report)
        fail($sformatf("has_page was taken %0d to %0d core edges after the page's message, expected two neighbouring values",
                       low, high));
      sorted = 0;
      return;
    end
    foreach (race_take[i]) begin
      int store;
      int strobe;
      store = race_message[i] + low - 1;
      strobe = 2 * race_accept[i] + 1;
      if (2 * race_take[i] - 1 - store == 2) race_edge_stores++;
      if (store - strobe >= -2 && store - strobe <= 2) race_cases[2 - (store - strobe)]++;
      else race_other++;
    end
    sorted = 1;
  endtask

  task automatic free_race_trial(input int packet, input int shift, input int plan, input logic [31:0] info);
    int          done;
    int          beat_edge;
    int          planned;
    int          take;
    int          accept;
    int          message;
    int          slot;
    logic [31:0] header;
    logic [31:0] used;
    logic [1:0]  resp;
    bit          keep;
    string       when;
    string       fate;

    wait_ctl(1);
    done = tx_done;
    msg_start_cycle.delete();
    msg_start_header.delete();
    msg_watch = 1;
    send_packet(packet, ctl_edge_t + real'(shift) * core_period);
    while (tx_done == done) wait_core(1);
    beat_edge = ctl_edge_at_or_before(last_beat_t);
    planned = race_latency > 0 ? beat_edge + race_latency + plan : -1;

    take = -1;
    accept = -1;
    fork
      begin
        while (take < 0 && ctl_cycle < beat_edge + RACE_WATCH) begin
          @(posedge ctl_clk);
          #(DRIVE + LOOK);
          if (ctl_irq === 1'b1) take = int'(ctl_cycle);
        end
      end
      begin
        if (planned < 0) begin
          wait (take >= 0 || ctl_cycle >= beat_edge + RACE_WATCH);
        end else begin
          while (ctl_cycle < planned - WRITE_LATENCY) @(posedge ctl_clk);
          #(DRIVE);
        end
        ctl_write(HAS_FREE, 32'hFFFF_FFFF, 4'hF, resp);
        accept = int'(write_accept_cycle);
        check(resp === OKAY, $sformatf("HAS_FREE answered %b", resp));
        if (planned >= 0) check(accept == planned, $sformatf("HAS_FREE accepted at ctl edge %0d, planned for %0d", accept, planned));
      end
    join
    check(take >= 0, "has_page never raised ctl_irq for the trial page");

    // OUTCOME
    slot = int'(info[28:24]);
    keep = accept <= take - 2;
    wait_ctl(2);
    read_reg(HAS_USED, used);
    when = accept < take ? $sformatf("%0d ctl edges before", take - accept) : $sformatf("%0d ctl edges after", accept - take);
    if (keep) fate = "reached the core no later than the store, so the page must be kept";
    else fate = "reached the core after the store, so the page must be freed";
    check(used === (keep ? 32'h1 << slot : 32'h0),
          $sformatf("HAS_USED %h with HAS_FREE accepted %s the edge that took has_page: the write %s in slot %0d",
                    used, when, fate, slot));
    read_expect(HAS_INFO, info, '1);
    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
    write_reg(IRQ_STATUS, 32'h1 << HAS_PAGE);
    if (used != 32'h0) write_reg(HAS_FREE, 32'hFFFF_FFFF);
    read_expect(HAS_USED, 32'h0, '1);
    drain("HAS_FREE trial", 200000.0, 4);
    expect_irq(1'b0, 3, "after clearing has_page");
    msg_watch = 0;

    header = word_mem[msg_base[pkt_msg[packet]]][31:0];
    message = -1;
    foreach (msg_start_cycle[i]) if (msg_start_header[i] == header && message < 0) message = msg_start_cycle[i];
    check(msg_start_cycle.size() == 1 && message >= 0,
          $sformatf("%0d messages started during the trial, expected the page's own with header %h", msg_start_cycle.size(), header));
    $display("NOTE HAS_FREE trial: accepted at ctl edge %0d, has_page taken at %0d, message at core edge %0d, HAS_USED %h",
             accept, take, message, used);
    if (take < 0 || accept < 0 || message < 0) return;
    race_accept.push_back(accept);
    race_take.push_back(take);
    race_message.push_back(message);
    if (race_latency <= 0) race_latency = take - beat_edge;
  endtask

  // Every trial stores the same page into an empty store. The first writes HAS_FREE after
  // has_page to time the store from the last beat. The others plan the write one to three
  // ctl edges before the expected has_page edge and start the packet zero to three core
  // cycles after a ctl edge, until each case has been met twice. Which plan meets which
  // case depends on the symbol clock's phase, so every plan is tried with every start.
  task automatic free_race_sweep(input int packet, input logic [31:0] info);
    int  trials;
    bit  sorted;
    bit  covered;
    race_latency = 0;
    race_accept.delete();
    race_take.delete();
    race_message.delete();
    covered = 0;
    for (trials = 0; trials < RACE_MAX_TRIALS && !(covered && trials >= RACE_MIN_TRIALS); trials++) begin
      free_race_trial(packet, (trials / 3) % 4, -1 - trials % 3, info);
      race_sort(0, sorted);
      covered = sorted && race_cases[1] >= 2 && race_cases[2] >= 2 && race_cases[3] >= 2;
    end

    race_sort(1, sorted);
    $display("NOTE HAS_FREE against a store, %0d trials: store one cycle after the strobe's cycle %0d, in it %0d, one cycle before it %0d; two after %0d, two before %0d, further %0d; stores ending on a ctl edge %0d",
             trials, race_cases[1], race_cases[2], race_cases[3], race_cases[0], race_cases[4], race_other, race_edge_stores);
    checks++;
    if (!sorted || race_cases[1] == 0 || race_cases[2] == 0 || race_cases[3] == 0)
      fail($sformatf("HAS_FREE trials missed a case: store one cycle after the strobe's cycle %0d times, in it %0d, one cycle before it %0d",
                     race_cases[1], race_cases[2], race_cases[3]));
  endtask

  // HELD HAS_FREE AGAINST A STORE
  // A GF run is started about 100 ctl cycles ahead of the store of a packet already sent,
  // which the sweep has timed from the last beat, and HAS_FREE is written at once, so the
  // write is held and reaches the core well before the store, which must come before the
  // run ends. The next packet, if any, is sent once the store is seen, so that its decode
  // overlaps the end of this run.
  localparam int HELD_LEAD = 100;

  task automatic run_across_store(inout int done, input logic [31:0] gf_ctrl, input logic [31:0] mask, input int next);
    int beat_edge;
    int start_at;
    int started;
    int freed;
    int take;

    while (tx_done == done) wait_core(1);
    beat_edge = ctl_edge_at_or_before(last_beat_t);
    start_at = beat_edge + race_latency - HELD_LEAD;
    checks++;
    if (race_latency <= HELD_LEAD || ctl_cycle >= start_at - 1)
      fail($sformatf("no time to start the run ahead of the store (latency %0d ctl cycles)", race_latency));
    while (ctl_cycle < start_at - 1) @(posedge ctl_clk);
    #(DRIVE);

    write_reg(GF_CTRL, gf_ctrl);
    started = int'(write_accept_cycle);
    write_reg(HAS_FREE, mask);
    freed = int'(write_accept_cycle);
    take = -1;
    while (take < 0 && ctl_cycle < beat_edge + RACE_WATCH) begin
      @(posedge ctl_clk);
      #(DRIVE + LOOK);
      if (ctl_irq === 1'b1) take = int'(ctl_cycle);
    end
    checks++;
    if (take < 0 || freed > take - 3)
      fail($sformatf("run started at ctl edge %0d, HAS_FREE %h accepted at %0d and has_page taken at %0d: the write must reach the core first",
                     started, mask, freed, take));
    done = tx_done;
    if (next >= 0) send_packet(next, 0.0);
    read_expect(GF_STATUS, 32'h1, '1);
    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
  endtask

  // Pages 1 to 3 fill slots 0 to 2, and page 4 is stored into slot 3 during a run that
  // holds HAS_FREE of all ones. A second run reads slot 3 back with coefficient 1.
  task automatic held_free_store(input int first_pkt, input int first_gf, input logic [31:0] state [64]);
    int gf_before;
    int done;
    for (int p = 1; p <= 3; p++) send_packet(first_pkt + p, 0.0);
    drain("has_free pages", 1.0e6, 20);
    read_expect(HAS_USED, state[0], '1);
    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
    write_reg(IRQ_STATUS, 32'h1 << HAS_PAGE);
    expect_irq(1'b0, 3, "after clearing has_page");
    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), gf_mem[n]);

    gf_before = received[GF];
    expect_message(first_gf, 1'b0, -1.0);
    done = tx_done;
    send_packet(first_pkt + 4, 0.0);
    run_across_store(done, gf_mem[8], 32'hFFFF_FFFF, -1);
    read_expect(HAS_USED, state[1], '1);
    checks++;
    if (received[GF] != gf_before) fail("the GF message left before the page was stored");
    wait_gf_idle(100);
    drain("held HAS_FREE run", 200000.0, 20);
    read_expect(HAS_USED, state[2], '1);
    read_expect(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE), 32'h1F);
    write_reg(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE));
    for (int i = 1; i <= 4; i++) read_expect(HAS_INFO, info_mem[i], '1);
    read_expect(HAS_INFO, 32'h0, '1);

    // UNIT ROW
    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), gf_mem[9 + n]);
    expect_message(first_gf + 1, 1'b0, -1.0);
    write_reg(GF_CTRL, gf_mem[17]);
    wait_gf_idle(100);
    drain("unit row", 200000.0, 20);
    read_expect(HAS_USED, state[2], '1);
    read_expect(IRQ_STATUS, 32'h1 << GF_DONE, 32'h1F);
    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
  endtask

  // Each free slot is filled during a run of its own, in which HAS_FREE is written for
  // every slot that holds no page, so that a held write that took a slot it should not
  // shows for every slot. With all slots used, a last run holds HAS_FREE of all ones.
  task automatic held_free_fill(input int packet, input logic [31:0] state [64], input int fills);
    logic [31:0] used;
    int          done;
    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), 32'h0);
    used = state[2];
    done = tx_done;
    send_packet(packet, 0.0);
    for (int n = 0; n <= fills; n++) begin
      logic [7:0] tag;
      tag = 8'(8'h80 + n);
      expect_message(gf_zero_message(tag), 1'b0, -1.0);
      if (n < fills) begin
        run_across_store(done, {16'h0, tag, 8'h01}, ~used, n + 1 < fills ? packet : -1);
      end else begin
        write_reg(GF_CTRL, {16'h0, tag, 8'h01});
        write_reg(HAS_FREE, 32'hFFFF_FFFF);
        read_expect(HAS_USED, used, '1);
        read_expect(GF_STATUS, 32'h1, '1);
      end
      wait_gf_idle(100);
      read_expect(HAS_USED, state[3 + n], '1);
      if (n < fills) read_expect(HAS_INFO, info_mem[5 + n], '1);
      read_expect(IRQ_STATUS, (n < fills ? 32'h1 << HAS_PAGE : 32'h0) | (32'h1 << GF_DONE), 32'h1F);
      write_reg(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE));
      used = state[3 + n];
    end
    drain("held HAS_FREE fill", 200000.0, 20);
  endtask

  task automatic has_free_test();
    int          first_pkt;
    int          packets;
    int          first_msg;
    int          messages;
    int          first_gf;
    int          gf_messages;
    int          fills;
    logic [31:0] state [64];

    for (int i = 0; i < 1024; i++) begin
      gf_mem[i] = ITEM_END;
      info_mem[i] = ITEM_END;
    end
    for (int i = 0; i < 64; i++) state[i] = ITEM_END;
    load_case("has_free", 1, first_pkt, packets, first_msg, messages);
    load_gf_messages("has_free_gf", first_gf, gf_messages);
    $readmemh("tests/cases/has_free.gf", gf_mem);
    $readmemh("tests/cases/has_free.info", info_mem);
    $readmemh("tests/cases/has_free.state", state);
    fills = 0;
    while (3 + fills < 63 && state[3 + fills] != 32'h0) fills++;
    checks++;
    if (packets != 5 || gf_messages != 2 || gf_mem[18] != ITEM_END || state[4 + fills] != ITEM_END || info_mem[5 + fills] != ITEM_END)
      fail($sformatf("case has_free: %0d packets, %0d GF runs and %0d fills do not match its files", packets, gf_messages, fills));

    write_reg(IRQ_ENABLE, 32'h1 << HAS_PAGE);
    ready_mode = 0;
    gap_percent = 0;
    free_race_sweep(first_pkt, info_mem[0]);
    held_free_store(first_pkt, first_gf, state);
    held_free_fill(first_pkt + 4, state, fills);
    $display("NOTE held HAS_FREE: %0d stores during runs kept, then every slot freed by one held write", fills + 1);
    read_expect(HAS_INFO, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    expect_quiet_status();
  endtask

  // GF RUN ACROSS A CTL RESET
  // ctl_rst_n pulses for the minimum length at offsets across a run of a row for slots 0
  // to 3, and the run must send the row of the coefficients held at its start, though the
  // reset clears GF_COEFn at once. A run lasts at least 448 core cycles, so after a reset
  // that starts by cycle 300 it still goes on: it must refuse a coefficient write and
  // raise gf_done when it ends.
  localparam int RESET_TRIALS = 8;

  logic [31:0] reset_row [16];

  task automatic gf_ctl_reset_test();
    int          first_gf;
    int          gf_messages;
    int          offsets [RESET_TRIALS];
    logic [4:0]  enable;
    offsets = '{20, 90, 160, 230, 300, 370, 440, 520};
    enable = irq_enable_shadow;
    for (int i = 0; i < 16; i++) reset_row[i] = ITEM_END;
    $readmemh("tests/cases/has_reset.gf", reset_row);
    load_gf_messages("has_reset_gf", first_gf, gf_messages);
    checks++;
    if (gf_messages != 1 || reset_row[8] == ITEM_END || reset_row[9] != ITEM_END)
      fail($sformatf("case has_reset: %0d GF messages, expected one run", gf_messages));

    for (int k = 0; k < RESET_TRIALS; k++) begin
      int  gf_before;
      real start_t;
      bit  running;
      for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), reset_row[n]);
      for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), reset_row[n], '1);
      expect_message(first_gf, 1'b0, -1.0);
      gf_before = received[GF];
      write_reg(GF_CTRL, reset_row[8]);
      start_t = core_first_t + real'(write_accept_cycle - 1) * ctl_period;
      #(start_t + real'(offsets[k]) * core_period + DRIVE - $realtime);
      $display("NOTE ctl reset %0d core cycles after the start of GF run %h at %s", offsets[k], reset_row[8], now());
      pulse_resets(0, 1, 0, MIN_RESET);

      // AFTER THE RESET
      running = offsets[k] <= 300;
      wait_ctl(1);
      if (running) begin
        read_expect(GF_STATUS, 32'h1, '1);
        write_expect(GF_COEF0, 32'hFFFF_FFFF, 4'hF, SLVERR);
      end
      for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), 32'h0, '1);
      wait_gf_idle(100);
      drain("GF run across a ctl reset", 100000.0, 20);
      checks++;
      if (received[GF] != gf_before + 1)
        fail($sformatf("GF run %h with a ctl reset %0d core cycles after its start: no message with the row of the coefficients at the start",
                       reset_row[8], offsets[k]));
      if (running) read_expect(IRQ_STATUS, (32'h1 << GF_DONE) | (32'h1 << GF_REFUSED), 32'h1F);
      write_reg(IRQ_STATUS, 32'h1F);
      configure(32'h3);
      write_reg(IRQ_ENABLE, 32'(enable));
      read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    end
  endtask

  task automatic has_test();
    int          first_gf;
    int          gf_messages;
    int          runs;
    int          entries;
    logic [31:0] used;
    logic [31:0] data;
    logic [31:0] coefs [8];
    logic [31:0] gf_ctrl;
    int          gf_before;

    load_case("has", 1, case_pkt, case_packets, case_msg, case_messages);
    load_gf_messages("has_gf", first_gf, gf_messages);
    $readmemh("tests/cases/has.gf", gf_mem);
    $readmemh("tests/cases/has.info", info_mem);
    runs = 0;
    while (runs < 100 && gf_mem[9 * runs] != ITEM_END) runs++;
    entries = 0;
    while (entries < 1024 && info_mem[entries] != ITEM_END) entries++;
    if (runs != gf_messages) fail($sformatf("case has: %0d GF runs but %0d GF messages", runs, gf_messages));

    // STORE THE PAGES
    configure(32'h3);
    write_reg(IRQ_ENABLE, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE) | (32'h1 << GF_REFUSED));
    expect_irq(1'b0, 0, "before any HAS page");
    send_case_packets(case_pkt, case_packets);
    drain("has pages", 2.0e6);
    checks++;
    if (received[VITERBI] != case_messages)
      fail($sformatf("has: %0d page messages received, %0d expected", received[VITERBI], case_messages));
    read_expect(PAGE_ERRORS, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    used = 32'h0;
    for (int i = 0; i < entries; i++) used |= 32'h1 << info_mem[i][28:24];
    read_expect(HAS_USED, used, '1);
    read_expect(STATUS, 32'(entries) << 8, 32'h0F1F);

    // HAS_PAGE EVENT
    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
    expect_irq(1'b1, 0, "after the HAS pages were stored");
    write_reg(IRQ_STATUS, 32'h1 << HAS_PAGE);
    expect_irq(1'b0, 3, "after clearing has_page");
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);

    // PAGE-INFORMATION FIFO
    for (int i = 0; i < entries; i++) begin
      read_expect(HAS_INFO, info_mem[i], '1);
      read_expect(STATUS, 32'(entries - 1 - i) << 8, 32'h0F00);
    end
    read_expect(HAS_INFO, 32'h0, '1);
    read_expect(HAS_INFO, 32'h0, '1);
    read_expect(STATUS, 32'h0, 32'h0F1F);
    read_expect(HAS_USED, used, '1);

    // GF RUNS
    for (int r = 0; r < runs && r < gf_messages; r++) begin
      int slot;
      for (int n = 0; n < 8; n++) coefs[n] = gf_mem[9 * r + n];
      gf_ctrl = gf_mem[9 * r + 8];
      checks++;
      if (word_mem[msg_base[first_gf + r]][15:8] != gf_ctrl[15:8])
        fail($sformatf("case has: GF message %0d has tag %h, run has %h", r, word_mem[msg_base[first_gf + r]][15:8], gf_ctrl[15:8]));
      for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), coefs[n]);
      for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), coefs[n], '1);
      expect_message(first_gf + r, 1'b0, -1.0);
      gf_before = received[GF];
      write_reg(GF_CTRL, gf_ctrl);

      // REFUSED WRITES
      read_expect(GF_STATUS, 32'h1, 32'h1);
      write_expect(GF_COEF0, ~coefs[0], 4'hF, SLVERR);
      write_expect(GF_CTRL, {16'h0, ~gf_ctrl[15:8], 8'h01}, 4'hF, SLVERR);
      read_expect(GF_STATUS, 32'h1, 32'h1);
      read_expect(STATUS, 32'h4, 32'h4);
      read_expect(IRQ_STATUS, 32'h1 << GF_REFUSED, 32'h17);
      expect_irq(1'b1, 4, "after a refused write");
      write_reg(IRQ_STATUS, 32'h1 << GF_REFUSED);

      // HELD FREE
      slot = int'(info_mem[entries - 1 - r][28:24]);
      held_free(slot, used, gf_before);
      used &= ~(32'h1 << slot);
      drain($sformatf("gf run %0d", r), 50000.0);

      // GF_DONE EVENT
      read_expect(GF_STATUS, 32'h0, '1);
      read_expect(IRQ_STATUS, 32'h1 << GF_DONE, 32'h1F);
      expect_irq(1'b1, 0, "after gf_done");
      write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
      expect_irq(1'b0, 3, "after clearing gf_done");
      for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), coefs[n], '1);
    end
    checks++;
    if (received[GF] != gf_messages) fail($sformatf("has: %0d GF messages received, %0d expected", received[GF], gf_messages));

    // GF RUN ACROSS A CTL RESET
    gf_ctl_reset_test();

    // FREE THE REST
    write_reg(HAS_FREE, used);
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    wait_core(600);
    expect_quiet_status();

    // FULL STORE AND FULL FIFO
    has_full_test();
    expect_quiet_status();

    // HAS_FREE AGAINST STORES
    has_free_test();
  endtask

  // EVENT TIMING
  // Two GF messages are held by msg_tready, the second still in the engine's buffer, and
  // a third run waits for that buffer. Its gf_done then comes a fixed number of core
  // cycles after msg_tready rises, which the bench places on either core_clk edge of a
  // ctl_clk cycle. Edges are counted from the ctl edge that starts the release.
  localparam int EVENT_WATCH = 1500;

  task automatic event_trial(input int offset, input int clear_at, input logic [7:0] tag, output int rise, output int fall);
    longint      base;
    logic [1:0]  resp;
    ready_mode = 0;
    ready_hold = 1;
    for (int n = 0; n < 2; n++) begin
      expect_message(gf_zero_message(tag + 8'(n)), 1'b0, -1.0);
      write_reg(GF_CTRL, {16'h0, tag + 8'(n), 8'h01});
      wait_gf_idle(100);
    end
    expect_message(gf_zero_message(tag + 8'd2), 1'b0, -1.0);
    write_reg(GF_CTRL, {16'h0, tag + 8'd2, 8'h01});
    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
    write_reg(IRQ_ENABLE, 32'h1 << GF_DONE);
    wait_ctl(40);
    read_expect(GF_STATUS, 32'h1, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    expect_irq(1'b0, 0, "while the third GF run waits");

    @(posedge ctl_clk);
    base = ctl_cycle;
    #(DRIVE / 2.0 + real'(offset) * core_period);
    ready_hold = 0;
    rise = -1;
    fall = -1;
    fork
      if (clear_at > 0) begin
        while (ctl_cycle < base + clear_at - WRITE_LATENCY) @(posedge ctl_clk);
        #(DRIVE);
        ctl_write(IRQ_STATUS, 32'h1 << GF_DONE, 4'hF, resp);
        checks++;
        if (write_accept_cycle != base + clear_at || resp !== OKAY)
          fail($sformatf("clear of gf_done accepted at ctl edge %0d with %b, planned for %0d", write_accept_cycle - base, resp, clear_at));
      end
      while (ctl_cycle < base + EVENT_WATCH && (rise < 0 || ctl_cycle < base + rise + 8)) begin
        @(posedge ctl_clk);
        #(DRIVE + LOOK);
        if (ctl_irq === 1'b1 && rise < 0) rise = int'(ctl_cycle - base);
        if (ctl_irq !== 1'b1 && rise >= 0 && fall < 0) fall = int'(ctl_cycle - base);
      end
    join
    drain("event trial", 100000.0, 40);
  endtask

  // An event is taken at the first ctl edge after the core edge that ends its cycle, so
  // moving it by one core cycle moves ctl_irq by no ctl cycle or by one, alternately.
  // An event taken at the edge that accepts a write of 1 to its bit stays set.
  task automatic event_timing_test();
    int          rise [4];
    int          fall [4];
    int          race_rise;
    int          race_fall;
    logic [31:0] data;
    logic [4:0]  enable;
    enable = irq_enable_shadow;
    for (int offset = 0; offset < 4; offset++) begin
      event_trial(offset, 0, 8'(8'h40 + 8'(4 * offset)), rise[offset], fall[offset]);
      $display("NOTE gf_done released %0d core cycles into a ctl cycle: ctl_irq high from ctl edge %0d", offset, rise[offset]);
      checks++;
      if (rise[offset] < 0 || fall[offset] >= 0)
        fail($sformatf("gf_done released at core offset %0d: ctl_irq rose at ctl edge %0d and fell at %0d, expected a rise and no fall",
                       offset, rise[offset], fall[offset]));
      read_expect(IRQ_STATUS, 32'h1 << GF_DONE, 32'h1F);
      write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
      expect_irq(1'b0, 3, "after clearing gf_done");
    end
    checks++;
    if (rise[2] != rise[0] + 1 || rise[3] != rise[1] + 1 || rise[1] - rise[0] < 0 || rise[1] - rise[0] > 1)
      fail($sformatf("ctl_irq rose at ctl edges %0d %0d %0d %0d for core offsets 0 to 3, expected n, n or n+1, n+1, and one more than the second",
                     rise[0], rise[1], rise[2], rise[3]));

    // CLEAR AT THE EDGE BEFORE, AT AND AFTER THE EVENT
    for (int offset = 0; offset < 2; offset++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        if (offset == 1 && delta < 0) continue;
        event_trial(offset, rise[offset] + delta, 8'(8'h60 + 8'(4 * (3 * offset + delta + 1))), race_rise, race_fall);
        $display("NOTE gf_done at ctl edge %0d, clear accepted at %0d: ctl_irq high from %0d to %0d", rise[offset],
                 rise[offset] + delta, race_rise, race_fall);
        read_reg(IRQ_STATUS, data);
        checks++;
        if (race_rise != rise[offset])
          fail($sformatf("with a clear at ctl edge %0d, ctl_irq rose at %0d instead of %0d", rise[offset] + delta, race_rise, rise[offset]));
        else if (delta <= 0 && (race_fall >= 0 || data[GF_DONE] !== 1'b1))
          fail($sformatf("clear accepted %s the edge that took gf_done: IRQ_STATUS %h, ctl_irq fell at %0d, expected the bit to stay set",
                         delta < 0 ? "one edge before" : "at", data, race_fall));
        else if (delta > 0 && (race_fall != rise[offset] + 1 || data[GF_DONE] !== 1'b0))
          fail($sformatf("clear accepted one edge after gf_done: IRQ_STATUS %h, ctl_irq fell at %0d, expected 0 and %0d",
                         data, race_fall, rise[offset] + 1));
        write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
        expect_irq(1'b0, 3, "after clearing gf_done");
      end
    end
    write_reg(IRQ_ENABLE, 32'(enable));
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
  endtask

  // VITERBI NEAR TIES
  // Each part of these pages opens with noise in which, at one ACS unit and at a state
  // of the traced path, the candidate from the odd old state is smaller by exactly one
  // and must win. The 32 units are met once each, so a compare that is off by one in
  // any unit changes a decoded bit.
  task automatic near_tie_test();
    int first_pkt;
    int packets;
    int first_msg;
    int messages;
    int previous;
    load_case("vit_ties", 1, first_pkt, packets, first_msg, messages);
    previous = received[VITERBI];
    send_case_packets(first_pkt, packets);
    drain("vit_ties", 2.0e6);
    checks++;
    if (received[VITERBI] - previous != messages)
      fail($sformatf("vit_ties: %0d messages received, %0d expected", received[VITERBI] - previous, messages));
    read_expect(PAGE_ERRORS, 0, 32'hFFFF);
    expect_quiet_status();
  endtask

  // LDPC DECODE TIME
  // The codewords of a case are sent one at a time to an idle decoder with the sink
  // always ready. The time from a last beat to the message's last word is then the
  // codeword's decode cycles from the schedule plus a part that depends on the rate
  // alone, so codewords of one rate must agree after the schedule is taken off,
  // within the cycle that the symbol clock crossing adds or takes.
  logic [31:0] decode_cycles [40];
  bit          decode_cycles_read = 0;
  int          paced_reference [3] = '{-1, -1, -1};

  task automatic paced_leo_pass(input string name);
    int first_pkt;
    int packets;
    int first_msg;
    int messages;
    if (!decode_cycles_read) begin
      for (int i = 0; i < 40; i++) decode_cycles[i] = ITEM_END;
      $readmemh("tests/cases/ldpc.cyc", decode_cycles);
      decode_cycles_read = 1;
    end
    load_case(name, 1, first_pkt, packets, first_msg, messages);
    ready_mode = 0;
    gap_percent = 0;
    ldpc_latency.delete();
    ldpc_header.delete();
    for (int p = first_pkt; p < first_pkt + packets; p++) begin
      send_packet(p, 0.0);
      drain($sformatf("%s paced", name), 1.0e6, 100);
    end
    checks++;
    if (ldpc_latency.size() != packets) fail($sformatf("%s paced: %0d LDPC messages timed, %0d sent", name, ldpc_latency.size(), packets));
    foreach (ldpc_latency[k]) begin
      int channel;
      int rate;
      int iterations;
      int offset;
      channel = int'(ldpc_header[k][31:26]);
      rate = int'((RATE_TABLE >> (2 * (channel % 16))) & 32'h3);
      iterations = int'(ldpc_header[k][19:16]);
      checks++;
      if (rate > 2 || iterations < 1 || iterations > 10 || decode_cycles[10 * rate + iterations - 1] == ITEM_END) begin
        fail($sformatf("%s paced: header %h has no decode cycle figure", name, ldpc_header[k]));
        continue;
      end
      offset = ldpc_latency[k] - int'(decode_cycles[10 * rate + iterations - 1]);
      $display("NOTE %s paced codeword %0d: rate code %0d, %0d iterations, %0d cycles, %0d besides the %0d decode cycles",
               name, k, rate, iterations, ldpc_latency[k], offset, decode_cycles[10 * rate + iterations - 1]);
      if (paced_reference[rate] < 0) paced_reference[rate] = offset;
      checks++;
      if (offset > paced_reference[rate] + 1 || offset < paced_reference[rate] - 1)
        fail($sformatf("%s paced codeword %0d (%0d iterations) took %0d cycles besides its decode cycles, another of rate code %0d took %0d",
                       name, k, iterations, offset, rate, paced_reference[rate]));
    end
  endtask

  // EARLY STOP ACROSS A CTL RESET
  // With early stop off, the clean and the noisy codeword of leo_full converge early and
  // must still run all ten iterations when a ctl reset sets CTRL.ldpc_early_stop again
  // during their decoding. The reset is placed by the paced pass, whose cycles besides
  // the decode cycles all come before decoding starts except for the message itself.
  task automatic early_stop_reset_test();
    int first_pkt;
    int packets;
    int first_msg;
    int messages;
    int packet [5];
    int percent [5];
    packet = '{0, 0, 0, 1, 1};
    percent = '{10, 35, 60, 20, 50};
    load_case("leo_full", 1, first_pkt, packets, first_msg, messages);
    checks++;
    if (paced_reference[0] < 0 || decode_cycles[9] == ITEM_END) begin
      fail("early stop across a ctl reset: no paced timing of rate-1/2 codewords");
      return;
    end
    for (int k = 0; k < 5; k++) begin
      int  done;
      int  ldpc_before;
      int  delay;
      real target;
      configure(32'h2);
      read_expect(CTRL, 32'h2, '1);
      done = tx_done;
      ldpc_before = received[LDPC];
      send_packet(first_pkt + packet[k], 0.0);
      while (tx_done == done) wait_core(1);
      delay = paced_reference[0] + int'(decode_cycles[9]) * percent[k] / 100;
      target = last_beat_t + real'(delay) * core_period;
      if (target > $realtime) #(target - $realtime);
      $display("NOTE ctl reset %0d core cycles after the last beat of leo_full codeword %0d, about %0d%% into its ten iterations",
               delay, packet[k], percent[k]);
      pulse_resets(0, 1, 0, MIN_RESET);
      wait_ctl(4);
      read_expect(CTRL, 32'h3, '1);
      drain("early stop across a ctl reset", 1.0e6, 20);
      checks++;
      if (received[LDPC] != ldpc_before + 1)
        fail($sformatf("leo_full codeword %0d with early stop off at its start and a ctl reset %0d cycles after its last beat: no message with all ten iterations",
                       packet[k], delay));
    end
    configure(32'h3);
  endtask

  // WORKLOAD TEST
  // Last-beat and last-word acceptance times of rate-1/2 LEO traffic, taken from the ports.
  // Both handshakes are sampled at the falling edge, where inputs and outputs are stable,
  // and dated by the rising edge that follows.
  real         r12_beat_t [$];
  int          r12_cycles [$];
  int          r12_after_previous [$];
  int          r12_channel [$];

  function automatic int core_edge_at_or_after(input real t);
    return int'($ceil((t - core_first_t) / core_period - 0.001));
  endfunction

  initial begin : r12_beats
    bit          first;
    bit          taken;
    logic [7:0]  user;
    first = 1;
    forever begin
      @(negedge sym_clk);
      taken = sym_tvalid === 1'b1 && sym_tready === 1'b1 && sym_rst_n === 1'b1;
      if (taken && first) user = sym_tuser;
      @(posedge sym_clk);
      if (taken) begin
        if (sym_tlast && user[7:6] == 2'd3 && user[1:0] == 2'd0) r12_beat_t.push_back($realtime);
        first = sym_tlast;
      end
    end
  end

  initial begin : r12_words
    bit          first;
    bit          taken;
    logic [31:0] header;
    real         previous_t;
    real         beat_t;
    first = 1;
    previous_t = 0.0;
    forever begin
      @(negedge core_clk);
      taken = msg_tvalid === 1'b1 && msg_tready === 1'b1;
      if (taken && first) header = msg_tdata;
      @(posedge core_clk);
      if (taken) begin
        if (msg_tlast && header[21:20] == 2'd1) begin
          if (header[25:24] == 2'd3 && header[4:0] == 5'd6 && r12_beat_t.size() > 0) begin
            int end_edge;
            beat_t = r12_beat_t.pop_front();
            end_edge = int'($floor(($realtime - core_first_t) / core_period + 0.5));
            r12_cycles.push_back(end_edge - core_edge_at_or_after(beat_t));
            r12_after_previous.push_back(end_edge - core_edge_at_or_after(beat_t > previous_t ? beat_t : previous_t));
            r12_channel.push_back(int'(header[31:26]));
          end
          previous_t = $realtime;
        end
        first = msg_tlast;
      end
    end
  end

  task automatic workload_test();
    int leo_r12;
    int leo_sent;
    load_case("workload", 1, case_pkt, case_packets, case_msg, case_messages);
    configure(32'h2);
    read_expect(CTRL, 32'h2, 32'h3);
    ready_mode = 0;
    gap_percent = 0;
    leo_r12 = 0;
    for (int p = case_pkt; p < case_pkt + case_packets; p++)
      if (beat_mem[pkt_base[p]][39:38] == 2'd3 && beat_mem[pkt_base[p]][33:32] == 2'd0) leo_r12++;
    // The figure starts at the codeword's first DEINT read, which waits for the
    // previous codeword's decode. The bench times from the last beat, so each LEO
    // codeword is offered only when the previous one has left, and the count stays
    // an upper bound of the figure instead of including the queue.
    leo_sent = 0;
    for (int p = case_pkt; p < case_pkt + case_packets; p++) begin
      if (beat_mem[pkt_base[p]][39:38] == 2'd3) begin
        wait (received[LDPC] == leo_sent);
        leo_sent++;
      end
      send_packet(p, 0.0);
    end
    drain("workload", 2.0e6);
    checks++;
    if (received[VITERBI] + received[LDPC] != case_messages)
      fail($sformatf("workload: %0d messages received, %0d expected", received[VITERBI] + received[LDPC], case_messages));
    read_expect(PAGE_ERRORS, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    read_expect(HAS_USED, 32'h3, '1);
    read_expect(STATUS, 32'h200, 32'h0F00);
    expect_quiet_status();

    // RATE-1/2 FIGURE
    foreach (r12_cycles[k])
      $display("NOTE rate-1/2 codeword %0d channel %0d: %0d cycles from its last beat, %0d from the later of that and the previous LDPC message",
               k, r12_channel[k], r12_cycles[k], r12_after_previous[k]);
    checks++;
    if (r12_count != leo_r12) fail($sformatf("workload: %0d rate-1/2 codewords measured, %0d sent", r12_count, leo_r12));
    checks++;
    if (r12_cycles.size() != leo_r12) fail($sformatf("workload: port monitor saw %0d rate-1/2 codewords, %0d sent", r12_cycles.size(), leo_r12));
    checks++;
    if (r12_cycles.size() > 0 && r12_cycles.max()[0] != r12_worst)
      fail($sformatf("workload: port monitor worst %0d cycles differs from the matched worst %0d", r12_cycles.max()[0], r12_worst));
    $display("FIGURE ldpc_r12_cycles %0d", r12_worst);
    checks++;
    if (r12_worst > R12_LIMIT)
      fail($sformatf("rate-1/2 codeword took %0d core_clk cycles, over the limit of %0d", r12_worst, R12_LIMIT));
  endtask
