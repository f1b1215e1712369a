measure-2: integration figures on the release layout
====================================================

The integration notes carried figures from route-1 to route-11 and from the views of those layouts. Release 1.4 changes only the hand-off views and the documents, and builds its database with signoff-13's flow. We measured the notes' figures again on signoff-13's build folder (/var/cache/ndec-rel13, read only) and took the models' figures from views-8, the views of 1.4 built from that same database in /var/cache/ndec-v8. runs/measure-2.tcl reads the abstract, the models and the final database. It runs one flat OpenROAD session with three threads for each mode and corner, one at a time, and prints a summary. The end of this record lists what was not measured again.

Commands
--------

From the checkout::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp
   cmp views/ndec.lef /var/cache/ndec-rel13/ndec/views/ndec.lef
   for view in ndec.lef ndec.v ndec_physical.v ndec.gds ndec_func.sdc ndec_shift.sdc \
       ndec_ss_100C_1v60.spef ndec_tt_025C_1v80.spef ndec_ff_n40C_1v95.spef; do
     cmp /var/cache/ndec-v8/build/ndec/views/$view /var/cache/ndec-rel13/ndec/views/$view
   done
   cmp /var/cache/ndec-v8/build/ndec/final/ndec.odb /var/cache/ndec-rel13/ndec/final/ndec.odb

   BUILD_DIR=/var/cache/ndec-rel13 MODELS_DIR=/var/cache/ndec-v8/build/ndec/views \
     OUT_DIR=/var/cache/ndec-measure2/final tclsh runs/measure-2.tcl
   SESSIONS=0 BUILD_DIR=/var/cache/ndec-rel13 OUT_DIR=/var/cache/ndec-measure2/final \
     tclsh runs/measure-2.tcl | grep insertion

   SIDE=route VIEWS_DIR=$PWD/views OUT_DIR=/var/cache/ndec-measure2/route \
     openroad -no_init -no_splash -threads 3 -exit runs/views-3_scratch_top.tcl

   jq -r '.checks.ir.items[].text, .checks.ir.notes[], .checks.power.items[1].text' \
     /var/cache/ndec-rel13/signoff/ndec/report.json

Every ``cmp`` found the files equal and every command exited with 0. The measurement took 601 s, of which the six flat sessions took 90 to 108 s each. The second run, with ``SESSIONS=0``, reads signoff-13's own models and summarises the same tables again. The scratch-top route took 5 s.

The model errors were read from views-8's own output, ``/var/cache/ndec-v8/full_check.log``, which scripts/check_models wrote as ``own-models``. Its tables are in ``build/ndec/checks/models/<mode>/`` of that build.

Abstract and pins
-----------------

::

   abstract: outline 2970.68 x 1865.92 um, 213 signal pins
   abstract: antenna areas on 122 pins (gate) and 89 pins (diffusion)
   abstract: obstruction rectangles by layer: li1 1 met1 1 met2 1 met3 216 met4 1
   pins: 0 centres off the met3 tracks {}
   pins: west edge, 178 pins, from 1834.98 to 808.86 um, sizes {met3 1.00 x 0.30}
   pins: west edge, gaps to the next pin (um, count): 3.40 20 4.08 152 9.52 1 10.20 1 23.80 1 29.92 1 264.52 1
   pins: east edge, 35 pins, from 1038.02 to 834.02 um, sizes {met3 1.00 x 0.30}
   pins: east edge, gaps to the next pin (um, count): 5.44 6 6.12 28
   supply: VPWR 68 met5 straps centred at 24.48 + 27.2 k um up to 1846.88, 0 off that pitch, x {10.12 to 2960.56, 1.60 high}
   supply: VGND 67 met5 straps centred at 38.08 + 27.2 k um up to 1833.28, 0 off that pitch, x {10.12 to 2960.56, 1.60 high}

Each pin centre in the notes' table equals the one printed here, so no pin has moved since route-1. The notes gave 69 VPWR and 68 VGND straps, which came from the abstract session's own log line (``views: VPWR has 69 met5 straps``). That line counts the word RECT in the pin's text, and the word DIRECTION contains it once. The LEF holds 68 and 67 straps, as the sign-off's IR note also says (``VPWR over its 68 pin shapes on met5; VGND over its 67 pin shapes on met5``). The log line in flow/views.tcl now counts RECT as a whole word. On views-8's build the abstract stage then printed 68 and 67 straps and wrote the same LEF byte for byte. The release commit ea29b46 still has the old line, which changes no view.

In the scratch top, the block at (120.06, 119.68) um in orientation N, the route side of runs/views-3_scratch_top.tcl routed all 213 nets with 0 violations and 25,548 um of wire (25,547 um on met3), and reported no pin off track::

   trial: u_ndec at 120060 119680 3090740 1985600 on a 3210.68 x 2105.92 um die, 215 pins, 220 obstructions
   [INFO DRT-0199]   Number of violations = 0.
   trial: 213 of 213 nets routed

