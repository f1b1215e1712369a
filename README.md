# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-11)](runs/layout.png)

Release 1.4 (ea29b46) is **signed off**. Its release run, signoff-14, was one `make signoff` from synthesis with an empty build folder in a clean clone placed beside the locked limits. It ended SIGNOFF PASS with 30 checks passed and nothing pending, the kit's density deck included, and every own check passed, the new model check among them. `signoff run signoff/ndec.toml --release` on its result also ended SIGNOFF PASS (31 passed, record 16 of 16; runs/signoff-14.rst). The layout is release 1.3's. Every database, the DEF and the netlists equal signoff-13's byte for byte, and the GDS and SPEF differ only in their date stamps.

Release 1.4 changes what a chip integrator receives (views/, doc/integration.rst):
- Liberty models of the functional and the scan shift mode at ss, tt and ff. Their setup and hold constraints carry the block's 5% OCV derate, and the reset pins' constraints follow the SDC's latency-free delay bound, so a top that applies the same derates sees flat timing. Clock-to-output and insertion delays are left for the top to derate.
- A model check in `make signoff` (scripts/check_models) that times every model in a scratch top against flat timing of the routed block, with and without the top's derates. It compared 4,794 checks and passed: inputs agree within +0.057 ps, reset pins within 6 fs and outputs within +0.890 ps, against a limit of 1 ps optimistic. A top without derates reads the input checks pessimistic by the block's derate, up to 0.596 ns at ss (runs/views-8.rst). The check fails on a planted model without the derates.
- Integration notes measured again on this layout alone (runs/measure-2.rst).

The thin margins did not move: the worst SRAM address pin is 0.03986 ns against 0.04 ns (0.14 ps of margin, the block's thinnest figure), hold +0.007 ns at ff, core_clk latency 3.422 ns against 3.5 ns and skew 0.498 ns against 0.6 ns. The worst model error, +0.890 ps at a clock-to-output arc, is 0.11 ps inside the check's limit.

Still open, with the release delivered as it is:
- The SRAMs' insides are not checked. They are the kit's black boxes in DRC and LVS, and their timing rests on typical-only Liberty.
- IR drop is computed with each rail fed over all its met5 pins, not with the SoC's real bumps, which the block does not know.
- The cells in the notches of the macro halos are checked against the macros' abstracts, not against the macros' own layout.
- The model check clocks input budgets from an ideal edge and gives the top no drivers or wires of its own. A merged top GDS has not been through DRC, LVS or an antenna check.
- flow/views.tcl after ea29b46 prints the abstract's strap count correctly (68 VPWR, 67 VGND). The release's own log line counts one strap too many; the LEF is the same.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from the release run of 1.4 at ea29b46 (runs/signoff-14.rst), whose layout equals route-11's and signoff-13's (runs/route-11.rst, runs/signoff-13.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.280 ns (func, ss), hold +0.007 ns (func, ff) | ea29b46, signoff-14 |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | ea29b46, signoff-14 |
| Final netlist against the RTL (rtl), equivalence, structure | signoff bars | PASS; the netlist with 97 clock gates where the RTL has five is equivalent, and every register's next state matches | ea29b46, signoff-14 |
| Crossings | signoff bar | PASS, 6 of 6 items | ea29b46, signoff-14 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 9 of 9 items (LEF, six Liberty models, two SDC files) | ea29b46, signoff-14 |
| Liberty models against flat timing of the routed block, both modes, every corner, with and without the top's derates | at most 1 ps optimistic | PASS, 4,794 checks; worst +0.890 ps (`ctl_rdata[1]` clock to output at ss), inputs within +0.057 ps | ea29b46, signoff-14 (scripts/check_models) |
| Clock-pin slew at typical | <= 150 ps | PASS, every register clock pin; worst 123.75 ps | ea29b46, signoff-14 |
| Port-register skew | signoff bar | PASS, 0.262 ns | ea29b46, signoff-14 |
| Clock latency from each clock pin, every corner | <= 3.5 ns | PASS: core_clk 2.924 to 3.422 ns (0.078 ns of margin), ctl_clk 2.881 to 3.054 ns at ss; 1.939 and 1.280 ns at most at tt and ff | ea29b46, signoff-14 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | PASS: 0.498 ns at ss (core_clk; 0.102 ns of margin), 0.338 ns at tt, 0.220 ns at ff | ea29b46, signoff-14 (scripts/check_clock) |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.03986 ns against 0.04 in both modes (`u_ldpc/u_chk1/u_macro/addr1[7]`, 0.14 ps of margin; route-7: 14 pins over, 0.0415 ns) | ea29b46, signoff-14 |
| Hold buffers | < 8% of cell area | 67 buffers, 0.11% | ea29b46, signoff-14 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,662 signal nets open | ea29b46, signoff-14 |
| DRC, metal density | no violation | PASS, 0 violations with the kit's main and density decks (the macros are the kit's black boxes); at most 21.8% metal on any layer (met1) against 60% | ea29b46, signoff-14 |
| Static IR drop | <= 3% | PASS, 0.053%, with each rail fed over all its met5 pins and the rails of the notch rows in the grid | ea29b46, signoff-14 |
| Power on the bench's workload | reported | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) | ea29b46, signoff-14 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 45.97% at the floorplan | ea29b46, signoff-14 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers, halos | as the plan gives | PASS on the final database; the halo opens only before SRAM address and mask pins | ea29b46, signoff-14 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | ea29b46, signoff-14 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | ea29b46, signoff-14 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | ea29b46, signoff-14 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | ea29b46, signoff-14 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | ea29b46, signoff-14 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | ea29b46, signoff-14 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | ea29b46, signoff-14 |
| Gate simulation | every run on both netlists | 24 of 24 items | ea29b46, signoff-14 |

These figures took one command. The release run took 13,210 s (3 h 40 min) from synthesis to the verdict: synthesis 78 s, floorplan 142 s, scan 5 s, global placement 110 s, placement 312 s, clock tree 217 s, routing 6,004 s, ECO 3,011 s, final views 145 s, hand-off views 481 s (three stages at a time), and the rest for the own checks and the sign-off command side by side.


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

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 684 s (11 min) from a clean clone of ea29b46 with an empty HOME, at the lowest priority beside the first stages of the release run (runs/ci-12.rst), and 1,110 s on 12f5a07 beside other runs (runs/ci-11.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl), and the accuracy of every delivered Liberty model against flat timing of the routed block (scripts/check_models). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
