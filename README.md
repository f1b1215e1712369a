# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-4)](runs/layout.png)

The block is **not signed off**. Release 1.1 is 074ee44, and its release run, one uninterrupted `make signoff` from synthesis in a clean clone placed beside the locked limits (route-5 and signoff-5), ended SIGNOFF OPEN with 29 checks passed. Every check passes except the electrical check, whose failing items, the SRAM address and mask pins over their 0.04 ns slew limit in both modes, stand in the pending list. The lock check compared the project with the locked limits and passed. Still open besides the SRAM pins is the clock latency in scripts/check_clock, which now counts from the clock pin, as the specification states it: core_clk and ctl_clk reach 3.775 and 3.587 ns at ss against 3.5 ns (4.035 and 3.737 ns when the port driver's delay was counted, runs/measure-1.rst). `make signoff` itself exits with an error for that own check. signoff/pending lists each open item with its figure and cause. `signoff run --release` was skipped, because an item is pending. Release 1.1 changes the measure and the hand-off views (the insertion delays of the Liberty model from the pin, the outline as the model's area, SDC files that stand alone), not the layout, which is route-4's. The fourth attempt at each miss was built as a trial and is not in the release: a clock tree with every gate cloned at its register clusters reached 3.482 ns from the pin at global route, with skew 0.846 ns, and was not routed in detail (runs/cts-4.rst), and a halo notched before every SRAM pin field left 17 pins at up to 0.0415 ns on its routed layout, against 86 at 0.0435 ns (runs/notch-1.rst). Release 1.0 was 8e62fa8 with signoff-4 as its release run, delivered not signed off with the same two misses.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-5 (runs/signoff-5.rst), built by `make signoff` from synthesis in a clean clone at 074ee44 and judged in the same command by signoff-5. route-5 repeats route-4's layout stage by stage (runs/route-4.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.489 ns (func, ss), hold +0.030 ns (func, ff) | 074ee44, signoff-5 |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | 074ee44, signoff-5 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; every register's next state matches | 074ee44, signoff-5 |
| Crossings | signoff bar | PASS, 6 of 6 items | 074ee44, signoff-5 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 6 of 6 items (LEF, three Liberty models, two SDC files) | 074ee44, signoff-5 |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 140.97 ps (signoff-3: 154.29 ps) | 074ee44, signoff-5 |
| Port-register skew | signoff bar | PASS, 0.276 ns | 074ee44, signoff-5 |
| Clock latency from each clock pin, every corner | <= 3.5 ns | **missed**: core_clk 3.215 to 3.775 ns, ctl_clk 3.496 to 3.587 ns at ss; 2.082 and 1.358 ns at most at tt and ff (4.035 ns at ss with the port driver's delay, as counted up to release 1.0) | 074ee44, signoff-5 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.560 ns at ss (core_clk; 0.040 ns of margin), 0.324 ns at tt, 0.214 ns at ff | 074ee44, signoff-5 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | every logic net passes; **missed** on 86 SRAM address and mask pins, worst 0.0435 ns against 0.04 (DR-13, four attempts; the notched-halo trial left 17 at 0.0415 ns, runs/notch-1.rst) | 074ee44, signoff-5 |
| Hold buffers | < 8% of cell area | 48 buffers, 0.08% | 074ee44, signoff-5 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS | 074ee44, signoff-5 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | 074ee44, signoff-5 |
| Static IR drop | <= 3% | PASS, 0.045%, with each rail fed over all its met5 pins | 074ee44, signoff-5 |
| Power on the bench's workload | reported | 145.2 mW, of which 82.1 mW the SRAM macros (estimate) | 074ee44, signoff-5 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | 074ee44, signoff-5 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers | as the plan gives | PASS on the final database | 074ee44, signoff-5 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | 074ee44, signoff-5 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | 074ee44, signoff-5 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | 074ee44, signoff-5 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | 074ee44, signoff-5 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | 074ee44, signoff-5 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 074ee44, signoff-5 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | 074ee44, signoff-5 |
| Gate simulation | every run on both netlists | 24 of 24 items | 074ee44, signoff-5 |

The release run took 15,034 s (4 h 11 min) as one command: 10,929 s for the flow stages (synthesis 95 s, floorplan 73 s, scan 10 s, global placement 168 s, placement 511 s, clock tree 337 s, routing 7,842 s beside two trials, ECO 1,742 s, final views 148 s) and 4,105 s for the views, the own checks and the sign-off command side by side, of which DRC took 3,581 s.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the ECO (clock balance on the extracted layout, then timing and electrical repair) and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, a Liberty model of the functional mode at each corner, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF and Liberty into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 774 s (13 min) from a clean clone of fd96808 with an empty HOME (runs/ci-8.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
