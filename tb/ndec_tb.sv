module ndec_tb;

  // PORTS
  logic        core_clk;
  logic        ctl_clk;
  logic        sym_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic        sym_rst_n;
  logic [31:0] sym_tdata;
  logic [7:0]  sym_tuser;
  logic        sym_tlast;
  logic        sym_tvalid;
  logic        sym_tready;
  logic [31:0] msg_tdata;
  logic        msg_tlast;
  logic        msg_tvalid;
  logic        msg_tready;
  logic [11:0] ctl_awaddr;
  logic        ctl_awvalid;
  logic        ctl_awready;
  logic [31:0] ctl_wdata;
  logic [3:0]  ctl_wstrb;
  logic        ctl_wvalid;
  logic        ctl_wready;
  logic [1:0]  ctl_bresp;
  logic        ctl_bvalid;
  logic        ctl_bready;
  logic [11:0] ctl_araddr;
  logic        ctl_arvalid;
  logic        ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0]  ctl_rresp;
  logic        ctl_rvalid;
  logic        ctl_rready;
  logic        ctl_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  ndec dut (
    .core_clk    (core_clk),
    .ctl_clk     (ctl_clk),
    .sym_clk     (sym_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .sym_rst_n   (sym_rst_n),
    .sym_tdata   (sym_tdata),
    .sym_tuser   (sym_tuser),
    .sym_tlast   (sym_tlast),
    .sym_tvalid  (sym_tvalid),
    .sym_tready  (sym_tready),
    .msg_tdata   (msg_tdata),
    .msg_tlast   (msg_tlast),
    .msg_tvalid  (msg_tvalid),
    .msg_tready  (msg_tready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_araddr  (ctl_araddr),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .ctl_irq     (ctl_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] IRQ_STATUS  = 12'h008;
  localparam logic [11:0] IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] LEO_RATE0   = 12'h010;
  localparam logic [11:0] STATUS      = 12'h100;
  localparam logic [11:0] PAGE_ERRORS = 12'h104;
  localparam logic [11:0] HAS_DROPS   = 12'h108;
  localparam logic [11:0] HAS_USED    = 12'h10C;
  localparam logic [11:0] HAS_FREE    = 12'h110;
  localparam logic [11:0] HAS_INFO    = 12'h114;
  localparam logic [11:0] GF_COEF0    = 12'h120;
  localparam logic [11:0] GF_CTRL     = 12'h140;
  localparam logic [11:0] GF_STATUS   = 12'h144;

  localparam logic [31:0] ID_VALUE    = 32'h4E444543;
  localparam logic [31:0] RATE_TABLE  = 32'hE4E4E4E4;
  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;

  localparam int PAGE_ERROR = 0;
  localparam int HAS_PAGE   = 1;
  localparam int HAS_DROP   = 2;
  localparam int GF_DONE    = 3;
  localparam int GF_REFUSED = 4;

  localparam int VITERBI = 0;
  localparam int LDPC    = 1;
  localparam int GF      = 2;

  // TIMING
  // Inputs change DRIVE after a rising edge and outputs are read LOOK later, so neither races an edge.
  localparam real DRIVE      = 1.0;
  localparam real LOOK       = 0.2;
  localparam real SYM_PERIOD = 15.2737;
  localparam real MIN_RESET  = 100.0;
  localparam int  R12_LIMIT  = 2000;

  string       test_name;
  int unsigned seed;
  int unsigned rng;
  real         core_period;
  real         ctl_period;
  real         sym_phase;
  bit          setup_done = 1'b0;
  bit          trace;             // +trace prints every message word and reset pin change

  int          errors = 0;
  int          checks = 0;
  bit          finished = 1'b0;
  real         watchdog_ns;

  // CASE DATA
  localparam int BEAT_SPACE = 1 << 17;
  localparam int WORD_SPACE = 1 << 16;
  localparam int MSG_SPACE  = 4096;
  localparam int PKT_SPACE  = 8192;
  localparam logic [43:0] BEAT_END = 44'hFFFFFFFFFFF;
  localparam logic [35:0] WORD_END = 36'hFFFFFFFFF;
  localparam logic [31:0] ITEM_END = 32'hFFFFFFFF;

  logic [43:0] beat_mem [BEAT_SPACE];
  logic [35:0] word_mem [WORD_SPACE];
  logic [31:0] gf_mem   [1024];
  logic [31:0] info_mem [1024];
  int          beat_top;
  int          word_top;

  int          msg_base  [MSG_SPACE];
  int          msg_words [MSG_SPACE];
  int          msg_top;

  int          pkt_base  [PKT_SPACE];
  int          pkt_beats [PKT_SPACE];
  bit          pkt_cut   [PKT_SPACE];
  int          pkt_msg   [PKT_SPACE];
  int          pkt_top;

  // EXPECTED MESSAGES, ONE QUEUE A SOURCE
  int          expect_source [$];
  int          expect_msg    [$];
  bit          expect_may    [$];
  real         expect_time   [$];
  int          received    [3] = '{0, 0, 0};

  int          r12_worst;
  int          r12_count;
  int          ldpc_latency [$];  // core cycles from the last beat to the last word
  logic [31:0] ldpc_header  [$];

  // RESET BOOKKEEPING
  real         core_assert_t;
  real         core_release_t;
  real         ctl_assert_t;
  real         ctl_release_t;
  real         sym_assert_t;
  real         sym_release_t;
  int          core_serial;
  int          ctl_serial;
  int          sym_serial;
  bit          checks_on;
  real         sym_grace_ns;
  int          expect_page_errors;

  // CLOCK BOOKKEEPING
  real         core_first_t;
  real         core_edge_t;
  real         ctl_edge_t;
  real         sym_edge_t;
  longint      core_cycle;
  longint      ctl_cycle;
  longint      sym_cycle;

  // SETUP
  function automatic int unsigned name_hash(input string text);
    int unsigned value;
    value = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      value = (value ^ int'(text[i])) * 32'h01000193;
    end
    return value;
  endfunction

  function automatic void setup();
    if (setup_done) return;
    setup_done = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "inav";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    if (!$value$plusargs("seed=%d", seed)) seed = name_hash(test_name);
    trace = $test$plusargs("trace");
    ctl_period = 2.0 * core_period;
    rng = seed | 1;
    sym_phase = real'((seed >> 8) % 15000) / 1000.0 + 0.1;
  endfunction

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // VERDICT
  task automatic finish_run();
    string line;
    if (finished) return;
    finished = 1;
    line = $sformatf("SUMMARY test=%s seed=%0d checks=%0d errors=%0d messages viterbi=%0d ldpc=%0d gf=%0d time=%0.1f ns",
                     test_name, seed, checks, errors, received[VITERBI], received[LDPC], received[GF], $realtime);
    $display("%s", line);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A mismatch prints its line and counts. Verilator stops on the first $error, so the
  // run goes on to its summary and ends with BENCH FAIL instead.
  task automatic fail(input string text);
    errors++;
    $display("ERROR at %s: %s", now(), text);
    if (errors >= 20) begin
      $display("ERROR too many errors, the run stops here");
      finish_run();
    end
  endtask

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endtask

  // CLOCKS
  initial begin : core_and_ctl_clocks
    setup();
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    core_cycle = 0;
    ctl_cycle = 0;
    core_first_t = core_period / 2.0;
    #(core_period / 2.0);
    forever begin
      core_cycle++;
      core_edge_t = $realtime;
      if (!ctl_clk) begin
        ctl_cycle++;
        ctl_edge_t = $realtime;
      end
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : symbol_clock
    setup();
    sym_clk = 1'b0;
    sym_cycle = 0;
    #(sym_phase);
    forever begin
      sym_cycle++;
      sym_edge_t = $realtime;
      sym_clk = 1'b1;
      #(SYM_PERIOD / 2.0);
      sym_clk = 1'b0;
      #(SYM_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    setup();
    #1;
    while (!finished) begin
      #1000;
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog: the run has not ended after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // CASE FILES
  task automatic clear_data();
    for (int i = 0; i < BEAT_SPACE; i++) beat_mem[i] = BEAT_END;
    for (int i = 0; i < WORD_SPACE; i++) word_mem[i] = WORD_END;
    for (int i = 0; i < 1024; i++) begin
      gf_mem[i] = ITEM_END;
      info_mem[i] = ITEM_END;
    end
    beat_top = 0;
    word_top = 0;
    msg_top = 0;
    pkt_top = 0;
  endtask

  function automatic int add_message(input int base);
    int words;
    words = int'(word_mem[base][4:0]) + 1;
    msg_base[msg_top] = base;
    msg_words[msg_top] = words;
    for (int i = 0; i < words; i++) begin
      if (word_mem[base + i][32] != (i == words - 1)) begin
        $display("ERROR case data: message at word %0d has tlast on the wrong word", base);
        errors++;
      end
    end
    msg_top++;
    return msg_top - 1;
  endfunction

  function automatic int add_packet(input int base, input int beats, input bit cut, input int message);
    pkt_base[pkt_top] = base;
    pkt_beats[pkt_top] = beats;
    pkt_cut[pkt_top] = cut;
    pkt_msg[pkt_top] = message;
    pkt_top++;
    return pkt_top - 1;
  endfunction

  // Reads NAME.sym into packets split at tlast and NAME.msg into messages. With paired set,
  // packet i gives message i.
  task automatic load_case(input string name, input bit paired, output int first_pkt, output int packets,
                           output int first_msg, output int messages);
    int start;
    int b;
    int w;
    first_pkt = pkt_top;
    first_msg = msg_top;
    start = beat_top;
    $readmemh({"tests/cases/", name, ".sym"}, beat_mem, start);
    b = start;
    while (b < BEAT_SPACE - 1 && beat_mem[b] != BEAT_END) begin
      int length;
      length = 1;
      while (beat_mem[b + length - 1][40] == 1'b0 && beat_mem[b + length] != BEAT_END) length++;
      void'(add_packet(b, length, 0, -1));
      b += length;
    end
    beat_top = b;
    packets = pkt_top - first_pkt;
    w = word_top;
    $readmemh({"tests/cases/", name, ".msg"}, word_mem, w);
    while (w < WORD_SPACE - 1 && word_mem[w] != WORD_END) begin
      int m;
      m = add_message(w);
      w += msg_words[m];
    end
    word_top = w;
    messages = msg_top - first_msg;
    if (paired) begin
      if (packets != messages) fail($sformatf("case %s: %0d packets but %0d messages", name, packets, messages));
      for (int i = 0; i < packets && i < messages; i++) begin
        logic [43:0] beat;
        logic [31:0] header;
        beat = beat_mem[pkt_base[first_pkt + i]];
        header = word_mem[msg_base[first_msg + i]][31:0];
        pkt_msg[first_pkt + i] = first_msg + i;
        if (header[31:26] != beat[37:32] || header[25:24] != beat[39:38])
          fail($sformatf("case %s: message %0d header %h does not match packet tuser %h", name, i, header, beat[39:32]));
      end
    end
    $display("NOTE case %s: %0d packets, %0d messages", name, packets, messages);
  endtask

  function automatic int message_source(input int m);
    return int'(word_mem[msg_base[m]][21:20]);
  endfunction

  // Builds a message from a header and payload words held in the word space.
  function automatic int make_message(input logic [31:0] header, input logic [31:0] payload [16], input int words);
    int base;
    base = word_top;
    word_mem[base] = {4'b0000, header};
    for (int i = 0; i < words; i++) word_mem[base + 1 + i] = {4'b0000, payload[i]};
    word_mem[base + words][32] = 1'b1;
    word_top = base + words + 1;
    word_mem[word_top] = WORD_END;
    return add_message(base);
  endfunction

  // EXPECTED MESSAGES
  // One list holds every source; the entries of one source keep their order.
  task automatic expect_message(input int m, input bit may, input real last_beat_t);
    expect_source.push_back(message_source(m));
    expect_msg.push_back(m);
    expect_may.push_back(may);
    expect_time.push_back(last_beat_t);
  endtask

  task automatic expected_remove(input int i);
    expect_source.delete(i);
    expect_msg.delete(i);
    expect_may.delete(i);
    expect_time.delete(i);
  endtask

  function automatic int expected_head(input int source);
    foreach (expect_source[i]) if (expect_source[i] == source) return i;
    return -1;
  endfunction

  function automatic int expected_count(input int source);
    int count;
    count = 0;
    foreach (expect_source[i]) if (expect_source[i] == source) count++;
    return count;
  endfunction

  function automatic int must_left();
    int count;
    count = 0;
    foreach (expect_may[i]) if (!expect_may[i]) count++;
    return count;
  endfunction

  task automatic forget_expected();
    expect_source.delete();
    expect_msg.delete();
    expect_may.delete();
    expect_time.delete();
  endtask

  task automatic mark_may(input real after_t, input bit untimed);
    foreach (expect_msg[i])
      if (expect_time[i] >= 0.0 ? expect_time[i] > after_t : untimed) expect_may[i] = 1'b1;
  endtask

  // MESSAGE SINK
  int          ready_mode;        // 0 always, 1 random, 2 long stretches low
  int          ready_percent;
  int          low_min;
  int          low_max;
  int          high_min;
  int          high_max;
  int          ready_left;
  bit          ready_state;
  bit          ready_hold;        // msg_tready held low whatever the mode

  logic [31:0] rx_word [64];
  int          rx_count;
  int          rx_serial;
  int          messages_cut = 0;

  function automatic bit next_ready();
    if (ready_hold) return 1'b0;
    case (ready_mode)
      0: return 1'b1;
      1: return chance(ready_percent);
      default: begin
        if (ready_left <= 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? random_range(high_min, high_max) : random_range(low_min, low_max);
        end
        ready_left--;
        return ready_state;
      end
    endcase
  endfunction

  function automatic bit rx_matches(input int m);
    if (msg_words[m] != rx_count) return 0;
    for (int i = 0; i < rx_count; i++)
      if (word_mem[msg_base[m] + i][31:0] != rx_word[i]) return 0;
    return 1;
  endfunction

  task automatic report_mismatch(input int source, input int m, input real end_t);
    int shown;
    fail($sformatf("message from source %0d ending at %0.3f ns does not match the next expected one (%0d words expected, %0d received)",
                   source, end_t, msg_words[m], rx_count));
    shown = 0;
    for (int i = 0; i < rx_count || i < msg_words[m]; i++) begin
      logic [31:0] want;
      logic [31:0] got;
      want = (i < msg_words[m]) ? word_mem[msg_base[m] + i][31:0] : 32'hxxxxxxxx;
      got = (i < rx_count) ? rx_word[i] : 32'hxxxxxxxx;
      if (want !== got && shown < 6) begin
        $display("    word %0d: expected %h, got %h", i, want, got);
        shown++;
      end
    end
    foreach (expect_msg[i])
      if (expect_source[i] == source)
        $display("    queued for source %0d: header %h%s, last beat at %0.1f ns", source, word_mem[msg_base[expect_msg[i]]][31:0],
                 expect_may[i] ? " (may be lost)" : "", expect_time[i]);
  endtask

  task automatic message_done(input real end_t);
    int source;
    int found;
    int head;
    source = int'(rx_word[0][21:20]);
    checks++;
    if (source > GF) begin
      fail($sformatf("message ending at %0.3f ns has source 3 in header %h", end_t, rx_word[0]));
      return;
    end
    found = -1;
    foreach (expect_msg[i]) begin
      if (expect_source[i] != source) continue;
      if (rx_matches(expect_msg[i])) begin
        found = i;
        break;
      end
      if (!expect_may[i]) break;
    end
    head = expected_head(source);
    if (found < 0) begin
      if (head < 0) begin
        fail($sformatf("unexpected message from source %0d ending at %0.3f ns, header %h", source, end_t, rx_word[0]));
      end else begin
        report_mismatch(source, expect_msg[head], end_t);
        if (!expect_may[head]) expected_remove(head);
      end
      return;
    end
    received[source]++;
    if (source == LDPC && expect_time[found] >= 0.0) begin
      ldpc_latency.push_back(int'($floor((end_t - core_first_t) / core_period + 0.5))
                             - int'($ceil((expect_time[found] - core_first_t) / core_period - 0.001)));
      ldpc_header.push_back(rx_word[0]);
    end
    if (source == LDPC && rx_word[0][25:24] == 2'd3 && rx_word[0][4:0] == 5'd6 && expect_time[found] >= 0.0) begin
      int first_edge;
      int last_edge;
      first_edge = int'($ceil((expect_time[found] - core_first_t) / core_period - 0.001));
      last_edge = int'($floor((end_t - core_first_t) / core_period + 0.5));
      r12_count++;
      if (last_edge - first_edge > r12_worst) r12_worst = last_edge - first_edge;
    end
    for (int i = found; i >= head; i--)
      if (expect_source[i] == source) expected_remove(i);
  endtask

  initial begin : message_sink
    bit          took;
    bit          waiting;
    logic [31:0] held_data;
    logic        held_last;
    int          held_serial;
    int          word_serial;
    setup();
    msg_tready = 1'b0;
    took = 0;
    waiting = 0;
    rx_count = 0;
    ready_state = 1'b1;
    ready_left = 0;
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      if (took) begin
        // Words taken in the three cycles before a core reset takes effect still belong to
        // the time before it.
        word_serial = (core_edge_t > core_assert_t + 3.0 * core_period + 0.5) ? core_serial : core_serial - 1;
        if (rx_count > 0 && rx_serial != word_serial) begin
          messages_cut++;
          rx_count = 0;
        end
        if (rx_count == 0) rx_serial = word_serial;
        if (trace) $display("TRACE %0.3f msg %h last %b", core_edge_t, held_data, held_last);
        rx_word[rx_count] = held_data;
        rx_count++;
        if (rx_count == int'(rx_word[0][4:0]) + 1 || held_last) begin
          checks++;
          if (!held_last) fail($sformatf("msg_tlast low on word %0d, the last of the message with header %h", rx_count - 1, rx_word[0]));
          else if (rx_count != int'(rx_word[0][4:0]) + 1)
            fail($sformatf("msg_tlast on word %0d of the message with header %h, which has %0d words", rx_count - 1, rx_word[0], rx_word[0][4:0] + 1));
          message_done(core_edge_t);
          rx_count = 0;
        end
      end
      // msg_tready is held low until the start-up reset is over. Before the synchronizer acts,
      // the output can show a word from its power-up state, and no transfer is defined then.
      msg_tready = next_ready() && checks_on;
      #(LOOK);
      if (checks_on && $isunknown(msg_tvalid)) fail("msg_tvalid is unknown");
      if (!core_rst_n && $realtime >= core_assert_t + 3.0 * core_period + DRIVE && msg_tvalid !== 1'b0)
        fail("msg_tvalid high during a core reset");
      if (waiting && held_serial == core_serial && core_rst_n) begin
        checks++;
        if (msg_tvalid !== 1'b1) fail("msg_tvalid fell before its word was accepted");
        else if (msg_tdata !== held_data || msg_tlast !== held_last)
          fail($sformatf("msg word changed before it was accepted: %h/%b became %h/%b", held_data, held_last, msg_tdata, msg_tlast));
      end
      took = (msg_tvalid === 1'b1) && msg_tready;
      waiting = (msg_tvalid === 1'b1) && !msg_tready;
      held_data = msg_tdata;
      held_last = msg_tlast;
      held_serial = core_serial;
      if (took && $isunknown({msg_tdata, msg_tlast})) fail($sformatf("unknown bits in accepted word %h/%b", msg_tdata, msg_tlast));
    end
  end

  // SYMBOL SOURCE
  int          tx_pkt   [$];
  real         tx_start [$];
  int          gap_percent;
  bit          tx_active;
  int          tx_index;
  int          tx_current;
  real         tx_first_t;
  bit          tx_lost;
  int          tx_fragment;
  int          tx_core_serial;
  int          tx_sym_serial;
  int          fragments = 0;
  int          tx_done = 0;
  int          tx_aborted = 0;
  longint      stall_cycles = 0;
  int          stall_run = 0;
  int          stall_longest = 0;
  real         last_beat_t;
  int          leo_sent = 0;

  task automatic send_packet(input int p, input real not_before);
    tx_pkt.push_back(p);
    tx_start.push_back(not_before);
  endtask

  function automatic bit tx_idle();
    return tx_pkt.size() == 0 && !tx_active;
  endfunction

  task automatic present_beat();
    logic [43:0] beat;
    beat = beat_mem[pkt_base[tx_current] + tx_index];
    sym_tdata = beat[31:0];
    sym_tuser = beat[39:32];
    sym_tlast = pkt_cut[tx_current] ? (tx_index == pkt_beats[tx_current] - 1) : beat[40];
    sym_tvalid = 1'b1;
  endtask

  // A core reset alone leaves the source running, so the beats of a packet that it takes
  // after the reset reach the decoder as a short, malformed packet.
  task automatic beat_taken(input real edge_t);
    if (tx_index == 0) begin
      tx_first_t = edge_t;
      tx_lost = 0;
      tx_fragment = 0;
      tx_core_serial = core_serial;
      tx_sym_serial = sym_serial;
    end
    if (!sym_rst_n || tx_sym_serial != sym_serial) tx_lost = 1;
    if (!core_rst_n) begin
      tx_lost = 1;
      tx_fragment = 0;
      tx_core_serial = core_serial;
    end else if (tx_core_serial != core_serial) begin
      tx_lost = 1;
      tx_fragment = 1;
      tx_core_serial = core_serial;
    end else begin
      tx_fragment++;
    end
    tx_index++;
    if (tx_index == pkt_beats[tx_current]) begin
      last_beat_t = edge_t;
      if (trace) $display("TRACE %0.3f packet %0d done, tuser %h, message %0d, lost %b, fragment %0d", edge_t, tx_current,
                          beat_mem[pkt_base[tx_current]][39:32], pkt_msg[tx_current], tx_lost, tx_fragment);
      if (!tx_lost) begin
        if (pkt_msg[tx_current] >= 0) expect_message(pkt_msg[tx_current], 1'b0, edge_t);
        if (pkt_cut[tx_current]) expect_page_errors++;
      end else if (tx_fragment > 0 && tx_sym_serial == sym_serial) begin
        expect_page_errors++;
        fragments++;
      end
      tx_active = 0;
      tx_done++;
    end
  endtask

  initial begin : symbol_source
    bit took;
    setup();
    sym_tvalid = 1'b0;
    sym_tdata = '0;
    sym_tuser = '0;
    sym_tlast = 1'b0;
    tx_active = 0;
    took = 0;
    forever begin
      @(posedge sym_clk);
      #(DRIVE);
      if (took) begin
        beat_taken(sym_edge_t);
        sym_tvalid = 1'b0;
      end
      if (!sym_rst_n) begin
        if (tx_active) tx_aborted++;
        if (tx_active && trace) $display("TRACE %0.3f packet %0d aborted at beat %0d", $realtime, tx_current, tx_index);
        tx_active = 0;
        sym_tvalid = 1'b0;
      end else if (!sym_tvalid) begin
        if (!tx_active && tx_pkt.size() > 0 && $realtime >= tx_start[0]) begin
          tx_current = tx_pkt.pop_front();
          void'(tx_start.pop_front());
          tx_active = 1;
          tx_index = 0;
        end
        if (tx_active && !chance(gap_percent)) present_beat();
      end
      #(LOOK);
      if (checks_on && sym_rst_n && core_rst_n && $isunknown(sym_tready)) fail("sym_tready is unknown");
      if ((!sym_rst_n && $realtime >= sym_assert_t + 3.0 * SYM_PERIOD + DRIVE) ||
          (!core_rst_n && $realtime >= core_assert_t + 3.0 * SYM_PERIOD + DRIVE)) begin
        checks++;
        if (sym_tready !== 1'b0) fail("sym_tready high during a reset");
      end
      took = sym_tvalid && (sym_tready === 1'b1);
      if (sym_tvalid && sym_tready !== 1'b1) begin
        stall_cycles++;
        stall_run++;
        if (stall_run > stall_longest) stall_longest = stall_run;
      end else begin
        stall_run = 0;
      end
    end
  end

  // CONTROL PORT
  // The write readies rise at the first edge that sees both valids, so a write offered to an
  // idle slave is accepted at the second edge after it is offered.
  localparam int WRITE_LATENCY = 2;
  localparam int APART_LIMIT   = 16;

  bit          write_busy;
  bit          read_busy;
  bit          write_aborted;
  bit          read_aborted;
  longint      write_accept_cycle;
  longint      read_accept_cycle;
  logic        read_irq;
  int          response_delay_max;
  int          ctl_timeout_cycles;
  logic [4:0]  irq_enable_shadow;
  logic [4:0]  irq_enable_live;   // as of the last accepted write, for the interrupt monitor
  longint      irq_enable_cycle;  // ctl cycle of that write

  task automatic ctl_align();
    if ($realtime < ctl_edge_t + DRIVE - 0.01 || $realtime > ctl_edge_t + DRIVE + 0.01) begin
      @(posedge ctl_clk);
      #(DRIVE);
    end
  endtask

  task automatic ctl_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    int waited;
    int delay;
    while (write_busy) @(posedge ctl_clk);
    write_busy = 1;
    write_aborted = 0;
    resp = 2'bxx;
    ctl_align();
    ctl_awaddr = addr;
    ctl_wdata = data;
    ctl_wstrb = strobe;
    ctl_awvalid = 1'b1;
    ctl_wvalid = 1'b1;
    waited = 0;
    forever begin
      #(LOOK);
      if (ctl_awready === 1'b1 && ctl_wready === 1'b1) break;
      @(posedge ctl_clk);
      #(DRIVE);
      waited++;
      if (!ctl_rst_n || waited > ctl_timeout_cycles) begin
        if (ctl_rst_n) fail($sformatf("write to %h not accepted within %0d ctl cycles", addr, waited));
        write_aborted = 1;
        ctl_awvalid = 1'b0;
        ctl_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
    end
    @(posedge ctl_clk);
    #(DRIVE);
    write_accept_cycle = ctl_cycle;
    if (addr[11:2] == IRQ_ENABLE[11:2] && strobe == 4'hF && ctl_rst_n) begin
      irq_enable_live = data[4:0];
      irq_enable_cycle = ctl_cycle;
    end
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_awaddr = 12'hFFF;
    ctl_wdata = random32();
    delay = random_range(0, response_delay_max);
    #(LOOK);
    checks++;
    if (ctl_rst_n && ctl_bvalid !== 1'b1) fail($sformatf("no write response in the cycle after the write to %h was accepted", addr));
    waited = 0;
    forever begin
      if (waited >= delay) ctl_bready = 1'b1;
      if (!ctl_rst_n) begin
        write_aborted = 1;
        ctl_bready = 1'b0;
        write_busy = 0;
        return;
      end
      #(LOOK);
      if (ctl_bvalid === 1'b1 && ctl_bready) begin
        resp = ctl_bresp;
        break;
      end
      @(posedge ctl_clk);
      #(DRIVE);
      waited++;
      if (waited > ctl_timeout_cycles) begin
        fail($sformatf("write response for %h never came", addr));
        break;
      end
    end
    @(posedge ctl_clk);
    #(DRIVE);
    ctl_bready = 1'b0;
    write_busy = 0;
  endtask

  // Offers the address in cycle aw_cycle and the data in cycle w_cycle, counted from the
  // first cycle. Each valid is held until its own handshake and dropped at once after it,
  // and ctl_bready stays high, so every response is taken in the cycle it is offered.
  task automatic ctl_write_apart(input logic [11:0] addr, input logic [31:0] data, input int aw_cycle, input int w_cycle,
                                 output logic [1:0] resp, output int responses);
    int          cycle;
    longint      first;
    longint      aw_edge;
    longint      w_edge;
    longint      b_edge;
    bit          aw_take;
    bit          w_take;
    bit          b_take;
    logic [1:0]  b_resp;
    while (write_busy) @(posedge ctl_clk);
    write_busy = 1;
    resp = 2'bxx;
    responses = 0;
    ctl_align();
    first = ctl_cycle;
    ctl_bready = 1'b1;
    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    cycle = 0;
    while (b_edge < 0 ? cycle < APART_LIMIT : ctl_cycle < b_edge + 4) begin
      ctl_awvalid = aw_edge < 0 && cycle >= aw_cycle;
      ctl_wvalid = w_edge < 0 && cycle >= w_cycle;
      ctl_awaddr = ctl_awvalid ? addr : 12'hFFF;
      ctl_wdata = ctl_wvalid ? data : random32();
      ctl_wstrb = ctl_wvalid ? 4'hF : 4'h0;
      #(LOOK);
      aw_take = ctl_awvalid && ctl_awready === 1'b1;
      w_take = ctl_wvalid && ctl_wready === 1'b1;
      b_take = ctl_bvalid === 1'b1;
      b_resp = ctl_bresp;
      if (ctl_bvalid !== 1'b0 && (aw_edge < 0 || w_edge < 0))
        fail($sformatf("ctl_bvalid %b before both handshakes of the write to %h (AW %s, W %s)", ctl_bvalid, addr,
                       aw_edge < 0 ? "waiting" : "done", w_edge < 0 ? "waiting" : "done"));
      @(posedge ctl_clk);
      #(DRIVE);
      cycle++;
      if (aw_take) aw_edge = ctl_cycle;
      if (w_take) w_edge = ctl_cycle;
      if ((aw_take && w_edge >= 0) || (w_take && aw_edge >= 0)) begin
        write_accept_cycle = ctl_cycle;
        if (addr[11:2] == IRQ_ENABLE[11:2]) begin
          irq_enable_live = data[4:0];
          irq_enable_cycle = ctl_cycle;
        end
      end
      if (b_take) begin
        responses++;
        if (b_edge < 0) begin
          b_edge = ctl_cycle;
          resp = b_resp;
        end
      end
    end
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_awaddr = 12'hFFF;
    ctl_wstrb = 4'h0;
    ctl_bready = 1'b0;
    write_busy = 0;
    $display("NOTE write to %h with AW from cycle %0d and W from cycle %0d: AW taken at edge %0d, W at %0d, %0d responses, the first at %0d",
             addr, aw_cycle, w_cycle, aw_edge < 0 ? -1 : aw_edge - first, w_edge < 0 ? -1 : w_edge - first, responses,
             b_edge < 0 ? -1 : b_edge - first);
    checks++;
    if (aw_edge < 0 || w_edge < 0)
      fail($sformatf("write to %h with AW in cycle %0d and W in cycle %0d: handshakes AW %s, W %s after %0d ctl cycles",
                     addr, aw_cycle, w_cycle, aw_edge < 0 ? "missing" : "done", w_edge < 0 ? "missing" : "done", APART_LIMIT));
    checks++;
    if (responses != 1)
      fail($sformatf("write to %h with AW in cycle %0d and W in cycle %0d: %0d write responses within %0d ctl cycles, expected exactly one",
                     addr, aw_cycle, w_cycle, responses, APART_LIMIT));
  endtask

  task automatic ctl_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    int delay;
    while (read_busy) @(posedge ctl_clk);
    read_busy = 1;
    read_aborted = 0;
    data = 32'hxxxxxxxx;
    resp = 2'bxx;
    ctl_align();
    ctl_araddr = addr;
    ctl_arvalid = 1'b1;
    waited = 0;
    forever begin
      #(LOOK);
      if (ctl_arready === 1'b1) break;
      @(posedge ctl_clk);
      #(DRIVE);
      waited++;
      if (!ctl_rst_n || waited > ctl_timeout_cycles) begin
        if (ctl_rst_n) fail($sformatf("read of %h not accepted within %0d ctl cycles", addr, waited));
        read_aborted = 1;
        ctl_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
    end
    @(posedge ctl_clk);
    #(DRIVE);
    read_accept_cycle = ctl_cycle;
    ctl_arvalid = 1'b0;
    ctl_araddr = 12'hFFF;
    delay = random_range(0, response_delay_max);
    #(LOOK);
    checks++;
    read_irq = ctl_irq;
    if (ctl_rst_n && ctl_rvalid !== 1'b1) fail($sformatf("no read data in the cycle after the read of %h was accepted", addr));
    waited = 0;
    forever begin
      if (waited >= delay) ctl_rready = 1'b1;
      if (!ctl_rst_n) begin
        read_aborted = 1;
        ctl_rready = 1'b0;
        read_busy = 0;
        return;
      end
      #(LOOK);
      if (ctl_rvalid === 1'b1 && ctl_rready) begin
        data = ctl_rdata;
        resp = ctl_rresp;
        break;
      end
      @(posedge ctl_clk);
      #(DRIVE);
      waited++;
      if (waited > ctl_timeout_cycles) begin
        fail($sformatf("read data for %h never came", addr));
        break;
      end
    end
    @(posedge ctl_clk);
    #(DRIVE);
    ctl_rready = 1'b0;
    read_busy = 0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    ctl_write(addr, data, 4'hF, resp);
    if (write_aborted) return;
    checks++;
    if (resp !== OKAY) fail($sformatf("write of %h to %h answered %b, not OKAY", data, addr, resp));
    if (addr == IRQ_ENABLE) irq_enable_shadow = data[4:0];
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] want);
    logic [1:0] resp;
    ctl_write(addr, data, strobe, resp);
    if (write_aborted) return;
    checks++;
    if (resp !== want) fail($sformatf("write of %h to %h with strobe %b answered %b, expected %b", data, addr, strobe, resp, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    ctl_read(addr, data, resp);
    if (read_aborted) return;
    checks++;
    if (resp !== OKAY) fail($sformatf("read of %h answered %b, not OKAY", addr, resp));
    if (addr[11:2] == IRQ_STATUS[11:2] && (data[4:0] & irq_enable_shadow) != 0 && read_irq !== 1'b1)
      fail($sformatf("ctl_irq low while IRQ_STATUS %h and IRQ_ENABLE %h share a bit", data, irq_enable_shadow));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    read_reg(addr, data);
    if (read_aborted) return;
    checks++;
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, want, mask));
  endtask

  initial begin : control_monitor
    bit          b_wait;
    bit          r_wait;
    logic [1:0]  b_held;
    logic [1:0]  r_held;
    logic [31:0] r_data_held;
    int          serial;
    setup();
    b_wait = 0;
    r_wait = 0;
    serial = 0;
    forever begin
      @(posedge ctl_clk);
      #(DRIVE + 2.0 * LOOK);
      if (checks_on && ctl_rst_n && $isunknown({ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid, ctl_irq}))
        fail("an AXI4-Lite ready, valid or ctl_irq output is unknown");
      if (!ctl_rst_n && $realtime >= ctl_assert_t + 3.0 * ctl_period + DRIVE) begin
        checks++;
        if ({ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid, ctl_irq} !== 6'b0)
          fail($sformatf("control outputs active during a ctl reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                         ctl_awready, ctl_wready, ctl_arready, ctl_bvalid, ctl_rvalid, ctl_irq));
      end
      // ctl_irq may follow a write of IRQ_ENABLE one cycle late, and never rises
      // while every event is disabled.
      if (ctl_rst_n && irq_enable_live == 5'b0 && ctl_cycle > irq_enable_cycle + 1 && ctl_irq !== 1'b0)
        fail("ctl_irq high while IRQ_ENABLE is 0");
      if (ctl_rst_n && serial == ctl_serial) begin
        if (b_wait && (ctl_bvalid !== 1'b1 || ctl_bresp !== b_held)) fail("write response changed before it was accepted");
        if (r_wait && (ctl_rvalid !== 1'b1 || ctl_rresp !== r_held || ctl_rdata !== r_data_held))
          fail("read response changed before it was accepted");
        if (ctl_bvalid === 1'b1 && (ctl_awready === 1'b1 || ctl_wready === 1'b1))
          fail("ctl_awready or ctl_wready high while a write response waits");
        if (ctl_rvalid === 1'b1 && ctl_arready === 1'b1) fail("ctl_arready high while read data waits");
        if (ctl_awvalid && ctl_wvalid && ctl_awready !== ctl_wready)
          fail($sformatf("ctl_awready %b and ctl_wready %b differ while a write is offered", ctl_awready, ctl_wready));
      end
      if (!core_rst_n && $realtime >= core_assert_t + 3.0 * ctl_period + DRIVE) begin
        if (ctl_awvalid && ctl_wvalid && ctl_awready === 1'b1 && ctl_wready === 1'b1 && ctl_awaddr[11:8] == 4'h1)
          fail($sformatf("write to core-side %h accepted during a core reset", ctl_awaddr));
        if (ctl_arvalid && ctl_arready === 1'b1 && ctl_araddr[11:8] == 4'h1)
          fail($sformatf("read of core-side %h accepted during a core reset", ctl_araddr));
      end
      b_wait = ctl_bvalid === 1'b1 && !ctl_bready;
      r_wait = ctl_rvalid === 1'b1 && !ctl_rready;
      b_held = ctl_bresp;
      r_held = ctl_rresp;
      r_data_held = ctl_rdata;
      serial = ctl_serial;
    end
  end

  // RESETS
  task automatic assert_resets(input bit core, input bit ctl, input bit sym);
    if (trace) $display("TRACE %0.3f assert core %b ctl %b sym %b", $realtime, core, ctl, sym);
    if (core) begin
      core_rst_n = 1'b0;
      core_assert_t = $realtime;
      core_serial++;
      expect_page_errors = 0;
      mark_may(-1.0e9, 1);
    end
    if (ctl) begin
      ctl_rst_n = 1'b0;
      ctl_assert_t = $realtime;
      ctl_serial++;
      irq_enable_shadow = 5'b0;
      irq_enable_live = 5'b0;
      irq_enable_cycle = ctl_cycle + 4;
    end
    if (sym) begin
      sym_rst_n = 1'b0;
      sym_assert_t = $realtime;
      sym_serial++;
      mark_may($realtime - sym_grace_ns, 0);
    end
  endtask

  task automatic release_resets(input bit core, input bit ctl, input bit sym);
    if (trace) $display("TRACE %0.3f release core %b ctl %b sym %b", $realtime, core, ctl, sym);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_t = $realtime;
    end
    if (ctl) begin
      ctl_rst_n = 1'b1;
      ctl_release_t = $realtime;
    end
    if (sym) begin
      sym_rst_n = 1'b1;
      sym_release_t = $realtime;
    end
  endtask

  // Messages that were in the core when it was reset may still leave in the three cycles
  // before the reset takes effect, and never after.
  task automatic drop_after_core_reset();
    real start;
    start = core_assert_t;
    #(4.0 * core_period);
    for (int i = expect_msg.size() - 1; i >= 0; i--)
      if (expect_time[i] <= start) expected_remove(i);
  endtask

  task automatic pulse_resets(input bit core, input bit ctl, input bit sym, input real length);
    assert_resets(core, ctl, sym);
    if (core) fork drop_after_core_reset(); join_none
    #(length);
    release_resets(core, ctl, sym);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    sym_rst_n = 1'b0;
    core_assert_t = 0.0;
    ctl_assert_t = 0.0;
    sym_assert_t = 0.0;
    #(MIN_RESET + 60.0 + real'(random_range(0, 40)));
    release_resets(1, 1, 1);
    repeat (6) @(posedge ctl_clk);
    #(DRIVE);
    checks_on = 1;
  endtask

  task automatic configure(input logic [31:0] ctrl);
    for (int n = 0; n < 4; n++) write_reg(LEO_RATE0 + 12'(4 * n), RATE_TABLE);
    write_reg(CTRL, ctrl);
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(posedge ctl_clk);
    #(DRIVE);
  endtask

  task automatic drain(input string what, input real limit_ns, input int quiet = 300);
    real stop;
    stop = $realtime + limit_ns;
    while ((!tx_idle() || must_left() > 0) && $realtime < stop) wait_core(64);
    if (!tx_idle()) fail($sformatf("%s: %0d packets still unsent after %0.0f ns", what, tx_pkt.size() + tx_active, limit_ns));
    if (must_left() > 0) begin
      fail($sformatf("%s: %0d expected messages missing (viterbi %0d, ldpc %0d, gf %0d queued)", what, must_left(),
                     expected_count(VITERBI), expected_count(LDPC), expected_count(GF)));
      for (int source = 0; source < 3; source++)
        if (expected_head(source) >= 0)
          $display("    source %0d next expected header %h", source, word_mem[msg_base[expect_msg[expected_head(source)]]][31:0]);
      forget_expected();
    end
    wait_core(quiet);
  endtask

  task automatic expect_quiet_status();
    logic [31:0] data;
    read_reg(STATUS, data);
    checks++;
    if (data[4:0] != 5'b0) fail($sformatf("STATUS %h shows a busy unit or full slot after the traffic ended", data));
  endtask

  task automatic expect_irq(input bit level, input int limit, input string why);
    int waited;
    waited = 0;
    while (ctl_irq !== level && waited < limit) begin
      wait_ctl(1);
      waited++;
    end
    checks++;
    if (ctl_irq !== level) fail($sformatf("ctl_irq is %b, expected %b %s", ctl_irq, level, why));
  endtask

  // PAGE TESTS
  int          case_pkt;
  int          case_packets;
  int          case_msg;
  int          case_messages;

  task automatic send_case_packets(input int first, input int count);
    for (int p = first; p < first + count; p++) send_packet(p, 0.0);
  endtask

  task automatic page_test(input string name, input logic [31:0] ctrl, input bit shake);
    load_case(name, 1, case_pkt, case_packets, case_msg, case_messages);
    configure(ctrl);
    if (shake) begin
      gap_percent = 10;
      ready_mode = 1;
      ready_percent = 80;
    end
    send_case_packets(case_pkt, case_packets);
    drain(name, 2.0e6);
    read_expect(PAGE_ERRORS, 0, 32'hFFFF);
    expect_quiet_status();
    checks++;
    if (received[VITERBI] + received[LDPC] != case_messages)
      fail($sformatf("%s: %0d messages received, %0d expected", name, received[VITERBI] + received[LDPC], case_messages));
  endtask

  task automatic leo_test();
    int previous;
    page_test("leo_r12", 32'h3, 1);
    paced_leo_pass("leo_r12");
    previous = received[LDPC];
    ready_mode = 0;
    gap_percent = 0;
    load_case("leo_full", 1, case_pkt, case_packets, case_msg, case_messages);
    write_reg(CTRL, 32'h2);
    read_expect(CTRL, 32'h2, 32'h3);
    send_case_packets(case_pkt, case_packets);
    drain("leo_full", 2.0e6);
    checks++;
    if (received[LDPC] - previous != case_messages)
      fail($sformatf("leo_full: %0d messages received, %0d expected", received[LDPC] - previous, case_messages));
    paced_leo_pass("leo_full");
    early_stop_reset_test();
    expect_quiet_status();
  endtask

  task automatic leo_rate_test(input string name);
    page_test(name, 32'h3, 1);
    paced_leo_pass(name);
    expect_quiet_status();
  endtask

  // PACKET LIBRARY
  int          lib_first [6];
  int          lib_count [6];
  string       lib_name  [6];

  task automatic load_library();
    int first_msg;
    int messages;
    lib_name[0] = "inav";
    lib_name[1] = "fnav";
    lib_name[2] = "e6b";
    lib_name[3] = "leo_r12";
    lib_name[4] = "leo_r23";
    lib_name[5] = "leo_r34";
    for (int k = 0; k < 6; k++) load_case(lib_name[k], 1, lib_first[k], lib_count[k], first_msg, messages);
  endtask

  function automatic bit packet_pending(input int p);
    if (tx_active && tx_current == p) return 1;
    foreach (tx_pkt[i]) if (tx_pkt[i] == p) return 1;
    foreach (expect_msg[i]) if (expect_msg[i] == pkt_msg[p]) return 1;
    return 0;
  endfunction

  // Picks a packet from the libraries in kinds (bit k for library k). Rate-1/2 LEO channels
  // decode the same with the rate table at its reset value, which a ctl reset may bring.
  // A fresh packet has no copy queued or awaited, so that a copy a reset lost is never
  // taken for it.
  function automatic int pick_packet(input int kinds, input bit rate12_only, input bit fresh);
    for (int attempt = 0; attempt < 200; attempt++) begin
      int k;
      int p;
      k = random_range(0, 5);
      if (!kinds[k] || lib_count[k] == 0) continue;
      p = lib_first[k] + random_range(0, lib_count[k] - 1);
      if (rate12_only && beat_mem[pkt_base[p]][39:38] == 2'd3 && beat_mem[pkt_base[p]][33:32] != 2'd0) continue;
      if (fresh && packet_pending(p)) continue;
      return p;
    end
    return lib_first[0];
  endfunction

  function automatic int cut_packet(input int p, input int beats);
    return add_packet(pkt_base[p], beats, 1, -1);
  endfunction

  function automatic int gf_zero_message(input logic [7:0] tag);
    logic [31:0] payload [16];
    for (int i = 0; i < 16; i++) payload[i] = 32'h0;
    return make_message({6'd0, 2'd2, 1'b1, 1'b0, 2'd2, 4'd0, tag, 3'd0, 5'd14}, payload, 14);
  endfunction

  // A page that a reset may have lost can still be waiting behind two others, so its entry
  // is dropped only 3,000 core cycles after the last reset.
  task automatic settle();
    real latest;
    bit any;
    any = 0;
    foreach (expect_may[i]) any |= expect_may[i];
    if (!any) return;
    latest = core_assert_t;
    if (sym_assert_t > latest) latest = sym_assert_t;
    if ($realtime < latest + 3000.0 * core_period) #(latest + 3000.0 * core_period - $realtime);
    wait_core(2);
    for (int i = expect_msg.size() - 1; i >= 0; i--)
      if (expect_may[i]) expected_remove(i);
  endtask

  task automatic wait_gf_idle(input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      wait_ctl(16);
      read_reg(GF_STATUS, data);
      polls++;
    end while (data[0] && polls < limit);
    checks++;
    if (data[0]) fail("GF_STATUS.busy never fell");
  endtask

  // REGISTERS TEST
  int          same_cycle_races = 0;

  // Value of a register at rest with the given configuration, or 0 for an address off the map.
  function automatic bit map_value(input logic [11:0] addr, input logic [31:0] ctrl, input logic [31:0] rates [4],
                                   input logic [31:0] coefs [8], output logic [31:0] value);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    value = 32'h0;
    if (word == ID) value = ID_VALUE;
    else if (word == CTRL) value = ctrl;
    else if (word >= LEO_RATE0 && word < LEO_RATE0 + 12'h10) value = rates[word[3:2]];
    else if (word >= GF_COEF0 && word < GF_COEF0 + 12'h20) value = coefs[word[4:2]];
    else if (word == IRQ_STATUS || word == IRQ_ENABLE || word == STATUS || word == PAGE_ERRORS || word == HAS_DROPS
             || word == HAS_USED || word == HAS_FREE || word == HAS_INFO || word == GF_CTRL || word == GF_STATUS) value = 32'h0;
    else return 0;
    return 1;
  endfunction

  // Reads every address one bit away from a register of the map, and writes those
  // off the map, so that a decode which ignores an address bit shows as an alias.
  task automatic decode_sweep(input logic [31:0] ctrl, input logic [31:0] rates [4], input logic [31:0] coefs [8]);
    logic [11:0] registers [24];
    logic [31:0] data;
    logic [31:0] want;
    logic [1:0]  resp;
    int          aliases;
    registers[0] = ID;
    registers[1] = CTRL;
    registers[2] = IRQ_STATUS;
    registers[3] = IRQ_ENABLE;
    registers[4] = STATUS;
    registers[5] = PAGE_ERRORS;
    registers[6] = HAS_DROPS;
    registers[7] = HAS_USED;
    registers[8] = HAS_FREE;
    registers[9] = HAS_INFO;
    registers[10] = GF_CTRL;
    registers[11] = GF_STATUS;
    for (int n = 0; n < 4; n++) registers[12 + n] = LEO_RATE0 + 12'(4 * n);
    for (int n = 0; n < 8; n++) registers[16 + n] = GF_COEF0 + 12'(4 * n);
    aliases = 0;
    for (int r = 0; r < 24; r++) begin
      for (int b = 2; b < 12; b++) begin
        logic [11:0] addr;
        bit          mapped;
        addr = registers[r] ^ (12'h1 << b);
        mapped = map_value(addr, ctrl, rates, coefs, want);
        ctl_read(addr, data, resp);
        checks++;
        if (mapped && (resp !== OKAY || data !== want))
          fail($sformatf("read of %h gave %h with %b, expected %h with OKAY", addr, data, resp, want));
        if (!mapped && (resp !== SLVERR || data !== 32'h0))
          fail($sformatf("read of unmapped %h gave %h with %b, expected 0 with SLVERR", addr, data, resp));
        if (!mapped) begin
          write_expect(addr, 32'hFFFF_FFFF, 4'hF, SLVERR);
          aliases++;
        end
      end
    end
    for (int r = 0; r < 24; r++) begin
      void'(map_value(registers[r], ctrl, rates, coefs, want));
      read_expect(registers[r], want, '1);
    end
    $display("NOTE decode sweep: %0d neighbours off the map read and written", aliases);
  endtask

  // A GF start while the previous GF message still waits for the arbiter is accepted, and
  // the run reads nothing until that message has left its buffer. A page message and the
  // held msg_tready fill the output FIFO, so the first run's message cannot leave whole.
  task automatic gf_start_behind_message();
    int          first_pkt;
    int          packets;
    int          first_msg;
    int          messages;
    int          polls;
    int          viterbi_before;
    int          gf_before;
    logic [31:0] data;
    load_case("inav", 1, first_pkt, packets, first_msg, messages);
    viterbi_before = received[VITERBI];
    gf_before = received[GF];
    ready_hold = 1;
    send_packet(first_pkt, 0.0);
    polls = 0;
    while (msg_tvalid !== 1'b1 && polls < 1000) begin
      wait_core(8);
      polls++;
    end
    check(msg_tvalid === 1'b1, "the page message never reached msg_tvalid");
    wait_core(40);

    expect_message(gf_zero_message(8'h61), 1'b0, -1.0);
    write_reg(GF_CTRL, 32'h0000_6101);
    polls = 0;
    do begin
      wait_ctl(16);
      read_reg(IRQ_STATUS, data);
      polls++;
    end while (!data[GF_DONE] && polls < 100);
    check(data[GF_DONE] === 1'b1, "the first GF run never raised gf_done");
    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);

    expect_message(gf_zero_message(8'h62), 1'b0, -1.0);
    write_expect(GF_CTRL, 32'h0000_6201, 4'hF, OKAY);
    read_expect(GF_STATUS, 32'h1, '1);
    wait_core(2000);
    read_expect(GF_STATUS, 32'h1, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    checks++;
    if (received[VITERBI] != viterbi_before || received[GF] != gf_before)
      fail("a message left while msg_tready was held low");

    ready_hold = 0;
    drain("GF start behind a message", 100000.0);
    checks++;
    if (received[VITERBI] != viterbi_before + 1 || received[GF] != gf_before + 2)
      fail($sformatf("after the held messages: %0d page and %0d GF messages, expected 1 and 2",
                     received[VITERBI] - viterbi_before, received[GF] - gf_before));
    read_expect(GF_STATUS, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h1 << GF_DONE, 32'h1F);
    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
  endtask

  // The read is offered zero to two cycles after the write, so that it is accepted before,
  // with and after the write whatever the write's acceptance latency.
  task automatic race_write_read(input logic [11:0] addr, input logic [31:0] old_value, input logic [31:0] new_value,
                                 input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  wresp;
    logic [1:0]  rresp;
    for (int lag = 0; lag < 3; lag++) begin
      write_reg(addr, old_value);
      wait_ctl(random_range(0, 2));
      ctl_align();
      fork
        ctl_write(addr, new_value, 4'hF, wresp);
        begin
          if (lag > 0) wait_ctl(lag);
          ctl_read(addr, data, rresp);
        end
      join
      $display("NOTE write and read of %h offered %0d ctl cycles apart: accepted at ctl edges %0d and %0d", addr, lag,
               write_accept_cycle, read_accept_cycle);
      checks++;
      if (wresp !== OKAY || rresp !== OKAY) fail($sformatf("racing write and read of %h answered %b and %b", addr, wresp, rresp));
      if (write_accept_cycle == read_accept_cycle) begin
        same_cycle_races++;
        if ((data & mask) !== (old_value & mask))
          fail($sformatf("read of %h accepted with a write in the same cycle gave %h, expected the old value %h", addr, data, old_value));
      end else if (read_accept_cycle < write_accept_cycle) begin
        if ((data & mask) !== (old_value & mask)) fail($sformatf("read of %h before the write gave %h, expected %h", addr, data, old_value));
      end else begin
        if ((data & mask) !== (new_value & mask)) fail($sformatf("read of %h after the write gave %h, expected %h", addr, data, new_value));
      end
      read_expect(addr, new_value, mask);
    end
  endtask

  // Address first and data first, one cycle apart and three apart. IRQ_ENABLE reads 0
  // before each write and must read the written value after it.
  task automatic write_apart_test();
    int          aw_cycle [4];
    int          w_cycle [4];
    int          responses;
    logic [1:0]  resp;
    aw_cycle = '{0, 1, 0, 3};
    w_cycle = '{1, 0, 3, 0};
    for (int i = 0; i < 4; i++) begin
      write_reg(IRQ_ENABLE, 32'h0);
      read_expect(IRQ_ENABLE, 32'h0, '1);
      ctl_write_apart(IRQ_ENABLE, 32'h14, aw_cycle[i], w_cycle[i], resp, responses);
      checks++;
      if (responses > 0 && resp !== OKAY)
        fail($sformatf("write of 14 to IRQ_ENABLE with AW in cycle %0d and W in cycle %0d answered %b, not OKAY",
                       aw_cycle[i], w_cycle[i], resp));
      if (responses > 0) irq_enable_shadow = 5'h14;
      read_expect(IRQ_ENABLE, 32'h14, '1);
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  task automatic registers_test();
    logic [31:0] data;
    logic [31:0] rates [4];
    logic [31:0] coefs [8];
    logic [11:0] unmapped [12];
    logic [3:0]  strobes [7];
    int          first_msg;
    int          messages;
    int          good;
    int          bad;

    // RESET VALUES
    read_expect(ID, ID_VALUE, '1);
    read_expect(CTRL, 32'h3, '1);
    read_expect(IRQ_STATUS, 32'h0, '1);
    read_expect(IRQ_ENABLE, 32'h0, '1);
    for (int n = 0; n < 4; n++) read_expect(LEO_RATE0 + 12'(4 * n), 32'h0, '1);
    read_expect(STATUS, 32'h0, '1);
    read_expect(PAGE_ERRORS, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(HAS_INFO, 32'h0, '1);
    for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), 32'h0, '1);
    read_expect(GF_STATUS, 32'h0, '1);
    read_expect(HAS_FREE, 32'h0, '1);
    read_expect(GF_CTRL, 32'h0, '1);

    // READ AND WRITE BACK
    for (int value = 0; value < 4; value++) begin
      write_reg(CTRL, 32'(value) | 32'hFFFF_FFFC);
      read_expect(CTRL, 32'(value), 32'h3);
    end
    write_reg(IRQ_ENABLE, 32'h15);
    read_expect(IRQ_ENABLE, 32'h15, 32'h1F);
    write_reg(IRQ_ENABLE, 32'h0A);
    read_expect(IRQ_ENABLE, 32'h0A, 32'h1F);
    write_reg(IRQ_ENABLE, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0, 32'h1F);
    for (int n = 0; n < 4; n++) begin
      rates[n] = random32();
      write_reg(LEO_RATE0 + 12'(4 * n), rates[n]);
    end
    for (int n = 0; n < 8; n++) begin
      coefs[n] = random32();
      write_reg(GF_COEF0 + 12'(4 * n), coefs[n]);
    end
    for (int n = 0; n < 4; n++) read_expect(LEO_RATE0 + 12'(4 * n), rates[n], '1);
    for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), coefs[n], '1);

    // AW AND W IN DIFFERENT CYCLES
    write_apart_test();

    // ADDRESS BITS 1:0
    read_expect(ID | 12'h3, ID_VALUE, '1);
    write_reg(CTRL | 12'h2, 32'h1);
    read_expect(CTRL | 12'h1, 32'h1, 32'h3);
    read_expect(LEO_RATE0 + 12'h7, rates[1], '1);

    // UNMAPPED ADDRESSES
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h118;
    unmapped[4] = 12'h11C;
    unmapped[5] = 12'h148;
    unmapped[6] = 12'h1FC;
    unmapped[7] = 12'h200;
    unmapped[8] = 12'h404;
    unmapped[9] = 12'h810;
    unmapped[10] = 12'hD20;
    unmapped[11] = 12'hFFC;
    for (int i = 0; i < 12; i++) begin
      logic [1:0] resp;
      ctl_read(unmapped[i], data, resp);
      checks++;
      if (resp !== SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %h gave %h with %b, expected 0 with SLVERR", unmapped[i], data, resp));
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_expect(CTRL, 32'h1, 32'h3);
    read_expect(IRQ_ENABLE, 32'h0, 32'h1F);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    for (int n = 0; n < 4; n++) read_expect(LEO_RATE0 + 12'(4 * n), rates[n], '1);
    for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), coefs[n], '1);
    read_expect(GF_STATUS, 32'h0, '1);

    // NEIGHBOURS OF EVERY REGISTER
    decode_sweep(32'h1, rates, coefs);

    // READ-ONLY REGISTERS IGNORE WRITES
    begin
      logic [1:0] resp;
      ctl_write(ID, 32'h0, 4'hF, resp);
      ctl_write(STATUS, 32'hFFFF_FFFF, 4'hF, resp);
      ctl_write(PAGE_ERRORS, 32'hFFFF_FFFF, 4'hF, resp);
      ctl_write(HAS_DROPS, 32'hFFFF_FFFF, 4'hF, resp);
      ctl_write(HAS_USED, 32'hFFFF_FFFF, 4'hF, resp);
      ctl_write(GF_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    end
    read_expect(ID, ID_VALUE, '1);
    read_expect(STATUS, 32'h0, '1);
    read_expect(PAGE_ERRORS, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(GF_STATUS, 32'h0, '1);

    // PARTIAL STROBES
    strobes[0] = 4'b0000;
    strobes[1] = 4'b0001;
    strobes[2] = 4'b0010;
    strobes[3] = 4'b0111;
    strobes[4] = 4'b1000;
    strobes[5] = 4'b1110;
    strobes[6] = 4'b0011;
    for (int i = 0; i < 7; i++) begin
      write_expect(CTRL, 32'h2, strobes[i], SLVERR);
      write_expect(LEO_RATE0 + 12'h8, ~rates[2], strobes[i], SLVERR);
      write_expect(GF_COEF0 + 12'h14, ~coefs[5], strobes[i], SLVERR);
      write_expect(IRQ_ENABLE, 32'h1F, strobes[i], SLVERR);
    end
    write_expect(GF_CTRL, 32'h0000_7701, 4'b0001, SLVERR);
    write_expect(HAS_FREE, 32'hFFFF_FFFF, 4'b1111 ^ 4'b0100, SLVERR);
    read_expect(CTRL, 32'h1, 32'h3);
    read_expect(LEO_RATE0 + 12'h8, rates[2], '1);
    read_expect(GF_COEF0 + 12'h14, coefs[5], '1);
    read_expect(IRQ_ENABLE, 32'h0, 32'h1F);
    read_expect(GF_STATUS, 32'h0, '1);

    // BACK-TO-BACK ACCESSES
    for (int n = 0; n < 4; n++) write_reg(LEO_RATE0 + 12'(4 * n), ~rates[n]);
    for (int n = 0; n < 4; n++) read_expect(LEO_RATE0 + 12'(4 * n), ~rates[n], '1);
    for (int n = 0; n < 6; n++) read_expect(PAGE_ERRORS, 32'h0, '1);
    response_delay_max = 5;
    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), coefs[7 - n]);
    for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), coefs[7 - n], '1);
    fork
      for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), 32'h0);
      for (int n = 0; n < 8; n++) read_expect(ID, ID_VALUE, '1);
    join
    response_delay_max = 0;

    // READ AND WRITE IN THE SAME CYCLE
    race_write_read(CTRL, 32'h1, 32'h2, 32'h3);
    race_write_read(LEO_RATE0 + 12'hC, 32'h1234_5678, 32'h8765_4321, '1);
    race_write_read(IRQ_ENABLE, 32'h0A, 32'h15, 32'h1F);
    write_reg(IRQ_ENABLE, 32'h0);
    race_write_read(GF_COEF0 + 12'h4, 32'hA5A5_0F0F, 32'h0, '1);
    for (int n = 0; n < 8; n++) read_expect(GF_COEF0 + 12'(4 * n), 32'h0, '1);
    write_reg(CTRL, 32'h3);
    for (int n = 0; n < 4; n++) write_reg(LEO_RATE0 + 12'(4 * n), RATE_TABLE);

    // GF RUN, REFUSED WRITES AND RW1C
    expect_message(gf_zero_message(8'hA5), 1'b0, -1.0);
    write_reg(GF_CTRL, 32'h0000_A501);
    read_expect(GF_STATUS, 32'h1, 32'h1);
    read_expect(STATUS, 32'h4, 32'h4);
    write_expect(GF_COEF0 + 12'hC, 32'h1234_5678, 4'hF, SLVERR);
    write_expect(GF_CTRL, 32'h0000_5A01, 4'hF, SLVERR);
    read_expect(GF_STATUS, 32'h1, 32'h1);
    read_expect(GF_COEF0 + 12'hC, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h10, 32'h10);
    checks++;
    if (ctl_irq !== 1'b0) fail("ctl_irq high with IRQ_ENABLE at 0");
    wait_gf_idle(100);
    drain("gf run", 50000.0);
    read_expect(IRQ_STATUS, 32'h18, 32'h1F);
    write_reg(GF_COEF0 + 12'hC, 32'h0);
    write_reg(IRQ_STATUS, 32'h0);
    read_expect(IRQ_STATUS, 32'h18, 32'h1F);
    write_expect(IRQ_STATUS, 32'h1F, 4'b1110, SLVERR);
    read_expect(IRQ_STATUS, 32'h18, 32'h1F);
    expect_irq(1'b0, 4, "with IRQ_ENABLE at 0");

    // WRITES ELSEWHERE WITH EVENTS PENDING
    // The interrupt monitor fails a run if ctl_irq rises while IRQ_ENABLE is 0.
    write_reg(CTRL, 32'hFFFF_FFFF);
    write_reg(ID, 32'hFFFF_FFFF);
    read_expect(CTRL, 32'h3, '1);
    read_expect(IRQ_STATUS, 32'h18, 32'h1F);
    expect_irq(1'b0, 0, "after writes to other registers with IRQ_ENABLE at 0");
    write_reg(IRQ_ENABLE, 32'h1 << GF_DONE);
    expect_irq(1'b1, 3, "after enabling a set event");
    write_reg(IRQ_STATUS, 32'h1 << GF_REFUSED);
    read_expect(IRQ_STATUS, 32'h8, 32'h1F);
    expect_irq(1'b1, 0, "after clearing another event");
    write_reg(IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, 3, "after disabling the interrupt");
    write_reg(IRQ_ENABLE, 32'h1 << GF_REFUSED);
    wait_ctl(3);
    expect_irq(1'b0, 0, "with only a cleared event enabled");
    write_reg(IRQ_ENABLE, 32'h1F);
    expect_irq(1'b1, 3, "after enabling every event");
    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
    expect_irq(1'b0, 3, "after clearing the last event");
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);

    // A SECOND RUN WITH THE INTERRUPT ENABLED
    expect_message(gf_zero_message(8'h3C), 1'b0, -1.0);
    write_reg(GF_CTRL, 32'h0000_3C01);
    write_expect(GF_COEF0, 32'h0000_0001, 4'hF, SLVERR);
    expect_irq(1'b1, 4, "after a refused write");
    write_reg(IRQ_STATUS, 32'h1 << GF_REFUSED);
    wait_gf_idle(100);
    drain("second gf run", 50000.0);
    read_expect(IRQ_STATUS, 32'h8, 32'h1F);
    expect_irq(1'b1, 0, "after gf_done");
    write_reg(IRQ_STATUS, 32'h1F);
    expect_irq(1'b0, 3, "after clearing gf_done");

    // A GF START WHILE THE LAST GF MESSAGE WAITS
    gf_start_behind_message();

    // CORE EVENT AGAINST THE CTL EDGES AND AN RW1C CLEAR
    event_timing_test();

    // PAGE ERROR EVENT, AND A GOOD PAGE AFTER IT
    load_case("leo_r34", 1, good, messages, first_msg, messages);
    bad = cut_packet(good, 20);
    send_packet(bad, 0.0);
    send_packet(good, 0.0);
    drain("page error", 100000.0);
    read_expect(PAGE_ERRORS, 32'h1, '1);
    read_expect(IRQ_STATUS, 32'h1, 32'h1F);
    expect_irq(1'b1, 0, "after a page error");
    write_reg(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, 3, "after clearing page_error");

    // EMPTY PAGE-INFORMATION FIFO AND FREES OF EMPTY SLOTS
    for (int i = 0; i < 3; i++) read_expect(HAS_INFO, 32'h0, '1);
    write_reg(HAS_FREE, 32'hFFFF_FFFF);
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(HAS_DROPS, 32'h0, '1);
    read_expect(STATUS, 32'h0, '1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
    $display("NOTE %0d racing write and read pairs were accepted in the same cycle", same_cycle_races);
    checks++;
    if (same_cycle_races == 0) fail("no write and read were ever accepted in the same cycle");
  endtask

  // MALFORMED TEST
  task automatic malformed_test();
    int first_pkt;
    int packets;
    int first_msg;
    int messages;
    load_case("malformed", 0, first_pkt, packets, first_msg, messages);
    configure(32'h3);
    write_reg(IRQ_ENABLE, 32'h1 << PAGE_ERROR);
    for (int m = first_msg; m < first_msg + messages; m++) expect_message(m, 1'b0, -1.0);
    gap_percent = 5;
    send_case_packets(first_pkt, packets);
    drain("malformed", 2.0e6);
    read_expect(PAGE_ERRORS, 32'd3, '1);
    read_expect(IRQ_STATUS, 32'h1, 32'h1F);
    expect_irq(1'b1, 0, "after the malformed packets");
    write_reg(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, 3, "after clearing page_error");
    expect_quiet_status();
  endtask

  // BACKPRESSURE TEST
  task automatic backpressure_test();
    load_library();
    configure(32'h3);
    gap_percent = 20;
    ready_mode = 1;
    ready_percent = 40;
    for (int i = 0; i < 8; i++) send_packet(pick_packet(6'h3F, 0, 0), 0.0);
    while (!tx_idle()) wait_core(64);
    ready_mode = 2;
    low_min = 1500;
    low_max = 5000;
    high_min = 20;
    high_max = 400;
    ready_state = 1'b1;
    ready_left = 0;
    gap_percent = 0;
    for (int i = 0; i < 14; i++) send_packet(pick_packet(6'h3F, 0, 0), 0.0);
    while (!tx_idle()) wait_core(64);
    ready_mode = 1;
    ready_percent = 70;
    drain("backpressure", 3.0e6);
    $display("NOTE sym_tready held a beat for %0d cycles in all, %0d at most in a row", stall_cycles, stall_longest);
    checks++;
    if (stall_longest < 200) fail($sformatf("backpressure never reached sym_tready for long (longest stall %0d cycles)", stall_longest));
    read_expect(PAGE_ERRORS, 32'h0, '1);
    expect_quiet_status();
  endtask

  // RESETS TEST
  bit          background_on;
  bit          background_done;

  // Keeps the control port busy with ctl-side reads, so that a reset meets an access.
  task automatic background_reads();
    logic [31:0] data;
    logic [1:0]  resp;
    background_done = 0;
    while (background_on) begin
      ctl_read((random32() & 1) ? ID : CTRL, data, resp);
      if (read_aborted) break;
      checks++;
      if (resp !== OKAY) fail($sformatf("background read answered %b", resp));
      wait_ctl(random_range(0, 3));
    end
    background_done = 1;
  endtask

  task automatic stop_background();
    background_on = 0;
    while (!background_done) wait_ctl(1);
  endtask

  task automatic wait_mid_packet();
    int beat;
    int polls;
    polls = 0;
    while (!tx_active && polls < 4000) begin
      @(posedge sym_clk);
      #(DRIVE + LOOK);
      polls++;
    end
    beat = random_range(1, pkt_beats[tx_current] - 2);
    while (tx_active && tx_index < beat && polls < 8000) begin
      @(posedge sym_clk);
      #(DRIVE + LOOK);
      polls++;
    end
    #(real'(random_range(0, 15000)) / 1000.0);
  endtask

  // The first accesses after a ctl reset are offered in the first cycle after the pin rises.
  task automatic after_ctl_reset();
    logic [31:0] data;
    logic [1:0]  rresp;
    logic [1:0]  wresp;
    fork
      ctl_read(CTRL, data, rresp);
      ctl_write(LEO_RATE0, RATE_TABLE, 4'hF, wresp);
    join
    checks++;
    if (rresp !== OKAY || data[1:0] !== 2'b11 || wresp !== OKAY)
      fail($sformatf("first accesses after a ctl reset: CTRL read %h with %b, write answered %b", data, rresp, wresp));
    for (int n = 1; n < 4; n++) read_expect(LEO_RATE0 + 12'(4 * n), 32'h0, '1);
    read_expect(IRQ_ENABLE, 32'h0, '1);
    configure(32'h3);
  endtask

  task automatic start_gf_run();
    logic [7:0] tag;
    tag = 8'(random32());
    expect_message(gf_zero_message(tag), 1'b0, -1.0);
    write_reg(GF_CTRL, {16'h0, tag, 8'h01});
  endtask

  task automatic check_page_errors();
    read_expect(PAGE_ERRORS, 32'(expect_page_errors), '1);
  endtask

  task automatic ctl_reset_case(input real length);
    $display("NOTE ctl reset alone, %0.1f ns, at %s", length, now());
    for (int i = 0; i < 4; i++) send_packet(pick_packet(6'h3F, 1, 1), 0.0);
    start_gf_run();
    background_on = 1;
    fork background_reads(); join_none
    #(real'(random_range(300, 2500)));
    pulse_resets(0, 1, 0, length);
    stop_background();
    after_ctl_reset();
    check_page_errors();
    drain("ctl reset", 1.0e6);
    settle();
    expect_quiet_status();
  endtask

  task automatic sym_reset_case(input real length);
    int first;
    int victim;
    int next;
    $display("NOTE sym reset alone, %0.1f ns, at %s", length, now());
    first = pick_packet(6'h04, 0, 1);
    send_packet(first, 0.0);
    while (!tx_idle()) wait_core(8);
    #(2000.0);
    victim = pick_packet(6'h3B, 0, 1);
    send_packet(victim, 0.0);
    wait_mid_packet();
    sym_grace_ns = 1500.0;
    assert_resets(0, 0, 1);
    next = pick_packet(6'h3F, 0, 1);
    while (next == victim) next = pick_packet(6'h3F, 0, 1);
    send_packet(next, 0.0);
    #(length);
    release_resets(0, 0, 1);
    sym_grace_ns = 1.0e12;
    drain("sym reset", 1.0e6);
    settle();
    check_page_errors();
    read_expect(LEO_RATE0, RATE_TABLE, '1);
    expect_quiet_status();
  endtask

  task automatic core_reset_case(input real length, input bit with_ctl);
    logic [31:0] data;
    logic [1:0]  resp;
    $display("NOTE core reset alone, %0.1f ns, at %s", length, now());
    for (int i = 0; i < 5; i++) send_packet(pick_packet(6'h3F, 0, 1), 0.0);
    start_gf_run();
    #(real'(random_range(800, 2500)));
    wait_mid_packet();
    fork pulse_resets(1, 0, 0, length); join_none
    if (with_ctl) begin
      wait_ctl(4);
      read_expect(ID, ID_VALUE, '1);
      write_reg(CTRL, 32'h1);
      read_expect(CTRL, 32'h1, 32'h3);
      write_reg(CTRL, 32'h3);
      checks++;
      if (core_rst_n) fail("ctl-side accesses were not served while the core was in reset");
      ctl_read(PAGE_ERRORS, data, resp);
      checks++;
      if (resp !== OKAY || data > 32'd1) fail($sformatf("PAGE_ERRORS read across a core reset gave %h with %b", data, resp));
    end else begin
      wait (!core_rst_n);
      wait (core_rst_n);
      wait_ctl(1);
    end
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(HAS_INFO, 32'h0, '1);
    read_expect(STATUS, 32'h0, 32'h0F04);
    read_expect(GF_STATUS, 32'h0, '1);
    drain("core reset", 1.0e6);
    settle();
    check_page_errors();
    expect_quiet_status();
  endtask

  task automatic all_reset_case(input real length, input bit stagger);
    real offset [3];
    real hold [3];
    $display("NOTE all resets together, %s, at %s", stagger ? "staggered" : "at once", now());
    for (int i = 0; i < 5; i++) send_packet(pick_packet(6'h3F, 1, 1), 0.0);
    start_gf_run();
    #(real'(random_range(500, 3000)));
    wait_mid_packet();
    for (int i = 0; i < 3; i++) begin
      offset[i] = stagger ? real'(random_range(0, 60000)) / 1000.0 : 0.0;
      hold[i] = stagger ? length + real'(random_range(0, 80000)) / 1000.0 : length;
    end
    send_packet(pick_packet(6'h3F, 1, 1), 0.0);
    fork
      begin
        #(offset[0]);
        pulse_resets(1, 0, 0, hold[0]);
      end
      begin
        #(offset[1]);
        pulse_resets(0, 1, 0, hold[1]);
      end
      begin
        #(offset[2]);
        assert_resets(0, 0, 1);
        #(hold[2]);
        release_resets(0, 0, 1);
      end
    join
    after_ctl_reset();
    read_expect(HAS_USED, 32'h0, '1);
    read_expect(PAGE_ERRORS, 32'h0, '1);
    drain("all resets", 1.0e6);
    settle();
    check_page_errors();
    expect_quiet_status();
  endtask

  task automatic random_case();
    int mask;
    real offset [3];
    real hold [3];
    int exact;
    mask = random_range(1, 7);
    exact = random_range(0, 2);
    ready_mode = 1;
    ready_percent = random_range(40, 95);
    gap_percent = random_range(0, 30);
    for (int i = 0; i < 6; i++) send_packet(pick_packet(6'h3F, mask[1], 1), 0.0);
    if (chance(50)) start_gf_run();
    #(real'(random_range(1000, 8000)));
    for (int i = 0; i < 3; i++) begin
      offset[i] = real'(random_range(0, 80000)) / 1000.0;
      hold[i] = (i == exact) ? MIN_RESET : MIN_RESET + real'(random_range(0, 150000)) / 1000.0;
    end
    $display("NOTE random reset: core %b ctl %b sym %b at %s", mask[0], mask[1], mask[2], now());
    if (!mask[1]) begin
      background_on = 1;
      fork background_reads(); join_none
    end
    fork
      if (mask[0]) begin
        #(offset[0]);
        pulse_resets(1, 0, 0, hold[0]);
      end
      if (mask[1]) begin
        #(offset[1]);
        pulse_resets(0, 1, 0, hold[1]);
      end
      if (mask[2]) begin
        #(offset[2]);
        assert_resets(0, 0, 1);
        #(hold[2]);
        release_resets(0, 0, 1);
      end
    join
    if (!mask[1]) stop_background();
    else after_ctl_reset();
    ready_mode = 0;
    gap_percent = 0;
    drain("random reset, old traffic", 1.0e6, 100);
    settle();
    for (int i = 0; i < 2; i++) send_packet(pick_packet(6'h3F, 0, 1), 0.0);
    drain("random reset, new traffic", 1.0e6, 100);
    settle();
    check_page_errors();
    expect_quiet_status();
  endtask

  // Sweeps the assertion over two sym_clk periods after the last beat of a packet is taken,
  // in steps of an eighth of a period, while that beat crosses to the core.
  task automatic sweep_case(input bit core, input int step);
    int victim;
    int next;
    int kinds;
    real target;
    int done;
    kinds = chance(50) ? 6'h01 : 6'h20;
    victim = pick_packet(kinds, 0, 1);
    done = tx_done;
    send_packet(victim, 0.0);
    while (tx_done == done) begin
      @(posedge sym_clk);
      #(DRIVE);
    end
    target = last_beat_t + 1.5 + real'(step) * SYM_PERIOD / 8.0;
    if (target > $realtime) #(target - $realtime);
    pulse_resets(core, 0, !core, MIN_RESET);
    next = pick_packet(kinds, 0, 1);
    while (next == victim) next = pick_packet(kinds, 0, 1);
    send_packet(next, 0.0);
    drain("reset sweep", 1.0e6, 40);
  endtask

  // In scan mode the reset pins reach the logic without their synchronizers, so the
  // ready outputs fall as the pins fall instead of two or three edges later. A write is
  // offered first, so that the write readies are high when the pins fall.
  task automatic scan_mode_reset_case();
    int polls;
    $display("NOTE ctl and sym resets in scan mode at %s", now());
    wait_ctl(4);
    scan_mode = 1'b1;
    wait_ctl(2);
    while (write_busy) wait_ctl(1);
    write_busy = 1;
    ctl_awaddr = LEO_RATE0;
    ctl_wdata = RATE_TABLE;
    ctl_wstrb = 4'hF;
    ctl_awvalid = 1'b1;
    ctl_wvalid = 1'b1;
    #(LOOK);
    polls = 0;
    while (ctl_awready !== 1'b1 && polls < 4) begin
      @(posedge ctl_clk);
      #(DRIVE + LOOK);
      polls++;
    end
    checks++;
    if (ctl_arready !== 1'b1 || ctl_awready !== 1'b1 || ctl_wready !== 1'b1 || sym_tready !== 1'b1)
      fail($sformatf("ready outputs low before the scan-mode reset: arready %b awready %b wready %b sym_tready %b",
                     ctl_arready, ctl_awready, ctl_wready, sym_tready));
    #(ctl_period / 2.0 - LOOK);
    assert_resets(0, 1, 1);
    #(LOOK);
    checks++;
    if (ctl_arready !== 1'b0 || ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || sym_tready !== 1'b0)
      fail($sformatf("ready outputs did not fall with the reset pins in scan mode: arready %b awready %b wready %b sym_tready %b",
                     ctl_arready, ctl_awready, ctl_wready, sym_tready));
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    write_busy = 0;
    #(MIN_RESET);
    wait_ctl(1);
    release_resets(0, 1, 0);
    @(posedge sym_clk);
    #(DRIVE);
    release_resets(0, 0, 1);
    wait_ctl(2);
    scan_mode = 1'b0;
    wait_ctl(2);
    after_ctl_reset();
    send_packet(pick_packet(6'h3F, 0, 1), 0.0);
    drain("after the scan-mode reset", 1.0e6);
    check_page_errors();
    expect_quiet_status();
  endtask

  task automatic resets_test();
    int bad;
    watchdog_ns = 6.0e6;
    load_library();
    configure(32'h3);
    gap_percent = 5;

    // KNOWN ERROR COUNT
    bad = cut_packet(pick_packet(6'h38, 0, 0), 10);
    send_packet(bad, 0.0);
    send_packet(pick_packet(6'h3F, 0, 0), 0.0);
    drain("first pages", 1.0e6);
    check_page_errors();

    // EACH RESET ALONE
    ctl_reset_case(MIN_RESET);
    ctl_reset_case(MIN_RESET + real'(random_range(0, 200)));
    sym_reset_case(MIN_RESET);
    sym_reset_case(MIN_RESET + real'(random_range(0, 200)));
    core_reset_case(700.0, 1);
    core_reset_case(MIN_RESET, 0);

    // ALL TOGETHER
    all_reset_case(MIN_RESET, 0);
    all_reset_case(MIN_RESET, 1);

    // FROM RANDOM STATES
    for (int i = 0; i < 3; i++) random_case();

    // ASSERTION PHASE SWEEP
    gap_percent = 0;
    $display("NOTE assertion sweeps of sym_rst_n and core_rst_n from %s", now());
    for (int step = 0; step < 16; step++) sweep_case(0, step);
    for (int step = 0; step < 16; step++) sweep_case(1, step);
    settle();
    check_page_errors();
    expect_quiet_status();

    // SCAN MODE
    scan_mode_reset_case();
  endtask

  `include "ndec_tb_runs.svh"

  // TEST SELECTION
  initial begin : main
    setup();
    errors = 0;
    checks = 0;
    finished = 0;
    checks_on = 0;
    watchdog_ns = 3.0e6;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    sym_rst_n = 1'b0;
    ctl_awaddr = 12'h0;
    ctl_awvalid = 1'b0;
    ctl_wdata = 32'h0;
    ctl_wstrb = 4'h0;
    ctl_wvalid = 1'b0;
    ctl_bready = 1'b0;
    ctl_araddr = 12'h0;
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 10'b0;
    write_busy = 0;
    read_busy = 0;
    response_delay_max = 0;
    ctl_timeout_cycles = 4000;
    irq_enable_shadow = 5'b0;
    irq_enable_live = 5'b0;
    irq_enable_cycle = 0;
    ready_hold = 0;
    ready_mode = 0;
    ready_percent = 100;
    gap_percent = 0;
    sym_grace_ns = 1.0e12;
    expect_page_errors = 0;
    r12_worst = 0;
    r12_count = 0;
    core_serial = 0;
    ctl_serial = 0;
    sym_serial = 0;
    core_assert_t = 0.0;
    ctl_assert_t = 0.0;
    sym_assert_t = 0.0;
    core_release_t = 0.0;
    ctl_release_t = 0.0;
    sym_release_t = 0.0;
    clear_data();
    $display("NOTE test %s, seed %0d, core_clk %0.3f ns, sym_clk phase %0.3f ns", test_name, seed, core_period, sym_phase);
    start_up();
    case (test_name)
      "inav": begin
        page_test("inav", 32'h3, 1);
        near_tie_test();
      end
      "fnav":         page_test("fnav", 32'h3, 1);
      "e6b":          page_test("e6b", 32'h3, 1);
      "leo_r12":      leo_test();
      "leo_r23":      leo_rate_test("leo_r23");
      "leo_r34":      leo_rate_test("leo_r34");
      "registers":    registers_test();
      "malformed":    malformed_test();
      "backpressure": backpressure_test();
      "resets":       resets_test();
      "has":          has_test();
      "workload":     workload_test();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
