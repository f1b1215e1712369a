views-7: derated input checks in the model, tried on route-11
==============================================================

The Liberty models of route-11 (``ndec_func_<corner>.lib``) give each input a setup and a hold constraint against its clock pin. views-4 and views-5 found that a top which times them with its 5% derates reads those checks optimistic by the 5% derate of the path inside the block, up to 0.596 ns in setup and 0.297 ns in hold at ss (``ctl_araddr[3]``). Clock-to-output and insertion delays are cell delays, which the top derates itself, and they agree with flat timing within 1 ps. In this trial the model session writes the input checks with the sign-off's derates in them and leaves every other arc underated.

Cause
-----

The model session reads ``ndec_func.sdc`` with its derates (0.95 early and 1.05 late on cell and net delays, 0.90 and 1.10 on the SRAMs), and flow/views.tcl removes only the driving cell. The derates are lost in write_timing_model, which leaves set_timing_derate out altogether. In one session at ss (runs/views-7_derate_probe.tcl), models written with the SDC's derates, after ``unset_timing_derate``, with a 1.05 late ``-cell_check`` derate, and with 0.5 early and 2.0 late derates on cells and nets were byte-identical. Writing the model twice, once with derates, therefore gives the same file twice, and the derated check values have to come from timing in the session.

Change
------

With ``MODEL_CHECKS=derated`` the model session writes the model as before and then reads every setup and hold arc from its text (timing types ``setup_*``, ``hold_*``, ``recovery_*`` and ``removal_*``, with scalar constraints). For each arc it takes the worst slack from the arc's data edge at the port to the arc's clock edge, once with the SDC's derates and once after ``unset_timing_derate``, and raises the constraint by the difference. Because the input delay, clock period and uncertainty are the same on both sides of that difference, the raised value is the constraint that the derated block gives. A difference below zero, an arc without a path, or a constraint table stops the session. Clock-to-output tables, insertion delays, capacitances and the area are untouched, and the library comment says that only the checks carry the derates.

Without ``MODEL_CHECKS``, or with ``plain``, the session writes today's model. In flow/views.mk, ``VIEW_CHECKS`` (default ``plain``) is passed to every model stage, so ``make views VIEW_CHECKS=derated`` would write the new models. The change is in runs/views-7.diff and is not in the flow.

runs/views-3_scratch_top.tcl takes ``DIGITS`` from the environment (3 without it, so its tables are as before) to write slacks to 1 fs. runs/views-7_arcs.py compares a derated model with the underated one line by line, and runs/views-7_compare.py prints signed errors from the scratch-top tables and checks them against limits.

Commands
--------

