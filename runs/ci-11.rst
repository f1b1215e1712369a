ci-11: CI on the SRAM pin wires in the ECO
==========================================

``bash .ci/run`` on a fresh clone under /var/cache, with an empty environment apart from PATH and the kit variables and an empty HOME. No copy of the locked limits stood beside the clone, so the lock check had nothing to compare (N/A).

.. list-table::
   :header-rows: 1

   * - Commit
     - Content
     - Result
   * - 12f5a07
     - ea3bec3's ECO with the drawn SRAM pin wires, the records of route-11, signoff-11 and views-4, the pin-field picture
     - passed in 1,110 s, beside a second ECO build and a sign-off run on the same cores
   * - 5a5371c
     - the records of route-12 and ci-11
     - passed in 1,202 s, beside a sign-off run on the same cores
   * - 6734682
     - the release bars tried on route-11's build
     - passed in 1,075 s when the previous submission landed
   * - c090445
     - the records of views-5, views-6, views-7 and density-1, and the scratch-top scripts
     - passed in 1,077 s at the lowest CPU priority, beside the routing stage of the release run

::

   PASS flow
   PASS checks
   PASS function
   ci: 3 passed, 0 failed

CI does not reach the ECO stage, so it did not exercise the drawn wires.
