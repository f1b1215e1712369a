NDEC plan
=========

NDEC is the navigation-message decoder of the GNSS receiver SoC. It takes soft symbols from the tracking engine, deinterleaves them, decodes Galileo I/NAV, F/NAV and E6-B pages with a Viterbi decoder and LEO codewords with a layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) engine, and sends decoded words to the position engine. It is built in sky130hd on the approved cell list, at 80 MHz on ``core_clk`` at ss, 1.60 V, 100 C. The ports and registers are specified in the interface document; this document gives the decoding rules, the structure and the physical plan. The Python model in model/ implements the decoding rules bit for bit, and where this text and the model disagree the text is corrected.

The block is one flat level of ten SRAM macros and 66,000 to 69,000 placed cells. The first estimate was about 36,000. Synthesis gives 1.86 times that count, because we keep ABC's mapping with the flow scripts' area script for its larger slack at zero wire. It has about 50% more cells than the speed script's mapping, which also meets the period (runs/synth-1.rst). The scan flops, clock tree and repair buffers come on top. The design is neither padded nor cut to meet the estimate, and the count stays well inside the size limit.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Input stage
     - ``ndec_sym_in``
     - sym_clk, core_clk
     - AXI4-Stream slave, 16-beat asynchronous FIFO with Gray pointers.
   * - Deinterleaver
     - ``ndec_deint``
     - core_clk
     - Two page slots in DEINT, packet checks, reads in decoder order, hands pages to the decoders.
   * - Viterbi decoder
     - ``ndec_vit``
     - core_clk
     - 32 ACS units, sliding-window traceback from SURV, page buffer, CRC.
   * - LDPC decoder
     - ``ndec_ldpc`` with ``ndec_ldpc_ctrl``, ``ndec_ldpc_lane``, ``ndec_ldpc_rotator``
     - core_clk
     - Layered offset min-sum on 16 lanes, APP and CHK memories, early stop, CRC.
   * - CRC
     - ``ndec_crc24q``
     - core_clk
     - CRC-24Q, one in each decoder.
   * - HAS
     - ``ndec_has``, ``ndec_gf_engine``
     - core_clk
     - HAS page store, page-information FIFO, GF(256) row engine.
   * - Output
     - ``ndec_out``
     - core_clk
     - Round-robin arbiter, 16-word FIFO, AXI4-Stream master.
   * - Registers
     - ``ndec_regs``
     - ctl_clk
     - AXI4-Lite slave, configuration, status, interrupt.
   * - Wrappers
     - ``ndec_sram_*``, ``ndec_pin_driver``, ``ndec_clock_gate``, ``ndec_sync``, ``ndec_reset_sync``
     -
     - Kit macros, SRAM pin drivers, sdlclkp clock gates, synchronizers.

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Kit cell
     - Use
   * - DEINT
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - Two page slots of 1,024 symbols, two symbols a word.
   * - APP0 to APP3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 8-bit APP LLRs; one address holds the 16 LLRs of one block column.
   * - CHK0 to CHK2
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 6-bit check messages; one address holds the 16 messages of one nonzero circulant.
   * - SURV
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Survivor decisions, 32 a word, two words a trellis step, 128 steps.
   * - HAS
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 32 HAS pages of 16 words, 14 used.

Every macro runs on ``core_clk``; port 0 writes and port 1 reads. An address and data presented in cycle t are latched at the edge that ends cycle t. A read issued in cycle t returns the word written by a write issued in an earlier cycle, and the old word if the write is issued in the same cycle t. The read data leaves the macro after the falling edge of cycle t+1 and is captured by the wrapper's register at the end of t+1, so the unit sees it in cycle t+2.

Deinterleaving
--------------

DEINT holds slot 0 at addresses 0 to 511 and slot 1 at 512 to 1023. Received symbol n of a page goes to address ``512*slot + n/2``, bits 3:0 for even n and 7:4 for odd n, written two symbols a cycle from the FIFO.

A Galileo block of N columns and 8 rows is written column by column by the transmitter and sent row by row, so the decoder's symbol ``8c + r`` (column c, row r) is received symbol ``N*r + c`` of the block. The deinterleaver reads one symbol a cycle in decoder order and gives the Viterbi decoder a pair (decoder symbols 2t and 2t+1) every two cycles. For I/NAV the even part is received symbols 0 to 239 and the odd part 240 to 479, each a block of 30 columns. LEO symbols are not interleaved: the deinterleaver reads two symbols a cycle in received order, and received symbol n is codeword bit n.

Pages are handed to the decoders in the order in which they were completed. DEINT has one read port, so one page is read at a time, and the next page starts a few cycles after the previous page's last transfer, even when it goes to the other decoder. The slot is free again once its last symbol has been read. The packet checks decide at the end of a packet, so every dropped packet counts once.

Viterbi decoder
---------------

The code is Galileo's K = 7, rate 1/2 code with generators 171 and 133 (octal), the second output inverted. The state after step t holds the last six input bits, the newest in bit 5: ``state' = (b << 5) | (state >> 1)``. With ``R = {b, state[5:0]}`` (b in bit 6), the two coded symbols of the step are ``c1 = parity(R & 7'o171)`` and ``c2 = ~parity(R & 7'o133)``, sent in that order.

Branch cost of a soft symbol s (4-bit signed) against a coded bit c: ``7 - s`` for c = 0 and ``s + 8`` for c = 1, from 0 to 15. The branch metric is the sum for the step's two symbols, 0 to 30. Path metrics are 9-bit and wrap modulo 512; a metric a is smaller than b when ``(a - b) mod 512`` is 256 or more. At the start of each page part, state 0 has metric 0 and every other state 64. New state j (j = k or k + 32) is reached from old states 2k and 2k+1; the candidate from 2k+1 wins only if it is strictly smaller, and the decision bit is 1 when it wins. The largest spread of the metrics is 6 x 30 = 180 plus one branch, below 256, so the modular compare is exact.

