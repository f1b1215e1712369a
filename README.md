# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![NDEC: the ten SRAM macros, the placed cells shaded by density, and the core_clk trunk in red (signoff-15)](runs/layout.png)

Release 1.5 (2e0dba4) is **signed off**. Its release run, signoff-16, one `make signoff` from synthesis in a clean clone beside the locked limits, ended SIGNOFF PASS with every own check passed, and so did its release bars (runs/signoff-16.rst). It rebuilt signoff-15's layout byte for byte. Its RTL differs from release 1.4's in four places, each with a test that fails on the old RTL:

- The control port's write readies rise only after both `ctl_awvalid` and `ctl_wvalid` are seen, so a master that presents AW and W in different cycles gets its write and its response. Before, it hung.
- The GF engine copies `GF_COEFn` when it takes a start, so a ctl reset during a run no longer sends a message that mixes two coefficient sets.
- A codeword takes `CTRL.ldpc_early_stop` once, when its decoding starts, so a write or ctl reset during the decode no longer changes its iteration count.
- A `HAS_FREE` write frees only the slots that hold a page when it reaches the core (the interface document, "HAS store and GF engine").

The block was laid out anew from that RTL. ECO 1, which made the last change alone on release 1.4's routed database, failed sign-off (runs/eco1-1.rst); its scripts, patches, configuration and views stay in eco/ as they ran at 09c30d6, outside the build and CI. Release 1.4 (ea29b46) stays signed off for the old RTL (runs/releases.rst).

## Targets and results

Figures are at ss_100C_1v60 on extracted parasitics with 5% OCV and 0.4 ns setup uncertainty, unless a row says otherwise. The first result column comes from the release run of 1.5 at 2e0dba4 (runs/signoff-16.rst), whose figures equal those of signoff-15, the first build of the same commits (runs/signoff-15.rst). The release 1.4 column comes from its release run at ea29b46 (runs/signoff-14.rst). SRAM figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Release 1.5 (2e0dba4, signoff-16) | Release 1.4 (ea29b46, signoff-14) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release bars SIGNOFF PASS, 31 passed, record 16 of 16 | SIGNOFF PASS, 30 passed |
| Setup and hold, both modes, every corner | slack >= 0 | PASS, 42 of 42 items; setup +0.329 ns (func, ss), hold +0.009 ns (func and shift, ff) | PASS, 42 of 42 items; setup +0.280 ns (func, ss), hold +0.007 ns (func, ff) |
| Locked limits | equal to the project's copy | PASS, 2 of 2 items | PASS, 2 of 2 items |
| Final netlist against the RTL, equivalence, structure | signoff bars | PASS | PASS |
| Crossings | signoff bar | PASS, 6 of 6 items | PASS, 6 of 6 items |
| Hand-off views rebuilt equal to views/ | signoff bar | PASS, 9 of 9 items | PASS, 9 of 9 items |
| Liberty models against flat timing (scripts/check_models) | at most 1 ps optimistic | PASS, 4,794 checks; worst +0.889 ps | PASS, 4,794 checks; worst +0.890 ps |
| Clock latency and skew, every corner (scripts/check_clock) | <= 3.5 ns, <= 0.6 ns | PASS: core_clk 2.848 to 3.344 ns, skew 0.496 ns at ss | PASS: core_clk 2.924 to 3.422 ns, skew 0.498 ns at ss |
| Slew, capacitance, fanout | Liberty and SDC limits | PASS, 19 of 19 items; worst SRAM address pin 0.03973 ns against 0.04 (0.27 ps of margin) | PASS, 19 of 19 items; worst SRAM address pin 0.03986 ns against 0.04 (0.14 ps of margin) |
| Hold buffers (scripts/check_hold_share.tcl) | < 8% of cell area | 33 buffers, 0.05% | 67 buffers, 0.11% |
| Routing, antennas, LVS | no violation | PASS; 0 of 71,414 signal nets open, 0 router violations, 0 antenna violations, LVS 0 opens and 0 shorts | PASS; 0 of 71,662 signal nets open |
| DRC, metal density | no violation | PASS, 0 violations with the kit's main and density decks | PASS, 0 violations with the kit's main and density decks; at most 21.8% metal (met1) against 60% |
| Static IR drop | <= 3% | PASS, 0.051% (VGND), 0.045% (VPWR) | PASS, 0.053% |
| Power on the bench's workload | reported | 149.7 mW, of which 82.1 mW the SRAM macros (estimate) | 151.2 mW, of which 82.1 mW the SRAM macros (estimate) |
| Outline | 5.50 to 5.56 mm2, 1.6:1, 46% | 2970.68 x 1865.92 um die (5.543 mm2), 46.00% at the floorplan | 2970.68 x 1865.92 um die (5.543 mm2), 45.97% at the floorplan |
| Pin sides, macro orientation, chains, layers, halos (scripts/check_targets.tcl) | as the plan gives | PASS | PASS |
| Scan shift through every chain (scripts/scan_shift) | 10 chains, no domain crossed | PASS, 10 chains, 10,462 flops | PASS, 10 chains, 10,205 flops |
| No control output unknown after reset (scripts/xprop_check) | none | PASS on the RTL, the synthesized and the final netlist | PASS on the RTL, the synthesized and the final netlist |
| Excluded cells in every netlist (scripts/check_cells) | 0 | 0 | 0 |
| Synthesized cells | at most 1.5 times the locked 72,000 | 65,902 | 65,731 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,349 | 1,348 |
| Testbench, coverage | every run passes; 90% lines and branches | 17 of 17 items; 99.14% lines, 98.91% branches | 17 of 17 items; 99.14% lines, 98.91% branches |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | 29 of 30 and 18 of 20 |
| Gate simulation | every run on both netlists | 24 of 24 items | 24 of 24 items |

