# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![Placed layout](runs/layout.png)

The block is **not signed off**. The table below gives every target against the latest measured figure, with the commit and run that produced it.

## Targets and results

The place-1 netlist predates 766033f, which corrected the register file's word selects after the frontend was found to build wrong write masks for them (runs/mutants-1.rst); the placement has not been repeated since, and its timing figures stand for the same logic. Figures from place-1 are at ss_100C_1v60 with ideal clocks, 5% OCV and 0.4 ns uncertainty, before any clock tree; they are placement estimates, not sign-off figures. SRAM read figures rest on the typical-only Liberty and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| core_clk setup at ss | 12.5 ns, slack >= 0 | +0.120 ns at placement (target at this stage: no worse than -0.625 ns) | 4f234ed, place-1 |
| ctl_clk / sym_clk setup at ss | 25 ns / 15.2737 ns | +1.467 ns / +3.394 ns at placement | 4f234ed, place-1 |
| SRAM read path at ss (estimate) | slack >= 0 | +4.970 ns at placement | 4f234ed, place-1 |
| Hold at ss and ff, 50 ps uncertainty | slack >= 0 | +0.166 ns at ff with ideal clocks; not measured with a clock tree | 4f234ed, place-1 |
| Clock latency and skew | <= 3.5 ns, <= 0.6 ns | not met: the scripted spine tree on a copy of place-1 gives core_clk 3.85 to 4.21 ns at ss (skew 0.35 ns), within both at tt and ff; not yet run through make | cts-1 |
| Hold buffers | < 8% of cell area | 13 hold buffers after the tree on a copy of place-1; the share check was not run on it | cts-1 |
| Outline and starting utilization | 1.6:1, 46% | 1.601, 46.02% | 4f234ed, place-1 |
| Pin sides, macro orientation, chains, layers | as the plan gives | check_targets PASS | 4f234ed, place-1 |
| Scan shift through every chain | 10 chains, no domain crossed | 8 core_clk chains of 1,124 to 1,125 flops, 481 on ctl_clk, 723 on sym_clk; each pattern emerges after exactly its chain length (scripts/scan_shift) | 4f234ed, place-1 |
| No control output unknown after reset (four-state) | none | PASS on the RTL and the synthesized netlist (scripts/xprop_check) | 4f234ed, ci-2 |
| Excluded cells in every netlist | 0 | 0 in the synthesized netlist and the placed database | 4f234ed, place-1 |
| SRAM address and mask pin slew | <= 0.04 ns | 0.0419 to 0.0453 ns, all 203 pins over | 4f234ed, place-1 |
| Placed standard cells | about 36,000 (locked size limit 72,000, synthesized at most 1.5 times that) | 69,307 placed, 66,996 synthesized | 4f234ed, place-1 |
| Rate-1/2 LDPC codeword, ten iterations | <= 2,000 cycles | 1,348 in the bench's workload run (an upper bound, counted from the packet's last beat); 1,191 in the LDPC unit bench; about 1,182 in the model | 68ec478, bench workload run |
| Testbench | every run passes | 12 of 12 runs pass on the RTL | 68ec478, signoff --only design,bench |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 15 of 20; nine survivors listed for better tests | 766033f, mutants-1 |
| Coverage, gate simulation, equivalence, crossings | signoff bars | not run | open |
| Routing, DRC, LVS, antennas, IR drop (<= 3%) | signoff bars | not reached | open |

The sign-off command has not been run whole. CI runs `signoff run --only lock,design,bench,mutants` (all four pass at add6489) and `signoff run --early` on the globally placed database, which passes its five checks.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. Each stage reruns only when the content of its inputs changes. |
| `make check-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model. |

`make test` took 10 min 58 s from a clean clone of add6489 on this machine's 15 cores (runs/ci-3.rst). `build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

Tools that the project needs, as installed on the `chip` machine: the `signoff` command (the project's sign-off; nothing here wraps or replaces its checks), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