Hardware: ACS unit k serves the butterfly of old states 2k and 2k+1. In the first cycle of a step the 32 units form new states 0 to 31 and hold them in a 32 x 9-bit register, in the second they form 32 to 63, and all 64 metrics load together at the end of the second cycle. The path-metric loop is one cycle. The 32 decisions of each cycle are one SURV word: step t, half h is at address ``(2t + h) mod 256``, decision of new state j in bit ``j mod 32``.

Traceback uses windows of W = 40 bits and a depth of D = 40 steps, from a fixed start state 0. In a part of N steps (N includes the 6 tail steps), window k = 0, 1, ... is decoded as follows. Let ``e = 40(k+1) + 39``. If ``e < N - 1`` the traceback starts from state 0 after step e and outputs the bits of steps 40k to 40k + 39. Otherwise it starts from state 0 after step N - 1 and outputs the bits of steps 40k to N - 7, and the part ends. Tracing back from state j after step t reads decision d of j at step t, outputs bit ``j >> 5`` for step t, and moves to state ``((j << 1) & 63) | d`` after step t - 1. Traceback reads one SURV word a cycle.

.. list-table::
   :header-rows: 1

   * - Page
     - Parts
     - Steps N a part
     - Data bits kept
   * - I/NAV
     - 2
     - 120
     - 114 a part, 228 in all
   * - F/NAV
     - 1
     - 244
     - 238
   * - E6-B
     - 1
     - 492
     - 486

Decoded bits are written into a 16-word page buffer by bit index, which also undoes the reversed order of each window. When the page is complete the CRC is formed, the header is written, and the page is offered to the output arbiter and, for E6-B, to the HAS store. The decoder takes the next page when the buffer has been emptied.

LDPC decoder
------------

The LEO codes are the project's own quasi-cyclic codes with 16 x 16 circulants over 24 block columns, 384-bit codewords, and 12, 8 or 6 block rows for rates 1/2, 2/3 and 3/4. The codes are systematic: the information bits are the first 192, 256 or 288 codeword bits. Circulant shift s joins check r (0 to 15) of a block row to bit ``(r + s) mod 16`` of a block column. The base matrices, the order in which each layer reads its columns, and the chosen schedule are listed in the section "LEO codes", which model/ldpc_codes.py generates.

Numbers: a symbol s gives the initial APP ``2s``. APP values are 8-bit and saturate to -127 to 127; check messages R are 6-bit and saturate to -31 to 31. The hard decision of an APP is 1 when it is negative.

Layer processing for each check r of the layer, over its d columns in read order:

1. ``Q = sat(APP - R_old)``, with ``R_old = 0`` in the first iteration.
2. min1 is the smallest ``|Q|``, idx1 the first position where it occurs, min2 the smallest of the others, and the sign parity the XOR of the signs (Q < 0 is negative).
3. For position i, ``m = (i == idx1) ? min2 : min1``, ``mag = min(max(m - 1, 0), 31)``, and R_new has that magnitude and the sign parity XOR the sign of that position's Q.
4. ``APP_new = sat(Q + R_new)``, written back; R_new replaces R_old.

Hardware: 16 lanes, one a check of the current layer. The controller reads a layer's columns on consecutive cycles. The read rotator aligns each column to the lanes (lane r takes element ``(r + s) mod 16``), each lane forms Q, keeps it in a 16-entry FIFO and updates min1, min2, idx1 and the sign parity. After the last column the lanes form R_new and APP_new in the same column order, the write rotator undoes the shift, and APP and CHK are written back. Lanes keep two sets of min state so that one layer's output phase runs while the next layer is read.

Pipeline, in cycles after the layer's first read (column at read position p is read at p): read issue 0, capture 1, rotate 2, Q and min update 3; the last min is ready at d + 2, R_new and APP_new at d + 3, rotate back at d + 4, write issue at d + 5, and the register that carries data to the far side of the macro row drives port 0 at d + 6. So the column at position p is written at ``d + 6 + p``, one cycle inside the limit of d + 7 between an LLR's read and its write-back. CHK is read together with APP, and its new messages are written one cycle earlier than APP. Each Q FIFO entry also keeps the hard decision of the APP value read, for the stop condition.

A layer never stalls once its first read is issued. The first read of a layer waits until all of these hold:

1. The reads of the previous layer are done.
2. Its writes cannot overlap the previous layer's: it starts at least ``2*d_prev - d`` cycles after the previous layer's first read.
3. For every column that it reads at position p, any write of that column still outstanding from an earlier layer (of this or the previous iteration) is issued in a cycle before ``start + p``.
4. For the first layer of an iteration, the last write of the previous iteration has been issued, so that the stop decision is known.

Condition 3 covers every earlier layer, not only the previous one, and the controller keeps the cycle of the outstanding write of each of the 24 columns to apply it.

Stop condition: an iteration ends decoding if, for every layer, the parity of the hard decisions of the APP values read for each check is 0, and no APP written in the iteration has a hard decision different from the value read for it in the same layer. With ``CTRL.ldpc_early_stop`` at 0 all 10 iterations run; the header's converged bit still reports whether the condition held in the tenth.

A codeword is handled in three phases. Load: 192 DEINT reads of two symbols, eight for each block column, and one APP write a column. Decode: iterations as above, at most 10. Output: the information columns are read from APP, their hard decisions packed into the output buffer, the CRC is formed over the information bits, the header is written, and the message is offered to the arbiter. The decoder loads the next codeword while the previous message waits for the arbiter.

