eco-2: electrical repair in the ECO stage, tried on a copy of route-1
==================================================================

flow/eco.tcl was run by hand on route-1's routed database (four threads, own folder), with the repair_design pass added, to see that it completes before a full run depends on it.

1. With repair_design on the extracted parasitics, the resizer stopped at once:

   ::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ldpc/u_ctrl/u_scoreboard/_2781_/Y'
      and net 'u_ldpc/u_ctrl/u_scoreboard/_0703_' at grid (1273050, 1100550): found route to 3 pins, expected 5

   The net carries two antenna diodes that the post-route antenna rounds added after the routing stage's global route, so its guides miss two of its pins. A fresh global route before the repair gave the same error. The repair now runs on placement estimates with 25% slew and 20% capacitance margins, which cover the extracted wire (about 1.25 times the estimate on route-1).

2. The repair then found 317 slew misses, resized 297 cells and added 21 buffers, and 752 nets lost their wires: every net whose pins changed, and every net on a moved or resized cell. The detailed route went from 5,526 violations to 23 in six iterations and then stayed at 7 li1 shorts.

3. check_placement on the same edit showed 116 overlaps, for example ``u_ctl/u_regs/_2904_ (a22o_1) overlaps u_ctl/u_regs/_2239_ (clkbuf_2)``. The stage locked every cell that existed before the repair, the resized ones included, so a grown cell could not move off its neighbour. Only unchanged cells are locked now, and check_placement stops the stage on any overlap. The same edit then legalised with no overlap. The detailed route after that fix was not repeated on route-1; the full run that follows is its first test.

The earlier trial of route-1, recorded in signoff-1, stopped with DRT-0206 because only nets on new, moved or resized cells were rerouted. Comparing each net's pins before and after the repair covers that case.
