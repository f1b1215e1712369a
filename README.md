# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-11)](runs/layout.png)

The layout of ea3bec3 is **signed off**: `make signoff` on route-11 ended SIGNOFF PASS with 30 checks passed and nothing pending (signoff-11), and every own check passes. It is not yet a release. route-11 came from two commands on stages kept from route-6 by their content hashes, and release 1.3 is cut only by one `make signoff` from synthesis with an empty build folder in a clean clone, followed by `signoff run signoff/ndec.toml --release`. That run takes about 4.5 hours and has not been made. The release bars were tried on route-11's build and passed too (SIGNOFF PASS, 31 passed, runs/signoff-11.rst), but that is not the release. Release 1.2 (3e0c9e4, views from route-7) stays the latest release, delivered not signed off.

The SRAM address and mask pins, the one item that release 1.2 left open, now pass: the worst is 0.03986 ns against 0.04 ns in both modes (route-7: 14 pins over, worst 0.0415 ns). The ECO stage draws the 97 met4 pin wires on the macros' top and bottom edges in its own session, as FIXED paths that the router keeps, first row first, and lets a second-row inverter cross the first row on met2 (doc/plan.rst, "SRAM pin drivers"; runs/wires-3.rst, runs/route-11.rst). The worst pin keeps 0.14 ps of margin, which makes it the block's thinnest figure. runs/sram_pins.png shows one such field. Drawn in the routing stage the wires had been lost (route-8, route-9), because a second detailed route in the same session put its first routes back.

The margins that route-7 left thin did not move: hold +0.007 ns at ff, core_clk latency 3.422 ns against 3.5 ns and skew 0.498 ns against 0.6 ns. The Liberty model's input margins were measured again on route-11's views (runs/views-4.rst, doc/integration.rst): 0.596 and 0.297 ns at ss, 0.188 and 0.102 ns at ff. The flow repeats: route-10 rebuilt every stage from synthesis through routing byte for byte, and route-12 rebuilt route-11's ECO, final views and hand-off views from route-6's routed stage with the same databases, netlist, DEF and six views, and GDS and SPEF equal apart from their dates (runs/route-12.rst). One uninterrupted run from synthesis has still to be made.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-11 (runs/route-11.rst, runs/signoff-11.rst), judged by `make signoff` at ea3bec3 on the stages of route-6 (runs/route-6.rst) up to routing. SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.280 ns (func, ss), hold +0.007 ns (func, ff) | ea3bec3, signoff-11 |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | ea3bec3, signoff-11 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; the netlist with 97 clock gates where the RTL has five is equivalent, and every register's next state matches | ea3bec3, signoff-11 |
| Crossings | signoff bar | PASS, 6 of 6 items | ea3bec3, signoff-11 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 6 of 6 items (LEF, three Liberty models, two SDC files) | ea3bec3, signoff-11 |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 123.75 ps | ea3bec3, signoff-11 |
| Port-register skew | signoff bar | PASS, 0.262 ns | ea3bec3, signoff-11 |
| Clock latency from each clock pin, every corner | <= 3.5 ns | PASS: core_clk 2.924 to 3.422 ns (0.078 ns of margin), ctl_clk 2.881 to 3.054 ns at ss; 1.939 and 1.280 ns at most at tt and ff | ea3bec3, signoff-11 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.498 ns at ss (core_clk; 0.102 ns of margin), 0.338 ns at tt, 0.220 ns at ff | ea3bec3, signoff-11 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.03986 ns against 0.04 in both modes (`u_ldpc/u_chk1/u_macro/addr1[7]`, 0.14 ps of margin; route-7: 14 pins over, 0.0415 ns) | ea3bec3, signoff-11 |
| Hold buffers | < 8% of cell area | 67 buffers, 0.11% | ea3bec3, signoff-11 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,662 signal nets open | ea3bec3, signoff-11 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | ea3bec3, signoff-11 |
| Static IR drop | <= 3% | PASS, 0.053%, with each rail fed over all its met5 pins and the rails of the notch rows in the grid | ea3bec3, signoff-11 |
| Power on the bench's workload | reported | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) | ea3bec3, signoff-11 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | ea3bec3, signoff-11 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers, halos | as the plan gives | PASS on the final database; the halo opens only before SRAM address and mask pins | ea3bec3, signoff-11 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | ea3bec3, signoff-11 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | ea3bec3, signoff-11 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | ea3bec3, signoff-11 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | ea3bec3, signoff-11 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | ea3bec3, signoff-11 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | ea3bec3, signoff-11 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | ea3bec3, signoff-11 |
| Gate simulation | every run on both netlists | 24 of 24 items | ea3bec3, signoff-11 |

These figures took two commands. route-6's `make signoff` ran 13,596 s (3 h 47 min): synthesis 109 s, floorplan 180 s, scan 8 s, global placement 155 s, placement 480 s, clock tree 260 s, routing 6,751 s, ECO 2,206 s, final views 154 s, and 3,293 s for the views, the own checks and the sign-off command side by side. route-11's `make eco final views` and `make signoff` then ran the ECO in 5,563 s, the final views in 257 s, and the views, the own checks and the sign-off command in 4,621 s, beside trials and a second build on the same cores. A release run from synthesis should therefore take about 4.5 hours.


## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the ECO (clock balance on the extracted layout, timing and electrical repair, then the SRAM pin wires drawn before its detailed route) and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, a Liberty model of the functional mode at each corner, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF and Liberty into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 1,110 s (19 min) from a clean clone of 12f5a07 with an empty HOME, beside other runs on the same cores (runs/ci-11.rst), and 744 s on f6b9585 (runs/ci-9.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