Cycle budget, rate 1/2 with all ten iterations: 80 nonzero circulants give 80 reads an iteration, the waits of the chosen schedule are listed under "LEO codes", the load takes 192 cycles and the output about 30. The throughput figure counts from the first DEINT read of the codeword to the acceptance of its message's last word, and must be at most 2,000 cycles. The testbench measures from the acceptance of the packet's last beat, which comes before the first DEINT read. In its workload each LEO codeword is therefore sent only when the previous codeword's message has left, so that the count does not include time queued behind the previous decode and stays an upper bound of the defined figure. Galileo pages keep flowing meanwhile and may hold the DEINT read port, which the count also includes.

LEO codes
---------

Generated by model/ldpc_codes.py; the tables are written by that script.

.. include:: ldpc_codes.inc

HAS and CRC
-----------

CRC-24Q uses the polynomial 0x1864CFB, an initial value of 0, no reflection and no final XOR, over bits in transmitted order. A page's CRC is good when the CRC of its covered bits followed by its 24 CRC bits is 0.

.. list-table::
   :header-rows: 1

   * - Page
     - Covered bits
     - CRC bits
   * - I/NAV
     - even part bits 0 to 113, odd part bits 0 to 81 (196 bits)
     - odd part bits 82 to 105
   * - F/NAV
     - bits 0 to 213
     - 214 to 237
   * - E6-B
     - bits 0 to 461
     - 462 to 485
   * - LEO
     - information bits 0 to k - 25
     - k - 24 to k - 1

An E6-B page's bits 0 to 13 are reserved, bits 14 to 461 are the 448-bit HAS page, and bits 14 to 37 its header. The HAS store and GF engine are specified in the interface document. GF(256) uses the polynomial 0x11D. The engine has four multipliers, one for each byte of a word, and reads the 32 slots for each of the 14 words. It copies the 32 coefficients into its own registers when it takes a start and computes the run from that copy, because a ctl reset clears ``GF_COEFn`` on the ctl side.

Clock domains and crossings
---------------------------

``ctl_clk`` comes from the same root as ``core_clk`` and its edges coincide with every second ``core_clk`` edge, so paths between them are timed as ordinary synchronous paths of 12.5 ns. The core keeps a phase signal from a register that toggles on every ``ctl_clk`` edge: a core register samples it, and the two are equal in the core cycle that ends on a ctl edge. A strobe from the ctl side acts only in that cycle, so it acts once. An event from the core is held in a sticky register until the end of that cycle, when the ctl side takes it, so a one-cycle event is never lost.

``sym_clk`` is asynchronous. Only the FIFO's Gray pointers and the resets cross it, through two-flop synchronizers. The FIFO words are read in the core domain only after the synchronized write pointer shows them written, so they are a qualified crossing.

Resets
------

Each of the three reset pins goes through ``ndec_reset_sync`` in its own domain, and ``sym_rst_n`` and ``core_rst_n`` also through one in the other domain of the FIFO. The synchronizers sample the pin on the clock, so a reset both starts and ends on a clock edge of the domain it clears. Asserting ``ctl_rst_n`` or ``core_rst_n`` alone therefore changes the registers of one domain on an edge that the other domain shares, and the paths from those registers into the other domain are timed like any other. In scan mode the pins drive the resets directly. The minimum assertion of 100 ns and what each reset clears are given in the interface document.

Clock gating and test
---------------------

Each decoder and the GF engine clock their datapath registers through an ``ndec_clock_gate`` (sdlclkp) that is enabled while the unit has work, with ``scan_en`` as its test enable. Full scan uses sdfxtp and sdfrtp: eight chains on ``core_clk``, one on ``ctl_clk`` and one on ``sym_clk``, stitched by placement. Chains never cross a clock domain, because no lockup latch is available, and no chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low until stitching.

Floorplan
---------

The die is 1.6:1, sized once at RTL freeze so that the synthesized cells and the macros fill 46% of the core. The macros take 2.01 mm2 (eight 479.78 x 397.5 um macros, DEINT and HAS). The synthesis of the frozen RTL before register arrays were kept as words gave 0.489 mm2 of cells (runs/synth-1.rst), so the core area is (0.489 + 2.0135) / 0.46 = 5.440 mm2 and its height the square root of that over 1.6, rounded to rows. That gives a core of 2950.44 x 1844.16 um (6414 sites by 678 rows) and, with the 10 um margin rounded to sites and rows, a die of 2970.68 x 1865.92 um (5.543 mm2). These numbers are fixed in the flow settings, so a later synthesis change moves neither the outline nor the macros and pins. The synthesis that keeps register arrays as words and every flop apart has 0.4845 mm2 of cells, which fills 45.91% of that core. With the pin drivers that the floorplan adds it is 45.97%, the starting utilization that scripts/check_floorplan.tcl reports against the fixed outline.

- North row, 50 um from the north core edge, orientation FS so that dout1 and clk1 face south: SURV, APP0, APP1, CHK0, 60 um apart.
- South row, 50 um from the south core edge, orientation N so that dout1 and clk1 face north: CHK1, APP2, APP3, CHK2, under the north row.
- The 50 um outer channels hold the clkinv_8 drivers of the address and mask pins on the macros' outer edges and the write-side registers. Rows flush with the core edge were tried and left rows under 14 um, which get no taps, and no room for those drivers.
- DEINT in the south-west corner, orientation N.
- HAS at the east end of the middle band, on the mid-line.
- The LDPC lanes and rotators sit in the middle band between the rows. The Viterbi decoder sits west of the lanes under SURV. CRC, GF engine and output sit around HAS, with the ``msg_`` output registers near the east edge. The input FIFO and register file sit near their pins at the west edge.

Only orientations N, FS, FN and S are used, because the macros' supply pins are vertical met4 stripes. Clock, reset, symbol, control and test pins are on the west edge and the message output on the east edge. Signals route on met1 to met4; met5 carries power only.

