views-3: release 1.2's views tried in a scratch top
====================================================

We repeated the scratch-top trial of views-2 on the hand-off views of release 1.2. These are views/ndec.lef and views/ndec_func_*.lib as committed at c85ab45, written by flow/views.tcl from route-7's final database and extracted SPEF. They are byte-identical with the views folder of the build whose final folder we timed flat. Since views-2 the models count insertion delays from a clock pin whose edge has the slew of the SDC's buf_2 driver, where views-2's models started from an ideal edge.

Scratch top
-----------

The top, the ports and the constraints are those of views-2. NDEC sits in orientation N at (120.06, 119.68) um on a 3,210.68 x 2,105.92 um die. Both sides read constraints/ndec_func.sdc without its set_driving_cell and propagate clocks. The model side drops the 10% SRAM derates, and with DERATE=1 applies the SDC's 5% derates and its 0.4 ns setup and 0.05 ns hold uncertainty. Input budgets are clocked from an ideal edge at NDEC's pin, because at_mean_arrival names only the clock while the clocks are still ideal, so several input hold slacks are negative on both sides.

views-2's script, run unchanged on these files, no longer compared like with like. Its flat side starts the clock trees from an ideal edge, while the model's insertion delays carry the pin slew. Every output then read up to 0.169 ns apart at ss, and the input errors took the slew effect on top of the derate:

::

   msg_tdata[0] out 1.224 4.663   model
   msg_tdata[0] out 1.389 4.514   flat, ideal edge at core_clk

runs/views-3_scratch_top.tcl is views-2's script with one fix and one addition. The flat side runs the port_slews session of flow/views.tcl, which gave the models their slews, and sets the same slews on the clock ports after the SDC (0.338 ns rising on core_clk at ss). The files it wrote equal the port_slews.tcl of the build's own model sessions at both corners. The flat side also times every port again without derates, which gives 5% of the path inside the block as the difference of the two slacks.

One hazard came up while fixing it. read_sdc runs in the global scope, and the SDC's scan-port loop sets a variable ``side``, which the script also used. A test of ``$side`` after read_sdc silently skipped the new steps, so the script tests its label there instead.

runs/views-3_input_margin.tcl runs the flat and model sessions at ss and ff, then compares the two port tables. It fails when a port is timed on one side only, and prints the input error range, the model against the underated flat timing, the outputs and the reset pins. It was run twice on route-7 and gave identical tables.

Commands
--------

From the checkout, with the paths of the build under test in the environment::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow KIT_DIR=/var/cache/ndec-rel12s/kit
   export FINAL_DIR=/var/cache/ndec-rel12s/ndec/final VIEWS_DIR=$PWD/views OUT_DIR=/tmp/views3/final
   tclsh runs/views-3_input_margin.tcl
   for corner in ss_100C_1v60 ff_n40C_1v95; do
     SIDE=model DERATE=0 CORNER=$corner SDC=constraints/ndec_func.sdc \
       openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   done
   SIDE=route OUT_DIR=/tmp/views3/route openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   tclsh runs/views-3_corner_arcs.tcl

views-2's script unchanged, for the first rows of the table below::

   for corner in ss_100C_1v60 ff_n40C_1v95; do
     for side in model flat; do
       SIDE=$side DERATE=1 CORNER=$corner SDC=constraints/ndec_func.sdc OUT_DIR=/tmp/views3/v2asis \
         openroad -no_init -no_splash -threads 3 -exit runs/views-2_scratch_top.tcl
     done
   done

.. list-table:: Run times (at most three threads)
   :header-rows: 1

   * - Run
     - Time
   * - views-3_input_margin.tcl, all four sessions and the comparison
     - 338 s
   * - flat session at ss, ff (with its port_slews session)
     - 173 s, 164 s
   * - model session, with or without derates
     - about 1 s
   * - views-2's flat session unchanged at ss, ff
     - 77 s, 85 s
   * - route side
     - 8 s
   * - views-3_corner_arcs.tcl
     - 0.2 s

views-2's flat session at ff was stopped by a SIGTERM from outside after about a minute, and was run again.

Results
-------

The margin that the integration notes ask the top to keep on NDEC's inputs is the largest of the model's slack less the flat slack over every input that has a setup and a hold check. There are 114 such inputs, as in views-2.

