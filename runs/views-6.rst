views-6: a shift-mode model tried on route-11
=============================================

The block delivers Liberty models of the functional mode only (``ndec_func_<corner>.lib``), and a top times shift mode flat with ``ndec_shift.sdc``. In this trial flow/views.tcl learned to write a model of either mode, and we wrote shift-mode models at ss and ff from route-11's final database and timed them in the scratch top of views-3 against flat timing of the routed block. The Makefile, views/ and the integration notes are unchanged, so ``make views`` still writes the functional models only.

The model session takes its mode from the name of the SDC in its environment (``ndec_<mode>.sdc``, func or shift) and names the library ``ndec_<mode>_<corner>``. An SDC of any other name stops the session. The header and the library comment name the mode. Each corner is still written in a session of its own, because a model written with several corners loaded takes the slow delays at every corner. The functional model at ss, written from route-11's database before and after the change, is byte-identical with ``ndec_func_ss_100C_1v60.lib`` in route-11's views folder. The change is in runs/views-6.diff and is not in the flow.

runs/views-3_scratch_top.tcl reads ``ndec_${MODE}_<corner>.lib`` and runs/views-3_input_margin.tcl passes ``MODE`` and ``constraints/ndec_$MODE.sdc`` on. Without ``MODE`` both keep the functional model and SDC, and the model side's tables at ss and ff are then byte-identical with those of views-4.

Commands
--------

From a clone of main at cf8cf5b, with route-11's build (read only)::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
   export KIT_DIR=/var/cache/ndec-rel13c/kit FINAL_DIR=/var/cache/ndec-rel13c/ndec/final
   out=/var/cache/ndec-views6

   # functional model at ss, before and after the change
   env VIEWS_DIR=$out/before/views WORK_DIR=$out/before/work VIEW=model CORNER=ss_100C_1v60 \
     SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   env VIEWS_DIR=$out/after/views WORK_DIR=$out/after/work VIEW=model CORNER=ss_100C_1v60 \
     SDC=constraints/ndec_func.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   cmp $out/before/views/ndec_func_ss_100C_1v60.lib /var/cache/ndec-rel13c/ndec/views/ndec_func_ss_100C_1v60.lib
   cmp $out/after/views/ndec_func_ss_100C_1v60.lib /var/cache/ndec-rel13c/ndec/views/ndec_func_ss_100C_1v60.lib

   # shift models, one session a corner
   for corner in ss_100C_1v60 ff_n40C_1v95; do
     env VIEWS_DIR=$out/shift/views WORK_DIR=$out/shift/work_$corner VIEW=model CORNER=$corner \
       SDC=constraints/ndec_shift.sdc openroad -no_init -no_splash -threads 3 -exit flow/views.tcl
   done
   python3 runs/views-6_arcs.py views $out/shift/views ss_100C_1v60 ff_n40C_1v95

   # scratch top, the abstract beside the shift models
   cp /var/cache/ndec-rel13c/ndec/views/ndec.lef $out/shift/views/
   export VIEWS_DIR=$out/shift/views OUT_DIR=$out/top_shift
   MODE=shift CORNERS="ss_100C_1v60 ff_n40C_1v95" tclsh runs/views-3_input_margin.tcl
   for corner in ss_100C_1v60 ff_n40C_1v95; do
     SIDE=model MODE=shift DERATE=0 CORNER=$corner SDC=constraints/ndec_shift.sdc \
       openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
   done
   python3 runs/views-6_compare.py $out/top_shift ss_100C_1v60 ff_n40C_1v95

The functional model was also timed with the shift SDC, against the same flat tables (copied into ``$out/top_func_in_shift``), to see what the shift model changes::

   for corner in ss_100C_1v60 ff_n40C_1v95; do
     for derate in 1 0; do
       VIEWS_DIR=$PWD/views OUT_DIR=$out/top_func_in_shift SIDE=model DERATE=$derate CORNER=$corner \
         SDC=constraints/ndec_shift.sdc openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl
     done
   done
   python3 runs/views-6_compare.py $out/top_func_in_shift ss_100C_1v60 ff_n40C_1v95

Every command exited with 0 and every ``cmp`` found the files equal. runs/views-6_compare.py exits with 1 when the model and the flat block have different ports, and did so on a copy of the ss tables with one port removed from the model's. The model sessions took 145 s (before), 136 s (after), 124 s (shift, ss) and 126 s (shift, ff), each with its port_slews session. The margin script took 426 s, of which the flat sessions took 213 s at ss and 211 s at ff. At most one OpenROAD session was working at any time, beside the release build.