SRAM pin drivers
----------------

Every addr0, addr1 and wmask0 pin of the ten macros (203 pins) has its own driver, a clkinv_8 (``u_first``) and a clkinv_8 (``u_last``) in ``ndec_pin_driver``, behind a buf_6 that hides the long net from the source register. The macros' Liberty limits the slew at these pins to 0.04 ns, measured 10-90%, and the cell tables measure 20-80%, so ``u_last`` must switch in 0.030 ns.

.. list-table:: Wire budget of one pin at ss (runs/wires-1_budget.py)
   :header-rows: 1

   * - Edge into ``u_first``
     - ``u_first``'s edge into ``u_last`` (rise / fall)
     - Wire beside the pin's 6.89 fF
   * - 0.05 ns
     - 0.051 / 0.053 ns
     - 0.97 fF
   * - 0.08 ns
     - 0.052 / 0.054 ns
     - 0.94 fF
   * - 0.12 ns
     - 0.059 / 0.060 ns
     - 0.67 fF

On route-7 the buffers gave ``u_first`` 0.062 ns on average and 0.105 ns at most, and ``u_first`` gave ``u_last`` 0.050 to 0.053 ns. The table takes the wire as one lumped load. The extracted layout allows more, because the wire's resistance shields part of it from the driver: across route-7's 203 pins the slew is about 0.0371 ns plus 0.0021 ns for each fF of extracted wire, which reaches the limit at about 1.4 fF. Fitted to the same nets, met2 and met3 add about 0.15 fF a um and met4 0.25 fF a um, most of it coupling to the met4 of the neighbouring pins 0.38 um away. The figures count that coupling as grounded, and the sign-off has no crosstalk analysis, so neighbouring bits that switch in opposite directions see a somewhat slower edge.

The 5 um hard halo kept every cell, and so ``u_last``, 6 to 13 um from its pin. On route-4 the met4 pins on the top and bottom edges carried 1.3 to 3.2 fF of extracted wire and 82 of the 97 missed the limit, while the 106 met3 pins on the side edges, reached on met3 over about 6 um, carried 0.7 to 2.0 fF and 4 missed.

Since release 1.2 the floorplan cuts the halo back in front of the pins. This was first built and routed as a trial (runs/notch-1.rst, with its flow changes in runs/notch-1.diff against 88a22f0), and the flow now does the same:

- A notch opens the whole halo depth in front of each pin field, from 8.5 um before its first pin to 8.5 um past its last along a top or bottom edge, and 3 um either side of each pin on a side edge. The 203 pins give 112 notches.
- The rows are first cut at the macro outline less 0.24 um, half the width of the met1 rail, so that the power grid lays its rails along them. They are then cut back to the halo pieces, so that the notches keep their rows and rails, and the rest of the halo has neither rows nor cells.
- Each ``u_last`` is placed in the row nearest the edge with its outline across its pin, the fields taken from the left so that a tight field packs into as few rows as it needs. The four addr1 pins of a 32x256 macro lie within 2.7 um, so two of their inverters take the second row. ``u_first`` and the buffer go to the nearest free spots after all the last inverters are placed.

The row grid decides how close the first row comes: 0.62 um below the south-row macros, 1.36 um above the north-row macros, and 2.68 um below DEINT, whose edge lies 0.04 um under a row's top so that that row is cut. At the floorplan, each ``u_last`` outline lies at most 4.61 um from the centre of its pin, 1.59 um on average. Once routed (runs/notch-1.rst), the 203 nets carry 0.09 to 2.25 fF of wire, 0.65 fF on average, against 0.67 to 3.17 fF on route-4, and 17 pins stay over the limit at up to 0.0415 ns. In the flow (route-6 and route-7), 14 pins stay over at up to 0.0415 ns, against 86 at 0.0435 ns on route-4. The router reaches the Y pin of ``u_last`` at one of three fingers, 0.23, 0.69 or 5.29 um from the cell's left edge. On 11 of the 17 it takes a finger 3.8 to 5.5 um aside from the macro pin and runs that far on met3 along the cell. The other six are second-row inverters of the addr1 fields, with 4.4 to 5.5 um of met4 up to their pins. Stacks drawn with the wire encoder in the ECO (runs/stacks-1.rst) left 2 pins over on notch-1's layout, both on second-row inverters, but their met3 pieces broke the router's spacing rules.

A fifth attempt, built in route-9 from 8b72dbe (its flow change is kept in runs/route-9.diff), drew the 97 met4 pin nets on the macros' top and bottom edges in the routing stage (flow/sram_wires.tcl there), in the router's own form: a contact on the Y li1 at the met2 track nearest the pin's column, met2 to a met3 track within 1.4 um, met3 to the pin's column, lengthened to the layer's minimum area where it is short, and met4 straight into the pin. Widths, spacings, areas, tracks and via pads came from the technology, and a wire was drawn only where it kept its spacing to the power grid, the macros' pins and obstructions and the wires drawn before it. Drawn before global routing, the wires stopped the detailed router (runs/route-8.rst), so 8b72dbe drew them after the stage's first detailed route, released the 27 to 32 nets in their way and any net that met its own pin on a router window edge, and routed those again. On route-7's layout the drawn nets carried 0.78 fF on average in the first row and 1.27 fF in the second (runs/wires-1.rst), so a first-row inverter has margin and a second-row one sits at the budget's edge.

The wires added metal only, on the kit's via definitions and the routing tracks, outside every macro outline except for the met4 that enters a pin, as the router's own wires do, so the router's check and the sign-off DRC judge them like any routed net. The met2 crossings pass over first-row inverters, whose own metal stops at met1. No cell, well or tap was added.

