# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (signoff-17)](runs/layout.png)

The layout of 366e54d (signoff-17) is **signed off**: `make signoff` in a clean clone beside the locked limits ended SIGNOFF PASS with every own check passed, and so did the release bars on its build (runs/signoff-17.rst). It is laid out from release 1.5's RTL, with antennas judged and repaired against the cells' true areas. The kit's cell LEF gives the antenna diode's pin a gate area as large as its diffusion, though the diode's layout has no gate, so check_antennas had counted every diode as gate area too. The flow and the sign-off now read a run-time copy of that LEF without it, and the SRAMs' run-time LEFs with 0.06 um2 on each input. A GDS check of the project's own (scripts/check_gds_antennas) measures the same ratios with the metal and gates inside the cells and SRAMs.

Release 1.5 (2e0dba4) is withdrawn. Its layout breaks the antenna rule on 31 nets by check_antennas with the corrected LEFs and on 26 by the GDS check, the worst at 5,249 against 2,774 on met3, which its sign-off did not show. Release 1.6 is not cut: its release run, one `make signoff` from synthesis, has not been made. The RTL is release 1.5's (runs/releases.rst). ECO 1's scripts, patches, configuration and views stay in eco/ as they ran at 09c30d6, outside the build and CI.

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. The first result column comes from signoff-17 at 366e54d (runs/signoff-17.rst), the second from the release run of 1.5 at 2e0dba4 (runs/signoff-16.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | 366e54d, signoff-17 | Release 1.5, withdrawn (2e0dba4, signoff-16) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release bars SIGNOFF PASS, 31 passed, record 16 of 16 | SIGNOFF PASS, 30 passed; release bars SIGNOFF PASS, 31 passed, record 16 of 16 |
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.292 ns (func, ss), hold +0.047 ns (func and shift, ff) | PASS, 42 of 42 items; setup +0.329 ns (func, ss), hold +0.009 ns (func and shift, ff) |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | PASS, 2 of 2 items |
| Final netlist against the RTL, equivalence, structure | signoff bars | PASS | PASS |
| Crossings | signoff bar | PASS, 6 of 6 items | PASS, 6 of 6 items |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 9 of 9 items | PASS, 9 of 9 items |
| Liberty models against flat timing (scripts/check_models) | at most 1 ps optimistic | PASS, 4,794 checks; worst +0.892 ps | PASS, 4,794 checks; worst +0.889 ps |
| Clock latency and skew, every corner (scripts/check_clock) | <= 3.5 ns, <= 0.6 ns | PASS: core_clk 2.841 to 3.337 ns, skew 0.495 ns at ss | PASS: core_clk 2.848 to 3.344 ns, skew 0.496 ns at ss |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.0398 ns against 0.04 | PASS, 19 of 19 items; worst SRAM address pin 0.03973 ns against 0.04 (0.27 ps of margin) |
| Hold buffers (scripts/check_hold_share.tcl) | < 8% of cell area | 33 buffers, 0.05% | 33 buffers, 0.05% |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,424 signal nets open, 0 router violations, 0 antenna violations with the corrected LEFs (worst piece at 0.700 of its limit), LVS 0 opens and 0 shorts | PASS by the kit's LEF; 31 nets over the limit with the corrected LEFs and 26 by the GDS check (worst 5,249 against 2,774 on met3, signoff-15's layout rebuilt) |
| DRC, metal density | no violation | PASS, 0 violations with the kit's main and density decks | PASS, 0 violations with the kit's main and density decks |
| Static IR drop | <= 3% | PASS, 0.051% (VGND), 0.045% (VPWR) | PASS, 0.051% (VGND), 0.045% (VPWR) |
| Power on the bench's workload | reported | 149.7 mW, of which 82.1 mW the SRAM macros (estimate) | 149.7 mW, of which 82.1 mW the SRAM macros (estimate) |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), 46.00% at the floorplan | 2970.68 x 1865.92 um die (5.543 mm2), 46.00% at the floorplan |
| Pin sides, macro orientation, chains, layers, halos (scripts/check_targets.tcl) | as the plan gives | PASS | PASS |
| Scan shift through every chain (scripts/scan_shift) | 10 chains, no domain crossed | PASS, 10 chains, 10,462 flops | PASS, 10 chains, 10,462 flops |
| No control output unknown after reset (scripts/xprop_check) | none | PASS on the RTL, the synthesized and the final netlist | PASS on the RTL, the synthesized and the final netlist |
| Excluded cells in every netlist (scripts/check_cells) | 0 | 0 | 0 |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,902 | 65,902 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,349 | 1,349 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 17 of 17 items; 99.14% lines, 98.91% branches |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 |
| Gate simulation | every run on both netlists | 24 of 24 items | 24 of 24 items |

