ci-7: CI with the clock ECO and the route-4 records
===================================================

``bash .ci/run`` on fresh clones, with an empty environment apart from PATH and the kit variables and an empty HOME. No copy of the locked limits stood beside the clones, so the lock check had nothing to compare (N/A).

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - a0ffa2a
     - the clock ECO in flow/eco.tcl
     - passed in 692 s
   * - 74b175b
     - route-4's views, records and documents
     - passed in 691 s

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

The ECO stage lies beyond the stages that CI runs. It was tested by the eco-3 trial and by the whole run of route-4 and signoff-4.
