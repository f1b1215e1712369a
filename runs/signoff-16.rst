signoff-16: the release run of 1.5
==================================

``make signoff`` (the committed thread counts: eight, and twelve for the clock tree, routing, ECO and final views) in a clean clone of 2e0dba4, the commit that holds signoff-15's views, placed where the locked limits are found, with ``build`` linked to an empty folder under /var/cache. It started at 21:17 UTC and ran as one command from synthesis without a stop or a restart: 6,587 s (1 h 50 min). The own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` ran side by side after the views.

::

   SIGNOFF PASS ndec: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed, and each of the 17 planted faults was caught. The figures equal signoff-15's: setup +0.329 ns, hold +0.009 ns, core_clk 2.848 to 3.344 ns with 0.496 ns of skew, worst SRAM pin 0.03973 ns, model check +0.889 ps over 4,794 checks, 149.7 mW.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Seconds
     - signoff-15
   * - synthesis
     - 56
     - 59
   * - floorplan, scan, global placement
     - 98, 4, 108
     - 80, 3, 67
   * - placement
     - 250
     - 209
   * - clock tree
     - 177
     - 139
   * - routing
     - 2,911
     - 3,470
   * - ECO
     - 922
     - 1,065
   * - final views
     - 94
     - 97

CI (ci-14 on d31ac53) shared the cores during placement, the clock tree and the first minutes of routing.

The netlists, the databases of placement, routing, ECO and final, the DEF, the final netlist and the hand-off views compared equal byte for byte with signoff-15's build, and the nine committed views were rebuilt equal (``rebuilt``, 9 of 9 items).

Release bars
------------

``signoff run signoff/ndec.toml --release -j 15 --out build/signoff-release/ndec`` from the same clone, started by hand when ``make signoff`` had ended with exit status 0 (a waiting script read make's echoed ``exit $status`` line as the end of the run and gave up, as in release 1.4's run). It took 1,943 s on the otherwise idle machine::

   SIGNOFF PASS ndec: 31 passed; not applicable: frozen, levels, faults

The record bar passed 16 of 16 items. This is release 1.5.
