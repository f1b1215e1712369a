route-7: route-6 with the clock ECO in passes
=============================================

``make signoff`` (eight threads) in a clean clone of f6b9585, placed where the locked limits are found, started at 21:03 UTC. Its build folder was seeded with copies of route-6's stage folders from synthesis to routing, whose inputs f6b9585 leaves unchanged, so the stage runner kept them by their content hashes and the command rebuilt the ECO, the final views, the hand-off views and the sign-off. route-7 is therefore route-6 up to routing and differs only from the ECO on. The two commands together cover every stage from synthesis, but they are not one uninterrupted run.

f6b9585 changes only the clock pads of the ECO stage: after each pass the extracted layout is timed again, with the new pads' nets unextracted, and the leaves that fell more than 0.5 ns behind the latest sink are padded in another pass, up to three.

::

   eco: extracted before repair, setup wns 0.444 tns 0.000, hold wns -0.045 tns -0.403 ns
   eco: core_clk 2.802 to 3.681 ns at ss before the clock ECO
   eco: core_clk 2.962 to 3.681 ns at ss before pass 2 of the pads
   eco: core_clk 3.101 to 3.681 ns at ss before pass 3 of the pads
   eco: 637 leaves padded with 689 clkbuf_2
   eco: 31 nets with a pin cut by a router window edge
   eco: 844 nets rerouted

The passes padded 366, 232 and 39 leaves. The pads also cleared the hold misses of the extracted layout, which sat on early clocks, so the hold repair found none. Three cells were resized for slew, and the antenna rounds added 63 diodes.

.. list-table::
   :header-rows: 1

   * - Figure at ss from the clock pin (scripts/check_clock)
     - route-6, one pass
     - route-7, three passes
   * - core_clk latency (ns)
     - 2.769 to 3.426
     - 2.924 to 3.422
   * - core_clk skew (ns)
     - 0.657
     - 0.498
   * - clkbuf_2 pads
     - 418
     - 689
   * - ECO stage (s)
     - 2,206
     - 2,928

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis to routing
     - kept from route-6
     - as route-6
   * - ECO
     - 2,928
     - as above; 0 router violations, 0 antenna violations
   * - final views
     - 148
     - GDS of 163.7 MB, SPEF at three corners

runs/layout.png, runs/clock.png and runs/congestion.png are drawn from route-7's final database and route-6's global route by scripts/layout_pictures.py (1,865 clock cells, 9,104 sinks).
