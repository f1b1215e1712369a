ci-12: CI on release 1.4
=======================

``bash .ci/run`` on a fresh clone under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME, at the lowest CPU priority. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A).

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - ea29b46
     - derated and shift-mode models, scripts/check_models, the density deck in the sign-off configuration
     - passed in 684 s, beside the first stages of the release run of 1.4
   * - a1080b7
     - the records of views-8, measure-2 and signoff-14, the integration notes, the strap count in the abstract's log
     - passed in 682 s, with nothing else on the machine

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

CI stops at global placement, so it does not build the views or run scripts/check_models. The density deck does not run in CI either, since ``--early`` and the function checks do not read the GDS.
