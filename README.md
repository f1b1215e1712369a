# NDEC

NDEC is the navigation-message decoder of a GNSS receiver SoC. It deinterleaves soft symbols from the tracking engine, decodes Galileo I/NAV, F/NAV and E6-B pages with a K=7 Viterbi decoder and LEO codewords with a 16-lane layered min-sum LDPC decoder, checks CRC-24Q on every page, reassembles HAS messages with a GF(256) row engine, and sends decoded words to the position engine. It is one flat block in sky130hd (sky130_fd_sc_hd on the approved cell list, ten sky130 SRAM macros) at 80 MHz on `core_clk` at ss, 1.60 V, 100 C.

![Placed layout](runs/layout.png)

The block is **not signed off**. The table below gives every target against the latest measured figure, with the commit and run that produced it.

## Targets and results

TARGETS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command that CI runs: sign-off of the specification lock, design description, testbench and mutants; the flow through global placement; `signoff run --early` on the placed database; the project's own checks. |
| `make place` | Synthesis, floorplan, power grid, scan flops, global placement and chain stitching, repair and detailed placement. Each stage reruns only when the content of its inputs changes. |
| `make check-faults` | Shows each of the project's own checks failing on a planted fault. |
| `python3 model/selftest.py` | Self-test of the reference model. |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model. |

`build/` is a link to a folder under /var/cache that each checkout makes by hand (CI makes its own).

Tools that the project needs, as installed on the `chip` machine: the `signoff` command (the project's sign-off; nothing here wraps or replaces its checks), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen and Python 3 with NumPy. The PDK is sky130A in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- doc/plan.rst: the specification of the decoding rules, structure, floorplan, clocks, power and budgets.
- doc/interface.rst: ports, registers, message format and the outcome wherever requests meet.
- doc/design_review.rst: the faults found in the plan, their fixes and the tests that cover them.
- doc/integration.rst: notes for chip integration.
- runs/: the runs table and a record of each run that decided something.