Clock insertion
---------------

::

   insertion: func  ss_100C_1v60 core_clk rise 2.786 to 3.260, fall 2.655 to 3.136 ns
   insertion: func  ss_100C_1v60 ctl_clk  rise 2.744 to 2.909, fall 2.551 to 2.720 ns
   insertion: func  ss_100C_1v60 sym_clk  rise 1.665 to 1.772, fall 1.613 to 1.711 ns
   insertion: func  tt_025C_1v80 core_clk rise 1.525 to 1.848, fall 1.491 to 1.785 ns
   insertion: func  ff_n40C_1v95 core_clk rise 1.010 to 1.220, fall 1.002 to 1.174 ns

The shift models give the same figures at every clock and corner, and signoff-13's functional models give the same lines as views-8's, since only the checks changed. Against route-7's table in the notes, only the largest tt figure of ``core_clk`` moved (1.847 to 1.848 ns). The latency from the pin and the skew come from signoff-13's check_clock table (``build/ndec/checks/clock.txt``), which views-8's build holds unchanged.

Port margins
------------

Each session reads the final database, the kit's Liberty of the corner and the SPEF, sets ``clock_tree_built`` and reads ``constraints/ndec_<mode>.sdc`` as it is, driving cell included. The SPEF is read before the SDC, so that at_mean_arrival chooses its registers on the extracted tree, and again after it, because a set_load read after the SPEF is timed wrongly until then. For every signal port but the clocks the session writes the worst setup and hold slack, from the port for an input and to it for an output.

.. list-table:: Functional mode, worst slack and its port (ns)
   :header-rows: 1

   * - Ports
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - ``sym_`` inputs (42)
     - 3.377 (``sym_tvalid``)
     - 0.964 (``sym_tlast``)
     - 6.524 (``sym_tvalid``)
     - 0.252 (``sym_tlast``)
   * - ``sym_tready``
     - 5.445
     - 2.107
     - 7.143
     - 0.662
   * - ``msg_`` outputs (34)
     - 4.053 (``msg_tdata[28]``)
     - 1.508 (``msg_tdata[14]``)
     - 5.683 (``msg_tdata[28]``)
     - 0.465 (``msg_tdata[10]``)
   * - ``msg_tready``
     - 0.430
     - 1.582
     - 4.570
     - 0.419
   * - ``ctl_`` inputs (61)
     - 4.342 (``ctl_araddr[3]``)
     - 0.639 (``ctl_rready``)
     - 11.424 (``ctl_araddr[3]``)
     - 0.138 (``ctl_rready``)
   * - ``ctl_`` outputs (40)
     - 9.751 (``ctl_wready``)
     - 1.308 (``ctl_rvalid``)
     - 11.323 (``ctl_wready``)
     - 0.382 (``ctl_rvalid``)
   * - ``scan_in`` (10)
     - 3.040 (``scan_in[7]``)
     - 0.741 (``scan_in[9]``)
     - 5.317 (``scan_in[7]``)
     - 0.215 (``scan_in[0]``)
   * - ``scan_out`` (10)
     - 1.554 (``scan_out[6]``)
     - 1.806 (``scan_out[1]``)
     - 4.873 (``scan_out[6]``)
     - 0.568 (``scan_out[1]``)
   * - reset pins (3)
     - 9.401 (``sym_rst_n``)
     - no check
     - 11.587 (``sym_rst_n``)
     - no check

The tt figures lie between these and are in the notes. The six pins that are not read or are tied low (``ctl_araddr[1:0]``, ``ctl_awaddr[1:0]``, ``ctl_bresp[0]``, ``ctl_rresp[0]``) have no path in either mode. In shift mode the reset pins are held by case analysis, every port keeps at least 29.342 ns of setup slack (``ctl_araddr[3]`` at ss), and hold::

   margins: shift ss_100C_1v60 hold equal to func at 192 ports, lower at 0 {}
   margins: shift tt_025C_1v80 hold equal to func at 192 ports, lower at 0 {}
   margins: shift ff_n40C_1v95 hold equal to func at 191 ports, lower at 0 {}

