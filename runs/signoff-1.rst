signoff-1: first whole sign-off on a routed GDS
===============================================

``make THREADS=8 signoff`` on the views of route-1 (final views of 719e6d7, bench of e0a2e48). Every flow stage was up to date, so the target ran the project's own checks, their planted faults and ``signoff run signoff/ndec.toml -j 8 --record``. It took 5,245 s: about 28 minutes of own checks and faults, then about 3,500 s for the sign-off command, of which KLayout's DRC deck took about 38 minutes. The figures went to runs/signoff.csv.

::

   SIGNOFF FAIL ndec (not signed off): 26 passed; failed: rtl; open: clocks, electrical;
     not applicable: frozen, rebuilt, levels, faults, record

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, size, structure, equiv, crossings
     - PASS
     - 66,884 cells (62,958 logic, 10,198 registers); 674 crossings, none unlisted
   * - bench, coverage, mutants, gatesim
     - PASS
     - 12 of 12 runs, 1,348 cycles; 99.14% lines, 98.91% branches; 28 of 30 and 18 of 20 mutants; 96 of 96 netlist runs
   * - placement, grid, macros, routing, antenna
     - PASS
     - 75,506 placed cells, 49.3%; 0 router violations; 4.18 m of wire
   * - drc, lvs
     - PASS
     - 0 violations (the macros are the kit's black boxes; density was not checked); 12 of 12 LVS items
   * - corners, parasitics, slack
     - PASS
     - setup +0.168 ns (func, ss), hold +0.038 ns (ff); shift mode setup +23.4 ns
   * - sdc, constrained, exceptions
     - PASS
     - 15 exceptions on 244 endpoints
   * - power, ir
     - PASS
     - 141.5 mW on the bench's workload (82.1 mW of it the macros' stated 5 mW each and their Liberty); 0.045% drop
   * - clocks
     - OPEN
     - clock-pin slew at tt 356.8 ps against 150 on 766 of 10,198 pins; skew 0.471 ns, port skew 0.188 ns
   * - electrical
     - OPEN
     - 671 pins over slew at ss (worst 2.531 ns against 1.5), 47 over capacitance (worst 334.4 fF against 198.7), SRAM address and mask pins over 0.04 ns
   * - rtl
     - FAIL
     - 602 of 9,400 registers' next states differ

::

   OPEN  electrical   15 of 19 items passed, 1412 s
           fail slew/func/ss_100C_1v60: 671 pins over; worst u_sym_in/_4630_/A 2.531 ns (at most 1.5), ANTENNA_4407/DIODE 2.531 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 47 pins over; worst u_sym_in/_4614_/X 334.4 fF (at most 198.7), u_vit/u_page/_4575_/X 228.1 fF (at most 198.7)
   OPEN  clocks       20 of 22 items passed, 1771 s
           fail slew/func/tt_025C_1v80: 356.8 ps (at most 150), u_vit/u_page/buffer[3][30]$_DFFE_PP_/CLK; 766 of 10198 pins over
   FAIL  rtl          5 of 6 items passed, 2398 s
           fail registers: 602 of 9400 registers' next states differ from the RTL: u_vit.acs_first, u_vit.acs_last, ...

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Excluded cells (synthesized and final netlist)
     - PASS, none in 66,894 and 120,117 cells (fill included)
   * - Starting utilization and outline
     - PASS, 46.02%, 1.600
   * - Floorplan, pin, chain and layer targets on the final database
     - FAIL in this run: the chain trace stopped at a hold buffer and lost the clock behind balancing pads. Fixed in 979c8fa; the check then passes on the same database
   * - Four-state reset simulation (RTL, synthesized and final netlist)
     - PASS on all three
   * - Scan shift through every chain of the final database
     - PASS, 10 chains, 10,198 flops
   * - Clock latency and skew, every corner and mode, extracted
     - FAIL: core_clk 3.476 to 3.970 ns and ctl_clk 3.796 to 3.908 ns at ss against 3.5; skew 0.494 ns at most
   * - Hold buffers
     - PASS, 17 buffers, 0.03% of the cell area
   * - Planted faults of every own check
     - each caught, for its planted reason

Causes and next steps
---------------------

The slew and capacitance misses sit on nets that carry antenna diodes. The diodes of the post-route antenna rounds came after the last repair_design, and the ECO stage repairs only timing. The ECO stage should also run repair_design on the extracted database. A trial of that on a copy of route-1, outside make and not committed, found 297 slew and 45 capacitance misses in the flow's view (10% margin), resized 260 cells and added 55 buffers on 114 nets. Its detailed route then stopped with DRT-0206 (checkConnectivity) on u_out/_1791_. The stage destroys the wires of nets on new, moved or resized cells only, and so misses a net whose pins changed when repair removed a buffer. It must compare each net's pins before and after repair. This weakness is in the committed flow/eco.tcl too, where route-1 needed no change.

The clock pins over 150 ps at tt are leaves of up to 20 sinks, several of them clkbuf_8 leaves that fix the polarity, and the ends of the gated spines. The latency miss is structural: the farthest sinks are ten to eleven stages from the pin at 0.35 to 0.45 ns a stage at ss, and balancing pads the early taps up to that. The latest flops after extraction were in the deinterleaver, at the west end, behind pads that placement parasitics had sized. A tree with fewer, longer stages is needed, balanced on global-route or extracted parasitics.

The rtl check paired registers by name, and synthesis had widened register arrays into one register. 0d7810f keeps them as words; it has passed CI through global placement but has not been routed.

Not checked: density (the command's note), the macros' insides (the kit's black boxes), and IR drop with real supply points (the command fed each rail over all its met5 pin shapes, which shows little).
