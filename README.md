# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-7)](runs/layout.png)

The block is **not signed off**. Release 1.2 is 3e0c9e4, whose views come from route-7, and it is still the latest release: no release 1.3 was cut. The sign-off command on route-7 (signoff-7) ended SIGNOFF FAIL with 28 checks passed. rebuilt failed because its checkout still held release 1.1's views, and it passed 6 of 6 once route-7's views were committed. The only sign-off item still open is the electrical check's SRAM address and mask pins: 14 pins over their 0.04 ns slew limit in each mode, worst 0.0415 ns (release 1.1: 86 pins, 0.0435 ns). It stands in the pending list with its cause. The clock latency and skew of scripts/check_clock pass at every corner: core_clk reaches 3.422 ns from the pin at ss against 3.5 ns, with skew 0.498 ns against 0.6 ns.

A fifth attempt at the SRAM pins drew the 97 met4 pin nets in the router's own form, with a contact under each pin and met4 straight into it (doc/plan.rst, "SRAM pin drivers"). Drawn on route-7's routed layout in a session of their own, the wires left 3 pins over, and 1 with the fixes of a review, at up to 0.0402 ns (runs/wires-1.rst, runs/wires-2.rst). In the flow they did not take. Drawn before global routing they stopped the detailed router (route-8), and drawn after the first detailed route, in the same session, they were all put back as first routed, so route-9 gave route-7's 14 pins within 0.01 ps (runs/route-9.rst). The step was taken out of the flow again, which is release 1.2's, and the next attempt draws the wires in a session of their own.

A release run from synthesis (route-10, one `make signoff` in a clean clone of 8b72dbe with an empty build folder) was stopped in its ECO stage, because it would have run past this session. Up to there every stage output it wrote equals, byte for byte, the same stage of route-6 or route-9 (runs/route-10.rst), so the flow repeats through routing. The repeat of the ECO and the views, and a sign-off verdict from one uninterrupted run, are still to be shown: release 1.2's layout came from two commands (route-6 up to routing and route-7 from the ECO on). `signoff run --release` was not run, because an item is pending. Release 1.1 was 074ee44 (signoff-5) and release 1.0 8e62fa8 (signoff-4), both delivered not signed off.

The margins that route-7 left thin were not measured again, because the flow's layout is still route-7's: hold +0.007 ns at ff, latency 0.078 ns under 3.5 ns, skew 0.102 ns under 0.6 ns. The Liberty model's input margins and the scratch-top comparison were measured again on release 1.2's views (runs/views-3.rst, doc/integration.rst).

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-7 (runs/route-7.rst, runs/signoff-7.rst), judged by `make signoff` in a clean clone of f6b9585 on the stages of route-6 (runs/route-6.rst) up to routing. SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.289 ns (func, ss), hold +0.007 ns (func, ff) | f6b9585, signoff-7 |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | f6b9585, signoff-7 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; the netlist with 97 clock gates where the RTL has five is equivalent, and every register's next state matches | f6b9585, signoff-7 |
| Crossings | signoff bar | PASS, 6 of 6 items | f6b9585, signoff-7 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 6 of 6 items (LEF, three Liberty models, two SDC files), checked at 3e0c9e4 on route-7's build; FAIL in signoff-7 itself, whose checkout still held release 1.1's views | 3e0c9e4, rebuilt-7 |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 123.75 ps | f6b9585, signoff-7 |
| Port-register skew | signoff bar | PASS, 0.262 ns | f6b9585, signoff-7 |
| Clock latency from each clock pin, every corner | <= 3.5 ns | PASS: core_clk 2.924 to 3.422 ns, ctl_clk 2.881 to 3.054 ns at ss; 1.939 and 1.280 ns at most at tt and ff (release 1.1: 3.775 ns at ss) | f6b9585, signoff-7 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.498 ns at ss (core_clk; 0.102 ns of margin), 0.338 ns at tt, 0.220 ns at ff | f6b9585, signoff-7 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | every logic net passes; **missed** on 14 SRAM address and mask pins, worst 0.0415 ns against 0.04 (DR-13, five attempts; release 1.1: 86 pins, 0.0435 ns; the fifth, 8b72dbe in route-9, gave the same 14 pins) | f6b9585, signoff-7; 8b72dbe, route-9 |
| Hold buffers | < 8% of cell area | 67 buffers, 0.11% | f6b9585, signoff-7 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS | f6b9585, signoff-7 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | f6b9585, signoff-7 |
| Static IR drop | <= 3% | PASS, 0.053%, with each rail fed over all its met5 pins and the rails of the notch rows in the grid | f6b9585, signoff-7 |
| Power on the bench's workload | reported | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) | f6b9585, signoff-7 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | f6b9585, signoff-7 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers, halos | as the plan gives | PASS on the final database; the halo opens only before SRAM address and mask pins | f6b9585, signoff-7 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | f6b9585, signoff-7 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | f6b9585, signoff-7 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | f6b9585, signoff-7 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | f6b9585, signoff-7 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | f6b9585, signoff-7 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | f6b9585, signoff-7 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | f6b9585, signoff-7 |
| Gate simulation | every run on both netlists | 24 of 24 items | f6b9585, signoff-7 |

The release's figures took two commands. route-6's `make signoff` ran 13,596 s (3 h 47 min): synthesis 109 s, floorplan 180 s, scan 8 s, global placement 155 s, placement 480 s, clock tree 260 s, routing 6,751 s, ECO 2,206 s, final views 154 s, and 3,293 s for the views, the own checks and the sign-off command side by side. route-7's `make signoff` ran 6,186 s (1 h 43 min): ECO 2,928 s, final views 148 s and the rest for the views, the own checks and the sign-off command, of which DRC took 2,608 s.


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

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 1,172 s (20 min) from a clean clone of 8d324bb with an empty HOME, beside other runs on the same cores (runs/ci-10.rst), and 744 s on f6b9585 (runs/ci-9.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