From a clone of main at 52b1ca3, with route-11's build (read only)::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
   export KIT_DIR=/var/cache/ndec-rel13c/kit FINAL_DIR=/var/cache/ndec-rel13c/ndec/final
   out=/var/cache/ndec-views7

   # does write_timing_model honour set_timing_derate
   OUT_DIR=$out/derate_probe CORNER=ss_100C_1v60 \
     openroad -no_init -no_splash -threads 3 -exit runs/views-7_derate_probe.tcl
   for model in no_derates cell_check large_derates; do
     cmp $out/derate_probe/sdc_derates.lib $out/derate_probe/$model.lib
   done

   # with runs/views-7.diff applied: today's model at ss, and the derated models
   env VIEWS_DIR=$out/plain/views WORK_DIR=$out/plain/work_ss_100C_1v60 VIEW=model CORNER=ss_100C_1v60 \
     SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   cmp $out/plain/views/ndec_func_ss_100C_1v60.lib /var/cache/ndec-rel13c/ndec/views/ndec_func_ss_100C_1v60.lib
   for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
     env VIEWS_DIR=$out/derated/views WORK_DIR=$out/derated/work_$corner VIEW=model CORNER=$corner \
       MODEL_CHECKS=derated SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   done
   python3 runs/views-7_arcs.py /var/cache/ndec-rel13c/ndec/views $out/derated/views \
     ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   # scratch top, the abstract beside the new models, slacks to 1 ps
   cp /var/cache/ndec-rel13c/ndec/views/ndec.lef $out/derated/views/
   export VIEWS_DIR=$out/derated/views OUT_DIR=$out/top_derated
   CORNERS="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95" tclsh runs/views-3_input_margin.tcl
   for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
     SIDE=model DERATE=0 CORNER=$corner SDC=constraints/ndec_func.sdc \
       openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   done
   python3 runs/views-7_compare.py $out/top_derated ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   # the same to 1 fs
   export DIGITS=6 OUT_DIR=$out/top6
   CORNERS="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95" tclsh runs/views-3_input_margin.tcl
   for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
     SIDE=model DERATE=0 CORNER=$corner SDC=constraints/ndec_func.sdc \
       openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   done
   python3 runs/views-7_compare.py --digits 6 $out/top6 ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   # route-11's models against the same flat tables
   export VIEWS_DIR=/var/cache/ndec-rel13c/ndec/views OUT_DIR=$out/top6_before
   mkdir -p $OUT_DIR
   cp $out/top6/flat_*all_*.txt $OUT_DIR/
   for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
     for derate in 1 0; do
       SIDE=model DERATE=$derate CORNER=$corner SDC=constraints/ndec_func.sdc \
         openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
     done
   done
   python3 runs/views-7_compare.py --digits 6 $out/top6_before ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

   # the final diff: a wrong setting, then plain and derated at ss again
   env VIEWS_DIR=$out/bad/checks WORK_DIR=$out/bad/checks_work VIEW=model CORNER=ss_100C_1v60 \
     MODEL_CHECKS=derate SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   for checks in plain derated; do
     env VIEWS_DIR=$out/final/$checks WORK_DIR=$out/final/work_$checks VIEW=model CORNER=ss_100C_1v60 \
       MODEL_CHECKS=$checks SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   done
   cmp $out/final/plain/ndec_func_ss_100C_1v60.lib /var/cache/ndec-rel13c/ndec/views/ndec_func_ss_100C_1v60.lib
   cmp $out/final/derated/ndec_func_ss_100C_1v60.lib $out/derated/views/ndec_func_ss_100C_1v60.lib

The first scratch-top run used runs/views-3_scratch_top.tcl of 52b1ca3, before it took ``DIGITS``. Without ``DIGITS`` the script writes the same tables as before. The check of ``MODEL_CHECKS`` then moved to the start of the model session, and the final diff wrote the plain and the derated model at ss again: the plain one equals route-11's byte for byte, and the derated one equals the one judged here.

Every command exited with 0 and every ``cmp`` found the files equal, except the comparison of route-11's models and the session with ``MODEL_CHECKS=derate``, which exited with 1 as they should (below). At most one OpenROAD session with three threads ran at any time. The plain model session took 117 s and a derated one 172 to 216 s, so the 466 slack queries add about 60 to 100 s a corner. Each margin run took about 520 s, of which the flat sessions took 168 to 178 s a corner.

Scripts seen to fail
--------------------

- runs/views-7_compare.py exits with 1 on the delivered models (``top6_before``), where all 684 input checks are optimistic beyond its 0.001 ns limit, for example ``compare: FAIL ss_100C_1v60 ctl_araddr[10] setup +0.546835 ns optimistic with derates``.
- runs/views-7_arcs.py exits with 1 on a copy of the derated ss model in which one reset check was lowered below route-11's value and one clock-to-output value changed::

     cp $out/derated/views/ndec_func_ss_100C_1v60.lib $out/bad/views/
     sed -i -e '158s/0.66272/0.46272/' -e '183s/4.50584/4.51584/' $out/bad/views/ndec_func_ss_100C_1v60.lib
     python3 runs/views-7_arcs.py /var/cache/ndec-rel13c/ndec/views $out/bad/views ss_100C_1v60

  It printed ``arcs: FAIL ss_100C_1v60 core_rst_n setup_rising rise lowered by 0.09932 ns`` and ``arcs: FAIL ss_100C_1v60 line 183 differs outside a check value``.
- The model session stops with ``views: MODEL_CHECKS is derate, not plain or derated`` and exits with 1.

The models
----------

runs/views-7_arcs.py found every line of the derated models equal to route-11's but the two comments and the check values, and every check value raised::

   arcs: ss_100C_1v60 466 of 466 check values raised
   arcs: ss_100C_1v60   hold  +0.109 (scan_in[9] fall) to +0.324 (ctl_araddr[10] fall) ns
   arcs: ss_100C_1v60   reset +0.014 (ctl_rst_n fall) to +0.121 (sym_rst_n rise) ns
   arcs: ss_100C_1v60   setup +0.109 (scan_in[9] fall) to +0.596 (ctl_araddr[3] fall) ns
   arcs: tt_025C_1v80 466 of 466 check values raised
   arcs: tt_025C_1v80   setup +0.060 (scan_in[9] fall) to +0.310 (ctl_araddr[3] fall) ns
   arcs: ff_n40C_1v95 466 of 466 check values raised
   arcs: ff_n40C_1v95   setup +0.040 (scan_in[9] fall) to +0.191 (ctl_araddr[3] fall) ns

