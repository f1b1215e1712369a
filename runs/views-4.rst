views-4: route-11's views tried in a scratch top
=================================================

We repeated the scratch-top trial of views-3 on the hand-off views of route-11. In that layout the ECO stage draws the 97 met4 wires of the SRAM address and mask pins. Placement, the clock tree and the routing are otherwise those of route-7, while the ECO and the nets that it routes again differ. The views are views/ndec.lef and views/ndec_func_*.lib as committed at ea3bec3, written by flow/views.tcl from route-11's final database and extracted SPEF. They are byte-identical with the views folder of the build whose final folder we timed flat. The abstract is also byte-identical with release 1.2's, so of the views that the scratch top reads only the Liberty models changed.

The scripts of views-3 ran unchanged, with the same top, ports, constraints and corners. The flat side took its clock port slews from the port_slews session of flow/views.tcl, and the files it wrote equal the port_slews.tcl of the build's own model sessions at ss and ff. The core_clk pin slew is 0.338 ns rising at ss and 0.158 ns at ff, as on route-7. Each flat session starts that port_slews session with one thread and waits for it, so only one OpenROAD session was working at any time.

Commands
--------

From the checkout, with the paths of the build under test in the environment::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow KIT_DIR=/var/cache/ndec-rel13c/kit
   export FINAL_DIR=/var/cache/ndec-rel13c/ndec/final VIEWS_DIR=$PWD/views OUT_DIR=/tmp/views4/final
   tclsh runs/views-3_input_margin.tcl
   for corner in ss_100C_1v60 ff_n40C_1v95; do
     SIDE=model DERATE=0 CORNER=$corner SDC=constraints/ndec_func.sdc \
       openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   done
   SIDE=route OUT_DIR=/tmp/views4/route openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   tclsh runs/views-3_corner_arcs.tcl

views-2's script unchanged::

   for corner in ss_100C_1v60 ff_n40C_1v95; do
     for side in model flat; do
       SIDE=$side DERATE=1 CORNER=$corner SDC=constraints/ndec_func.sdc OUT_DIR=/tmp/views4/v2asis \
         openroad -no_init -no_splash -threads 3 -exit runs/views-2_scratch_top.tcl
     done
   done

Every command exited with 0. The machine ran other jobs at the same time (load average up to about 10 on 15 cores), so the flat sessions took longer than in views-3.

.. list-table:: Run times (at most three threads)
   :header-rows: 1

   * - Run
     - Time
   * - views-3_input_margin.tcl, all four sessions and the comparison
     - 403 s
   * - flat session at ss, ff (with its port_slews session)
     - 205 s, 196 s
   * - model session, with or without derates
     - about 1 s
   * - views-2's flat session unchanged at ss, ff
     - 123 s, 116 s
   * - route side
     - 11 s
   * - views-3_corner_arcs.tcl
     - 0.3 s

Results
-------

The margin lines as printed::

   margin: ss_100C_1v60 114 timed inputs, model less flat slack
   margin: ss_100C_1v60   setup 0.110 to 0.596 (ctl_araddr[3])
   margin: ss_100C_1v60   hold  0.112 to 0.297 (ctl_araddr[3])
   margin: ss_100C_1v60   model against flat without derates, at most 0.001 ns
   margin: ss_100C_1v60   85 timed outputs, at most 0.001 ns apart
   margin: ss_100C_1v60   core_rst_n setup 1.869 ns above flat
   margin: ss_100C_1v60   ctl_rst_n setup 2.881 ns above flat
   margin: ss_100C_1v60   sym_rst_n setup 1.889 ns above flat
   margin: ff_n40C_1v95 114 timed inputs, model less flat slack
   margin: ff_n40C_1v95   setup 0.040 to 0.188 (ctl_araddr[3])
   margin: ff_n40C_1v95   hold  0.042 to 0.102 (ctl_araddr[3])
   margin: ff_n40C_1v95   model against flat without derates, at most 0.001 ns
   margin: ff_n40C_1v95   85 timed outputs, at most 0.001 ns apart
   margin: ff_n40C_1v95   core_rst_n setup 0.680 ns above flat
   margin: ff_n40C_1v95   ctl_rst_n setup 1.082 ns above flat
   margin: ff_n40C_1v95   sym_rst_n setup 0.686 ns above flat

The last column of the table counts the inputs whose error, rounded to 1 ps, is above views-3's margin on route-7.

.. list-table:: Model slack less flat slack (ns), over every timed input and output
   :header-rows: 1

   * - Layout, script, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, apart
     - Model against flat without derates
     - Inputs over route-7's margin, setup and hold
   * - route-7, views-3, ss
     - 0.110 to 0.595 (ctl_araddr[3])
     - 0.112 to 0.296 (ctl_araddr[3])
     - 0.001
     - 0.000
     -
   * - route-11, views-4, ss
     - 0.110 to 0.596 (ctl_araddr[3])
     - 0.112 to 0.297 (ctl_araddr[3])
     - 0.001
     - 0.001
     - 1, 1
   * - route-7, views-2 unchanged, ss
     - 0.262 to 0.683 (ctl_araddr[3])
     - -0.056 to 0.200 (ctl_araddr[3])
     - 0.169
     -
     -
   * - route-11, views-2 unchanged, ss
     - 0.262 to 0.683 (ctl_araddr[3])
     - -0.056 to 0.200 (ctl_araddr[3])
     - 0.169
     -
     -
   * - route-7, views-3, ff
     - 0.040 to 0.188 (ctl_araddr[3])
     - 0.042 to 0.102 (ctl_araddr[3])
     - 0.001
     - 0.001
     -
   * - route-11, views-4, ff
     - 0.040 to 0.188 (ctl_araddr[3])
     - 0.042 to 0.102 (ctl_araddr[3])
     - 0.001
     - 0.001
     - 0, 0
   * - route-7, views-2 unchanged, ff
     - 0.088 to 0.211 (ctl_araddr[3])
     - -0.011 to 0.077 (ctl_araddr[3])
     - 0.053
     -
     -
   * - route-11, views-2 unchanged, ff
     - 0.088 to 0.211 (ctl_araddr[3])
     - -0.011 to 0.077 (ctl_araddr[3])
     - 0.053
     -
     -

