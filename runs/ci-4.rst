ci-4: CI with coverage from a clean clone
=========================================

``bash .ci/run`` on a fresh clone of 0d7810f, with an empty environment apart from PATH and the kit variables and an empty HOME, passed in 848 s (14 min 8 s). No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A); it passed in the sign-off run of the main checkout.

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

The function part passed design, bench (twelve runs), mutants and coverage, now in CI. The flow part built this commit's synthesis, the first with register arrays kept as words: 66,488 cells, core 2947.22 x 1844.16 um at 46.02% (aspect 1.598). ``signoff run --early`` on the globally placed database passed exceptions, constrained, sdc and placement, and the own checks (excluded cells, four-state reset simulation on the RTL and the synthesized netlist, floorplan, placement constraints and targets) passed.

This run stopped at global placement, as CI does. The new synthesis has not been placed, routed or signed off.

The same run on a fresh clone of 6d42470, which adds only records, documents and signoff/pending, passed in 891 s.