At ``ctl_araddr[3]`` at ss the setup constraints go from 6.488 and 6.511 ns (rise and fall) to 7.065 and 7.107 ns, and the hold constraints from -0.626 and -0.347 ns to -0.316 and -0.050 ns. The reset pins' setup arcs are raised too, by the derate of their path to the first synchronizer stage.

Scratch top
-----------

The margin lines as printed by the unchanged script::

   margin: ss_100C_1v60 114 timed inputs, model less flat slack
   margin: ss_100C_1v60   setup 0.000 to 0.000 (sym_tvalid)
   margin: ss_100C_1v60   hold  0.000 to 0.001 (sym_tdata[20])
   margin: ss_100C_1v60   model against flat without derates, at most 0.596 ns
   margin: ss_100C_1v60   85 timed outputs, at most 0.001 ns apart
   margin: tt_025C_1v80   setup 0.000 to 0.001 (scan_in[4])
   margin: tt_025C_1v80   hold  0.000 to 0.001 (sym_tdata[26])
   margin: tt_025C_1v80   model against flat without derates, at most 0.310 ns
   margin: ff_n40C_1v95   setup 0.000 to 0.001 (sym_tdata[11])
   margin: ff_n40C_1v95   hold  0.000 to 0.001 (sym_tuser[5])
   margin: ff_n40C_1v95   model against flat without derates, at most 0.188 ns

The 0.001 ns readings are the rounding of two 1 ps tables. At 1 fs (``DIGITS=6``) the input errors with derates lie between -0.000005 and +0.000055 ns at every corner::

   compare: ss_100C_1v60   in    derated   hold  +0.000000 (ctl_araddr[5]) to +0.000051 (scan_in[5])
   compare: ss_100C_1v60   in    derated   setup -0.000001 (ctl_araddr[9]) to +0.000055 (scan_in[4])
   compare: ss_100C_1v60   in    underated setup -0.595727 (ctl_araddr[3]) to -0.109203 (scan_in[9])
   compare: ss_100C_1v60   out   derated   setup -0.000412 (ctl_bresp[1]) to +0.000890 (ctl_rdata[1])

The tables give model slack less flat slack in ns, from the runs at 1 fs, so a positive figure is optimistic. "Without derates" means neither the top nor the flat block applies them. Each range names the port at its larger magnitude end.