The shift models
----------------

Both shift models have the 213 signal ports of the netlist and the same arcs: setup and hold at 114 inputs, clock-to-output at 85 outputs, and the minimum and maximum insertion delay of the three clocks. The reset pins, ``scan_en`` and ``scan_mode`` are held by case analysis and have no arcs, and neither have the unused address bits ``ctl_araddr[1:0]`` and ``ctl_awaddr[1:0]`` or the constant outputs ``ctl_bresp[0]`` and ``ctl_rresp[0]``. Some lines as printed::

   arcs: ss_100C_1v60 core_clk insertion rise 2.786 to 3.260, fall 2.655 to 3.136 (func rise 2.786 to 3.260, fall 2.655 to 3.136)
   arcs: ss_100C_1v60 scan_in[0] core_clk setup -1.839/-1.640 hold 1.931/1.880 (rise/fall)
   arcs: ss_100C_1v60 scan_in[7] core_clk setup -0.219/-0.347 hold 0.314/0.588 (rise/fall)
   arcs: ss_100C_1v60 scan_out[6] core_clk clock to output 7.815/7.405 at 33.5 fF (rise/fall)
   arcs: ss_100C_1v60 scan_out[9] sym_clk clock to output 4.110/3.984 at 33.5 fF (rise/fall)
   arcs: ss_100C_1v60 against the func model: 13 pins differ: core_rst_n (arcs 2 func, 0 shift), ctl_araddr[10] 0.030,
     ctl_araddr[11] 0.030, ctl_araddr[8] 0.236, ctl_arvalid 1.063, ctl_awaddr[10] 0.603, ctl_awaddr[11] 0.603,
     ctl_awaddr[8] 0.712, ctl_awaddr[9] 0.548, ctl_awvalid 0.932, ctl_rst_n (arcs 1 func, 0 shift), ctl_wvalid 0.857,
     sym_rst_n (arcs 2 func, 0 shift)

.. list-table:: Shift models, rising clock edge
   :header-rows: 1

   * - Figure
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk`` insertion
     - 2.786 to 3.260
     - 1.010 to 1.220
   * - ``ctl_clk`` insertion
     - 2.744 to 2.909
     - 1.032 to 1.090
   * - ``sym_clk`` insertion
     - 1.665 to 1.772
     - 0.615 to 0.655
   * - ``scan_in`` setup, rise
     - -1.839 (``scan_in[0]``) to -0.219 (``scan_in[7]``)
     - -0.750 (``scan_in[0]``) to -0.182 (``scan_in[7]``)
   * - ``scan_in`` hold, rise
     - 0.314 (``scan_in[7]``) to 1.931 (``scan_in[0]``)
     - 0.193 (``scan_in[7]``) to 0.762 (``scan_in[0]``)
   * - ``scan_out`` clock-to-output at 33.5 fF, rise
     - 4.110 (``scan_out[9]``) to 7.815 (``scan_out[6]``)
     - 1.396 (``scan_out[9]``) to 2.639 (``scan_out[6]``)

The figures are plausible. Each ``scan_in`` setup is negative and each hold positive by about the clock's insertion delay less the short path to the first flop of the chain, and ``scan_in[7]``, whose path inside is the longest, has the smallest hold. The ``scan_out`` arcs are the insertion delay plus the path from the last flop of the chain to the pin, the longest on chain 6 (7.8 ns at ss, well inside the 40 ns that the 50 ns period leaves after the 10 ns external budget). The model carries no clock period, and its insertion delays equal the functional model's within 10 fs (one value at each corner), as the same tree is timed in both modes.

The shift model differs from the functional one at 13 pins only. The three reset pins lose their arcs. Ten control inputs get smaller setup and hold constraints, by up to 1.063 ns (``ctl_arvalid`` hold at ss), because the case constants of shift mode block some of their paths. In the functional flat timing of views-4 the shortest path from ``ctl_awvalid`` ends at the ``ctl_awready`` flop through an a31oi and a nor3, and in shift mode at ``irq_status[4]``. Every other arc, ``scan_in`` and ``scan_out`` included, equals the functional model's. The kit's scan flops check D against CLK whatever SCE holds (sdfxtp, sdfrtp and sdlclkp have ``when`` conditions only on their leakage), so the functional inputs keep their checks in shift mode, flat and in the model alike, and ``ndec_shift.sdc`` gives them 10 ns of the period.

Scratch top
-----------

