route-2: the frozen RTL from synthesis to GDS
============================================

``make THREADS=8 signoff`` in a clean clone with an empty build folder. The first attempt (at cfa7f06) stopped in the routing stage with GRT-0183 on a trunk net that carried a double-spacing rule; the rule was removed (e0fc82a) and make went on from the clock-tree stage in the same folder, keeping the stages before it, whose inputs had not changed. The ECO stage then stopped on RSZ-0074 (a2dbe23 lets it go on), and make went on from the ECO stage. The stage times below are those of the stages that produced the final views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis
     - 86
     - 66,488 cells with the ten macros
   * - floorplan, scan, global placement
     - 64, 5, 129
     - core 2950.44 x 1844.16 um, 45.95% (46.01% with the pin drivers)
   * - placement
     - 476
     - setup at ss with ideal clocks -0.000 ns; long nets buffered at 600 um
   * - clock tree
     - 301
     - core_clk 3.772 to 4.188 ns, skew 0.416 ns; ctl_clk 3.722 to 3.854 ns (placement parasitics)
   * - routing
     - 6,891
     - 0 overflow; 3,796 diodes at global route (route-1: 4,293), 607 after detailed routing in three rounds; first pass 42,733 violations, 0 at the end
   * - ECO
     - 787
     - extracted setup -0.498 ns (TNS -11.286), hold +0.017 ns; setup repair refused (RSZ-0074); 2 slew repairs; 10 nets rerouted, 0 violations
   * - final views
     - 262
     - GDS of 163 MB, SPEF at three corners

Setup at the routing stage
--------------------------

The routing stage's timing repair reached +0.006 ns at global route from -1.673 ns (24 cells resized, one buffer removed, 4 hold buffers). The two electrical-repair passes that follow it then found 651 and 11 slew misses, resized 552 cells and added 192 buffers, and no timing repair ran after them. The stage ended at -0.296 ns on global-route parasitics, and the extracted wires gave -0.498 ns on 34 endpoints, all at u_out's ``msg_tdata`` registers:

::

   eco: extracted before repair, setup wns -0.498 tns -11.286, hold wns 0.017 tns 0.000 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_out/_2814_/X' and net 'u_out/_0662_' ...
   eco: setup repair stopped: RSZ-0074

The fix is in the routing stage, where the resizer works: a setup repair after the electrical passes. It was not run in this session, because the routing stage takes two hours. The ECO's own repair on extracted wires stays blocked by RSZ-0074 while post-route diodes are missing from the guides.

Routing time
------------

Detailed routing began at 42,733 violations (route-1: 41,910) and was clean after six iterations in 52 minutes. The three antenna rounds after it (268, 24 and 2 nets) each restarted the router's passes, at 10,000 to 11,000 violations in the first, and took about 40 minutes together. Buffering long nets at placement cut the global-route diodes by 12% but not the post-route rounds, whose violations are met3 pieces joined to their driver only through met4. The first-pass violations were not mapped by location in this run.