.. list-table:: ss_100C_1v60
   :header-rows: 1

   * - Figure
     - Before (route-11's model)
     - After (derated checks)
   * - Inputs, setup, with derates
     - +0.109 to +0.596 (``ctl_araddr[3]``)
     - -0.000001 to +0.000055 (``scan_in[4]``)
   * - Inputs, hold, with derates
     - +0.111 to +0.297 (``ctl_araddr[3]``)
     - +0.000000 to +0.000051 (``scan_in[5]``)
   * - Inputs, setup, without derates
     - -0.000007 to +0.000006
     - -0.596 (``ctl_araddr[3]``) to -0.109
   * - Inputs, hold, without derates
     - -0.000005 to +0.000005
     - -0.297 (``ctl_araddr[3]``) to -0.111
   * - Outputs, with and without derates
     - -0.000589 to +0.000890
     - -0.000589 to +0.000890
   * - Reset pins, with derates
     - +1.869 to +2.882 (``ctl_rst_n``)
     - +1.768 to +2.868 (``ctl_rst_n``)
   * - Reset pins, without derates
     - +1.768 to +2.868 (``ctl_rst_n``)
     - +1.647 to +2.854 (``ctl_rst_n``)

.. list-table:: tt_025C_1v80
   :header-rows: 1

   * - Figure
     - Before (route-11's model)
     - After (derated checks)
   * - Inputs, setup, with derates
     - +0.060 to +0.310 (``ctl_araddr[3]``)
     - -0.000003 to +0.000043 (``scan_in[6]``)
   * - Inputs, hold, with derates
     - +0.062 to +0.158 (``ctl_araddr[3]``)
     - -0.000003 to +0.000040 (``scan_in[4]``)
   * - Inputs, setup, without derates
     - -0.000006 to +0.000006
     - -0.310 (``ctl_araddr[3]``) to -0.060
   * - Inputs, hold, without derates
     - -0.000005 to +0.000005
     - -0.158 (``ctl_araddr[3]``) to -0.062
   * - Outputs, with and without derates
     - -0.000364 to +0.000615
     - -0.000364 to +0.000615
   * - Reset pins, with derates
     - +1.025 to +1.622 (``ctl_rst_n``)
     - +0.980 to +1.615 (``ctl_rst_n``)
   * - Reset pins, without derates
     - +0.980 to +1.615 (``ctl_rst_n``)
     - +0.925 to +1.608 (``ctl_rst_n``)

.. list-table:: ff_n40C_1v95
   :header-rows: 1

   * - Figure
     - Before (route-11's model)
     - After (derated checks)
   * - Inputs, setup, with derates
     - +0.040 to +0.188 (``ctl_araddr[3]``)
     - -0.000005 to +0.000037 (``scan_in[6]``)
   * - Inputs, hold, with derates
     - +0.042 to +0.102 (``ctl_araddr[3]``)
     - -0.000004 to +0.000037 (``scan_in[1]``)
   * - Inputs, setup, without derates
     - -0.000008 to +0.000006
     - -0.188 (``ctl_araddr[3]``) to -0.040
   * - Inputs, hold, without derates
     - -0.000005 to +0.000005
     - -0.102 (``ctl_araddr[3]``) to -0.042
   * - Outputs, with and without derates
     - -0.000437 to +0.000477
     - -0.000437 to +0.000477
   * - Reset pins, with derates
     - +0.680 to +1.082 (``ctl_rst_n``)
     - +0.652 to +1.077 (``ctl_rst_n``)
   * - Reset pins, without derates
     - +0.652 to +1.077 (``ctl_rst_n``)
     - +0.619 to +1.073 (``ctl_rst_n``)

With the top's derates the derated checks agree with flat timing within 0.06 ps at all 114 timed inputs and every corner. The most optimistic error is +0.055 ps (``scan_in[4]`` setup at ss), and the most pessimistic -0.005 ps. The scan inputs carry the largest errors at each corner, which come from a slack difference in the model session that is about 50 fs smaller than the scratch top's flat side. We did not trace it. The outputs and insertion delays are unchanged, so all 85 timed outputs still agree within 1 ps with and without derates.

A top that times the new model without any derates pays for the block's derate instead. Its input checks are then pessimistic by exactly the error that the old model had with derates: up to 0.596 ns in setup and 0.297 ns in hold at ss, 0.310 and 0.158 ns at tt, 0.188 and 0.102 ns at ff, the most at ``ctl_araddr[3]``, and at least 0.040 ns at any input. The check carries the block's own 5%, whatever derate the top applies elsewhere. A top that times without derates should take the plain models, which ``MODEL_CHECKS=plain`` still writes byte for byte.

The reset pins stay optimistic by 0.65 to 2.87 ns, because their model arcs come from a delay bound that ignores clock latency (views-4). The derate on their paths inside now counts, which takes 0.005 ns (``ctl_rst_n`` at ff) to 0.121 ns (``sym_rst_n`` at ss) off that error with derates.

Not run
-------

- The flow, the Makefile, views/ and the integration notes are unchanged. The change is runs/views-7.diff, and the committed models are route-11's.
- Only ss was written again in plain mode and compared with ``cmp``. At tt and ff, runs/views-7_arcs.py compared the derated models with route-11's line by line instead.
- The tt and ff derated models were written before the check of ``MODEL_CHECKS`` moved to the start of the session. Only the ss model was written again with the final diff.
- The offsets assume that write_timing_model leaves derates out, which runs/views-7_derate_probe.tcl showed on this OpenROAD (26Q2) at ss only. A tool that honoured them would count the derate twice.
- The shift-mode model of views-6 was not derated or timed, and neither was a model with derates other than the SDC's.
- The scratch top clocks its budgets from an ideal edge and has no drivers of its own, as in views-3 to views-6. The route side was not run again, since the abstract is that of views-4.
- The 50 fs that the scan inputs read optimistic was not traced.
