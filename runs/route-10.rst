route-10: 8b72dbe rebuilt from synthesis, stopped in the ECO
==============================================================

route-10 was meant as the release run of 1.3: one ``make signoff`` (eight threads) from synthesis, with an empty build folder, in a clean clone of 8b72dbe placed where the locked limits are found, started at 00:00 UTC beside route-9. It was stopped at 03:54 UTC in its ECO stage. At that pace its sign-off would have ended near 05:45, after this session's limit, and route-9's own stages needed the cores. It gave no verdict, and release 1.3 was not cut.

It did show that the flow repeats. Every stage output that it wrote is byte for byte the one of the same stage in route-6 or route-9, which were built at other times, in other folders and, up to the clock tree, from another commit with the same stage inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Outputs compared
     - Equal to
   * - synthesis
     - 115
     - netlist, cell and check reports, ABC constraints
     - route-6
   * - floorplan
     - 187
     - database
     - route-6
   * - scan
     - 9
     - database
     - route-6
   * - global placement
     - 173
     - database
     - route-6
   * - placement
     - 506
     - database and timing reports
     - route-6
   * - clock tree
     - 349
     - database, tree database and timing reports
     - route-6
   * - routing
     - 9,778
     - global and routed databases, guides, list of drawn wires
     - route-9
   * - ECO (stopped)
     -
     - the seven ``eco:`` lines written before the stop
     - route-9

The stage times ran 4% to 34% above route-6's, because route-9 ran beside it on the same 15 cores, and routing took 9,778 s against 6,751 s for the reasons given in runs/route-9.rst.

Not shown: that the ECO, the final views and the hand-off views repeat, and a sign-off verdict of a run from synthesis. Both are the first work of the next release run.
