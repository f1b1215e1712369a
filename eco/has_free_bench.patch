diff --git a/model/gen_cases.py b/model/gen_cases.py
index 558c200..c2d467b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -292,6 +292,125 @@ def case_workload():
     return case
 
 
+# HAS_FREE AGAINST STORES
+# Page 0 is stored alone and freed again many times while the bench moves a HAS_FREE
+# of all ones around its store. Pages 1 to 3 then fill slots 0 to 2, a GF run starts,
+# HAS_FREE of all ones is written during it, and page 4 is stored before the run ends.
+# Page 4 then fills every other slot, each time during a run of its own.
+
+HAS_FREE_RUN_TAG = 0x3D
+HAS_FREE_UNIT_TAG = 0x3E
+ALL_SLOTS = 0xFFFFFFFF
+
+
+def case_has_free():
+    case = Case("has_free", 112, title="E6-B pages stored while HAS_FREE writes of all ones reach the core.")
+    for channel in (4, 11, 26, 38, 55):
+        add(case, describe(E6B, channel), case.galileo(E6B, channel, sigma=0.5))
+    packets = [packet_beats for _, _, packet_beats, _ in ndec_model.split_packets(case.beats)]
+    model = case.run_model([])
+    rng = case.rng
+    states = []
+    reads = []
+    notes = []
+
+    # page 0 alone, once for every trial of the bench
+    model.receive(packets[0])
+    reads.append(model.store.info_read())
+    slot = model.pages[0].has_slot
+    notes.append("Page 0 is stored in slot %d of an empty store, and HAS_INFO then reads %08X." % (slot, reads[0]))
+
+    # a free is applied before a store of the same core cycle
+    for title, free_first in (("in the store's cycle or earlier", True), ("one cycle after the store", False)):
+        trial = has.HasStore()
+        if free_first:
+            trial.free(ALL_SLOTS)
+        trial.offer(model.pages[0].has_header, [0] * has.PAGE_WORDS)
+        if not free_first:
+            trial.free(ALL_SLOTS)
+        notes.append("HAS_FREE 0x%08X reaching the core %s leaves HAS_USED 0x%08X." % (ALL_SLOTS, title, trial.used_mask))
+    model.store.free(ALL_SLOTS)
+
+    # pages 1 to 3, then a run with HAS_FREE held while page 4 is stored
+    for index in (1, 2, 3):
+        model.receive(packets[index])
+    states.append(model.store.used_mask)
+    run_coefficients = [rng.randrange(1, 256) if s < 3 else 0 for s in range(has.SLOTS)]
+    run_message = model.gf_run(run_coefficients, HAS_FREE_RUN_TAG)
+    model.store.start_run()
+    held = model.store.free(ALL_SLOTS)
+    model.receive(packets[4])
+    states.append(model.store.used_mask)
+    model.store.end_run()
+    states.append(model.store.used_mask)
+    while model.store.fifo:
+        reads.append(model.store.info_read())
+
+    # page 4 read back through a unit row
+    unit = [0] * has.SLOTS
+    unit[model.pages[4].has_slot] = 1
+    unit_message = model.gf_run(unit, HAS_FREE_UNIT_TAG)
+    _, words = ndec_model.has_payload(model.pages[4].bits)
+    assert unit_message[1:] == words
+    assert held == states[0] and states[2] == 1 << model.pages[4].has_slot
+
+    notes.append("Pages 1 to 3 fill slots 0 to 2 (HAS_USED 0x%08X). A GF run (tag 0x%02X) starts, HAS_FREE 0x%08X is "
+                 "written during it and held for slots 0x%08X, and page 4 is stored in slot %d before the run ends "
+                 "(HAS_USED 0x%08X). After the run HAS_USED is 0x%08X."
+                 % (states[0], HAS_FREE_RUN_TAG, ALL_SLOTS, held, model.pages[4].has_slot, states[1], states[2]))
+    notes.append("A second run (tag 0x%02X) with coefficient 1 for slot %d returns the HAS words of page 4."
+                 % (HAS_FREE_UNIT_TAG, model.pages[4].has_slot))
+
+    # every free slot filled during its own run, then one held free of all slots
+    filled = []
+    while model.store.used_mask != ALL_SLOTS:
+        model.store.start_run()
+        assert model.store.free(ALL_SLOTS & ~model.store.used_mask) == 0
+        model.receive(packets[4])
+        model.store.end_run()
+        filled.append(model.pages[-1].has_slot)
+        states.append(model.store.used_mask)
+        reads.append(model.store.info_read())
+    model.store.start_run()
+    held = model.store.free(ALL_SLOTS)
+    model.store.end_run()
+    states.append(model.store.used_mask)
+    notes.append("Page 4 is then stored %d more times, each time during a GF run in which HAS_FREE is written for every "
+                 "slot that holds no page. It fills slots %s and every one is kept. A last run holds HAS_FREE 0x%08X "
+                 "for slots 0x%08X, and HAS_USED is 0x%08X after it."
+                 % (len(filled), ", ".join(str(slot) for slot in filled), ALL_SLOTS, held, model.store.used_mask))
+    notes.append("HAS_INFO reads: " + ", ".join("%08X" % value for value in reads) + ".")
+    return case, model, [(run_coefficients, HAS_FREE_RUN_TAG), (unit, HAS_FREE_UNIT_TAG)], \
+        [run_message, unit_message], states, reads, notes
+
+
+def write_has_free():
+    case, model, runs, gf_messages, states, reads, notes = case_has_free()
+    prefix = os.path.join(CASES, case.name)
+    page_messages = [words for source, words in model.messages if source != ndec_model.SOURCE_GF]
+    assert all(words == page_messages[4] for words in page_messages[5:])
+    page_messages = page_messages[:5]
+    write_lines(prefix + ".sym", sym_lines(case.beats))
+    write_lines(prefix + ".msg", msg_lines(page_messages))
+    write_lines(prefix + "_gf.msg", msg_lines(gf_messages))
+    gf_lines = []
+    for coefficients, tag in runs:
+        gf_lines += ["%08X" % value for value in has.coefficient_registers(coefficients)]
+        gf_lines.append("%08X" % ((tag << 8) | 1))
+    write_lines(prefix + ".gf", gf_lines + [WORD_END])
+    write_lines(prefix + ".info", ["%08X" % value for value in reads] + [WORD_END])
+    write_lines(prefix + ".state", ["%08X" % value for value in states] + [WORD_END])
+    case.notes += notes
+    write_lines(prefix + ".txt", listing(case, model))
+
+    assert read_sym(prefix + ".sym") == case.beats
+    assert read_msg(prefix + ".msg") == page_messages
+    assert read_msg(prefix + "_gf.msg") == gf_messages
+    for page, bits in zip(model.pages, case.sent):
+        assert page.bits == bits and page.crc_ok
+    return case, model
+
+
 # WRITING AND CHECKING
 
 def write_case(case):
