ci-10: CI beside the builds of the SRAM pin wires
=================================================

``bash .ci/run`` on fresh clones under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME. No copy of the locked limits stood beside the clones, so the lock check had nothing to compare (N/A).

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - 07500a8
     - 8b72dbe's routing stage with the drawn wires, the views-3 and wires records
     - passed in 1,450 s, at the lowest priority beside route-9 and route-10 on the same cores
   * - 8d324bb
     - the flow back at release 1.2's, with the records of route-9 and route-10
     - passed in 1,172 s, beside route-9's sign-off and a routing trial on the same cores

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

CI does not reach the routing stage, so it did not exercise the drawn wires.
