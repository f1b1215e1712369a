ci-3: CI with mutants from a clean clone
========================================

``bash .ci/run`` on a fresh clone of add6489, with a copy of the locked limits beside it as CI has, an empty environment apart from PATH and the kit variables, passed in 10 min 58 s (52 min of CPU):

::

   PASS flow
   PASS checks
   PASS function
   SIGNOFF PARTIAL ndec (not signed off): 4 passed; not run: coverage, gatesim, ...
   ci: 3 passed, 0 failed

The function part passed lock, design, bench (twelve runs) and mutants (26 of 30, 15 of 20). ``signoff run --early`` on the globally placed database passed its five checks, and the own checks (excluded cells, four-state reset simulation on the RTL and the synthesized netlist, floorplan and scan targets) passed.