The sessions' worst slacks over the whole block were setup 0.2803 ns and hold 0.2529 ns at ss, 3.4218 and 0.0852 ns at tt, and 4.5700 and 0.0070 ns at ff. signoff-13's report gives 0.280, 3.424 and 4.572 ns in setup and 0.253, 0.085 and 0.007 ns in hold. At tt and ff the worst setup path starts at ``msg_tready`` in both, and there the sign-off reads 2.5 and 2.1 ps more (0.432 against 0.430 ns at ss, too). The difference is in the registers that at_mean_arrival chose. Our sessions chose ``u_ldpc/write_word[19]`` for ``core_clk`` at ss where the sign-off's constraints name a register of ``u_ldpc/g_lane[11]``, and they differ for ``core_clk`` and ``sym_clk`` at every corner and for ``ctl_clk`` at ff. Each register chosen here arrives, with the 5% late derate, at 1.05 times its clock's mean for ``core_clk`` and ``sym_clk``, and 10 to 29 ps earlier than that for ``ctl_clk``::

   measure: func ss_100C_1v60 core_clk budgets from u_ldpc/write_word[19]$_DFFE_PP_/CLK, late arrival 3.3513 ns, mean 3.1917 ns
   measure: func ss_100C_1v60 ctl_clk budgets from u_ctl/u_regs/gf_coef[154]$_DFFE_PN0P_/CLK, late arrival 3.0993 ns, mean 2.9796 ns
   measure: func ss_100C_1v60 sym_clk budgets from u_sym_in/memory[13][34]$_DFFE_PP_/CLK, late arrival 2.0732 ns, mean 1.9745 ns

We did not look further into why the sign-off's sessions choose other registers.

Models
------

views-8's check passed::

   models: func ss_100C_1v60   in  setup with derates    most optimistic +0.000055 (scan_in[4]), most pessimistic -0.000002 (core_rst_n)
   models: func ss_100C_1v60   in  setup without derates most optimistic -0.013906 (ctl_rst_n), most pessimistic -0.595727 (ctl_araddr[3])
   models: func ss_100C_1v60   in  hold  without derates most optimistic -0.111328 (scan_in[9]), most pessimistic -0.296533 (ctl_araddr[3])
   models: func ss_100C_1v60   out setup with derates    most optimistic +0.000890 (ctl_rdata[1]), most pessimistic -0.000412 (ctl_bresp[1])
   models: 4794 checks compared, the most optimistic +0.000890 ns (func ss_100C_1v60 ctl_rdata[1] setup with derates), limit +0.001000 ns
   models: PASS, 0 failures

The notes' table of model errors takes, for each corner, the largest and smallest figure of both modes from these lines. The 'without derates' lines give the pessimism that a top without derates sees, 0.596 ns in setup and 0.297 ns in hold at ss, as views-7 found on route-11's models. The reset pins and the worst input hold against an ideal edge at the clock pin were read from the check's tables of the functional mode::

   cd /var/cache/ndec-v8/build/ndec/checks/models/func
   for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
     paste <(grep rst_n model_$corner.txt) <(grep rst_n flat_$corner.txt) | awk '{print $1, $3 - $7}'
   done
   awk '$2 == "in" && $4 != "-"' flat_ss_100C_1v60.txt | sort -k4 -g | head -1
   awk '$2 == "in" && $4 != "-"' model_ss_100C_1v60.txt | sort -k4 -g | head -1

The reset pins' model slack lies within 0.006 ps of the flat slack at every corner (``ctl_rst_n`` +0.006 ps at ss). The worst input hold is -2.166857 ns flat and -2.166810 ns in the model, both at ``scan_in[0]`` at ss.

Power, IR drop and density
--------------------------

::

   0.045444 % (at most 3), 0.818 mV at u_has/u_store/u_macro (2569.01, 931.33)
   0.053222 % (at most 3), 0.958 mV at ctl_clk_root_pad_1 (11.96, 930.24)
   static, with ideal supplies: VPWR over its 68 pin shapes on met5; VGND over its 67 pin shapes on met5
   151.2 mW on the run test=workload, mode func, corner tt_025C_1v80

The release run's configuration leaves the density deck out (``density was not checked``), so density is still density-1's, on route-11's GDS. That GDS differs from signoff-13's only in its date stamps.

