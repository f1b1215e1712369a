# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-11)](runs/layout.png)

Release 1.3 (6734682, views from route-11) is **signed off**. Its release run, one `make signoff` from synthesis with an empty build folder in a clean clone placed beside the locked limits, ended SIGNOFF PASS with 30 checks passed and nothing pending, and every own check passed. `signoff run signoff/ndec.toml --release` on its result also ended SIGNOFF PASS (31 passed, record 16 of 16; runs/signoff-13.rst). The run repeated every stage: the netlist and each database up to routing equal route-6's byte for byte, the ECO and final databases, DEF, netlist and hand-off views equal route-11's, and the GDS and SPEF differ from route-11's only in their date stamps. The views it built equal the committed ones.

The SRAM address and mask pins, the one item that release 1.2 left open, pass: the worst is 0.03986 ns against 0.04 ns in both modes (route-7: 14 pins over, worst 0.0415 ns). The ECO stage draws the 97 met4 pin wires on the macros' top and bottom edges in its own session, as FIXED paths that the router keeps, first row first, and lets a second-row inverter cross the first row on met2 (doc/plan.rst, "SRAM pin drivers"; runs/wires-3.rst, runs/route-11.rst). The worst pin keeps 0.14 ps of margin, which makes it the block's thinnest figure. runs/sram_pins.png shows one such field.

The margins that route-7 left thin did not move: hold +0.007 ns at ff, core_clk latency 3.422 ns against 3.5 ns and skew 0.498 ns against 0.6 ns. The Liberty model agrees with flat timing of the routed block within 1 ps at every output at ss, tt and ff, but its input checks carry no OCV derate, so a top that applies 5% derates reads them up to 0.596 ns (setup) and 0.297 ns (hold) optimistic at ss (runs/views-4.rst, runs/views-5.rst, doc/integration.rst).

Still open, with the release delivered as it is:
- The Liberty model's input checks lack the block's 5% derate. A trial that raises each check by the slack that the derates take brought the error within 0.06 ps at every corner (runs/views-7.rst); it is not in the flow.
- There is no shift-mode model. A trial model agreed with flat shift timing within 1 ps (runs/views-6.rst); it is not in the flow.
- The release's sign-off configuration leaves out the kit's density deck. It passed on route-11's GDS, which equals the release's apart from dates, with at most 21.8% metal on any layer (runs/density-1.rst).
- Not checked: the SRAMs' insides (the kit's black boxes), IR drop with real bump positions, and the cells in the notches against the macros' own layout.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from the release run of 1.3 at 6734682 (runs/signoff-13.rst), whose layout equals route-11's (runs/route-11.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.280 ns (func, ss), hold +0.007 ns (func, ff) | 6734682, signoff-13 |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | 6734682, signoff-13 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; the netlist with 97 clock gates where the RTL has five is equivalent, and every register's next state matches | 6734682, signoff-13 |
| Crossings | signoff bar | PASS, 6 of 6 items | 6734682, signoff-13 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 6 of 6 items (LEF, three Liberty models, two SDC files) | 6734682, signoff-13 |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 123.75 ps | 6734682, signoff-13 |
| Port-register skew | signoff bar | PASS, 0.262 ns | 6734682, signoff-13 |
| Clock latency from each clock pin, every corner | <= 3.5 ns | PASS: core_clk 2.924 to 3.422 ns (0.078 ns of margin), ctl_clk 2.881 to 3.054 ns at ss; 1.939 and 1.280 ns at most at tt and ff | 6734682, signoff-13 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.498 ns at ss (core_clk; 0.102 ns of margin), 0.338 ns at tt, 0.220 ns at ff | 6734682, signoff-13 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.03986 ns against 0.04 in both modes (`u_ldpc/u_chk1/u_macro/addr1[7]`, 0.14 ps of margin; route-7: 14 pins over, 0.0415 ns) | 6734682, signoff-13 |
| Hold buffers | < 8% of cell area | 67 buffers, 0.11% | 6734682, signoff-13 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,662 signal nets open | 6734682, signoff-13 |
| DRC | no violation | PASS, 0 violations (the macros are the kit's black boxes; the density deck is not in the release configuration, and passed on route-11's GDS in density-1) | 6734682, signoff-13 |
| Static IR drop | <= 3% | PASS, 0.053%, with each rail fed over all its met5 pins and the rails of the notch rows in the grid | 6734682, signoff-13 |
| Power on the bench's workload | reported | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) | 6734682, signoff-13 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | 6734682, signoff-13 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers, halos | as the plan gives | PASS on the final database; the halo opens only before SRAM address and mask pins | 6734682, signoff-13 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | 6734682, signoff-13 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | 6734682, signoff-13 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | 6734682, signoff-13 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | 6734682, signoff-13 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | 6734682, signoff-13 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 6734682, signoff-13 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | 6734682, signoff-13 |
| Gate simulation | every run on both netlists | 24 of 24 items | 6734682, signoff-13 |

These figures took one command. The release run took 19,694 s (5 h 28 min) from synthesis to the verdict: synthesis 139 s, floorplan 199 s, scan 8 s, global placement 201 s, placement 646 s, clock tree 424 s, routing 10,386 s, ECO 4,189 s, final views 189 s, hand-off views 541 s, and the rest for the own checks and the sign-off command side by side. Trials and CI shared the cores during routing, which took 10,386 s against route-6's 6,751 s.


## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the ECO (clock balance on the extracted layout, timing and electrical repair, then the SRAM pin wires drawn before its detailed route) and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, Liberty models of the functional and the shift mode at each corner with the block's derates in their input checks, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF, Liberty and SDC into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 1,110 s (19 min) from a clean clone of 12f5a07 with an empty HOME, beside other runs on the same cores (runs/ci-11.rst), and 744 s on f6b9585 (runs/ci-9.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl), and the accuracy of every delivered Liberty model against flat timing of the routed block (scripts/check_models). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
