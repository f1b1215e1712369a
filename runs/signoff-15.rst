signoff-15: the block laid out from the mended RTL
==================================================

The RTL of 5340e7b mends the control port's write handshake, copies the GF coefficients for each run, takes ``CTRL.ldpc_early_stop`` once per codeword and holds the ``HAS_FREE`` rule that ECO 1 had tried to add to release 1.4's layout. The whole flow ran anew from that RTL, in a clean clone under /var/cache with ``build`` linked to an empty folder:

1. ``make final`` on 5340e7b (5,195 s; clock tree, routing and ECO on twelve threads).
2. ``make -j 3 views`` on the same clone (267 s). The nine committed views were copied from it into views/ and committed as 2e0dba4, together with the pictures of ``make pictures``.
3. ``git pull`` to 2e0dba4 in the clone, then ``make signoff`` (2,067 s). Every stage and view kept its inputs and was not run again. The own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` ran side by side.

::

   SIGNOFF PASS ndec: 29 passed; not applicable: lock, frozen, levels, faults, record

No copy of the locked limits stood beside the clone, so lock was N/A there. ``signoff run signoff/ndec.toml --only lock`` from the checkout beside them passed 2 of 2 items. Every own check passed, and each of the 17 planted faults was caught.

Stages
------

.. list-table:: Stage times against release 1.4's run (signoff-14, eight threads throughout)
   :header-rows: 1

   * - Stage
     - Seconds
     - signoff-14
     - Stage lines
   * - synthesis
     - 59
     - 78
     - 65,912 cells with the ten macros, none excluded; ABC without ``-D`` gives the same netlist as with it, on this RTL and on release 1.4's
   * - floorplan, scan, global placement
     - 80, 3, 67
     - 142, 5, 110
     - utilization 46.00%
   * - placement
     - 209
     - 312
     - setup +0.387 ns at ss with placement parasitics, cells 68,826
   * - clock tree
     - 139
     - 217
     - core_clk 3.098 to 3.647 ns at ss, 3.380 ns from the port
   * - routing
     - 3,470
     - 6,004
     - global route setup +0.203 ns, hold +0.002 ns; 0 router violations
   * - ECO
     - 1,065
     - 3,011
     - 237 leaves padded with 251 clkbuf_2; 394 nets rerouted; 97 of 97 SRAM pin wires drawn and kept
   * - final views
     - 97
     - 145
     - 163,815,938 bytes of GDS

The stages after placement ran on twelve threads (``BACKEND_THREADS``), against eight in signoff-14. CI (ci-14) shared the cores during the detailed route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15
     - signoff-14
   * - Setup slack, func, ss
     - +0.329 ns (LDPC scoreboard next_set to countdown[28])
     - +0.280 ns
   * - Hold slack, ff
     - +0.009 ns (Viterbi traceback tag_index)
     - +0.007 ns
   * - core_clk latency and skew at ss (scripts/check_clock)
     - 2.848 to 3.344 ns, 0.496 ns
     - 2.924 to 3.422 ns, 0.498 ns
   * - Worst SRAM address pin slew, ss
     - 0.03973 ns (u_ldpc/u_chk1/u_macro/addr1[7])
     - 0.03986 ns
   * - Signal nets, router violations, DRC
     - 71,414, 0, 0 with the density deck
     - 71,662, 0, 0
   * - IR drop
     - 0.051% (VGND)
     - 0.053%
   * - Power, workload at tt
     - 149.7 mW (82.1 mW SRAM)
     - 151.2 mW
   * - Scan flops, hold buffers
     - 10,462, 33 (0.05%)
     - 10,205, 67 (0.11%)
   * - Model check, worst of 4,794 checks
     - +0.889 ps (scan_out[1] setup, shift, ss)
     - +0.890 ps
   * - Bench, coverage, mutants, gate simulation
     - 17 of 17; 99.14% and 98.91%; 29 of 30 and 18 of 20; 24 of 24
     - 17 of 17; 99.14% and 98.91%; 29 of 30 and 18 of 20; 24 of 24

The 257 new flops (the GF engine's coefficient copy and the codeword's early-stop bit) raise the scan count by exactly that much. The copy sits behind its own clock gate in the HAS area, at the far end of the tree, yet the latest core_clk sink came out 0.078 ns earlier than in release 1.4.

Not run or not checked
----------------------

- The release bars (``--release``) were not part of this run, and release 1.5 is not cut.
- This run is not one command from synthesis: the views were committed between ``make final`` and ``make signoff``. The release run must repeat it in one command.
- The SRAMs' insides, IR drop with real bumps and a merged top GDS stay unchecked, as in release 1.4.
