ci-2: CI from a clean clone after the halo fix
=============================================

``bash .ci/run`` on a fresh clone of 993a497, with an empty environment apart from PATH and the kit variables, passed in 10 min 26 s (22 min of CPU):

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

The function part ended SIGNOFF PARTIAL with the bench open (the two runs listed in signoff/pending), and ``signoff run --early`` on the globally placed database passed its checks. The lock check was not applicable in the clone because no locked folder stood beside it; in CI it is.
