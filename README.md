# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (route-2)](runs/layout.png)

The block is **not signed off**. The whole sign-off of the frozen RTL, rebuilt from synthesis (signoff-2), ended SIGNOFF FAIL: setup misses by 0.287 ns on 26 port paths into the message output registers, 214 registers' next states differ from the RTL, the SRAM address pins miss their 0.04 ns slew limit, and scripts/check_clock finds core_clk and ctl_clk over 3.5 ns at ss. Everything else passes, the clock-pin slew at typical, DRC, LVS and the slew and capacitance of every logic net among them. signoff/pending lists each open item with its figure and cause.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. They come from route-2 (runs/route-2.rst), built by `make signoff` from synthesis in a clean clone at a2dbe23 (flow) with the bench of 01e1b09, and judged by signoff-2 (runs/signoff-2.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | **missed**: 41 of 42 items; setup -0.287 ns (func, ss) on 26 endpoints, msg_tready to u_out's msg_tdata registers; hold +0.046 ns at ff | a2dbe23, signoff-2 |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 4 of 4 items, on 1764f26 (the run's own commit had no views/ yet) | 1764f26 |
| Clock latency at every corner | <= 3.5 ns | **missed**: core_clk 3.453 to 4.038 ns, ctl_clk 3.693 to 3.836 ns at ss; 2.221 and 1.485 ns at most at tt and ff | a2dbe23, signoff-2 (scripts/check_clock) |
| Clock skew | <= 0.6 ns | 0.585 ns at ss, 0.314 at tt, 0.218 at ff (core_clk) | a2dbe23, signoff-2 (scripts/check_clock) |
| Clock-pin slew at typical, port-register skew | <= 150 ps; signoff bars | PASS on every item: 131.4 ps at worst, port skew 0.254 ns (the check failed only on route-1's pending row, now removed) | a2dbe23, signoff-2 |
| Slew, capacitance, fanout | Liberty and SDC limits | every logic net passes; **missed** on 91 SRAM address and mask pins, worst 0.0437 ns against 0.04 (DR-13, three attempts) | a2dbe23, signoff-2 |
| Hold buffers | < 8% of cell area | 47 buffers, 0.08% | a2dbe23, signoff-2 (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS | a2dbe23, signoff-2 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | a2dbe23, signoff-2 |
| Static IR drop | <= 3% | PASS, with each rail fed over all its met5 pins | a2dbe23, signoff-2 |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), core 2950.44 x 1844.16 um, 46.01% at the floorplan | a2dbe23, signoff-2 (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers | as the plan gives | PASS on the final database | a2dbe23, signoff-2 (scripts/check_targets.tcl) |
| Scan shift through every chain | 10 chains, no domain crossed | PASS, 10 chains, 10,196 flops | a2dbe23, signoff-2 (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | a2dbe23, signoff-2 (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | a2dbe23, signoff-2 (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 66,488 | a2dbe23, signoff-2 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | 01e1b09, signoff-2 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 01e1b09, signoff-2 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (runs/mutants-3.rst) | 01e1b09, signoff-2 |
| Gate simulation | every run on both netlists | 24 of 24 items | 01e1b09, signoff-2 |
| Equivalence, structure, crossings | signoff bars | PASS | a2dbe23, signoff-2 |
| Final netlist against the RTL (rtl) | signoff bar | **missed**: 214 of 10,190 registers' next states differ (route-1: 602 mispaired) | a2dbe23, signoff-2 |

The clean run took 9,001 s (2 h 30 min) for the flow stages that made the final views (synthesis 86 s, floorplan 64 s, scan 5 s, global placement 129 s, placement 476 s, clock tree 301 s, routing 6,891 s, ECO 787 s, final views 262 s) and 4,797 s (80 min) for the views, the own checks and the sign-off command side by side. It stopped twice on the way and went on from the stage that had changed (runs/route-2.rst), so it is not one uninterrupted run.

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

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 759 s (13 min) from a clean clone of 01e1b09 with an empty HOME (runs/ci-5.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
