views-5: route-11's tt model in a scratch top
==============================================

views-3 and views-4 timed the Liberty model against flat timing of the routed block at ss and ff only, and compared the tt model's arcs with ss. This run timed the tt model, ``views/ndec_func_tt_025C_1v80.lib`` as committed at ea3bec3, in the same scratch top and against flat timing of route-11's final database with its tt SPEF. The committed tt model is byte-identical with the one in route-11's build folder.

runs/views-3_input_margin.tcl now takes its corners from ``CORNERS`` in the environment, and keeps ss and ff without it. Nothing else in the scripts changed: the same top, ports, constraints, derates (5%) and uncertainty, and the same buf_2 slew at the clock pins, from the port_slews session of flow/views.tcl at tt.

Command
-------

From a checkout of main, with route-11's build::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow KIT_DIR=/var/cache/ndec-rel13c/kit
   export FINAL_DIR=/var/cache/ndec-rel13c/ndec/final VIEWS_DIR=$PWD/views OUT_DIR=/var/cache/ndec-views5/final
   CORNERS=tt_025C_1v80 tclsh runs/views-3_input_margin.tcl

It exited with 0 in 187 s: 186 s for the flat session with its port_slews session, 1 s for the model session, at most three threads.

Results
-------

The margin lines as printed::

   margin: tt_025C_1v80 114 timed inputs, model less flat slack
   margin: tt_025C_1v80   setup 0.060 to 0.310 (ctl_araddr[3])
   margin: tt_025C_1v80   hold  0.062 to 0.158 (ctl_araddr[3])
   margin: tt_025C_1v80   model against flat without derates, at most 0.000 ns
   margin: tt_025C_1v80   85 timed outputs, at most 0.001 ns apart
   margin: tt_025C_1v80   core_rst_n setup 1.026 ns above flat
   margin: tt_025C_1v80   ctl_rst_n setup 1.622 ns above flat
   margin: tt_025C_1v80   sym_rst_n setup 1.034 ns above flat

.. list-table:: route-11, model slack less flat slack (ns), with the top's derates
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, apart
     - Model against flat without derates
     - Run
   * - ss
     - 0.110 to 0.596 (ctl_araddr[3])
     - 0.112 to 0.297 (ctl_araddr[3])
     - 0.001
     - 0.001
     - views-4
   * - tt
     - 0.060 to 0.310 (ctl_araddr[3])
     - 0.062 to 0.158 (ctl_araddr[3])
     - 0.001
     - 0.000
     - views-5
   * - ff
     - 0.040 to 0.188 (ctl_araddr[3])
     - 0.042 to 0.102 (ctl_araddr[3])
     - 0.001
     - 0.001
     - views-4

The tt model behaves as the other two. Its clock-to-output arcs agree with flat timing within 1 ps at all 85 timed outputs. Without derates on either side, its input checks agree within 1 ps at all 114 timed inputs. With the top's derates, the input checks read 0.060 to 0.310 ns optimistic in setup and 0.062 to 0.158 ns in hold, the most at ``ctl_araddr[3]``. This is the 5% derate of the path inside the block, which the model's timing checks do not carry. The tt error lies between those of ss and ff, as the path delays do. The reset pins' recovery checks read 1.0 to 1.6 ns above flat timing, as at the other corners, where the model takes the reset arcs' slack without the paths inside.

As in views-3, the input budgets are clocked from an ideal edge at the block's pin, so several input hold slacks are negative on both sides (``ctl_rready`` reads -1.201 ns in the model and -1.299 ns flat). These are the scratch top's and not the block's.

Not run
-------

- The margin script ran once, at tt only. ss and ff are views-4's.
- The tt model's arcs were compared with ss in views-4 (runs/views-3_corner_arcs.tcl), not again here.
- The route side of the scratch top was not run again: the abstract is that of views-4.
- Shift mode has no model and is timed flat.
