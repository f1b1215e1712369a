ci-8: CI with the clock measure from the pin and the release 1.1 views
======================================================================

``bash .ci/run`` on a fresh clone of fd96808 under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME, run at low priority beside the release run of release 1.1. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A). The release run compared them and passed (runs/signoff-5.rst).

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - fd96808
     - check_clock from the pin, views with the pin slew, outline area and stand-alone SDC, records of cts-4 and notch-1
     - passed in 774 s

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

CI does not reach the clock tree, so the new check_clock and its planted late sink were tested by the release run, whose own checks caught every planted fault.
