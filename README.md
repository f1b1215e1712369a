# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-4)](runs/layout.png)

The block is **not signed off**. The whole sign-off of the frozen RTL, rebuilt from synthesis in one uninterrupted `make signoff` from a clean clone of 8e62fa8 (route-4 and signoff-4), ended SIGNOFF OPEN with 28 checks passed: every check passes except the electrical check, whose failing items, the SRAM address and mask pins over their 0.04 ns slew limit in both modes, stand in the pending list. The clock ECO of a0ffa2a closed the core_clk skew (0.560 ns against 0.6) and the clock-pin slew at tt (140.97 ps against 150). Still open besides the SRAM pins is the clock latency in scripts/check_clock: core_clk and ctl_clk reach 4.035 and 3.737 ns at ss against 3.5 ns, after three tree designs (doc/plan.rst, "Clocks"). `make signoff` itself exits with an error for that own check. signoff/pending lists each open item with its figure and cause. Release 1.0 is 8e62fa8 with signoff-4 as its release run, delivered **not signed off** with these two misses. `signoff run --release` was skipped, because an item is pending.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-4 (runs/route-4.rst), built by `make signoff` from synthesis in a clean clone at 8e62fa8 and judged in the same command by signoff-4 (runs/signoff-4.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.489 ns (func, ss), hold +0.030 ns (func, ff) | 8e62fa8, signoff-4 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; every register's next state matches | 8e62fa8, signoff-4 |
| Crossings | signoff bar | PASS, 6 of 6 items | 8e62fa8, signoff-4 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 4 of 4 items | 8e62fa8, signoff-4 |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 140.97 ps (signoff-3: 154.29 ps) | 8e62fa8, signoff-4 |
| Port-register skew | signoff bar | PASS, 0.276 ns | 8e62fa8, signoff-4 |
| Clock latency at every corner | <= 3.5 ns | **missed**: core_clk 3.475 to 4.035 ns, ctl_clk 3.647 to 3.737 ns at ss; 2.240 and 1.474 ns at most at tt and ff | 8e62fa8, signoff-4 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.560 ns at ss (core_clk; signoff-3: 0.717 ns), 0.324 ns at tt, 0.214 ns at ff | 8e62fa8, signoff-4 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | every logic net passes; **missed** on 86 SRAM address and mask pins, worst 0.0435 ns against 0.04 (DR-13, three attempts) | 8e62fa8, signoff-4 |
| Hold buffers | < 8% of cell area | 48 buffers, 0.08% | 8e62fa8, signoff-4 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS | 8e62fa8, signoff-4 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | 8e62fa8, signoff-4 |
| Static IR drop | <= 3% | PASS, 0.045%, with each rail fed over all its met5 pins | 8e62fa8, signoff-4 |
| Power on the bench's workload | reported | 145.2 mW, of which 82.1 mW the SRAM macros (estimate) | 8e62fa8, signoff-4 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | 8e62fa8, signoff-4 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers | as the plan gives | PASS on the final database | 8e62fa8, signoff-4 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | 8e62fa8, signoff-4 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | 8e62fa8, signoff-4 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | 8e62fa8, signoff-4 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | 8e62fa8, signoff-4 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | 8e62fa8, signoff-4 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 8e62fa8, signoff-4 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | 8e62fa8, signoff-4 |
| Gate simulation | every run on both netlists | 24 of 24 items | 8e62fa8, signoff-4 |

The clean run took 11,031 s (3 h 4 min) as one command: 8,413 s for the flow stages (synthesis 82 s, floorplan 55 s, scan 5 s, global placement 112 s, placement 310 s, clock tree 238 s, routing 5,893 s, ECO 1,568 s, final views 150 s) and 2,618 s for the views, the own checks and the sign-off command side by side.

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

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 691 s (12 min) from a clean clone of 74b175b with an empty HOME (runs/ci-7.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