@@ -362,6 +481,9 @@ def main():
         words = sum(len(words) for _, words in model.messages)
         print("%-10s %4d beats  %2d pages  %2d messages  %4d words  page_errors %d"
               % (case.name, len(case.beats), len(model.pages), len(model.messages), words, model.page_errors))
+    case, model = write_has_free()
+    print("%-10s %4d beats  %2d pages  %2d messages  HAS_USED 0x%08X at the end"
+          % (case.name, len(case.beats), len(model.pages), len(model.messages), model.store.used_mask))
     return 0
 
 
diff --git a/model/has.py b/model/has.py
index 53b252c..ab2420c 100644
--- a/model/has.py
+++ b/model/has.py
@@ -37,6 +37,8 @@ class HasStore:
         self.drops = 0
         self.page_events = 0
         self.drop_events = 0
+        self.running = False
+        self.held = 0
 
     @property
     def used_mask(self):
@@ -66,10 +68,30 @@ class HasStore:
         return (1 << 31) | (slot << 24) | header
 
     def free(self, mask):
+        """HAS_FREE as it reaches the core: takes the slots of mask that hold a page now."""
+        taken = mask & self.used_mask
+
+        # A run holds the slots taken here, so a page stored before it ends keeps its slot.
+        if self.running:
+            self.held |= taken
+        else:
+            self.release(taken)
+        return taken
+
+    def release(self, mask):
         for slot in range(SLOTS):
             if (mask >> slot) & 1:
                 self.used[slot] = False
 
+    def start_run(self):
+        self.running = True
+
+    def end_run(self):
+        """The run's message is complete: held frees take effect."""
+        self.running = False
+        self.release(self.held)
+        self.held = 0
+
     def gf_run(self, coefficients):
         """Fourteen result words of one decoding-matrix row (32 coefficients)."""
         result = []
diff --git a/model/selftest.py b/model/selftest.py
index ffa6c1d..fbf4e95 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -86,6 +86,50 @@ class HasStoreTest(unittest.TestCase):
             store.info_read()
         self.assertEqual(store.info_read(), 0)
 
+    def test_free_takes_used_slots_only(self):
+        store = has.HasStore()
+        for n in range(3):
+            store.offer(0x100000 + n, [n] * 14)
+        self.assertEqual(store.free(0xFFFF_FFF6), 0b110)
+        self.assertEqual(store.used_mask, 0b001)
+        self.assertEqual(store.free(0xFFFF_FFFE), 0)
+
+        # store in the free's cycle, then one cycle after it
+        self.assertEqual(store.free(0b010), 0)
+        self.assertEqual(store.offer(0x200000, [0] * 14), 1)
+        self.assertEqual(store.used_mask, 0b011)
+        self.assertEqual(store.free(0b010), 0b010)
+        self.assertEqual(store.used_mask, 0b001)
+        self.assertEqual(len(store.fifo), 4)
+
+    def test_free_held_during_run(self):
+        store = has.HasStore()
+        for n in range(3):
+            store.offer(0x100000 + n, [n] * 14)
+        store.start_run()
+        self.assertEqual(store.free(0xFFFF_FFFF), 0b111)
+        self.assertEqual(store.used_mask, 0b111)
+        words = list(range(200, 214))
+        self.assertEqual(store.offer(0x300000, words), 3)
+        self.assertEqual(store.free(0b1_0000), 0)
+        self.assertEqual(store.used_mask, 0b1111)
+        store.end_run()
+        self.assertEqual(store.used_mask, 0b1000)
+        self.assertEqual(store.held, 0)
+        self.assertEqual([store.info_read() & 0x1FFF_FFFF for _ in range(4)],
+                         [0x100000, 0x1100001, 0x2100002, 0x3300000])
+        coefficients = [0] * 32
+        coefficients[3] = 1
+        self.assertEqual(store.gf_run(coefficients), words)
+
+        # a page stored during the run before the free reaches the core is taken by it
+        store.start_run()
+        self.assertEqual(store.offer(0x400000, [0] * 14), 0)
+        self.assertEqual(store.free(0b0001), 0b0001)
+        self.assertEqual(store.used_mask, 0b1001)
+        store.end_run()
+        self.assertEqual(store.used_mask, 0b1000)
+
 
 class ViterbiTest(unittest.TestCase):
     def test_zero_input_symbols(self):
diff --git a/tb/ndec_tb_runs.svh b/tb/ndec_tb_runs.svh
index 01209e4..8ad5671 100644
--- a/tb/ndec_tb_runs.svh
+++ b/tb/ndec_tb_runs.svh
@@ -119,6 +119,361 @@
     read_expect(IRQ_STATUS, 32'h0, 32'h1F);
   endtask
 
