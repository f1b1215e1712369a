# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-11)](runs/layout.png)

Release 1.4 (ea29b46) is **signed off**. Its release run, signoff-14, ended SIGNOFF PASS with every own check passed, and so did its release bars (runs/signoff-14.rst, runs/releases.rst).

ECO 1 changes how the HAS store frees slots. A `HAS_FREE` write now frees only the slots that hold a page when it reaches the core, so a page stored during a GF run or in the write's own cycle is kept (doc/interface.rst, "HAS store and GF engine"). It is made as a functional ECO on release 1.4's final routed database, with the frozen RTL and scripts left as they are (doc/plan.rst, "Functional ECO 1"). The RTL and bench changes are patches in eco/ that make applies to a copy of the sources, and signoff/ndec_eco1.toml signs the ECO layout off with the same limits. The ECO's trial on release 1.4's build, eco1-1, **failed sign-off** with 27 checks passed: the router left 43 shorts and 20 spacing errors between new wires and held ones, and an antenna diode on a held net stayed unwired, so routing, DRC, LVS and parasitics failed (runs/eco1-1.rst). The ECO is therefore not signed off, and release 1.5 is **not cut**.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. The release 1.4 column comes from its release run at ea29b46 (runs/signoff-14.rst). The ECO 1 column comes from eco1-1, the ECO's trial on release 1.4's build with the scripts of add7ec7 (runs/eco1-1.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Release 1.4 (ea29b46, signoff-14) | ECO 1 (add7ec7, eco1-1) |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.280 ns (func, ss), hold +0.007 ns (func, ff) | PASS, 42 of 42 items, on a layout with shorts |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | PASS |
| Final netlist against the RTL, equivalence, structure | signoff bars | PASS | PASS: equiv against the patched netlist, rtl against the patched sources, structure |
| Layout frozen against the release (ports, pins, pin order, outline, clock tree, placement) | no change but the listed removals | | PASS, 7 of 7 items; 201 gates of the old cones removed, no cell moved |
| ECO's own targets | 0 moved, 0 resized, at most 600 added, 700 removed, 500 nets routed | | PASS, 8 of 8 goals: 184 added (174 cone cells, 10 diodes), 201 removed, 0 moved, 0 resized |
| Wires other than the changed nets | unchanged | | 71,342 nets compared, unchanged, the 97 SRAM pin wires and every clock net among them |
| Crossings | signoff bar | PASS, 6 of 6 items | PASS, 6 of 6 items |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 9 of 9 items | PASS, 9 of 9 items; the abstract equals release 1.4's, the models and SDC are in views/eco1 |
| Liberty models against flat timing (scripts/check_models) | at most 1 ps optimistic | PASS, 4,794 checks; worst +0.890 ps | PASS, 4,794 checks; worst +0.890 ps |
| Clock latency and skew, every corner (scripts/check_clock) | <= 3.5 ns, <= 0.6 ns | PASS: core_clk 2.924 to 3.422 ns, skew 0.498 ns at ss | PASS, the same table line for line |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.03986 ns against 0.04 (0.14 ps of margin) | PASS, 19 of 19 items |
| Hold buffers (scripts/check_hold_share.tcl) | < 8% of cell area | 67 buffers, 0.11% | 67 buffers, 0.11% |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,662 signal nets open | **FAIL**: 43 shorts and 184 short markers on met1 and met2 between new and held wires, 1 net open at an unwired antenna diode (parasitics fails on it too); antenna check PASS |
| DRC, metal density | no violation | PASS, 0 violations with the kit's main and density decks; at most 21.8% metal (met1) against 60% | **FAIL**: 8 met1 and 12 met2 spacing errors around u_has |
| Static IR drop | <= 3% | PASS, 0.053% | PASS |
| Power on the bench's workload | reported | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) | 151.2 mW, not taken as a result on a layout with shorts |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), 45.97% at the floorplan | unchanged (frozen outline) |
| Pin sides, macro orientation, chains, layers, halos (scripts/check_targets.tcl) | as the plan gives | PASS | PASS |
| Scan shift through every chain (scripts/scan_shift) | 10 chains, no domain crossed | PASS, 10 chains, 10,205 flops | PASS, 10 chains, 10,205 flops |
| No control output unknown after reset (scripts/xprop_check) | none | PASS on the RTL, the synthesized and the final netlist | PASS on the patched RTL and both ECO netlists |
| Excluded cells in every netlist (scripts/check_cells) | 0 | 0 | 0, the ECO netlists included |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,731 | 65,683 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 | 1,348 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 17 of 17 items with the new HAS_FREE runs, which fail on the release RTL; coverage 99.14% and 98.91% on the patched copy (eco1-1's bench record) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | PASS, 29 of 30 and 18 of 20 |
| Gate simulation | every run on both netlists | 24 of 24 items | 24 of 24 items |

The release run of 1.4 took 13,210 s (3 h 40 min) from synthesis to the verdict (runs/releases.rst).

## Open items

- ECO 1 fails sign-off on routing and LVS (runs/eco1-1.rst). The router does not treat FIXED wires as obstacles, so the changed nets must be routed with every other wire held as special wiring, and antenna diodes must be placed by the flow, only for the violating pins and clear of held wires.
- Release 1.5 has no release run. It must be one `make signoff` from synthesis that builds and signs off both layouts, followed by `scripts/release`'s bars.
- The SRAMs' insides are not checked. They are the kit's black boxes in DRC and LVS, and their timing rests on typical-only Liberty.
- IR drop is computed with each rail fed over all its met5 pins, not with the SoC's real bumps.
- The cells in the notches of the macro halos are checked against the macros' abstracts, not against their own layout.
- The model check clocks input budgets from an ideal edge and gives the top no drivers or wires. A merged top GDS has not been through DRC, LVS or an antenna check.
- The thinnest margins are the worst SRAM address pin (0.14 ps) and the model check's worst output arc (0.11 ps).

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the lock, design description and testbench of ECO 1's patched copy; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the ECO (clock balance on the extracted layout, timing and electrical repair, then the SRAM pin wires drawn before its detailed route) and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`; then the same for ECO 1 (`make eco1-signoff`). |
| `make eco1-final` | ECO 1: the patched copy of the sources (eco1-src), its synthesis (eco1-synth), the netlist change and placement on the final database (functional-eco), the routing of the changed nets (functional-eco-route) and the final views of the ECO layout in build/ndec_eco1. The stage named eco above is the frozen flow's timing closure. |
| `scripts/release` | The release run: `make signoff`, and only if make exits with status 0, `signoff run --release` on both configurations. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, Liberty models of the functional and the shift mode at each corner with the block's derates in their input checks, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF, Liberty and SDC into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 935 s (15.6 min) from a clean clone of add7ec7 with an empty HOME, beside the sign-off of eco1-1 (runs/ci-13.rst), and 684 s on ea29b46 (runs/ci-12.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl), and the accuracy of every delivered Liberty model against flat timing of the routed block (scripts/check_models). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
- runs/releases.rst: what each release delivered, and its release run.
- eco/: the patches of ECO 1, which make applies to a copy of the sources.