The release run of 1.5 took 6,587 s (1 h 50 min) from synthesis to the verdict, with the clock tree, routing and ECO on twelve threads; the release run of 1.4 took 13,210 s (3 h 40 min) on eight threads throughout.

## Open items

- The SRAMs' insides are not checked. They are the kit's black boxes in DRC and LVS, and their timing rests on typical-only Liberty.
- IR drop is computed with each rail fed over all its met5 pins, not with the SoC's real bumps.
- The cells in the notches of the macro halos are checked against the macros' abstracts, not against their own layout.
- The model check clocks input budgets from an ideal edge and gives the top no drivers or wires. A merged top GDS has not been through DRC, LVS or an antenna check.
- The thinnest margins are the worst SRAM address pin (0.27 ps) and the model check's worst output arc (0.11 ps).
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

Each stage reruns only when the content of its inputs changes; the thread count is part of a stage's command, and make uses eight, or twelve for the clock tree, routing, ECO and final views. `make test` took 636 s from a clean clone of e69528b with an empty HOME, beside signoff-15's detailed route (runs/ci-14.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

The project's own checks stand beside the sign-off command for what it does not measure: the scan shift through every chain (scripts/scan_shift), the four-state reset simulation in Icarus (scripts/xprop_check), clock latency, skew and tree slew at every corner and mode (scripts/check_clock), the share of hold buffers (scripts/check_hold_share.tcl), the starting utilization (scripts/check_floorplan.tcl), the excluded cells in every netlist (scripts/check_cells) and the floorplan, pin and chain targets (scripts/check_targets.tcl), and the accuracy of every delivered Liberty model against flat timing of the routed block (scripts/check_models). Each is seen to fail on a planted input in `make check-faults check-own-faults`.

Tools that the project needs: the `signoff` command 1.6d (the project's sign-off; nothing here wraps or replaces its checks), Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8 (its Python module draws the pictures), Magic 8.3.629, Netgen 1.5.321, GNU Make and Python 3.11 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and the flow reads the sky130hd platform's RC settings from OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
- runs/releases.rst: what each release delivered, and its release run.
- eco/: ECO 1's patches, scripts, sign-off configuration and views, as they ran at 09c30d6 on release 1.4's build (runs/eco1-1.rst). They are not part of the build or CI, and the RTL now holds the change.
