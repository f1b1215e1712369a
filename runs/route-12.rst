route-12: route-11's ECO, final views and hand-off views built again
====================================================================

route-10 showed that the flow repeats byte for byte from synthesis through routing, but it stopped in the ECO, and no stage after routing had been built twice. route-12 builds them again: ``make views`` (eight threads) in a clean clone of ea3bec3 under /work, whose build folder held only copies of route-6's stage folders from synthesis to routing and the kit. The stage runner kept those by their content hashes and ran the ECO, the final views and the hand-off views, at other times and in another folder than route-11.

.. list-table::
   :header-rows: 1

   * - Output
     - Against route-11
   * - ECO database and its list of drawn SRAM pin wires
     - equal byte for byte
   * - final database, DEF and netlist
     - equal byte for byte
   * - SPEF at ss, tt and ff
     - equal apart from the ``*DATE`` line
   * - GDS
     - equal apart from the dates of the library and its structures (runs/route-12_gds_compare.py)
   * - views/: LEF, three Liberty models, two SDC files
     - equal byte for byte to the committed views

::

   gds: 15345364 records, equal apart from dates

The comparison script fails on route-7's GDS against route-11's (``DIFFERENT``, exit 1), so it does not pass everything.

With route-10, every stage of the flow has now been built twice with the same result. The two halves were shown separately, and one uninterrupted run from synthesis, the release run of 1.3, is still to be made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - ECO
     - 5,786
   * - final views
     - 349
   * - hand-off views
     - about 940

The run took 7,074 s in all, beside signoff-11, a sign-off run with the release bars, CI and the scratch-top sessions of views-4 on the same cores.
