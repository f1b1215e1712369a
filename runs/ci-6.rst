ci-6: CI with every flop kept apart in synthesis
=================================================

``bash .ci/run`` on a fresh clone of 659a0bd, with an empty environment apart from PATH and the kit variables and an empty HOME, passed in 699 s (11 min 39 s), while the clock tree and global route of route-3 ran beside it on eight threads. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A).

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

The flow part built the synthesis with the keep attribute on every flop (10,205 flops, nine more than before), the fixed outline at 45.97% (check_floorplan), scan and global placement, and ``signoff run --early`` on the placed database. The function part passed design, bench, mutants and coverage. The routing stage's setup repair after its electrical passes (3c8b058) lies beyond the stages that CI runs.

The same run on a fresh clone of 177d3c4, which adds route-3's views, the corrected crossings entry, the pending rows and the records of route-3 and signoff-3, passed in 709 s.
