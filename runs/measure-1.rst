measure-1: clock latency from the pin, on route-4
=================================================

The specification limits the latency from each clock pin. Until now the block gave two figures for it. scripts/check_clock counted from the clock edge at the input of the SDC's sky130_fd_sc_hd__buf_2 driver, so the driver's own delay into the pin was part of the latency. The Liberty model counted from an ideal edge at the pin, without the driver's slew and without the 5% derate. On route-4 at ss that gave core_clk 3.475 to 4.035 ns in the check and 2.841 to 3.439 ns in the model.

We took the latest core_clk sink of route-4's final database with the extracted ss SPEF and timed its clock path four ways in OpenSTA (runs/measure-1.tcl, one session with the SDC as signed off, one without its driving cell). The 0.596 ns between the two figures splits as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
     - How it was found
   * - Driver's own delay before the pin
     - 0.260
     - arrival behind the port, 5% late derate included (0.247 without it)
   * - Effect of the pin's slew on the tree
     - 0.157
     - pin slew of 0.341 ns against the model's ideal edge, no derate; 0.144 of it in the root stage, 0.013 in the stages after it
   * - 5% late derate on the path inside the block
     - 0.180
     - from-pin latency with and without the derate
   * - Difference of the two ways of giving the pin its slew
     - -0.001
     - the driving cell against the same slew set on the port
   * - Total
     - 0.596
     - 4.035 ns in the old check, 3.439 ns in the old model

The ideal edge of the model is what hid the slew effect. The port's 43.5 fF load is the 20 fF that the SDC puts on every port, the root clkinv_8's 21.6 fF input and 1.9 fF of wire, and the buf_2 turns it into a 0.341 ns rising edge at ss.

The latest sink's clock path with the driver, as signed off (derated)::

   0.0435    0.3405    0.2598    0.2598 ^ core_clk (in)
   0.1016    0.2174    0.3157    0.5754 v core_clk_root/Y (sky130_fd_sc_hd__clkinv_8)
   0.1407    0.2459    0.3069    0.8824 ^ core_clk_spine_1/Y (sky130_fd_sc_hd__clkinv_8)
   0.0228    0.1450    0.4665    1.3489 ^ u_ldpc/u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   ...
   0.0642    0.1498    0.2624    4.0309 ^ core_clk_gate_u_ldpc_gated_clk_2_tap_1_2_3/Y (sky130_fd_sc_hd__clkinv_8)
             0.1500    0.0041    4.0350 ^ u_ldpc/g_lane[14].u_lane/queue[4][5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)

and without the driver, with the pin's slew set on the port and no derate, as the new model sees it::

   0.0435    0.3405    0.0000    0.0000 ^ core_clk (in)
   0.1016    0.2175    0.3013    0.3013 v core_clk_root/Y (sky130_fd_sc_hd__clkinv_8)
   0.1407    0.2459    0.2924    0.5936 ^ core_clk_spine_1/Y (sky130_fd_sc_hd__clkinv_8)
   0.0228    0.1450    0.4443    1.0379 ^ u_ldpc/u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   ...
   0.0642    0.1498    0.2499    3.5922 ^ core_clk_gate_u_ldpc_gated_clk_2_tap_1_2_3/Y (sky130_fd_sc_hd__clkinv_8)
             0.1500    0.0039    3.5961 ^ u_ldpc/g_lane[14].u_lane/queue[4][5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)

With an ideal edge and no derate the root stage takes 0.157 ns and the sink arrives at 3.4395 ns, the old model's figure.

One definition
--------------

Latency is now measured from the clock pin, as the late arrival of the rising edge at a flop or macro clock pin less its late arrival at the pin, where the edge has the slew that the SDC's sky130_fd_sc_hd__buf_2 driver gives it and the sign-off's 5% derates apply. scripts/check_clock reads the port's arrival at the pins behind the port, because OpenSTA puts the driving cell's delay on that arc, and lists the port's slew and arrival in its table. flow/views.tcl gives each clock port of the model the slew that the driving cell gives it at that corner, measured in a session of its own, and leaves out the driver's delay.

