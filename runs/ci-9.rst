ci-9: CI with the fourth tree and the notched halo in the flow
=============================================================

``bash .ci/run`` on fresh clones under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME, beside the runs of route-6 and route-7. No copy of the locked limits stood beside the clones, so the lock check had nothing to compare (N/A). The release runs compared them and passed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - 302b4aa
     - the fourth clock tree, the notched halo with its halo-gap fault in check-faults, the ECO's router window fix
     - passed in 826 s
   * - f6b9585
     - the ECO's clock pads in passes
     - passed in 744 s
   * - 75a42c6
     - release 1.2's views and records
     - passed in 615 s

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

CI runs the floorplan with its 112 notches and check_targets with the new planted halo gap. It does not reach the clock tree or the ECO.
