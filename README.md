# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![Routed layout, met2 and met3](runs/layout.png)

The block is **not signed off**. The first complete sign-off run on a routed GDS (signoff-1) ended SIGNOFF FAIL with 26 checks passed: setup and hold slack in both modes, DRC, LVS, routing, antennas, IR drop, equivalence, crossings and every function check pass, while the clock latency, the clock-pin slew at typical, the slew and capacitance of 671 and 47 pins and the rtl check miss. signoff/pending lists each open item with its figure.

The RTL is frozen at b770820 (doc/plan.rst, "RTL freeze"). Sign-off timing is flat: the block is one level, and every path is timed on the whole extracted layout.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. The routed figures come from route-1 (runs/route-1.rst), built by make from the synthesis and placement of 236812b, the clock tree and routing of 2af4a11 and the ECO and final views of 719e6d7, and judged by signoff-1 (runs/signoff-1.rst). SRAM read figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items: setup +0.168 ns (func, ss), hold +0.038 ns (ff) | 719e6d7, signoff-1 |
| SRAM read path at ss (estimate) | slack >= 0 | +4.591 ns at global route | 2af4a11, route-1 |
| Clock latency at every corner | <= 3.5 ns | **missed**: core_clk 3.476 to 3.970 ns, ctl_clk 3.796 to 3.908 ns at ss; 2.224 ns and 1.486 ns at most at tt and ff | 719e6d7, make signoff (scripts/check_clock) |
| Clock skew | <= 0.6 ns | 0.494 ns at ss, 0.312 at tt, 0.212 at ff (core_clk); sign-off's figure 0.471 ns | 719e6d7, make signoff |
| Clock-pin slew at typical | <= 150 ps | **missed**: 766 of 10,198 pins over, worst 356.8 ps | 719e6d7, signoff-1 |
| Slew, capacitance, fanout | Liberty and SDC limits | **missed**: 671 pins over slew (worst 2.531 ns against 1.5 on diode-loaded nets in u_sym_in and u_vit), 47 over capacitance, SRAM address and mask pins 0.0419 to 0.0453 ns against 0.04 | 719e6d7, signoff-1 |
| Hold buffers | < 8% of cell area | 17 buffers, 0.03% | 719e6d7, make signoff (scripts/check_hold_share.tcl) |
| Routing, antennas, LVS | no violation | PASS (0 router violations, 0 antenna nets) | 719e6d7, signoff-1 |
| DRC | no violation | PASS, 0 violations (density not checked, the macros are the kit's black boxes) | 719e6d7, signoff-1 |
| Static IR drop | <= 3% | PASS, 0.045% at 141.5 mW, with each rail fed over all its met5 pins | 719e6d7, signoff-1 |
| Outline and starting utilization | 1.6:1, 46% | 1.600, 46.02% | 236812b, make signoff (scripts/check_floorplan.tcl) |
| Pin sides, macro orientation, chains, layers | as the plan gives | PASS on the final database | 979c8fa check on the route-1 database |
| Scan shift through every chain | 10 chains, no domain crossed | PASS: 8 core_clk chains of 1,124 to 1,125 flops, 481 on ctl_clk, 723 on sym_clk, final database | 719e6d7, make signoff (scripts/scan_shift) |
| No control output unknown after reset (four-state) | none | PASS on the RTL, the synthesized and the final netlist | 719e6d7, make signoff (scripts/xprop_check) |
| Excluded cells in every netlist | 0 | 0 in the synthesized and the final netlist | 719e6d7, make signoff (scripts/check_cells) |
| Synthesized cells | at most 1.5 times the locked 72,000 | 66,894 (66,488 from 0d7810f on, CI) | 236812b, signoff-1 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run | e0a2e48, signoff-1 |
| Testbench, coverage | every run passes; 90% lines and branches | 12 of 12 runs; 99.14% lines, 98.91% branches | e0a2e48, signoff-1 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | e0a2e48, signoff-1 |
| Gate simulation | every run on both netlists | 96 of 96 | e0a2e48, signoff-1 |
| Equivalence, structure, crossings | signoff bars | PASS | 719e6d7, signoff-1 |
| Final netlist against the RTL | signoff bar | **missed**: 602 of 9,400 registers mispaired, because synthesis had widened register arrays; fixed in synthesis at 0d7810f, not yet rebuilt | 236812b, signoff-1 |

`make signoff` found every stage of route-1 up to date and took 5,245 s for the own checks, their planted faults and the sign-off command (runs/signoff-1.rst). A rebuild from a clean checkout through GDS has not been timed as one run; the stage times of route-1 add up to 2 h 24 min on eight threads (synthesis 80 s, floorplan to detailed placement 10 min, clock tree 5 min, routing 2 h with three antenna rounds, ECO 4 min, final views 3 min), so `make signoff` from a clean checkout takes about 3 h 50 min.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the timing ECO and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the project's own checks on the final views, the planted faults of each check, and `signoff run signoff/ndec.toml --record`. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight. `make test` took 848 s (14 min) from a clean clone of 0d7810f with an empty HOME (runs/ci-4.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs, as installed on the `chip` machine: the `signoff` command (the project's sign-off; nothing here wraps or replaces its checks), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