+  // HAS_FREE AGAINST A STORE
+  // A HAS_FREE write accepted at ctl edge e reaches the core in the core cycle that ends
+  // at edge e + 1, and has_page of a store is taken at the first ctl edge after the store's
+  // cycle. The page is kept when the write reaches the core in the store's cycle or
+  // earlier, which from the ports is a write accepted two or more ctl edges before the
+  // edge that takes has_page. Edges below are counted in core_clk edges, ctl edge n being
+  // core edge 2n - 1.
+  localparam int RACE_MIN_TRIALS = 12;
+  localparam int RACE_MAX_TRIALS = 40;
+  localparam int RACE_WATCH      = 3000;
+
+  int          msg_start_cycle [$];
+  logic [31:0] msg_start_header [$];
+  bit          msg_watch = 0;
+
+  int          race_accept [$];   // ctl edge that accepted HAS_FREE
+  int          race_take [$];     // ctl edge that took has_page
+  int          race_message [$];  // core edge at which the page's message showed on msg_tvalid
+  int          race_latency;      // ctl edges from the last beat to the edge that takes has_page
+  int          race_cases [5];    // store 2, 1, 0, -1, -2 core cycles after the strobe's cycle
+  int          race_edge_stores;
+  int          race_other;
+
+  // The core edge of each message's first word, so that a store's cycle can be told
+  // apart from its neighbour where ctl_irq cannot.
+  initial begin : message_starts
+    bit open;
+    setup();
+    open = 0;
+    forever begin
+      @(posedge core_clk);
+      #(DRIVE + 2.0 * LOOK);
+      if (!core_rst_n) begin
+        open = 0;
+      end else begin
+        if (msg_tvalid === 1'b1 && !open) begin
+          if (msg_watch) begin
+            msg_start_cycle.push_back(int'(core_cycle));
+            msg_start_header.push_back(msg_tdata);
+          end
+          open = 1;
+        end
+        if (msg_tvalid === 1'b1 && msg_tready && msg_tlast === 1'b1) open = 0;
+      end
+    end
+  end
+
+  function automatic int ctl_edge_at_or_before(input real t);
+    return int'($floor((t - core_first_t) / ctl_period + 0.001)) + 1;
+  endfunction
+
+  // A page is stored a fixed number D of core cycles after its message starts on msg_tvalid,
+  // so has_page is taken D + 1 core edges after that start when the store's cycle ends
+  // between ctl edges and D + 2 after it when it ends on one. The smaller of the two gaps
+  // gives D once both have been seen. A third value means that the store and the message
+  // are not a fixed time apart, and the trials cannot be sorted.
+  task automatic race_sort(input bit report, output bit sorted);
+    int low;
+    int high;
+    low = 1 << 30;
+    high = -(1 << 30);
+    foreach (race_take[i]) begin
+      int gap;
+      gap = 2 * race_take[i] - 1 - race_message[i];
+      if (gap < low) low = gap;
+      if (gap > high) high = gap;
+    end
+    for (int c = 0; c < 5; c++) race_cases[c] = 0;
+    race_edge_stores = 0;
+    race_other = 0;
+    if (high != low + 1) begin
+      if (report)
+        fail($sformatf("has_page was taken %0d to %0d core edges after the page's message, expected two neighbouring values",
+                       low, high));
+      sorted = 0;
+      return;
+    end
+    foreach (race_take[i]) begin
+      int store;
+      int strobe;
+      store = race_message[i] + low - 1;
+      strobe = 2 * race_accept[i] + 1;
+      if (2 * race_take[i] - 1 - store == 2) race_edge_stores++;
+      if (store - strobe >= -2 && store - strobe <= 2) race_cases[2 - (store - strobe)]++;
+      else race_other++;
+    end
+    sorted = 1;
+  endtask
+
+  task automatic free_race_trial(input int packet, input int shift, input int plan, input logic [31:0] info);
+    int          done;
+    int          beat_edge;
+    int          planned;
+    int          take;
+    int          accept;
+    int          message;
+    int          slot;
+    logic [31:0] header;
+    logic [31:0] used;
+    logic [1:0]  resp;
+    bit          keep;
+    string       when;
+    string       fate;
+
+    wait_ctl(1);
+    done = tx_done;
+    msg_start_cycle.delete();
+    msg_start_header.delete();
+    msg_watch = 1;
+    send_packet(packet, ctl_edge_t + real'(shift) * core_period);
+    while (tx_done == done) wait_core(1);
+    beat_edge = ctl_edge_at_or_before(last_beat_t);
+    planned = race_latency > 0 ? beat_edge + race_latency + plan : -1;
+
+    take = -1;
+    accept = -1;
+    fork
+      begin
+        while (take < 0 && ctl_cycle < beat_edge + RACE_WATCH) begin
+          @(posedge ctl_clk);
+          #(DRIVE + LOOK);
+          if (ctl_irq === 1'b1) take = int'(ctl_cycle);
+        end
+      end
+      begin
+        if (planned < 0) begin
+          wait (take >= 0 || ctl_cycle >= beat_edge + RACE_WATCH);
+        end else begin
+          while (ctl_cycle < planned - 1) @(posedge ctl_clk);
+          #(DRIVE);
+        end
+        ctl_write(HAS_FREE, 32'hFFFF_FFFF, 4'hF, resp);
+        accept = int'(write_accept_cycle);
+        check(resp === OKAY, $sformatf("HAS_FREE answered %b", resp));
+        if (planned >= 0) check(accept == planned, $sformatf("HAS_FREE accepted at ctl edge %0d, planned for %0d", accept, planned));
+      end
+    join
+    check(take >= 0, "has_page never raised ctl_irq for the trial page");
+
+    // OUTCOME
+    slot = int'(info[28:24]);
+    keep = accept <= take - 2;
+    wait_ctl(2);
+    read_reg(HAS_USED, used);
+    when = accept < take ? $sformatf("%0d ctl edges before", take - accept) : $sformatf("%0d ctl edges after", accept - take);
+    if (keep) fate = "reached the core no later than the store, so the page must be kept";
+    else fate = "reached the core after the store, so the page must be freed";
+    check(used === (keep ? 32'h1 << slot : 32'h0),
+          $sformatf("HAS_USED %h with HAS_FREE accepted %s the edge that took has_page: the write %s in slot %0d",
+                    used, when, fate, slot));
+    read_expect(HAS_INFO, info, '1);
+    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
+    write_reg(IRQ_STATUS, 32'h1 << HAS_PAGE);
+    if (used != 32'h0) write_reg(HAS_FREE, 32'hFFFF_FFFF);
+    read_expect(HAS_USED, 32'h0, '1);
+    drain("HAS_FREE trial", 200000.0, 4);
+    expect_irq(1'b0, 3, "after clearing has_page");
+    msg_watch = 0;
+
+    header = word_mem[msg_base[pkt_msg[packet]]][31:0];
+    message = -1;
+    foreach (msg_start_cycle[i]) if (msg_start_header[i] == header && message < 0) message = msg_start_cycle[i];
+    check(msg_start_cycle.size() == 1 && message >= 0,
+          $sformatf("%0d messages started during the trial, expected the page's own with header %h", msg_start_cycle.size(), header));
+    $display("NOTE HAS_FREE trial: accepted at ctl edge %0d, has_page taken at %0d, message at core edge %0d, HAS_USED %h",
+             accept, take, message, used);
+    if (take < 0 || accept < 0 || message < 0) return;
+    race_accept.push_back(accept);
+    race_take.push_back(take);
+    race_message.push_back(message);
+    if (race_latency <= 0) race_latency = take - beat_edge;
+  endtask
+
+  // Every trial stores the same page into an empty store. The first writes HAS_FREE after
+  // has_page to time the store from the last beat. The others plan the write one or two
+  // ctl edges before the expected has_page edge and start the packet zero to three core
+  // cycles after a ctl edge, until each case has been met twice.
+  task automatic free_race_sweep(input int packet, input logic [31:0] info);
+    int  trials;
+    bit  sorted;
+    bit  covered;
+    race_latency = 0;
+    race_accept.delete();
+    race_take.delete();
+    race_message.delete();
+    covered = 0;
+    for (trials = 0; trials < RACE_MAX_TRIALS && !(covered && trials >= RACE_MIN_TRIALS); trials++) begin
+      free_race_trial(packet, (trials / 2) % 4, (trials % 2) ? -2 : -1, info);
+      race_sort(0, sorted);
+      covered = sorted && race_cases[1] >= 2 && race_cases[2] >= 2 && race_cases[3] >= 2;
+    end
+
+    race_sort(1, sorted);
+    $display("NOTE HAS_FREE against a store, %0d trials: store one cycle after the strobe's cycle %0d, in it %0d, one cycle before it %0d; two after %0d, two before %0d, further %0d; stores ending on a ctl edge %0d",
+             trials, race_cases[1], race_cases[2], race_cases[3], race_cases[0], race_cases[4], race_other, race_edge_stores);
+    checks++;
+    if (!sorted || race_cases[1] == 0 || race_cases[2] == 0 || race_cases[3] == 0)
+      fail($sformatf("HAS_FREE trials missed a case: store one cycle after the strobe's cycle %0d times, in it %0d, one cycle before it %0d",
+                     race_cases[1], race_cases[2], race_cases[3]));
+  endtask
+
+  // HELD HAS_FREE AGAINST A STORE
+  // A GF run is started about 100 ctl cycles ahead of the store of a packet already sent,
+  // which the sweep has timed from the last beat, and HAS_FREE is written at once, so the
+  // write is held and reaches the core well before the store, which must come before the
+  // run ends. The next packet, if any, is sent once the store is seen, so that its decode
+  // overlaps the end of this run.
+  localparam int HELD_LEAD = 100;
+
+  task automatic run_across_store(inout int done, input logic [31:0] gf_ctrl, input logic [31:0] mask, input int next);
+    int beat_edge;
+    int start_at;
+    int started;
+    int freed;
+    int take;
+
+    while (tx_done == done) wait_core(1);
+    beat_edge = ctl_edge_at_or_before(last_beat_t);
+    start_at = beat_edge + race_latency - HELD_LEAD;
+    checks++;
+    if (race_latency <= HELD_LEAD || ctl_cycle >= start_at - 1)
+      fail($sformatf("no time to start the run ahead of the store (latency %0d ctl cycles)", race_latency));
+    while (ctl_cycle < start_at - 1) @(posedge ctl_clk);
+    #(DRIVE);
+
+    write_reg(GF_CTRL, gf_ctrl);
+    started = int'(write_accept_cycle);
+    write_reg(HAS_FREE, mask);
+    freed = int'(write_accept_cycle);
+    take = -1;
+    while (take < 0 && ctl_cycle < beat_edge + RACE_WATCH) begin
+      @(posedge ctl_clk);
+      #(DRIVE + LOOK);
+      if (ctl_irq === 1'b1) take = int'(ctl_cycle);
+    end
+    checks++;
+    if (take < 0 || freed > take - 3)
+      fail($sformatf("run started at ctl edge %0d, HAS_FREE %h accepted at %0d and has_page taken at %0d: the write must reach the core first",
+                     started, mask, freed, take));
+    done = tx_done;
+    if (next >= 0) send_packet(next, 0.0);
+    read_expect(GF_STATUS, 32'h1, '1);
+    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
+  endtask
+
+  // Pages 1 to 3 fill slots 0 to 2, and page 4 is stored into slot 3 during a run that
+  // holds HAS_FREE of all ones. A second run reads slot 3 back with coefficient 1.
+  task automatic held_free_store(input int first_pkt, input int first_gf, input logic [31:0] state [64]);
+    int gf_before;
+    int done;
+    for (int p = 1; p <= 3; p++) send_packet(first_pkt + p, 0.0);
+    drain("has_free pages", 1.0e6, 20);
+    read_expect(HAS_USED, state[0], '1);
+    read_expect(IRQ_STATUS, 32'h1 << HAS_PAGE, 32'h1F);
+    write_reg(IRQ_STATUS, 32'h1 << HAS_PAGE);
+    expect_irq(1'b0, 3, "after clearing has_page");
+    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), gf_mem[n]);
+
+    gf_before = received[GF];
+    expect_message(first_gf, 1'b0, -1.0);
+    done = tx_done;
+    send_packet(first_pkt + 4, 0.0);
+    run_across_store(done, gf_mem[8], 32'hFFFF_FFFF, -1);
+    read_expect(HAS_USED, state[1], '1);
+    checks++;
+    if (received[GF] != gf_before) fail("the GF message left before the page was stored");
+    wait_gf_idle(100);
+    drain("held HAS_FREE run", 200000.0, 20);
+    read_expect(HAS_USED, state[2], '1);
+    read_expect(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE), 32'h1F);
+    write_reg(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE));
+    for (int i = 1; i <= 4; i++) read_expect(HAS_INFO, info_mem[i], '1);
+    read_expect(HAS_INFO, 32'h0, '1);
+
+    // UNIT ROW
+    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), gf_mem[9 + n]);
+    expect_message(first_gf + 1, 1'b0, -1.0);
+    write_reg(GF_CTRL, gf_mem[17]);
+    wait_gf_idle(100);
+    drain("unit row", 200000.0, 20);
+    read_expect(HAS_USED, state[2], '1);
+    read_expect(IRQ_STATUS, 32'h1 << GF_DONE, 32'h1F);
+    write_reg(IRQ_STATUS, 32'h1 << GF_DONE);
+  endtask
+
+  // Each free slot is filled during a run of its own, in which HAS_FREE is written for
+  // every slot that holds no page, so that a held write that took a slot it should not
+  // shows for every slot. With all slots used, a last run holds HAS_FREE of all ones.
+  task automatic held_free_fill(input int packet, input logic [31:0] state [64], input int fills);
+    logic [31:0] used;
+    int          done;
+    for (int n = 0; n < 8; n++) write_reg(GF_COEF0 + 12'(4 * n), 32'h0);
+    used = state[2];
+    done = tx_done;
+    send_packet(packet, 0.0);
+    for (int n = 0; n <= fills; n++) begin
+      logic [7:0] tag;
+      tag = 8'(8'h80 + n);
+      expect_message(gf_zero_message(tag), 1'b0, -1.0);
+      if (n < fills) begin
+        run_across_store(done, {16'h0, tag, 8'h01}, ~used, n + 1 < fills ? packet : -1);
+      end else begin
+        write_reg(GF_CTRL, {16'h0, tag, 8'h01});
+        write_reg(HAS_FREE, 32'hFFFF_FFFF);
+        read_expect(HAS_USED, used, '1);
+        read_expect(GF_STATUS, 32'h1, '1);
+      end
+      wait_gf_idle(100);
+      read_expect(HAS_USED, state[3 + n], '1);
+      if (n < fills) read_expect(HAS_INFO, info_mem[5 + n], '1);
+      read_expect(IRQ_STATUS, (n < fills ? 32'h1 << HAS_PAGE : 32'h0) | (32'h1 << GF_DONE), 32'h1F);
+      write_reg(IRQ_STATUS, (32'h1 << HAS_PAGE) | (32'h1 << GF_DONE));
+      used = state[3 + n];
+    end
+    drain("held HAS_FREE fill", 200000.0, 20);
+  endtask
+
+  task automatic has_free_test();
+    int          first_pkt;
+    int          packets;
+    int          first_msg;
+    int          messages;
+    int          first_gf;
+    int          gf_messages;
+    int          fills;
+    logic [31:0] state [64];
+
+    for (int i = 0; i < 1024; i++) begin
+      gf_mem[i] = ITEM_END;
+      info_mem[i] = ITEM_END;
+    end
+    for (int i = 0; i < 64; i++) state[i] = ITEM_END;
+    load_case("has_free", 1, first_pkt, packets, first_msg, messages);
+    load_gf_messages("has_free_gf", first_gf, gf_messages);
+    $readmemh("tests/cases/has_free.gf", gf_mem);
+    $readmemh("tests/cases/has_free.info", info_mem);
+    $readmemh("tests/cases/has_free.state", state);
+    fills = 0;
+    while (3 + fills < 63 && state[3 + fills] != 32'h0) fills++;
+    checks++;
+    if (packets != 5 || gf_messages != 2 || gf_mem[18] != ITEM_END || state[4 + fills] != ITEM_END || info_mem[5 + fills] != ITEM_END)
+      fail($sformatf("case has_free: %0d packets, %0d GF runs and %0d fills do not match its files", packets, gf_messages, fills));
+
+    write_reg(IRQ_ENABLE, 32'h1 << HAS_PAGE);
+    ready_mode = 0;
+    gap_percent = 0;
+    free_race_sweep(first_pkt, info_mem[0]);
+    held_free_store(first_pkt, first_gf, state);
+    held_free_fill(first_pkt + 4, state, fills);
+    $display("NOTE held HAS_FREE: %0d stores during runs kept, then every slot freed by one held write", fills + 1);
+    read_expect(HAS_INFO, 32'h0, '1);
+    read_expect(IRQ_STATUS, 32'h0, 32'h1F);
+    expect_quiet_status();
+  endtask
+
   task automatic has_test();
     int          first_gf;
     int          gf_messages;
@@ -225,6 +580,9 @@
     // FULL STORE AND FULL FIFO
     has_full_test();
     expect_quiet_status();
+
+    // HAS_FREE AGAINST STORES
+    has_free_test();
   endtask
 
   // EVENT TIMING
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index df4d6e6..4537331 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,15 +24,18 @@ Files
    * - NAME.msg
      - One output word: 9 digits, ``{3'b000, tlast, data[31:0]}``, messages in the order each source finishes them.
      - FFFFFFFFF
-   * - has_gf.msg
-     - The GF engine messages of the HAS case, as NAME.msg.
+   * - has_gf.msg, has_free_gf.msg
+     - The GF engine messages of the case, as NAME.msg.
      - FFFFFFFFF
-   * - has.gf
+   * - has.gf, has_free.gf
      - For each GF run, nine words: ``GF_COEF0`` to ``GF_COEF7``, then the ``GF_CTRL`` value (tag in bits 15:8, start set).
      - FFFFFFFF
-   * - has.info
+   * - has.info, has_free.info
      - Expected ``HAS_INFO`` reads in FIFO order, valid bit set.
      - FFFFFFFF
+   * - has_free.state
+     - ``HAS_USED`` with slots 0 to 2 filled, after the store during the GF run, and after that run.
+     - FFFFFFFF
    * - NAME.txt
      - Listing of the packets, the expected headers, iterations, CRC results, the LDPC schedule figures and the status counters.
      -
@@ -67,6 +70,9 @@ Cases
    * - has
      - 0x3
      - Eight E6-B pages stored in slots 0 to 7, then two GF runs (has.gf, has_gf.msg, has.info).
+   * - has_free
+     - 0x3
+     - Page 0 is stored many times into an empty store while the bench moves a ``HAS_FREE`` of all ones around its store. Pages 1 to 3 then fill slots 0 to 2, a GF run starts, ``HAS_FREE`` of all ones is written and held, and page 4 is stored into slot 3 during the run and kept. A second run reads slot 3 back with coefficient 1.
    * - malformed
      - 0x3
      - Early TLAST, missing TLAST and a LEO packet on a channel with rate code 3, each followed by a good page. ``PAGE_ERRORS`` ends at 3.
diff --git a/tests/cases/has_free.gf b/tests/cases/has_free.gf
new file mode 100644
index 0000000..7d57f9e
--- /dev/null
+++ b/tests/cases/has_free.gf
@@ -0,0 +1,19 @@
+00601860
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00003D01
+01000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00003E01
+FFFFFFFF
diff --git a/tests/cases/has_free.info b/tests/cases/has_free.info
new file mode 100644
index 0000000..4a16b40
--- /dev/null
+++ b/tests/cases/has_free.info
@@ -0,0 +1,37 @@
+809903CE
+8082073E
+8197FD4E
+82ACA713
+8394FB3E
+8094FB3E
+8194FB3E
+8294FB3E
+8494FB3E
+8594FB3E
+8694FB3E
+8794FB3E
+8894FB3E
+8994FB3E
+8A94FB3E
+8B94FB3E
+8C94FB3E
+8D94FB3E
+8E94FB3E
+8F94FB3E
+9094FB3E
+9194FB3E
+9294FB3E
+9394FB3E
+9494FB3E
+9594FB3E
+9694FB3E
+9794FB3E
+9894FB3E
+9994FB3E
+9A94FB3E
+9B94FB3E
+9C94FB3E
+9D94FB3E
+9E94FB3E
+9F94FB3E
+FFFFFFFF
diff --git a/tests/cases/has_free.msg b/tests/cases/has_free.msg
new file mode 100644
index 0000000..2a820fe
--- /dev/null
+++ b/tests/cases/has_free.msg
@@ -0,0 +1,86 @@
+012800010
+0D57A640F
+038F861B6
+0262551FA
+03379DBD7
+0EAE2D682
+07A921568
+0504329E4
+01E4AAF89
+05793FB81
+0B9EE2187
+073E86A9A
+04EF361DA
+08DC8FE8F
+0533D0085
+08CFCFE21
+1AC000000
+02E800010
+09E66081C
+0FA4A6D31
+004C5AC12
+046EBBD2C
+0BD4A656E
+0F4829825
+05D108C7E
+0F698337D
+05B6B9026
+0EFE5FC33
+06A4F9E2B
+067024D66
+00B351C95
+09DBFF0C1
+010E630C3
+160000000
+06A800010
+0B62E5FF5
+0389F050E
+0F8177C6A
+0D79F1C3B
+0AA9DDF3C
+063B7D4B7
+09F937B6C
+0E11FFD72
+03D076D8E
+002ABEE0D
+0784BE21E
+094B9DBA2
+00A45061E
+06FA42E33
+00255EB91
+1B4000000
+09A800010
+01ADAB29C
+04C581728
+0F97BCD58
+096E89F34
+0730C4E1D
+0E6C4BE93
+07B0AFA30
+002120B73
+011F87014
+01661C589
+07E698027
+0008D6954
+061B28F1B
+000A591D3
+03D85E93A
+1C4000000
+0DE800010
+0833253EC
+0F89E94DD
+0CE1AEE60
+00CEE899B
+00E298ACC
+0F5584137
+09B60CAD1
+024B3E4AD
+0CEC41E58
+0C9EFDDAC
+069AF6400
+06E2DC562
+00B0394B8
+066D53B12
+079392386
+190000000
+FFFFFFFFF
diff --git a/tests/cases/has_free.state b/tests/cases/has_free.state
new file mode 100644
index 0000000..e49f928
--- /dev/null
+++ b/tests/cases/has_free.state
@@ -0,0 +1,36 @@
+00000007
+0000000F
+00000008
+00000009
+0000000B
+0000000F
+0000001F
+0000003F
+0000007F
+000000FF
+000001FF
+000003FF
+000007FF
+00000FFF
+00001FFF
+00003FFF
+00007FFF
+0000FFFF
+0001FFFF
+0003FFFF
+0007FFFF
+000FFFFF
+001FFFFF
+003FFFFF
+007FFFFF
+00FFFFFF
+01FFFFFF
+03FFFFFF
+07FFFFFF
+0FFFFFFF
+1FFFFFFF
+3FFFFFFF
+7FFFFFFF
+FFFFFFFF
+00000000
+FFFFFFFF
diff --git a/tests/cases/has_free.sym b/tests/cases/has_free.sym
new file mode 100644
index 0000000..fbc6f09
--- /dev/null
+++ b/tests/cases/has_free.sym
@@ -0,0 +1,616 @@
+084F2B2746E
+0843A1C3638
+08401016E1A
+084BAEBB9C4
+084CCCCB922
+084C54F7AED
+0846BA7D63E
+0844C81D433
+084D4AE43FC
+0844C7AC9D5
+084CCDC523B
+084CADC4BDE
+084474D3C10
+0842A2C52DA
+084FB1162BF
+08470A2542C
+084A15CB5A1
+084B81DDCDB
+08455303DEA
+0845427C427
+084C4CE612D
+08432736BB4
+084C464F4ED
+0842DBCF5B5
+08429345BEF
+08443CDA1FB
+0842541FA27
+08460D877CA
+0847CC4AA23
+084E2E9CC64
+08453E50FE1
+0844255395A
+0845442B5B9
+0847554743E
+0848EC9C465
+084F45A789B
+084CA8E62D9
+084F39AB444
+084B73CA1CD
+08415C57A7F
+084EE44BC43
+0844D774DAB
+0841DAD654A
+0843B6E6418
+084C6EEB5A9
+08475C7FC60
+084BDB60007
+08431221321
+0847D9C19C4
+08434E2DD70
+084E1CC73EA
+0846CBC4FD1
+0843BBCA6ED
+08416A99BEA
+084E9B43059
+08454DDCB4B
+084C3C3B333
+0849BC334CD
+0845C992027
+084E33A7A0E
+0842B7CE36A
+084BBD26024
+084A128E6DB
+084FC4C5D1F
+0844C0344C4
+08472C35436
+084D4D73E24
+0849CBFAB27
+084511539A3
+084B7BC7F6F
+0844A2CCE13
+0842250E355
+084B2D6622F
+08473A27B1C
+084E14E64B4
+08423B21035
+0841BDC6284
+084BA400972
+084D465CB48
+084C43ABBA5
+084CB4367BD
+08448EB554A
+0843D33A6B9
+0843C22ECCC
+084AF8334A1
+08453155534
+0843DAD4CD3
+0842CB6B423
+084B3C59B84
+084453745AE
+08463085FD3
+0843C55BACB
+08426B40DDD
+0845253FD2C
+0845C44723C
+0844DA245D0
+084B05DA25A
+0843CC4DCE7
+0842EECB40A
+0847597B74D
+084772B3353
+084C31D488E
+084834DA2CC
+08474BC7C42
+0845438EBAB
+0843CF79964
+0843DDD566B
+084272D35E4
+0841D6560D3
+0849DBBC464
+0842CE43D33
+08423C5E46A
+08451383BED
+0843F94CBCD
+0844CD5B64B
+084C4BB3D0E
+084EFC6CDD2
+08473FB19BD
+08445F45345
+08436B825C1
+084CCC6592C
+084AE8B707B
+184721BEA9E
+08B235CD35B
+08B3D5AD653
+08BF52EE544
+08B1D575C5E
+08BCDBC6ABC
+08BB4E21B32
+08B29C8B2A9
+08B0E46D443
+08BC66776AD
+08B5710CD37
+08BC7A4D430
+08B66DBF2BC
+08BA33AB55E
+08BB479AF3C
+08BF0CB4ADA
+08B63277BE3
+08B5476559D
+08BE2D4FB19
+08B2C39DCE5
+08B565C335B
+08BDAD4BCD4
+08BE4B3D77B
+08B3E421667
+08B47966573
+08B1DAA853A
+08BF103345A
+08B3B6FA431
+08B521C4473
+08B165E4DFA
+08B3DD7C54B
+08BEC4A333D
+08BB002AA2F
+08B44CCC3BC
+08B9CC461E4
+08B6E17DA3F
+08B8D64646D
+08B634D62F6
+08BC31E4006
+08BB9A34F2D
+08BEE292ED7
+08B825FC9F2
+08B0C336C22
+08B9DE746F7
+08B6B525565
+08B782ABDCB
+08B5FFC1B1A
+08B1C2AB6C6
+08B0978B449
+08B390D2CC6
+08B516CD656
+08BCB17EF54
+08BFD133E54
+08BDA2B67ED
+08BDD8FCCB1
+08B442A2DDD
+08BB499A3BA
+08B3D4059CC
+08B66A5B6C4
+08BD6DE7F44
+08B0A576CD7
+08B9D40BF24
+08B7BFCDB35
+08B5313CD84
+08B14ACBD2C
+08BB95C6AEB
+08B6A2B3C43
+08B4AA4CDDE
+08BE5B4C6AC
+08BEF434BED
+08B24EBFF73
+08B5E3E1C1D
+08BA25B4563
+08BDB3544ED
+08B6E33646F
+08B9337A4B8
+08BBEBFB74D
+08B751C72D9
+08BEEE53A6D
+08B54CDB047
+08BBB98DFDC
+08BA4A4DC4C
+08BC531A777
+08BA8E61BD7
+08B9B2B4557
+08B6299E6BA
+08B4F4E567A
+08BC839981B
+08B3B4CC255
+08B3CEEF598
+08B4A38E31B
+08B5B325E44
+08BF214D6D5
+08BBDFDC3D6
+08B42FDFC4F
+08B4DDDF50B
+08BD967BEF1
+08BC5A4C274
+08BC2962D5C
+08B60732B38
+08B53B8CC43
+08B5F173F2C
+08BCBB5C27C
+08BCDBEE34D
+08B2CE862D7
+08BF657FCCC
+08BBC32E95E
+08B599E2B66
+08B7DD593C3
+08BC3CD47D6
+08B53CEB1DB
+08BDDABB6A5
+08BDD474E19
+08BE56F9AFE
+08B9A42B25B
+08BD35F183C
+08BC3170924
+08BC309BB3D
+08BA3BA8CDA
+08BDDB3AE8D
+08B9BA5BBBC
+08B66186DE3
+08B0B6CC94C
+18BCDBBB531
+09A2449DE4B
+09AC29F17DC
+09AC2CFFD8B
+09A89CCD599
+09A5AA8C0B4
+09A43CCD345
+09A7ED603BC
+09ABBC63239
+09AC238FD35
+09A1C16D7F2
+09AC4DB4D55
+09A3BDBC07D
+09AB4556A15
+09ACD676E36
+09A73BADCCC
+09A13D72226
+09A43442C95
+09A3ABC3F2A
+09A24C86576
+09A5B7CBBC6
+09A514A5E35
+09AACB24553
+09AAD4A3541
+09AE3355535
+09A31D2FB43
+09ADDAE7A33
+09A5C17ECCF
+09A693DF543
+09AC4DB7B92
+09A3B204A5E
+09ACB3DDC0D
+09A6338B4F1
+09A8DCA5CA3
+09A4B73E32E
+09AE4AC0865
+09A12CC23A3
+09A35B4DC4E
+09AB5251617
+09A72DDAB60
+09A7CE62D25
+09A673B7174
+09A79EA63C1
+09ABF76F305
+09ABAAA29C0
+09ADC4D13EB
+09A685DF526
+09A3B3CECC0
+09A4BF4C487
+09A7E9EA65B
+09AD7C87124
+09ABAB5F79D
+09A3FE5C44E
+09A54B4DD7A
+09AB7337AD7
+09AD33E10B6
+09A9D0B5BD7
+09A45BB3144
+09AC7B5755C
+09A2C767934
+09ACFC93B8D
+09A432CD34E
+09AAB433503
+09AC543BB36
+09AECC5C2F4
+09AF74E4AD8
+09A54B70693
+09A3F0BA982
+09AEAB46309
+09A5DA316DC
+09A36A9720B
+09A86BC5B4B
+09A74425D3B
+09AB6C7043B
+09AC5627447
+09A47EB264D
+09A4DECE7DB
+09AE2DE49D6
+09A246DDD86
+09A8DEE7FBB
+09A97452B79
+09AC2590A0C
+09A4B94E6A3
+09A5753434C
+09ADE5CC7CA
+09A71DE331C
+09AB7BD602F
+09AD5FDD5D5
+09A1FB4D146
+09AEDA7273A
+09A6564D439
+09A5E5D1655
+09A7E6D9BC7
+09ACA337B6D
+09A6B25CCCC
+09A87BE4BDD
+09A255A70DD
+09AB6B354FA
+09A23AADD3D
+09A4A0D7DE3
+09A2C597683
+09A2ACDD474
+09A2DE5BCB6
+09A4C3A51DD
+09A2F65CCD8
+09A798C54B4
+09A27DBDAC3
+09A55E2C04C
+09A9AC98DC1
+09AFDFD2ED3
+09A373B1AE3
+09AC297DEC8
+09A7CC3F806
+09A54B53FA4
+09A94D12C46
+09A224CEB42
+09A5EAD2533
+09ADBCCC339
+09A2535D844
+09A22BDDD62
+09AB543E555
+09A533C5751
+09A1C2B5349
+19A11B47851
+0A6BB957333
+0A6BBD6DB5D
+0A6E1A75634
+0A6BB735DAB
+0A6C53E5EC4
+0A62694042E
+0A692E138B0
+0A6412A2B4D
+0A6AEB8545B
+0A6D88DB4CC
+0A6B15C507E
+0A635E4AFB6
+0A6DE0C7A2B
+0A644B3ADB1
+0A6E6BC1346
+0A654719C4D
+0A67C4ABDCF
+0A60AE49B5C
+0A6BACD847C
+0A6262C4634
+0A6CCF54CFD
+0A6C664D55A
+0A6C54AA04F
+0A68CBC3E2C
+0A6A5288DE8
+0A6BCCEBDE9
+0A6376E5584
+0A6EADCA85C
+0A6256DB3EB
+0A6F7BFDFEF
+0A6207AB43D
+0A6320B1B37
+0A6D5FE4F3C
+0A665D3D93A
+0A6143BDD45
+0A6B6BD1CBE
+0A632AE32B8
+0A64E66EE3C
+0A65AEBE4BB
+0A67C5E5551
+0A6B7345DCB
+0A6B427C712
+0A6A393171A
+0A6BAF320C2
+0A6CD35320D
+0A6A47EED69
+0A6A33D05C3
+0A63EE3B562
+0A63467E5C0
+0A6A45C43DD
+0A682DD0CB0
+0A63DFDECBC
+0A64563B39B
+0A6CAC74D6D
+0A63E3B7B33
+0A664D72D3B
+0A6ACD5ED4D
+0A67B3CE6EB
+0A63CCCF4D2
+0A64640D49C
+0A604F30E36
+0A67EE1FE94
+0A645422BCC
+0A6D606D1CB
+0A64B5159F4
+0A639344FC6
+0A605DC90B3
+0A655E8B7D2
+0A674C50324
+0A6E6D80232
+0A666E174CD
+0A600467419
+0A68D4B6DDA
+0A69B2249D5
+0A66025C23D
+0A61ED7DC32
+0A6E34CDD24
+0A602E52FD2
+0A6054E36CC
+0A6F7234D31
+0A6E5D9C435
+0A65DD0C444
+0A6E53C3CC1
+0A6C3C339AB
+0A6F63EBFE7
+0A654DEB923
+0A67A5B03BF
+0A6F352797D
+0A6CDCDAA5B
+0A6F4356744
+0A69ECC16BD
+0A6B667C3CB
+0A69FDB5D48
+0A69C4CA7F5
+0A6346AE4A5
+0A62474206D
+0A63363F3DE
+0A6F63FD3E5
+0A6C572216F
+0A6E6CCB713
+0A6DF24ECAC
+0A6253847EA
+0A61BB82C33
+0A6ADFD7E89
+0A66BAD7B25
+0A6DC1440A6
+0A6934384ED
+0A6C25C3522
+0A663DA374B
+0A6CC5CA84D
+0A6D4EE3A5E
+0A6764C3694
+0A6D52734BC
+0A62C55BF3C
+0A6C1B3D3E4
+0A634D73F5A
+0A651A52DE0
+0A65EBDE3C5
+0A67EC28C7D
+0A6B5BEC981
+0A64A7BF6B3
+0A68E0E6463
+1A64D1F3C69
+0B71FA3E72B
+0B7A56A504E
+0B7CD52E73A
+0B74443B4CC
+0B703BCF537
+0B72AC4BF83
+0B7D547C7CC
+0B76DE35DAA
+0B7244D60EF
+0B77F6EC67B
+0B772C42892
+0B760B7EB15
+0B7C368E743
+0B73BD7B55E
+0B7D194A30C
+0B7535D516A
+0B7D434262C
+0B731E74B77
+0B7B1C6677C
+0B797C7BC6A
+0B7421A01DF
+0B7ADD40BD4
+0B7B76D4CBC
+0B73D354C59
+0B7CA4C0347
+0B752B3E42A
+0B72165FEAC
+0B7DA1C026B
+0B7BCD9DB0A
+0B7E6ADAD56
+0B73A46505A
+0B7C43CBCF2
+0B7D4EF3CC5
+0B757C4944D
+0B7CFE2A794
+0B7043B637E
+0B7C74947AD
+0B7B7BBD556
+0B7DCBBBDF8
+0B7CB1FD6DD
+0B7685D7429
+0B7DC27DA17
+0B7CC372BFC
+0B736978DD6
+0B7FB1A4359
+0B7F35E2764
+0B7D156C4CC
+0B79675E3EB
+0B74586A2D4
+0B7C3E3F387
+0B74DA5AAC6
+0B70C6D49CA
+0B7167B334D
+0B7A9B7E5AC
+0B7DCDB747F
+0B75BDE3777
+0B7A4FDA1CC
+0B7A55ADE4E
+0B77DA25B6D
+0B704A6E821
+0B7EC744A5B
+0B7464B6B43
+0B7A5C6C74C
+0B7CD454402
+0B711567B32
+0B7E4E63E55
+0B734D5ABEB
+0B75232C573
+0B781C73B83
+0B73E758344
+0B76B2D5642
+0B751DEC276
+0B731B15384
+0B7E1640134
+0B7B52BB5E4
+0B73A2746C4
+0B7224B819D
+0B7C777DCA1
+0B7EDFA2B0D
+0B7942A44AA
+0B7CE3E2CA6
+0B7A1D3645B
+0B76BC343B6
+0B7A6DC444D
+0B7D04A324A
+0B7A4F52C5C
+0B72B4BEBB5
+0B75C54D6BC
+0B7E96ED325
+0B7976DA6F9
+0B72CB735CB
+0B78AE62A64
+0B7D4C45ECC
+0B7BBD74CBF
+0B73A635C43
+0B77F7442C1
+0B74E65B4B7
+0B77C7BDBB3
+0B7D6E1ABB2
+0B77D64BF2C
+0B793392CBD
+0B7069CE14B
+0B74957CC58
+0B78CB33339
+0B7A473844C
+0B7EBE5B4A4
+0B74D25B9CB
+0B7C343182D
+0B7E2AE7E61
+0B7544AE2BA
+0B72DFD3F50
+0B7DE5CDB4C
+0B73DA44345
+0B7DDC56F19
+0B73C1ECCBF
+0B7E47CF46D
+0B7B1CAACCC
+0B720D7C934
+0B7E94B223D
+0B73B0E832F
+0B7304D5343
+0B7694DD3D7
+1B7AD01CFC7
+FFFFFFFFFFF
diff --git a/tests/cases/has_free.txt b/tests/cases/has_free.txt
new file mode 100644
index 0000000..f9b8467
--- /dev/null
+++ b/tests/cases/has_free.txt
@@ -0,0 +1,70 @@
+has_free
+========
+
+E6-B pages stored while HAS_FREE writes of all ones reach the core.
+
+CTRL = 0x3, LEO_RATE0..3 = 0xE4E4E4E4 (channel c has rate code c % 4).
+
+Packets in input order:
+   0  E6-B ch 4, 28 hard errors
+   1  E6-B ch 11, 21 hard errors
+   2  E6-B ch 26, 21 hard errors
+   3  E6-B ch 38, 32 hard errors
+   4  E6-B ch 55, 26 hard errors
+
+Expected messages in the order each source finishes them:
+  Viterbi header 12800010  channel  4  E6-B   crc_ok 1  16 payload words
+  Viterbi header 2E800010  channel 11  E6-B   crc_ok 1  16 payload words
+  Viterbi header 6A800010  channel 26  E6-B   crc_ok 1  16 payload words
+  Viterbi header 9A800010  channel 38  E6-B   crc_ok 1  16 payload words
+  GF      header 02A03D0E  channel  0  E6-B   crc_ok 1  tag 0x3D  14 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  GF      header 02A03E0E  channel  0  E6-B   crc_ok 1  tag 0x3E  14 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+  Viterbi header DE800010  channel 55  E6-B   crc_ok 1  16 payload words
+
+PAGE_ERRORS = 0
+HAS_USED = 0x00000000, HAS_DROPS = 0, page-information FIFO entries = 0
+
+Page 0 is stored in slot 0 of an empty store, and HAS_INFO then reads 809903CE.
+
+HAS_FREE 0xFFFFFFFF reaching the core in the store's cycle or earlier leaves HAS_USED 0x00000001.
+
+HAS_FREE 0xFFFFFFFF reaching the core one cycle after the store leaves HAS_USED 0x00000000.
+
+Pages 1 to 3 fill slots 0 to 2 (HAS_USED 0x00000007). A GF run (tag 0x3D) starts, HAS_FREE 0xFFFFFFFF is written during it and held for slots 0x00000007, and page 4 is stored in slot 3 before the run ends (HAS_USED 0x0000000F). After the run HAS_USED is 0x00000008.
+
+A second run (tag 0x3E) with coefficient 1 for slot 3 returns the HAS words of page 4.
+
+Page 4 is then stored 31 more times, each time during a GF run in which HAS_FREE is written for every slot that holds no page. It fills slots 0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31 and every one is kept. A last run holds HAS_FREE 0xFFFFFFFF for slots 0xFFFFFFFF, and HAS_USED is 0x00000000 after it.
+
+HAS_INFO reads: 809903CE, 8082073E, 8197FD4E, 82ACA713, 8394FB3E, 8094FB3E, 8194FB3E, 8294FB3E, 8494FB3E, 8594FB3E, 8694FB3E, 8794FB3E, 8894FB3E, 8994FB3E, 8A94FB3E, 8B94FB3E, 8C94FB3E, 8D94FB3E, 8E94FB3E, 8F94FB3E, 9094FB3E, 9194FB3E, 9294FB3E, 9394FB3E, 9494FB3E, 9594FB3E, 9694FB3E, 9794FB3E, 9894FB3E, 9994FB3E, 9A94FB3E, 9B94FB3E, 9C94FB3E, 9D94FB3E, 9E94FB3E, 9F94FB3E.
diff --git a/tests/cases/has_free_gf.msg b/tests/cases/has_free_gf.msg
new file mode 100644
index 0000000..7022f90
--- /dev/null
+++ b/tests/cases/has_free_gf.msg
@@ -0,0 +1,31 @@
+002A03D0E
+0AF0698B8
+0B4715BDB
+0E4C65BBD
+0D2877797
+011C1AF29
+01D93B082
+00103385A
+0D0D3D01D
+03DFB7E92
+0FA77F4EA
+0DF3ECAE4
+08C8F4FAF
+038870255
+1CB841F35
+002A03E0E
+094FB3E27
+0A5377386
+0BB98033B
+0A266C38A
+062B33D56
+0104DE6D8
+032B4492C
+0F92B73B1
+00796327B
+0F76B1A6B
+0D9001B8B
+0715882C0
+0E52E19B5
+14EC49E4E
+FFFFFFFFF
