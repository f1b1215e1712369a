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
        while (ctl_cycle < base + clear_at - 1) @(posedge ctl_clk);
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