check_clock on route-4's final database with the extracted SPEF of each corner (``python3 scripts/check_clock --threads 2 --spef build/ndec/final/ndec_{corner}.spef build/ndec/final/ndec.odb``, the database and SPEF copied from route-4). The shift mode gave the same figures as the functional mode to the picosecond at every clock and corner, so one table covers both.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Old latency (ns)
     - New latency (ns)
     - Skew (ns)
     - Port arrival (ns)
   * - core_clk, ss
     - 3.475 to 4.035
     - 3.215 to 3.775
     - 0.560
     - 0.260
   * - core_clk, tt
     - 1.917 to 2.240
     - 1.758 to 2.082
     - 0.324
     - 0.158
   * - core_clk, ff
     - 1.260 to 1.474
     - 1.144 to 1.358
     - 0.214
     - 0.116
   * - ctl_clk, ss
     - 3.647 to 3.737
     - 3.496 to 3.587
     - 0.091
     - 0.150
   * - ctl_clk, tt
     - 2.042 to 2.097
     - 1.951 to 2.006
     - 0.055
     - 0.091
   * - ctl_clk, ff
     - 1.364 to 1.402
     - 1.298 to 1.336
     - 0.038
     - 0.066
   * - sym_clk, ss
     - 1.959 to 2.046
     - 1.701 to 1.789
     - 0.087
     - 0.257
   * - sym_clk, tt
     - 1.098 to 1.148
     - 0.941 to 0.991
     - 0.050
     - 0.157
   * - sym_clk, ff
     - 0.743 to 0.778
     - 0.628 to 0.663
     - 0.035
     - 0.115

The skew does not change, because the port's arrival is common to every sink. The old latency is the new one plus the port arrival.

The new model's insertion delays (rising edge, min to max) are 3.063 to 3.596 ns for core_clk, 3.330 to 3.416 ns for ctl_clk and 1.621 to 1.704 ns for sym_clk at ss. Times 1.05 they give check_clock's figures within 1 ps at every clock and corner, so the 5% late derate is the whole difference between the model and the check. The model carries no derate because the top applies its own.

This corrects the measure and closes nothing. At ss core_clk still reaches 3.775 ns and ctl_clk 3.587 ns against 3.5 ns, and 1,878 core_clk and 448 ctl_clk sinks are over the limit.

Views
-----

The views were rebuilt from route-4's final database with the new flow/views.tcl (``make -o final views-abstract views-models views-sdc THREADS=2``, the database and SPEF copied from route-4), twice, and the two builds were byte-identical. The LEF did not change. The Liberty files changed in the clock pins' insertion delays, in the arcs that the later clock moves, and in the area, now the outline's 5,543,051.226 um2 from the die area. At ss the setup arcs fell and the hold arcs rose by 0.157 ns on core_clk, 0.086 ns on ctl_clk and 0.160 ns on sym_clk, and the clock-to-output arcs rose by up to as much. ``signoff run --only rebuilt`` passed 6 of 6 items, the two delivered SDC files included.

The delivered SDC files write out the register that at_mean_arrival chooses at ss, tt and ff together (u_vit/u_traceback/bit_value for core_clk, u_ctl/u_regs/leo_rate[64] for ctl_clk, u_sym_in/memory[3][11] for sym_clk, each within 9 ps of its clock's mean). The functional one was read in a session where ``source`` stops with an error, and its port paths were timed at ss::

   u_out/read_pointer[1]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   14.682   14.095    0.586 (MET)
   ctl_rdata[2] (output)                  15.796    5.936    9.860 (MET)

Planted fault
-------------

tests/faults/clock_late.tcl puts clkbuf_1 stages in front of one sink and moves the last one away until the sink's latency from the pin at ss, with placement parasitics as check_clock uses without a SPEF, lies between 3.52 and 3.58 ns. The sink is on sym_clk, whose tree is short, so that it stands alone over the limit whatever core_clk's tree does. ``make check-clock-faults`` on route-4's final database::

   clock_late: u_sym_in/sym_tready$_DFF_PN0_/CLK on sym_clk at 1.787 ns from the pin
   clock_late: u_sym_in/sym_tready$_DFF_PN0_/CLK on sym_clk at 3.526 ns from the pin through 11 clkbuf_1
   caught: check_clock: FAIL func ss_100C_1v60 sym_clk latency 3.526 ns at u_sym_in/sym_tready$_DFF_PN0_/CLK, over 3.5 ns

The same target still catches the clock detour (core_clk latency 9.553 ns at u_vit/u_surv/u_macro/clk1) and the clock slew fault (0.635 ns at core_clk_north_1_tap_3/A against 0.020 ns).

Not checked
-----------

- The split was taken at one sink, the latest core_clk sink at ss. The table above shows that the port arrival accounts for the whole change at every clock and corner.
- With placement parasitics every core_clk sink of route-4 is over 3.5 ns from the pin (3.477 to 4.093 ns at ss), so the planted fault on core_clk could not stand alone there.
- The new failures of check_clock for a clock port without a driving cell and without an arrival behind it have no planted fault.
- The delivered SDC takes one register for all three corners, while the sign-off's sessions chose core_clk references per corner on route-4 (u_ldpc/g_lane[2].u_lane/entry[4] at ss, u_ldpc/g_lane[6].u_lane/queue[12][4] at tt, u_has/info_entry[5][13] at ff). Timing with the delivered SDC was not compared with the sign-off's.