::

   margin: ss_100C_1v60 114 timed inputs, model less flat slack
   margin: ss_100C_1v60   setup 0.110 to 0.595 (ctl_araddr[3])
   margin: ss_100C_1v60   hold  0.112 to 0.296 (ctl_araddr[3])
   margin: ss_100C_1v60   model against flat without derates, at most 0.000 ns
   margin: ss_100C_1v60   85 timed outputs, at most 0.001 ns apart
   margin: ff_n40C_1v95 114 timed inputs, model less flat slack
   margin: ff_n40C_1v95   setup 0.040 to 0.188 (ctl_araddr[3])
   margin: ff_n40C_1v95   hold  0.042 to 0.102 (ctl_araddr[3])
   margin: ff_n40C_1v95   model against flat without derates, at most 0.001 ns
   margin: ff_n40C_1v95   85 timed outputs, at most 0.001 ns apart

.. list-table:: Model slack less flat slack (ns), over every timed input and output
   :header-rows: 1

   * - Layout, script, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, apart
     - Inputs over route-3's margin, setup and hold
   * - route-3, views-2, ss
     - 0.108 to 0.644 (ctl_araddr[3])
     - 0.107 to 0.314 (ctl_araddr[6])
     - 0.001
     -
   * - route-7, views-2 unchanged, ss
     - 0.262 to 0.683 (ctl_araddr[3])
     - -0.056 to 0.200 (ctl_araddr[3])
     - 0.169
     - 7, 0
   * - route-7, views-3, ss
     - 0.110 to 0.595 (ctl_araddr[3])
     - 0.112 to 0.296 (ctl_araddr[3])
     - 0.001
     - 0, 0
   * - route-3, views-2, ff
     - 0.039 to 0.207 (ctl_araddr[3])
     - 0.043 to 0.109 (ctl_araddr[6])
     - 0.001
     -
   * - route-7, views-2 unchanged, ff
     - 0.088 to 0.211 (ctl_araddr[3])
     - -0.011 to 0.077 (ctl_araddr[3])
     - 0.053
     - 2, 0
   * - route-7, views-3, ff
     - 0.040 to 0.188 (ctl_araddr[3])
     - 0.042 to 0.102 (ctl_araddr[3])
     - 0.001
     - 0, 0

The models still lack the 5% derate on their input checks, and that derate is the whole error. Every input is optimistic by 5% of its path inside the block, and with derates off on both sides the model agrees with flat timing within 1 ps. The top's cell derate does not reach a timing check, so the model gave the same input slacks with and without the top's derates. The outputs read 0.197 to 0.382 ns better in setup and 0.194 to 0.365 ns better in hold at ss without the top's derates, and 0.068 to 0.132 ns and 0.067 to 0.131 ns at ff. The margin is smaller than route-3's at both corners, and ctl_araddr[3] now sets it in setup and in hold.

The last column gives 5% of the path inside the block for the setup and the hold check, the flat slack without derates less the flat slack with them.

.. list-table:: route-7 at ss_100C_1v60, slack (ns): model with the top's derates and uncertainty, and flat
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 7.975
     - 7.825
     - -0.327
     - -0.477
     - 0.150, 0.150
   * - sym_tvalid
     - 5.714
     - 5.453
     - 0.056
     - -0.106
     - 0.261, 0.162
   * - msg_tready
     - 4.194
     - 3.789
     - -1.103
     - -1.348
     - 0.405, 0.245
   * - ctl_awvalid
     - 9.015
     - 8.509
     - -1.325
     - -1.530
     - 0.506, 0.205
   * - ctl_araddr[4]
     - 8.581
     - 8.010
     - -0.433
     - -0.693
     - 0.571, 0.260
   * - sym_tready (out)
     - 3.628
     - 3.629
     - 3.751
     - 3.751
     -
   * - msg_tdata[0] (out)
     - 1.224
     - 1.224
     - 4.663
     - 4.663
     -
   * - ctl_rdata[0] (out)
     - 6.941
     - 6.941
     - 4.408
     - 4.409
     -

.. list-table:: route-7 at ff_n40C_1v95, slack (ns)
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 8.065
     - 8.012
     - -0.243
     - -0.296
     - 0.053, 0.053
   * - sym_tvalid
     - 7.372
     - 7.286
     - -0.084
     - -0.144
     - 0.086, 0.060
   * - msg_tready
     - 5.940
     - 5.802
     - -0.564
     - -0.650
     - 0.138, 0.086
   * - ctl_awvalid
     - 13.275
     - 13.116
     - -0.616
     - -0.689
     - 0.159, 0.073
   * - ctl_araddr[4]
     - 12.993
     - 12.809
     - -0.347
     - -0.438
     - 0.184, 0.091
   * - sym_tready (out)
     - 6.473
     - 6.473
     - 1.268
     - 1.268
     -
   * - msg_tdata[0] (out)
     - 4.648
     - 4.648
     - 1.602
     - 1.602
     -
   * - ctl_rdata[0] (out)
     - 10.300
     - 10.300
     - 1.506
     - 1.506
     -