What changed in the notes
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - Supply straps
     - 69 VPWR, 68 VGND (the abstract session's log line, views-1)
     - 68 VPWR, 67 VGND (measure-2)
   * - Insertion delays
     - route-7, functional mode
     - views-8, both modes
   * - Latency, skew, IR drop, power
     - route-7 and signoff-7
     - signoff-13
   * - Port margins
     - not given
     - measure-2, both modes at three corners
   * - Model error at the inputs with the top's derates
     - up to 0.596 ns optimistic (route-11's models)
     - at most 0.057 ps optimistic (views-8)
   * - Model error at the reset pins
     - up to 2.881 ns optimistic
     - within 0.006 ps (views-8)
   * - Least reset pin slack
     - 9.641 ns, scratch top without the driving cell
     - 9.401 ns with the driving cell, as signed off
   * - Input hold against an ideal edge
     - up to 2.4 ns
     - 2.167 ns (views-8)
   * - Chain lengths
     - route-3
     - signoff-13 (the same counts)

Not measured
------------

- Metal density was not measured on signoff-13's GDS (above), and density in windows not at all.
- The earlier scratch-top finding that every pin lies off the top's tracks with the block at (120, 120) um (views-2) was not repeated. The notes now give the rule from the pin centres, which all lie on the 0.68 um grid, and from the route at (120.06, 119.68) um.
- The top's antenna check and DRC and LVS of a top GDS with the block merged were not run.
- Timing with the delivered SDC files was not compared with these sessions.
- The model errors were not measured again here. They are views-8's own figures.

Reference registers
-------------------

A later check, made after the release of 1.4. The port-margin sessions above read ``msg_tready`` 2.1 to 2.5 ps below the sign-off in setup, and that was put down to the reference registers that at_mean_arrival chose. It comes from the parasitics instead. We ran one OpenROAD session a corner with two threads, with this record's method (signoff-13's final database and the kit's Liberty) but with signoff-14's own effective SDC of the corner (/var/cache/ndec-rel14/signoff/ndec/timing/func/<corner>/effective.sdc, reference registers included), and with two SPEF corners: the flow's SPEF as above, and the sign-off's own extraction in ``parasitics/`` of the same report folder. That SDC gives loads in fF and names the PDK's typical SRAM libraries in its derates, which were mapped to the kit's copies at ss and ff. The session script is runs/measure-2_reference.tcl, and its core is::

   read_db /var/cache/ndec-rel13/ndec/final/ndec.odb
   define_corners flow signoff
   set_cmd_units -capacitance fF
   read_sdc effective_$corner.sdc
   set_cmd_units -capacitance pF
   read_spef -corner flow /var/cache/ndec-rel13/ndec/final/ndec_$corner.spef
   sta::set_path_divider |
   read_spef -corner signoff /var/cache/ndec-rel14/signoff/ndec/parasitics/$corner.spef

::

   reference: ss_100C_1v60 spef flow    core_clk from u_ldpc/g_lane[11].u_lane/queue[7][5]$_DFFE_PP_/CLK, late 3.351611 early 3.032409 ns
   msg_tready: ss_100C_1v60 spef flow    setup 0.429505 hold 1.582526
   reference: ss_100C_1v60 spef signoff core_clk from u_ldpc/g_lane[11].u_lane/queue[7][5]$_DFFE_PP_/CLK, late 3.352837 early 3.033519 ns
   msg_tready: ss_100C_1v60 spef signoff setup 0.432384 hold 1.579722

.. list-table:: ``msg_tready`` setup and hold slack (ns)
   :header-rows: 1

   * - Corner
     - measure-2
     - Sign-off's SDC, flow's SPEF
     - Sign-off's SDC and SPEF
     - signoff-14's report
   * - ss
     - 0.4299, 1.5822
     - 0.4295, 1.5825
     - 0.432384, 1.579722
     - 0.432384, 1.579722
   * - tt
     - 3.4218, 0.6995
     - 3.4212, 0.7001
     - 3.424290, 0.697044
     - 3.424290, 0.697044
   * - ff
     - 4.5700, 0.4188
     - 4.5692, 0.4195
     - 4.572146, 0.416538
     - 4.572146, 0.416538

With the sign-off's extraction the sessions give signoff-14's figures exactly, and they agree within 0.000001 ns with the sign-off's report at every output (170 checks a corner) and at the inputs whose worst path it lists (93 or 94 checks a corner). With the sign-off's registers on the flow's SPEF, ``msg_tready`` still reads 2.9 to 3.1 ps low. The registers that measure-2 chose arrive 0.3 to 0.8 ps earlier than the sign-off's on the same SPEF (3.3513 against 3.3516 ns at ss), so they give 0.4 to 0.8 ps more setup slack, not less. In the sign-off's extraction the clock reaches ``u_out/msg_tdata[25]`` 3.5 ps later at ss (3.1440 against 3.1405 ns on the capture side), while the data from the pin arrives only 0.7 ps later (14.5003 against 14.4996 ns). On the same SPEF the choice of registers moves any port slack by at most 1.5 ps, and the extraction moves single ports by up to 10 ps (``scan_out[4]`` setup, 10.2 ps at ss). The integration notes now give signoff-14's ``msg_tready`` row and say why measure-2's figures differ.

The sessions took 100 to 114 s each. Timing all three corners in one session failed twice. Replacing the port delays with unset_input_delay and read_sdc crashed OpenROAD (signal 11) in the next timing update. Scenes with one mode a corner (read_sdc -mode, define_scene) put the reference register's clock 0.19 ns earlier than the sessions above, and were not used. The other rows of the notes' table keep measure-2's figures, and the two extractions were not compared beyond these paths.
