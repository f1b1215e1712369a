ci-13: CI with ECO 1
====================

``bash .ci/run`` on a fresh clone of add7ec7 under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME, at CPU priority 5, beside the sign-off of eco1-1. No copy of the locked limits stood beside the clone, so the lock checks had nothing to compare (N/A). CI now also builds the patched copy of the sources (``make eco1-src``) and runs ``signoff run signoff/ndec_eco1.toml --only lock,design,bench`` on it.

::

   PASS flow
   PASS checks
   PASS function
   PASS eco1
   SIGNOFF PARTIAL ndec_eco1 (not signed off): 2 passed; not applicable: lock; ...
   ci: 4 passed, 0 failed

It took 935 s (15.6 min), against 684 s for ci-12 with only the first stages of a release run beside it. The patched copy's bench took 527 s there, most of it the Verilator build of the bench.

CI passed again on c5ee6d7, the head after the records of eco1-1, in 678 s with the ECO's sign-off ending beside it. The commits between add7ec7 and c5ee6d7 change scripts/copy_wires.py, which CI does not run, and records.