Reset pins
----------

The reset arcs are still optimistic by about the first synchronizer stage's insertion delay, now at most 2.881 ns (ctl_rst_n at ss). The flat slack fell on route-7, and at 9.641 ns (sym_rst_n at ss) it is below the 10.9 ns that the integration notes give. The worst path from core_rst_n, for example, runs through an input clkbuf_2, a nand2_1 of 1.088 ns and an inv_1 to ``u_fifo_sym_reset/stage1``, 2.114 ns in all. We did not look into the cause.

.. list-table:: Reset pins, slack under the 12.5 ns bound (ns)
   :header-rows: 1

   * - Pin, run
     - ss, model
     - ss, flat
     - ff, model
     - ff, flat
   * - core_rst_n, route-3
     - 12.572
     - 11.010
     - 12.606
     - 12.024
   * - ctl_rst_n, route-3
     - 15.032
     - 11.766
     - 13.514
     - 12.287
   * - sym_rst_n, route-3
     - 12.542
     - 10.979
     - 12.583
     - 12.000
   * - core_rst_n, route-7
     - 11.938
     - 10.069
     - 12.456
     - 11.776
   * - ctl_rst_n, route-7
     - 14.587
     - 11.706
     - 13.350
     - 12.268
   * - sym_rst_n, route-7
     - 11.530
     - 9.641
     - 12.336
     - 11.650

Clock-to-output at the fast corner
----------------------------------

A model written with several corners loaded takes the slow clock-to-output at every corner, which would hide hold misses at the top. flow/views.tcl writes each model with define_corners of its one corner, and flow/views.mk gives each corner a stage of its own. The build's logs show three model sessions (62 to 69 s each), each with its own clock port slews. runs/views-3_corner_arcs.tcl reads the committed models, takes every clock-to-output arc at the SDC's 20 fF load and each clock's insertion delay, and fails when a tt or ff arc is as slow as its ss arc::

   arcs: tt_025C_1v80 clock to output at 20 fF, 85 outputs, 0.524 (scan_out[9]) to 0.553 (scan_out[6]) of ss_100C_1v60
   arcs: ff_n40C_1v95 clock to output at 20 fF, 85 outputs, 0.342 (scan_out[6]) to 0.362 (ctl_rdata[24]) of ss_100C_1v60
   arcs: ff_n40C_1v95 core_clk rising insertion 1.010 to 1.220 ns, ss_100C_1v60 2.786 to 3.260 ns
   arcs: ff_n40C_1v95 ctl_clk rising insertion 1.032 to 1.090 ns, ss_100C_1v60 2.744 to 2.909 ns
   arcs: ff_n40C_1v95 sym_clk rising insertion 0.615 to 0.655 ns, ss_100C_1v60 1.665 to 1.772 ns

The ff model's clock-to-output arcs are fast-corner values, about 0.35 of ss. They also agree with flat timing on the ff Liberty and SPEF within 1 ps at all 85 timed outputs, in setup and in hold.

Abstract
--------

The abstract differs from route-3's only in the antenna areas of ctl_araddr[2], ctl_araddr[4] and scan_mode, so the pin table of the integration notes still holds. The route side routed all 213 signal nets of the scratch top from pins on the die edge, with 0 violations after detailed routing and 25,548 um of wire, all on met3 but 1 um on met4. No pin was reported off track.

Not run
-------

- tt_025C_1v80 was not timed in the scratch top. Only its arcs were compared with ss.
- Shift mode has no model, and is timed flat.
- The input budgets were clocked from the ideal edge and the top had no drivers of its own. The delivered SDC cannot be read on the model side, because its reference pins are registers inside the block.
- The flat side reads the SPEF before the SDC, as views-2 and the model sessions do. flow/views.tcl warns that a set_load read after the SPEF is timed wrongly. The outputs agree with the model's tables at 20 fF within 1 ps, but the other order was not tried.
- Neither the top's antenna check nor a top GDS with the block merged (DRC, LVS) was run.
- The integration notes still give the reset figures of route-2 (3.4 ns optimistic, flat slack above 10.9 ns), and their list of unchecked items still says that the models with the pin slew were not compared. Only the input-margin paragraph was changed with this record.