The margin lines as printed::

   margin: ss_100C_1v60 114 timed inputs, model less flat slack
   margin: ss_100C_1v60   setup 0.109 to 0.596 (ctl_araddr[3])
   margin: ss_100C_1v60   hold  0.112 to 0.297 (ctl_araddr[3])
   margin: ss_100C_1v60   model against flat without derates, at most 0.001 ns
   margin: ss_100C_1v60   85 timed outputs, at most 0.001 ns apart
   margin: ff_n40C_1v95 114 timed inputs, model less flat slack
   margin: ff_n40C_1v95   setup 0.040 to 0.188 (ctl_araddr[3])
   margin: ff_n40C_1v95   hold  0.042 to 0.102 (ctl_araddr[3])
   margin: ff_n40C_1v95   model against flat without derates, at most 0.001 ns
   margin: ff_n40C_1v95   85 timed outputs, at most 0.001 ns apart

.. list-table:: route-11, shift model slack less flat slack in shift mode (ns)
   :header-rows: 1

   * - Model, corner
     - Inputs, setup, with derates
     - Inputs, hold, with derates
     - Inputs without derates
     - Outputs apart, with and without derates
     - Timed on one side only
   * - shift, ss
     - ``scan_in`` 0.109 to 0.277, others 0.131 to 0.596 (``ctl_araddr[3]``)
     - ``scan_in`` 0.112 to 0.261, others 0.132 to 0.297 (``ctl_araddr[3]``)
     - at most 0.001
     - at most 0.001
     - none
   * - shift, ff
     - ``scan_in`` 0.040 to 0.097, others 0.046 to 0.188 (``ctl_araddr[3]``)
     - ``scan_in`` 0.042 to 0.099, others 0.046 to 0.102 (``ctl_araddr[3]``)
     - at most 0.001
     - at most 0.001
     - none
   * - func, ss
     - 0.023 to 0.596 (``ctl_araddr[3]``)
     - -0.510 to 0.297 (``ctl_araddr[3]``)
     - up to 0.414 (setup, ``ctl_awaddr[9]``) and 0.760 (hold, ``ctl_arvalid``) pessimistic
     - at most 0.001
     - none
   * - func, ff
     - 0.024 to 0.188 (``ctl_araddr[3]``)
     - -0.159 to 0.102 (``ctl_araddr[3]``)
     - up to 0.117 (setup, ``ctl_awaddr[9]``) and 0.247 (hold, ``ctl_awaddr[8]``) pessimistic
     - at most 0.001
     - none

With the shift model, clock-to-output at all 85 timed outputs, the ten ``scan_out`` pins among them, agrees with flat timing within 1 ps at ss and ff, with and without the top's derates. Without derates the input checks agree within 1 ps at all 114 timed inputs. With the top's derates they read optimistic by the 5% derate of the path inside the block, as the functional model's do in views-4, with the same largest errors: 0.596 ns in setup and 0.297 ns in hold at ss, 0.188 and 0.102 ns at ff, the most at ``ctl_araddr[3]``. On the scan inputs the error is at most 0.277 ns (setup) and 0.261 ns (hold) at ss, at ``scan_in[7]``, whose path inside is the longest. No port is timed on one side only. Fourteen ports are timed on neither side: the three clock pins, the three reset pins, ``scan_en``, ``scan_mode``, ``ctl_araddr[1:0]``, ``ctl_awaddr[1:0]``, ``ctl_bresp[0]`` and ``ctl_rresp[0]``.

The functional model timed with the shift SDC is right on every scan port and output, and pessimistic at the ten control inputs above, by up to 0.760 ns in hold at ss without derates. The shift model removes that error and nothing else.

As in views-3 to views-5, the scratch top clocks its budgets from an ideal edge at the block's pin, so the hold slack of every ``scan_in`` pin is negative on both sides (``scan_in[0]`` reads -2.167 ns flat and -1.981 ns in the model at ss). A top register that launches into NDEC must be clocked at about NDEC's insertion delay in shift mode too.

Not run
-------

- tt_025C_1v80 has no shift model and was not timed.
- The Makefile was not changed. ``make views`` writes no shift model, none is committed in views/, and sign-off does not compare one. The integration notes still say that shift mode is timed flat.
- The shift models carry no OCV derate on their input checks, like the functional ones, so the input margin of views-4 holds in shift mode too. Nothing in this trial adds the derate.
- Of the ten control inputs whose arcs change in shift mode, only ``ctl_awvalid``'s hold path was looked at. Which case constant blocks the functional paths was not traced.
- The margin script ran once at each corner. The route side of the scratch top was not run again, since the abstract is that of views-4.
