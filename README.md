# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-3)](runs/layout.png)

The block is **not signed off**. The whole sign-off of the frozen RTL, rebuilt from synthesis in one uninterrupted `make signoff` from a clean clone (route-3 and signoff-3), ended SIGNOFF FAIL. Setup (+0.489 ns), hold and the register-by-register comparison with the RTL now pass. Still open: ten clock pins at 154.3 ps against the 150 ps bar at tt, the SRAM address pins over their 0.04 ns slew limit, and, in scripts/check_clock, core_clk and ctl_clk over 3.5 ns of latency and core_clk skew over 0.6 ns at ss. Four of the run's five failed checks were configuration that the run itself made stale (two pending rows, a crossings entry and the committed views), and they pass on a8a3c42 (runs/signoff-3.rst). Everything else passes, DRC, LVS, IR drop and every function check among them. signoff/pending lists each open item with its figure and cause.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-3 (runs/route-3.rst), built by `make signoff` from synthesis in a clean clone at 659a0bd and judged by signoff-3 (runs/signoff-3.rst). Rows marked a8a3c42 or 169ef04 are `signoff run --only` on the same build after the configuration fixes of those commits. SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.489 ns (func, ss), hold +0.029 ns (func, ff) | 659a0bd, signoff-3; a8a3c42 |
| Final netlist against the RTL (rtl) | signoff bar | PASS, 6 of 6 items; every register's next state matches (signoff-2: 214 differed) | 659a0bd, signoff-3; a8a3c42 |
| Crossings | signoff bar | PASS, 6 of 6 items | a8a3c42, signoff-3 build |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 4 of 4 items | a8a3c42, signoff-3 build |
| Clock-pin slew at typical | <= 150 ps | **missed**: 10 of 10,205 register clock pins, worst 154.29 ps, all on one clkbuf_8 leaf of the LDPC gated clock (signoff-2: all passed) | 659a0bd, signoff-3; 169ef04 |
| Port-register skew | signoff bar | PASS, 0.291 ns | 659a0bd, signoff-3 |
| Clock latency at every corner | <= 3.5 ns | **missed**: core_clk 3.319 to 4.036 ns, ctl_clk 3.643 to 3.734 ns at ss; 2.241 and 1.474 ns at most at tt and ff | 659a0bd, signoff-3 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | **missed** at ss: 0.717 ns (core_clk); 0.424 ns at tt, 0.278 ns at ff | 659a0bd, signoff-3 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | every logic net passes; **missed** on 86 SRAM address and mask pins, worst 0.0435 ns against 0.04 (DR-13, three attempts) | 659a0bd, signoff-3 |
| Hold buffers | < 8% of cell area | 49 buffers, 0.08% | 659a0bd, signoff-3 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS | 659a0bd, signoff-3 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | 659a0bd, signoff-3 |
| Static IR drop | <= 3% | PASS, 0.045%, with each rail fed over all its met5 pins | 659a0bd, signoff-3 |
| Power on the bench's workload | reported | 145.0 mW, of which 82.1 mW the SRAM macros (estimate) | 659a0bd, signoff-3 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | 659a0bd, signoff-3 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers | as the plan gives | PASS on the final database | 659a0bd, signoff-3 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | 659a0bd, signoff-3 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | 659a0bd, signoff-3 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | 659a0bd, signoff-3 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | 659a0bd, signoff-3 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | 659a0bd, signoff-3 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 659a0bd, signoff-3 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | 659a0bd, signoff-3 |
| Gate simulation | every run on both netlists | 24 of 24 items | 659a0bd, signoff-3 |
| Equivalence, structure | signoff bars | PASS | 659a0bd, signoff-3 |

The clean run took 12,364 s (3 h 26 min) as one command: 9,490 s for the flow stages (synthesis 83 s, floorplan 55 s, scan 6 s, global placement 126 s, placement 323 s, clock tree 264 s, routing 6,915 s, ECO 1,565 s, final views 153 s) and 2,874 s for the views, the own checks and the sign-off command side by side.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the timing ECO and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, a Liberty model of the functional mode at each corner, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF and Liberty into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 699 s (12 min) from a clean clone of 659a0bd with an empty HOME (runs/ci-6.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
