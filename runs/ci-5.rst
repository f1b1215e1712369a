ci-5: CI on the fixed outline, the new tree scripts and the extended bench
========================================================================

``bash .ci/run`` on a fresh clone of 01e1b09, with an empty environment apart from PATH and the kit variables and an empty HOME, passed in 759 s (12 min 39 s), while the routing stage of route-2 ran beside it on eight threads. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A).

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

The function part passed design, bench (17 items, with the near-tie Viterbi case and the event and clear cases), mutants and coverage. The flow part built synthesis, the fixed outline (2950.44 x 1844.16 um, 46.01% at the floorplan), scan and global placement, ``signoff run --early`` on the placed database, and the own checks. The commits after 01e1b09 change the ECO stage, make signoff's order and records; CI does not run those stages.

The same run on a fresh clone of 8126163, which adds the ECO and make signoff changes, the views, pending and the records of route-2 and signoff-2, passed in 838 s.
