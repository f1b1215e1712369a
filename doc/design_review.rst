NDEC design review
==================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each row gives the failing case, its severity, the fix that is now in the plan, and the test or run that covers it. A second reading of the plan added rows 14 to 16, and a reading of the redesigned clock tree, with a trial build on the placed design, added rows 17 to 24. A reading of the fourth tree design (cloned gates and express lines) before its first build added rows 25 to 27. A reading of the SRAM pin wires and their budget added rows 28 to 35. It was made after the wires' first trial on route-7 (runs/wires-1.rst), while the first build with them ran, not before it. Covers that come with a later stage say so. Rows 42 to 44 are faults of the RTL at the control port and in how the core reads the configuration registers.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A layer of degree 8 followed by one of degree 6 with no shared column: the second layer writes from cycle 20 while the first still writes up to 21, so port 0 of every APP and CHK macro gets two writes in one cycle.
     - high
     - The next layer starts at least ``2*d_prev - d`` cycles after the previous one, and the lanes keep two sets of min state.
     - Assertion of one write a cycle on each port 0 in the LDPC RTL, active in every bench run; runs leo_r12, leo_r23, leo_r34.
   * - 2
     - Layer L (d = 7) reads column 5 first and writes it in cycle 13, and layer L+1 reads column 5 in cycle 13 as well. Port 1 returns the old LLR and the update of L is lost.
     - high
     - A shared column is read only in a cycle after the write of it has been issued.
     - Assertion that no address is read in the cycle in which it is written; the model and bench compare decoded words for every rate.
   * - 3
     - A beat was taken as an interleaver column, but the interleaver sends rows. Column-based addressing scrambles every Galileo page, and rows of 61 and 123 symbols straddle beats.
     - high
     - A beat is eight consecutive received symbols. DEINT is written by received index, and decoder symbol ``8c + r`` is read from received index ``N*r + c``.
     - Runs inav, fnav and e6b with model-generated pages.
   * - 4
     - An E6-B page's CRC is known only after bit 486, but the header that carries it goes first.
     - medium
     - Each source builds its whole message in its own buffer and asks the arbiter only when it is complete.
     - Runs backpressure and workload, with Viterbi and LDPC messages finishing together.
   * - 5
     - In the first cycle of a step ACS 0 and 1 write new states 0 and 1, and in the second cycle ACS 0 needs the old states 0 and 1 for new state 32.
     - medium
     - First-cycle results are held in a 32 x 9-bit register and all 64 metrics load together at the end of the second cycle.
     - Runs inav, fnav and e6b against the model.
   * - 6
     - ``sym_rst_n`` pulses with write pointer 9 and read pointer 4, and the reader delivers stale words. With ``core_rst_n`` alone the reader re-delivers old words and ``sym_tready`` stays high.
     - high
     - Either reset clears both FIFO halves, ``sym_tready`` stays low until both are out of reset, and the deinterleaver drops the open page.
     - Run resets: each reset alone in mid-packet, and an access in the first cycle after release.
   * - 7
     - ``core_rst_n`` is held low alone for 1 us while firmware frees a slot. The write completes with OKAY and is lost.
     - medium
     - ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` stay low for core-side addresses until the core has left reset.
     - Run resets, with register accesses during a core reset.
   * - 8
     - A pop request held for one ``ctl_clk`` cycle is seen on two ``core_clk`` edges and pops two entries. A one-cycle core event falls between ctl edges and raises no interrupt.
     - high
     - A phase signal from a ctl toggle register lets a request act only in the core cycle that ends on a ctl edge. Core events stay sticky until the ctl side takes them.
     - Run has (every HAS_INFO read checked against the expected entries) and run registers (every event raises its interrupt bit once).
   * - 9
     - A layer of d = 7 whose column 5 waits 3 cycles: column 0's write lands at d + 9, over the limit of d + 7.
     - medium
     - A layer never stalls once its first read is issued. All waiting happens before the first read.
     - Assertion of the read-to-write distance in the LDPC RTL, active in every bench run.
   * - 10
     - lpflow_inputisolatch_1 has a latch group but matches neither dlx* nor dlr*, so a name-based exclusion lets it through.
     - medium
     - Latches are excluded by the latch group in the Liberty.
     - The excluded-cell check on every netlist, seen to fail on a planted netlist with that cell.
   * - 11
     - A centre-fed H-tree from a west pin is about 3.5 mm to the tips before the local tree, so flops see 4.9 to 6.3 ns against the limit of 3.5 ns.
     - high
     - A west-to-east spine on the mid-line from a mid-height pin, repeated about every 500 um, with ribs, and a per-level budget at ss.
     - The latency and skew script at every corner on the routed design (clock-tree stage, not yet run).
   * - 12
     - The 10% derate on the SRAM read covers neither 1.60 V nor 100 C. The kit's 100 C typical view of an older 32x256 macro gives 5.9 to 7.8 ns after the falling edge.
     - medium
     - No logic between dout1 and the capture register, optional useful skew within the skew limit, and the read-path slack reported as an estimate with the risk figures.
     - The sign-off timing run, with the read-path slack in the run record (routed stage, not yet run; placement figure in runs/).
   * - 13
     - One APP read address drives four macros in two rows. At ss a dfxtp_4 gives 0.077 ns and a buf_8 0.047 to 0.065 ns at one pin, so about 200 pins fail the 0.04 ns slew limit.
     - medium
     - Each macro gets its own copy of each address and mask net, ending in two clkinv_8, the last placed against the pin before any other driver. The limit is measured 10-90% and the cells 20-80%, so the last inverter must switch in 0.030 ns of its own measure, which the kit's tables allow only with a sharp input and about 1 fF of wire; the 5 um halo keeps it 7 to 9 um from the pin. Three attempts (clkinv_8 alone, a clkinv_4 first stage, a clkinv_8 first stage with the last inverters placed first) reached 0.0394 to 0.0426 ns at placement. A fourth notches the halo before every pin field, so that each last inverter sits across its pin (plan, "SRAM pin drivers"). It leaves 17 pins at 0.0401 to 0.0415 ns once routed, 11 because the router reaches the inverter's output at a finger up to 5.5 um aside and 6 on second-row inverters, so the item stays a listed miss.
     - The sign-off electrical check at every corner; signoff/pending. scripts/check_targets.tcl lets the halo open only before these pins.
   * - 14
     - Three layers of degree 7: L+1 shares only column A with L, and L+2 first reads column G, which is last in L and absent from L+1. L writes G at cycle 19, but L+2 reads it at 16 and later overwrites L's update, while CHK keeps L's new message.
     - high
     - The start condition on outstanding writes applies to every earlier layer, across iteration boundaries. The controller keeps the cycle of the outstanding write of each of the 24 columns.
     - Assertion in the LDPC RTL that no column is read while a write of it is outstanding; the model's schedule, and runs leo_r12, leo_r23 and leo_r34 against it.
   * - 15
     - ``ctl_rst_n`` falls just before the core edge that samples the GF start request. The request drops inside the setup window of several core flops, and the engine can stay busy for good because the core was never reset.
     - high
     - Every reset synchronizer samples its pin on the clock for assertion as well as release, so a reset changes a domain's registers only on a clock edge, and the paths from them into the other domain are timed. Scan mode takes the pins directly.
     - Run resets (ctl reset alone during GF runs and register traffic); sign-off timing of the ctl to core paths (routed stage, not yet run).
   * - 16
     - Firmware starts the GF engine and frees the slots of the message. A page decoded during the 448-cycle run is stored in a freed slot and overwrites words the engine has yet to read, and the mixed row leaves as a normal message.
     - high
     - A ``HAS_FREE`` write during a run is held and takes effect when the run ends.
     - Run has (a free written during a run, with a page stored during the run).
   * - 17
     - The farthest gated LDPC sink, at the east end of the middle band: port and root 0.46 ns, spine 0.69 ns, gate 0.55 ns, its inverter 0.20 ns, two gated-spine nodes 0.86 ns, tap 0.59 ns and two local levels 0.77 ns, so 4.07 to 4.15 ns at ss with placement parasitics.
     - high
     - Each node's tap count and leaf cell are chosen from the table model as the tree with the earliest latest sink, counting the node's own load. The trunk keeps the minimum width at double spacing. The plan's budget states that 3.5 ns does not close with this cell set.
     - scripts/check_clock on the extracted layout at every corner and mode; the miss stands in signoff/pending with its figure.
   * - 18
     - Balancing lines every tap up with the latest one, so the latest tap sets the latency of all, and taps with a wide window overshoot behind their pads (4.287 ns behind a clkbuf_2 in the trial).
     - high
     - The latest sink of each tap, not its window middle, is lined up, with a target 0.3 ns before the latest sink, and a pad passes its target by at most 0.3 of a step. The west node's own sinks hang on a local node, so they form taps that are balanced one by one.
     - The clock-tree stage's windows before and after balancing; scripts/check_clock.
   * - 19
     - ``ctl_clk`` takes 1.7 ns of its own and is padded to ``core_clk``'s mean, 4.05 ns in the trial, so it misses 3.5 ns whenever ``core_clk``'s mean does.
     - high
     - None beyond row 17. ctl and core paths are timed together, so ``ctl_clk`` follows ``core_clk``'s mean.
     - scripts/check_clock; listed with ``core_clk`` in signoff/pending while it misses.
   * - 20
     - A clkbuf_8 leaf in the Viterbi page buffer drove eight page flops and two flops 994 um away in the north channel, at 0.339 ns of slew at tt, because leaves were grouped by count only.
     - high
     - Leaf groups wider than 250 um (half-perimeter) are halved until they fit.
     - The sign-off clocks check (clock-pin slew at tt) and scripts/check_clock.
   * - 21
     - At tt a clkbuf_8 leaf of 20 sinks passes 150 ps only up to about 200 um of wire, which matches the 766 pins over the limit on route-1.
     - medium
     - Leaves of at most 16 sinks behind a clkinv_8 and 10 behind a clkbuf_8, within 250 um: 0.10 to 0.135 ns from the tables.
     - The sign-off clocks check at tt.
   * - 22
     - DEINT's write clock pin in the south-west corner hangs on a two-sink leaf at x = 545 um that spans 594 um, at 0.178 ns of slew at tt.
     - medium
     - The 250 um leaf span of row 20 splits it.
     - The sign-off clocks check at tt.
   * - 23
     - A balance target 0.3 ns before the latest tap gave 0.35 to 0.47 ns of skew with placement parasitics, and route-1's skew grew from 0.32 to 0.49 ns once extracted, close to the 0.6 ns limit.
     - medium
     - Wide taps are split (the west node's local node) and pads pass their target by at most 0.3 of a step; the tree builds with 0.42 ns of skew with placement parasitics.
     - scripts/check_clock at every corner; sign-off hold slack at ff and scripts/check_hold_share.
   * - 24
     - If no leaf cell gives a node's sinks the upright clock, the tap builder built nothing and left the sinks on the port's net without a message.
     - low
     - The clock-tree stage stops with an error naming the node.
     - The clock-tree stage's log in each run.
   * - 25
     - The farthest core_clk sinks are ungated, not gated: CHK0's clk1 (3,117 um from the pin), HAS's clk1 (3,088 um) and the CHK0 and CHK2 read registers (about 2,990 um), against 2,818 um for the farthest LDPC register. A band region of 482 sinks around them on an express line comes to 3.42 ns, as late as the LDPC budget, with 1.25 ns below its node where the line order assumed 1.1 ns. Regions of 653 and 704 sinks allowed by the rule of 800 within 1,000 um come to 3.65 and 3.69 ns, and 800 sinks do not fit eight taps of six leaves of 16.
     - high
     - Band regions hold at most 480 sinks within 800 um, the line order counts 1.3 ns below an ungated region node, and the plan budgets the north-east band beside the LDPC path.
     - The clock-tree stage's region and line lines and the latency of the trial builds (runs/cts-4.rst); scripts/check_clock on the tree-stage database.
   * - 26
     - The clones' enable and test-enable nets are not buffered by the clock-tree stage. Joined to the original nets, the LDPC enable net reaches about 60 clones (about 1.4 pF on one sdfrtp_1, whose limit is 0.115 pF), the GF buffer gate's enable about 0.2 pF on a nand3_1, and one scan-enable buffer about 80 loads over 1.6 mm. Setup slack on the gating checks is 5 to 8.5 ns, so timing repair alone would leave these nets as they are.
     - medium
     - The stage's repair session runs repair_design before timing repair, and the gating checks at the clones are reported at ss.
     - The clock-tree stage's electrical report and the gating-check slack in runs/cts-4.rst.
   * - 27
     - A cluster of fewer than 16 registers may join a neighbour of 64 with no bound on the union, which gives a clone 65 to 79 registers and a fifth leaf or a leaf over 16.
     - low
     - A small cluster joins a neighbour only if the union holds at most 64 registers; otherwise it keeps a clone of its own.
     - The clock-tree stage's log (taps and leaves of every clone).
   * - 28
     - Where a drawn net's contact lies 0.36 to 0.62 um aside from the pin's column, the 0.33 um pads of the two met3 vias leave a gap of 5 to 265 nm along the 0.30 um wire between them. That is a met3 spacing error (m3.2) on 35 of the 97 nets, and the router's own check flags the same nets.
     - high
     - runs/wires-2.diff adds a met3 patch as tall as the pads, in the wire's own path, and a check of the gaps between a net's own shapes and its pin. In the trials the detailed route took the unpatched nets apart and routed them again with no violation left. The drawing is not in the flow (row 30).
     - The router's check in runs/wires-2.rst (0 violations); the sign-off DRC once the drawing is in the flow.
   * - 29
     - A second-row inverter drawn with straight met4 carries about 1.3 fF before the router adds anything, 0.39 to 0.67 fF of it coupling to the neighbouring pins' met4 0.38 um away, which leaves almost nothing of the 1.4 fF budget.
     - high
     - Not fixed. A met2 crossing of the first row, chosen by estimated capacitance, made the first-row neighbours worse (runs/wires-2.rst). The second-row pins stay at the budget's edge, as the pending row says.
     - The sign-off electrical check at ss in both modes.
   * - 30
     - The routing stage with the drawn wires had never run when its first full build started.
     - high
     - Its first run (route-8) stopped with DRT-1231 on pins all over the block, because a detailed route with any net already routed takes the incremental path. Drawn after the first detailed route, in the same session (route-9), the wires were all put back as first routed. The drawing was taken out of the flow. It must run in a session of its own, as the trials did.
     - runs/route-8.rst and runs/route-9.rst.
   * - 31
     - The check of the drawn wires only prints a count, and it looks only for missing shapes, so an added branch or stub reads as kept.
     - medium
     - runs/wires-2.diff compares the whole set of shapes both ways and repeats the comparison after the ECO. On the trial it counted one more changed net once a drawn wire was removed, so it fails on a bad input. Not in the flow.
     - runs/wires-1.rst and runs/wires-2.rst.
   * - 32
     - The spacing check of a candidate skips the net's own shapes and pin, so a via pad 0.115 um below its own macro pin (an m4.2 notch) passes it.
     - medium
     - Not in the flow. The router takes such a net apart and routes it again. runs/wires-2.rst adds the check of a net's own gaps.
     - The routing stage's router violations and the sign-off DRC.
   * - 33
     - The ECO's detailed route can take a drawn net apart as a neighbour of a repaired one, and the window-edge release would take every drawn net on an edge if a macro moved by 40 nm (today the nearest edge is 10 nm from a drawn wire's centre line).
     - medium
     - Not in the flow. The final layout's pins are judged by the sign-off electrical check in any case. runs/wires-2.rst adds a count of the drawn wires after the ECO.
     - The sign-off electrical check.
   * - 34
     - The coupling between neighbouring address bits is counted as grounded capacitance, and the sign-off has no crosstalk analysis, so bits switching in opposite directions see a slower edge than the figures show.
     - low
     - Noted in doc/plan.rst, "SRAM pin drivers", as a limit of the figures.
     - None.
   * - 35
     - The 106 met3 pins on the macros' side edges are not drawn.
     - low
     - They carry at most about 1.06 fF and were at most 0.0391 ns on route-7, so the router's own route stands.
     - The sign-off electrical check.
   * - 36
     - The drawing runs at the top level of the ECO's session, and its array ``layer`` clashes with a variable of the window-edge check that follows it, so the stage stops with a Tcl error.
     - high
     - The drawing's arrays are named ``wire_layer`` and ``wire_via``. No other array or proc of the drawing shares a name with the ECO, the clock scripts or the set-up.
     - The ECO stage itself, which stopped on the first run of route-11 and runs through since.
   * - 37
     - A net without a legal candidate keeps its old route, and the drawing of its neighbours does not see that route, so the two can overlap and the router has to part them.
     - low
     - The log names every net left undrawn. All 97 are drawn on route-6 and route-7.
     - The router's violations after the ECO and the sign-off DRC.
   * - 38
     - The nets released for the drawing (27 on route-6 and route-7, among them three dont_touch nets from ``u_first`` to ``u_last`` and one net with 11 antenna diodes) are routed again after the ECO's repairs and are not timed again in the stage.
     - medium
     - None in the stage.
     - The sign-off timing and electrical checks of the final layout.
   * - 39
     - The kept check does not compare the met3 patches, which the path iterator does not return, and a drawn net released at a window edge drops out of the count.
     - low
     - The ECO names each drawn net released at a window edge. With FIXED paths the router keeps every drawn wire.
     - The ECO's log.
   * - 40
     - The met2 crossings of the second row run over the A and Y pins of first-row inverters (52 overlaps on route-7), so each such A pin loses two of about ten met2 columns and its input net is released to the router.
     - low
     - None. The router reconnects every released net.
     - The router's violations, LVS and the sign-off electrical check.
   * - 41
     - The met2 range reaches the edge track for first-row nets too, and ties go by database order, so some first-row neighbours take the edge tracks first and the estimate of ``addr1[6]`` rises from 0.62 to 0.69 fF on four macros.
     - low
     - Not changed. The first row was at most 0.0391 ns in the trial with FIXED paths.
     - The sign-off electrical check.
   * - 42
     - A master presents ``ctl_awvalid`` one cycle before ``ctl_wvalid``, or the data first. The readies are high, so each channel completes its handshake alone, the write is never taken, ``ctl_bvalid`` never rises and the master hangs.
     - high
     - ``ctl_awready`` and ``ctl_wready`` rise only after both valids have been seen high, so the address and data are always taken together.
     - Run registers: writes with AW one and three cycles before W and with W one and three cycles before AW, each taken once with its response.
   * - 43
     - A ctl reset of 100 ns during a GF run with non-zero coefficients clears ``GF_COEFn`` while the engine still reads them. The words before the reset use the old coefficients and those after it zero, and the message leaves as a normal one.
     - high
     - The engine copies ``GF_COEFn`` when it takes the start and computes the whole run from that copy.
     - Run has: ctl resets of the minimum length at eight points of a GF run, whose message must equal the row of the coefficients at the start.
   * - 44
     - ``CTRL.ldpc_early_stop`` is read at the end of every iteration. A codeword decoded with the bit at 0 meets the stop condition from iteration 3 on, and a ctl reset in iteration 6 sets the bit. Decoding stops after iteration 6, where either setting alone gives 3 or 10.
     - medium
     - The decoder takes the bit once per codeword, when its decoding starts. ``LEO_RATEn`` and ``CTRL.has_store`` are also read once for each page.
     - Run leo_r12: ctl resets at five points of two decodes with ``ldpc_early_stop`` at 0, whose messages must report ten iterations.
   * - 45
     - The kit's cell LEF gives the antenna diode's pin a gate area equal to its diffusion, though its layout has no poly. check_antennas counts each diode as a gate, so the repair stops early and a small gate behind one diode reads at about a quarter of its true ratio. Release 1.5's layout has 26 to 31 nets over the limit that neither the flow nor the sign-off reported.
     - high
     - The flow and the sign-off read a run-time copy of the cell LEF without the diode's gate area, and the repair runs against it.
     - check_antennas on the final database with that LEF, the sign-off's routing check that the database's cells are that LEF's, and scripts/check_gds_antennas on the GDS.