signoff-17's `make final` took 6,250 s with the clock tree, routing and ECO on twelve threads, while another layout run shared the cores during the detailed route. The release run of 1.5 took 6,587 s (1 h 50 min) from synthesis to the verdict.

## Open items

- The SRAMs' insides are not checked. They are the kit's black boxes in DRC and LVS, and their timing rests on typical-only Liberty.
- IR drop is computed with each rail fed over all its met5 pins, not with the SoC's real bumps.
- The cells in the notches of the macro halos are checked against the macros' abstracts, not against their own layout.
- The model check clocks input budgets from an ideal edge and gives the top no drivers or wires. A merged top GDS has not been through DRC, LVS or an antenna check.
- The thinnest margins are the worst SRAM address pin (0.0398 ns against 0.04 ns, as the sign-off rounds it) and the model check's worst output arc (0.108 ps).
- The GDS antenna check does not judge the SRAMs' supply nets or their pieces that reach no signal pin, and `make check-own-faults` has no planted input for it; it was seen to fail on release 1.5's layout and on a hand-built one (runs/signoff-17.rst).
- Release 1.6 is not cut, because no release run (one `make signoff` from synthesis) was made on 366e54d or later.
- The new bench parts write `IRQ_ENABLE` only in the split-write test, with no split write to a core-side address or during a core reset, and no test changes `LEO_RATEn` or `CTRL.has_store` across a ctl reset.
- Mutants 2, 98 and 107 survive, as runs/mutants-3.rst describes.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. |
| `make final` | The clock tree, routing, the ECO (clock balance on the extracted layout, timing and electrical repair, then the SRAM pin wires drawn before its detailed route) and the final views (filled database, DEF, netlist, SPEF at three corners, GDS). |
| `make signoff` | Everything above, then the hand-off views, and the project's own checks on the final views with the planted faults of each check beside `signoff run signoff/ndec.toml --record`. |
| `scripts/release` | The release run: `make signoff`, and only if make exits with status 0, `signoff run --release`. |
| `make views` | The hand-off views in build/ndec/views: LEF abstract, Liberty models of the functional and the shift mode at each corner with the block's derates in their input checks, the logical and physical netlists, GDS, SPEF and SDC (doc/integration.rst). `make views-commit` copies the LEF, Liberty and SDC into views/. |
| `make pictures` | The README's picture and the clock tree and congestion maps in runs/. |
| `make check-faults check-own-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight, or twelve for the clock tree, routing, ECO and final views. `make test` took 639 s from a clean clone of 7c3226a with an empty HOME, beside signoff-17's release bars (runs/ci-15.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl), the accuracy of every delivered Liberty model against flat timing of the routed block (scripts/check_models), and the antenna ratios on the GDS with the metal and gates inside the cells and SRAMs (scripts/check_gds_antennas). Each but the last is seen to fail on a planted input in `make check-faults check-own-faults`; the GDS check was seen to fail on release 1.5's layout.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
- runs/releases.rst: what each release delivered, and its release run.
- eco/: ECO 1's patches, scripts, sign-off configuration and views, as they ran at 09c30d6 on release 1.4's build (runs/eco1-1.rst). They are not part of the build or CI, and the RTL now holds the change.