The margin is that of route-7 within 1 ps. ctl_araddr[3] still sets it, now at 0.596 ns in setup and 0.297 ns in hold at ss, and is the only input above route-7's margin. The missing 5% derate on the model's input checks remains the whole error, since the model agrees with the underated flat timing within 1 ps at both corners. The top's derates again left every input slack of the model unchanged. Without them the outputs read 0.197 to 0.383 ns better in setup and 0.194 to 0.366 ns better in hold at ss, and 0.068 to 0.132 ns and 0.067 to 0.130 ns at ff.

Against route-7, 27 flat slacks and 30 model slacks moved at ss (17 and 21 at ff), by at most 3 ps flat (ctl_wdata[0]) and 4 ps in the model (ctl_araddr[5]). Most of them are control port inputs and scan ports. Of the eight ports that views-3 listed, ctl_araddr[4] moved the most, from 8.581 and 8.010 ns to 8.579 and 8.008 ns (setup, model and flat) at ss. We did not look into which rerouted nets cause these shifts.

Reset pins
----------

The reset pins read as on route-7 to the picosecond. The model is up to 2.881 ns optimistic (ctl_rst_n at ss), and the lowest flat slack is 9.641 ns (sym_rst_n at ss).

.. list-table:: route-11, reset pins, slack under the 12.5 ns bound (ns)
   :header-rows: 1

   * - Pin
     - ss, model
     - ss, flat
     - ff, model
     - ff, flat
   * - core_rst_n
     - 11.938
     - 10.069
     - 12.456
     - 11.776
   * - ctl_rst_n
     - 14.587
     - 11.706
     - 13.350
     - 12.268
   * - sym_rst_n
     - 11.530
     - 9.641
     - 12.336
     - 11.650

Clock-to-output and insertion delays
------------------------------------

runs/views-3_corner_arcs.tcl passed on the committed models::

   arcs: tt_025C_1v80 clock to output at 20 fF, 85 outputs, 0.524 (scan_out[9]) to 0.553 (scan_out[6]) of ss_100C_1v60
   arcs: tt_025C_1v80 core_clk rising insertion 1.525 to 1.848 ns, ss_100C_1v60 2.786 to 3.260 ns
   arcs: tt_025C_1v80 ctl_clk rising insertion 1.549 to 1.637 ns, ss_100C_1v60 2.744 to 2.909 ns
   arcs: tt_025C_1v80 sym_clk rising insertion 0.920 to 0.982 ns, ss_100C_1v60 1.665 to 1.772 ns
   arcs: ff_n40C_1v95 clock to output at 20 fF, 85 outputs, 0.342 (scan_out[6]) to 0.362 (ctl_rdata[24]) of ss_100C_1v60
   arcs: ff_n40C_1v95 core_clk rising insertion 1.010 to 1.220 ns, ss_100C_1v60 2.786 to 3.260 ns
   arcs: ff_n40C_1v95 ctl_clk rising insertion 1.032 to 1.090 ns, ss_100C_1v60 2.744 to 2.909 ns
   arcs: ff_n40C_1v95 sym_clk rising insertion 0.615 to 0.655 ns, ss_100C_1v60 1.665 to 1.772 ns

The clock-to-output lines and the ff insertion lines equal those of views-3. The ff model's clock-to-output arcs are fast-corner values, and all 85 timed outputs agree with flat timing within 1 ps at ss and ff, in setup and in hold. In the models, the largest insertion delay of core_clk grew by less than 1 ps at each corner (3.25953 to 3.26019 ns at ss), and those of ctl_clk and sym_clk did not change.

Abstract
--------

The route side routed all 213 signal nets of the scratch top with 0 violations after detailed routing and 25,548 um of wire, all on met3 but 1 um on met4, as in views-3. No pin was reported off track.

Not run
-------

- The margin script ran once. views-3 ran it twice on route-7.
- tt_025C_1v80 was not timed in the scratch top. Only its arcs were compared with ss.
- Shift mode has no model, and is timed flat.
- The input budgets were clocked from the ideal edge and the top had no drivers of its own, as in views-3.
- The flat side reads the SPEF before the SDC, as in views-3. The other order was not tried.
- Neither the top's antenna check nor a top GDS with the block merged (DRC, LVS) was run.
- The insertion-delay table of the integration notes keeps route-7's figures. Rounded to 1 ps, route-11's models differ from it only in the largest tt delay of core_clk (1.848 against 1.847 ns).