In the routing stage this attempt did not take. The second detailed route, in the same session as the first, put all 97 nets back exactly as the first had routed them (route-9: 0 of 97 kept, every one identical to route-6's), and route-9's pins came out as route-7's within 0.01 ps, 14 over at up to 0.0415 ns. In a session of their own, on route-7's routed database, the router kept 60 or 61 of the wires and left 3 pins over, and 1 with the patches of runs/wires-2.diff, at up to 0.0402 ns (runs/wires-1.rst, runs/wires-2.rst).

Since release 1.3 the ECO stage draws the wires, in its own session, after the clock ECO and the repairs and before its detailed route (flow/sram_wires.tcl, runs/wires-3.rst):

- The paths are FIXED, so that the router keeps every drawn wire and routes the other nets around them. Drawn as ROUTED, 35 to 37 of the 97 were taken apart and routed again.
- The first row is drawn first, so that it keeps the contacts under its pins.
- A second-row inverter may run met2 from its contact across the first row to the last met3 track before the macro's edge, where a short piece of met4 enters the pin. This couples less than 3 to 5 um of met4 beside the neighbouring pins. With the second row drawn first, such crossings had taken the first row's contacts and left 7 pins over.

In route-11 the router kept all 97 wires and every pin passed: the first row carries 0.71 fF on average and the second 1.16 fF, and the worst pin is ``u_ldpc/u_chk1/u_macro/addr1[7]`` at 0.03986 ns with 1.43 fF (runs/route-11.rst). That inverter's only Y finger near its pin lies on the met2 column of the first-row contact of ``addr1[6]``, so it cannot cross and reaches its pin over 3.4 um of met4. Its margin of 0.14 ps is the thinnest of the block's electrical figures.

The sign-off DRC treats the macros as black boxes, so it cannot check a cell this close to one. The distance is legal for these reasons:

- Every layer of a cell stays outside the macro outline. The cells' nwell and implants reach 0.19 um past their row and the met1 rails 0.24 um, and the rows keep 0.24 um from the macro.
- Inside the outline, the kit's GDS of the three macros holds only met3 and met4 within 8 um of any edge (the vccd1 and vssd1 rings from 1.36 um inwards, via3 from 1.45 um, and the pins at the edge). Their nearest shapes of the other layers are given below, as scripts/macro_edge.py measures them. The widest spacing between a cell's layers and these is nwell to nwell at 1.27 um (nwell.2a), against at least 8.16 um.
- The router keeps its wires from the macro's met1 and met2 obstruction, which starts 0.62 um inside the outline, and from its rings and pins on met3 and met4, which the LEF gives as pin shapes.
- Latch-up (LU.2, LU.3) needs every diffusion within 15 um of a tap. A notch along a top or bottom edge is a row piece of its own and gets a tap at its start and others at most 28 um apart, so that no point lies more than 14 um from a tap in its row. A side notch extends a row, which gets a tap within 14 um of its end if it has none. The floorplan adds 225 taps for the notches.

.. list-table:: Nearest shape to any macro edge
   :header-rows: 1

   * - Layer
     - 32x256
     - 8x1024
     - 32x512
   * - nwell
     - 8.16 um
     - 8.31 um
     - 8.20 um
   * - tap
     - 8.38 um
     - 8.61 um
     - 8.42 um
   * - diff
     - 12.21 um
     - 12.71 um
     - 12.49 um
   * - poly
     - 12.08 um
     - 12.58 um
     - 12.36 um
   * - li1
     - 8.42 um
     - 8.64 um
     - 8.46 um
   * - met1, met2
     - 8.02 um
     - 8.17 um
     - 8.06 um
   * - via3
     - 1.45 um
     - 1.45 um
     - 1.45 um
   * - met3, met4
     - 0 (pins)
     - 0 (pins)
     - 0 (pins)

scripts/check_targets.tcl holds the halo to this: it may open only in notches before address and mask pins, with no point of a notch more than 10 um from such a pin.

Clocks
------

The latency from each clock pin to any flop or macro clock pin is at most 3.5 ns at every corner, with skew within 0.6 ns and a clock-pin slew of at most 150 ps at tt. clkbuf_8 is the largest clock cell allowed, and the port's own driver is a buf_2. The trees are built by script (flow/cts.tcl), because the stock tree builder stacks three to five clkbuf_8 levels below a gate.

Latency is measured from the clock pin, as the late arrival of the rising edge at a flop or macro clock pin less its late arrival at the pin, where the edge has the slew that the SDC's sky130_fd_sc_hd__buf_2 driver gives it and the sign-off's 5% derates apply. The driver's own delay into the pin (0.26 ns at ss on route-4) lies outside the block and is not counted. scripts/check_clock and the Liberty model's insertion delays use this definition, the model without the derate.

We budget from the kit's ss tables. A clkinv_8 takes 0.10 ns plus 1.15 ns for each pF it drives, its transition is about 1.7 ns per pF, and its input is 20.4 fF. A clkbuf_8 takes 0.29 ns plus 1.8 ns a pF, with a 3.9 fF input, so it is slower than an inverter at every load and serves only where a leaf must not invert. Each 0.1 ns of input transition above 0.05 ns adds about 0.045 ns. Placement-time wire is 0.215 fF/um (met3). A stage of 540 um of trunk with three or four inverter inputs therefore costs 0.40 to 0.45 ns, about 0.75 ns a mm, and a stage twice as long saves only about 0.2 ns a mm, because the wire's share of the load grows with it. The sdlclkp_4 gate costs 0.5 ns and the clkinv_8 behind it another 0.35 ns. This is why the route-1 tree ran ten to eleven stages of 0.35 to 0.45 ns from the pin to its farthest sinks.

Releases 1.0 and 1.1 built the spine design below. Since release 1.2 the flow builds the fourth design, with a clock gate at every register cluster, described in its own subsection. Balance on the routed layout, ``ctl_clk`` and ``sym_clk`` are the same for both.

- ``core_clk``: the pin is on the west edge at the mid-line. A clkinv_8 root beside it feeds a west node and a spine of clkinv_8 along the mid-line, one at each gap column of the macro rows (about 540 um apart). Each spine node drives the next one and an up and a down inverter beside it, which keep the rib wires off the spine. The ribs reach a node in the band in front of each macro row and one in the outer channel, for the macros' write-side clock pins. The trunk routes on met3 and met4 like the other clock nets. A non-default rule of double spacing stopped the routing stage's incremental global route with a heap underflow (GRT-0183) on a gated-spine net, so the trunk has none.
- Clock gates: each gate sits at the first gap column at or east of its registers' west end, fed by the spine node one column west, and a gated spine of clkinv_8 runs east from it to the registers' east end. A gate nearer its registers' middle was tried and loaded the feeding spine node with about a millimetre of wire, which made the Viterbi page buffer later.
- Local trees: the sinks of a node are cut into leaf groups of at most 16 behind a clkinv_8, or 10 behind a clkbuf_8 where the leaf must not invert, and a group wider than 250 um (half-perimeter) is halved. At tt this kept the clock-pin slew at 100 to 135 ps on route-2, but on route-3 the ten pins of one clkbuf_8 leaf of the LDPC gated clock reached 154 ps once routed, so leaf loads judged at placement need margin. The ECO stage therefore extracts tt too and gives any leaf over 140 ps a second driver of the same cell for half its sinks. The leaf drivers are grouped again by six (by ten above clkbuf_8 leaves, whose inputs are light). How many taps a node drives, at most eight, and which leaf cell it uses, are chosen from the table model above as the tree whose latest sink is earliest, counting the node's own load.
- Balance: delay cells in front of early taps bring the latest sink of each tap to 0.3 ns before the latest sink of all, and a pad may pass its target by at most 0.3 of its step. Pads lighten the nodes above them, so the late unpadded taps come in earlier and the target sets the latency: the tree builds at 3.77 to 4.20 ns with placement parasitics, against 4.08 to 4.47 ns when lined up with the latest sink. The sinks around the west node hang on a local node beside it, so that each of their taps is balanced on its own rather than as one tap 0.31 ns wide.
- Balance on the routed layout: placement estimates miss the extracted arrival by 0.04 to 0.59 ns depending on the subtree (about 0.1 ns on the LDPC gated tree, which holds the latest sinks, and 0.3 to 0.5 ns on the Viterbi and west subtrees, which hold the earliest), so the tree-stage balance cannot hold 0.6 ns by itself. route-3 came out at 0.717 ns. The ECO stage reads the extracted ss arrivals and puts one to three clkbuf_2 in front of every leaf whose earliest sink is more than 0.5 ns ahead of the latest, enough to bring it within 0.45 ns. Each pad is counted at its table delay less what the leaf driver gains from the sharper slew. On route-3 this took 112 pads on 106 leaves and gave 0.560 ns (runs/eco-3.rst). Since a pad lightens its parent net, the stage times the layout again after each pass and pads the leaves that fell out of the window, in up to three passes.
- ``ctl_clk`` is balanced to ``core_clk``'s mean latency, because ctl and core paths are timed together. ``sym_clk`` is local to the input stage.

The binding paths at ss are the far ends of the gated trees and the north-east band, about 2.2 mm of tree from the pin: the root with the port's buf_2 takes 0.66 ns, four spine or gated-spine stages 1.5 to 1.8 ns, the gate 0.5 ns and the local tree 1.1 to 1.4 ns. With placement parasitics that is 3.8 to 4.3 ns, and route-1 came out 0.25 to 0.6 ns earlier once extracted. The budget therefore does not close 3.5 ns with this cell set and floorplan: with clkinv_8 as the strongest clock cell, a trunk stage costs 0.6 to 0.75 ns a mm, and the farthest sinks need about 2.5 mm of trunk. A third design (runs/cts-3.rst) replaced the gated spines with stars of one load a wire and dropped the last spine node. It reached 3.465 to 3.921 ns at the tree stage, 0.26 ns earlier than the current tree, but 3.394 to 4.715 ns at global route, because the last column's up inverter, left without its spine node, drove two band nodes over 843 um. With that node kept it gave 3.560 to 4.101 ns at global route, 0.08 ns better than the current tree. Even where it held, the LDPC gate alone drives about 1,900 registers over 1.3 mm and would stay near 3.8 ns. The latency limit stays a listed miss. The remaining lever is a cloned LDPC gate, which changes the netlist.

Fourth design: cloned gates and express lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-4's placement the current tree builds at 3.687 to 4.178 ns with placement parasitics at ss, of which the port's buf_2 driver takes 0.264 ns. The latest unpadded sinks (4.17 ns) are LDPC registers and the north-east band. Three things set that end. Each gate is one cell, and the LDPC gate alone clocks 3,808 registers spread over 1.6 by 0.5 mm. The spine stages carry three to five loads and cost 0.36 to 0.48 ns for 540 to 770 um. The band taps drive four to nine loads over 600 to 850 um at 0.49 to 0.54 ns each. The fourth design is aimed at all three.

- Clones. The registers of every gate are cut into clusters of at most 64 within 400 um (half-perimeter), and a cluster of fewer than 16 joins its nearest neighbour if the union stays within 400 um and 64 registers. Each cluster gets its own sdlclkp_4, the cell that ``ndec_clock_gate`` instantiates, at its middle, with the original gate's GATE and SCE nets. The original instance serves the first cluster. The clone drives one clkinv_8 beside it, and that inverter drives at most four clkinv_8 leaves of at most 16 registers within 200 um. Every gate is cloned, not only the LDPC one, because a gate of more than 64 registers needs another level below it. On route-4's placement this gives 100 gates: 60 for the LDPC (3,808 registers), 21 for the Viterbi datapath (876 registers in two groups 1.2 mm apart), 9 for the Viterbi metrics (576), 8 for the GF engine's buffer (480) and 2 for its datapath (72).
- Gated regions. Clones are grouped into regions of at most nine within 600 um. A clkinv_8 region node at the middle drives feeders of at most three clones within 300 um, and each feeder (a clkinv_8) drives the clock pins of its clones. The line to a gated region has the number of inverters that leaves the region node's output inverted, so the feeders give the clones the upright clock.
- Ungated regions. The other sinks are split by row as today (band, north channel, south channel). Band sinks form regions of at most 480 within 800 um, which a node reaches through eight taps of six leaves, and the channel pins of each gap column form one region. Regions of 650 to 800 band sinks in the north-east came to 3.65 to 3.7 ns in the model. A region node grows its taps with the current rules: leaves of 16 behind a clkinv_8 or 8 behind a clkbuf_8, and the tap count chosen by the table model.
- Express lines. Every region node is fed by a line of its own: a head clkinv_8 beside its source, then one clkinv_8 every 800 um at most, and each wire has one load. A gated region node must come out inverted, so its line takes one stage more or one less (up to 1,200 um a stage), whichever is earlier. A line inside the band runs to its region node in x first, or in y first where the x leg would cross a macro. A line into a channel runs along the west edge, past the ends of the macro rows, and then along the channel, because lines through the 60 um gaps between macros reached 1.1 ns of slew at global route. A node that would land on a macro moves to the macro's nearest edge. The lines are laid out one at a time: for each region left, the source that gives it the earliest clock is found by the table model, counting 1.6 ns below a gated region node, 1.3 ns below an ungated one of more than 100 sinks and 0.8 ns below a smaller one, and the region that is then latest is laid out next. The first four take express lines from the root, which take no branches. The root also drives four fans beside it, of six heads each, and every other line starts beside a fan or beside a node of a branch line, two lines a node at most.
- Root. The root stays a clkinv_8 beside the pin, with eight loads. A clkinv_4 (10.3 fF against 20.4 fF) gives about 0.23 ns and 0.28 ns of slew at the pin instead of 0.264 ns and 0.35 ns, but it cannot drive eight heads and would need a fan stage of its own, which costs 0.11 ns more at the latest sink by the table below.
- Balance, ``ctl_clk`` and ``sym_clk`` stay as they are. Taps are padded to 0.3 ns before the latest sink, and ``ctl_clk`` to ``core_clk``'s mean.
- Enable nets. A clone's GATE and SCE join the nets of the original gate. For the LDPC that puts about 1.4 pF of enable net on one sdfrtp_1 and about 80 loads on one scan-enable buffer, so the stage's repair session buffers those nets (repair_design) before it repairs timing, and the gating checks at the clones are reported at ss. Every register still sees CLK gated by GATE or SCE latched while CLK is low, so the netlist stays equivalent to the RTL. That is checked by the sign-off equivalence, not by the tree stage.

The budget below is the farthest LDPC cluster (about 2,270 um east of the pin and 400 um south of the mid-line) on an express line, from the kit's ss tables with placement wire of 0.215 fF/um, 10% more wire inside a group, and the input-slew term of the plan's model.

.. list-table:: Budget of the latest gated register at ss, placement parasitics
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Delay (ns)
     - Slew (ns)
     - Arrival (ns)
   * - Port, buf_2 driver into the root's 20.4 fF and the 20 fF port load
     - 0.044
     - 0.264
     - 0.350
     - 0.264
   * - Root clkinv_8, four line heads beside it
     - 0.090
     - 0.293
     - 0.201
     - 0.557
   * - Line head, 780 um, one load
     - 0.188
     - 0.371
     - 0.346
     - 0.928
   * - Line node, 780 um, one load
     - 0.188
     - 0.437
     - 0.357
     - 1.364
   * - Line node, 780 um, one load
     - 0.188
     - 0.442
     - 0.359
     - 1.806
   * - Region node, three feeders over 550 um
     - 0.191
     - 0.444
     - 0.364
     - 2.250
   * - Feeder, three clones over 250 um
     - 0.071
     - 0.271
     - 0.174
     - 2.521
   * - Clone sdlclkp_4, one clkinv_8 beside it
     - 0.023
     - 0.401
     - 0.146
     - 2.923
   * - Inverter, four leaves over 200 um
     - 0.129
     - 0.262
     - 0.243
     - 3.184
   * - Leaf clkinv_8, 16 registers over 190 um
     - 0.074
     - 0.231
     - 0.158
     - 3.415

The latest gated register is budgeted at 3.42 ns, or 3.15 ns after the arrival at the port. The ungated sinks farthest from the pin are as late. CHK0's clk1 and HAS's clk1 lie about 3.1 mm from the pin, and a region of 480 band sinks around them on an express line comes to 3.42 ns, 1.25 ns of it below the region node. A gated region 1.5 mm out that branches off the second node of a branch line comes to about 3.3 ns. Regions near the pin arrive 0.5 to 1 ns earlier and are padded. In the budget, the aim of 3.2 ns at the tree stage is therefore met only from the port. By the table, each 0.1 pF taken off a stage saves about 0.19 ns and each stage taken out about 0.3 ns, and nine stages lie between the root and a far gated register. Fewer would need either more clusters behind one feeder or longer wires on one stage, and both load a stage past 0.2 pF.

Placement estimates missed the extracted arrival by 0.1 to 0.6 ns on route-3 and route-4, so the design is judged at the tree stage and again at global route, and goes to detailed routing only if global route holds 3.5 ns. Built on route-4's placement (runs/cts-4.rst), the tree came to 3.025 to 3.602 ns at the tree stage (3.339 ns from the port) and to 2.907 to 3.753 ns at global route (3.482 ns from the port), with skew of 0.577 and 0.846 ns. That is 0.43 ns earlier than route-4's tree at global route. Counted from the pin, as scripts/check_clock now counts, it holds 3.5 ns at global route with 0.018 ns to spare, and route-4's extracted arrivals came out about 0.15 ns earlier than its global route. It was not routed in detail in time for release 1.1, which kept route-4's tree. Since release 1.2 the flow builds it (the changes of runs/cts-4.diff). On the notched floorplan it cuts the gates into 97 clusters (60 LDPC, 18 Viterbi datapath, 9 Viterbi metrics, 8 GF buffer, 2 GF datapath) and comes to 3.068 to 3.689 ns at the tree stage (3.426 ns from the port, skew 0.620 ns) and to 2.992 to 3.691 ns at global route (3.420 ns from the port, skew 0.699 ns), with setup at +0.165 ns and hold at +0.001 ns. Extracted, the latest sink moved by only 0.01 ns, where route-3's and route-4's trees had come out about 0.15 ns earlier than at global route. After the clock ECO, route-7 gives 2.924 to 3.422 ns from the pin for ``core_clk`` at ss, skew 0.498 ns, and 2.881 to 3.054 ns for ``ctl_clk``, so latency and skew are met at every corner (runs/signoff-7.rst). The budget's 3.42 ns was missed in two places. The root ended with eight loads (0.41 ns) and four fans of six heads (0.33 ns a fan), where the budget had 0.29 ns for the root and no fan. Lines that took one stage less for the parity of a gated region ran 1,140 um a stage and cost 0.48 to 0.61 ns each. The skew at global route needs the routed clock ECO to take about 0.25 ns off the early end. On route-6 the ECO's single pass of 418 pads left 0.657 ns, because a pad takes the leaf driver's 20.4 fF input off its parent net and the unpadded leaves beside it then arrive earlier. The ECO now pads in up to three passes and times the layout again between them: on route-7 the passes padded 366, 232 and 39 leaves with 689 clkbuf_2 in all.

Power
-----

met1 follow-pin rails, met4 vertical straps and met5 horizontal straps at the SoC top's met5 pitch (27.2 um with 1.6 um straps). met5 forms the block's supply pins. Macros join the grid through met5 straps over their met4 supply pins. Static IR drop is at most 3% per rail with 5 mW counted for every macro.

Antennas
--------

The technology LEF's rules on met1 to met4 bound the side area of one layer's metal over the gate area that it joins, where only what is joined through that layer and the ones below counts. The limit grows with the diffusion joined the same way: 400 with none, 2,774 with one diode_2 (0.4347 um2) and 400 more for each further um2. The kit's cell LEF gives the diode's pin a gate area equal to its diffusion, although the diode's layout has no poly. check_antennas then counts each diode as a gate too, and a small gate behind one diode reads at about a quarter of its true ratio. The flow and the sign-off therefore read a run-time copy of the cell LEF in which the diode has no gate area, and SRAM copies that give each input pin 0.06 um2, since the macros' LEFs have no antenna values (scripts/restrict_kit.py).

The routing stage repairs after global routing, with jumpers first and then diodes, to 70% of each limit, and after each detailed route it runs up to three more rounds of diodes. The ECO stage repeats those rounds after its own detailed route. The metal and gates inside the SRAMs are seen only through the 0.06 um2 of their LEF copies.

Timing budgets
--------------

- ``core_clk``: 12.5 ns less 0.4 ns uncertainty and 5% derates leaves about 11.3 ns from flop to flop. At ss a full adder or a mux4 takes about 1.2 ns.
- SRAM read: data at about 6.8 ns after the rising edge (the falling edge plus 0.34 to 0.48 ns typical, with the 10% derate for a typical-only view), so about 5 ns remain to the capture register. These figures rest on typical Liberty and are estimates. The kit's cells slow by 1.65 to 2 times from tt to ss, and a read twice as slow still lands at about 7.2 ns.
- Ports, from the mean clock arrival at the registers: ``sym_`` inputs 6.9 ns of 15.27, ``msg_`` outputs 5.6 ns of 12.5, ``ctl_`` inputs 10 ns and outputs 12.5 ns of 25. Every port is registered next to its pin. Minimum input and output delays are 0.
- The FIFO's Gray pointers cross through two-flop synchronizers with a maximum delay of one ``core_clk`` period and no hold check.

Approved cell list
------------------

The restricted set-up is derived from the kit at build time. It excludes every cell with a _12 or _16 drive suffix (clock buffers and decap_12 included), the a2111, o2111, a41 and o41 families, the dlygate and dlymetal cells, and every stand-alone latch, found by the latch group in its Liberty rather than by name (this also catches lpflow_inputisolatch_1). Integrated clock gates (dlclkp, sdlclkp) have no latch group and stay. The tools get dont-use lists and run-time Liberty copies, and a check reads every netlist from synthesis through the last ECO and fails on any excluded cell.

RTL freeze
----------

The RTL was frozen at b770820, and the first pass to GDS found nothing in it to change. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The last one is 5340e7b, after which the bench covers 99.1% of the lines and 98.9% of the branches.

Functional ECO 1
----------------

ECO 1 was tried on release 1.4's routed database, to make the ``HAS_FREE`` change (a free takes only the slots that hold a page when it arrives) without a new layout. Its scripts and patches are kept in eco/ as they ran at commit 09c30d6, outside the build. The block is laid out from the RTL, which contains the change (the interface document, "HAS store and GF engine").
