views-8: derated and shift-mode models in the flow, checked against flat timing
===============================================================================

Release 1.4 delivers a Liberty model of each mode (functional and scan shift) at ss, tt and ff, and checks every one of them against flat timing of the routed block in ``make signoff``. This run built those views with the flow of ea29b46 on signoff-13's final database (release 1.3, whose layout release 1.4 keeps) and ran the new check and its planted fault on them. The committed views of ea29b46 are the ones built here.

Changes
-------

- flow/views.tcl writes the model of the mode that its SDC names (``ndec_func.sdc`` or ``ndec_shift.sdc``), as in the views-6 trial, and by default (``MODEL_CHECKS=derated``) raises each setup and hold check by the slack that the SDC's derates take on the path inside, as in the views-7 trial.
- The reset pins' checks are now set as well. The SDC bounds them with ``set_max_delay -ignore_clock_latency``, and write_timing_model turns that bound into a setup check that subtracts the clock tree inside, which made them 1.8 to 2.9 ns optimistic at ss (views-4, views-7). For an arc whose worst path ends at a delay bound, the session sets the constraint to the derated delay from the port to the endpoint plus the endpoint's setup time, read from OpenSTA's path end. A top that applies the same bound then sees the flat slack. The session stops if any bound of the SDC counts clock latency, since the model cannot carry that, and if any check would be lowered.
- ``MODEL_CHECKS=plain`` writes write_timing_model's checks untouched. The plain ss model written here equals release 1.3's byte for byte.
- flow/views.mk has one model stage for each mode and corner, and ``make views-commit`` copies all six models. signoff/ndec.toml compares the shift models in a ``rebuilt`` entry of their own, and ``make signoff`` builds the views three stages at a time.
- scripts/check_models runs scripts/model_top.tcl, the scratch top of views-3 to views-7 rewritten as one script. For each mode and corner it times the model with and without the top's derates and the routed block flat, and compares the slack of every port and check to 1 fs. It fails on any error more than 1 ps optimistic, on a check timed on one side only, on different port lists, and on a session that fails or leaves no table. ``own-models`` runs it in ``make signoff``, and ``check-model-faults`` (part of ``make check-own-faults``) runs it on a plain ss model.
- The kit's density deck is on in signoff/ndec.toml (``[decks] density = true``), as density-1 tried it.

Commands
--------

From the working tree that became ea29b46, with ``build`` linked to a copy of signoff-13's build folder::

   make views
   make own-models
   make check-model-faults
   make views-commit
   signoff run signoff/ndec.toml --only rebuilt --out /var/cache/ndec-v8/so-rebuilt

Every stage up to the final views was kept, since their inputs had not changed. Before that, the ss models of both modes were written outside make with three threads and checked at ss alone, and the ss models that make wrote with eight threads equal them byte for byte.

Every command exited with 0. ``make views`` took 1,926 s, of which each model session took 254 to 298 s, ``make own-models`` 216 s and ``make check-model-faults`` 184 s. The ``rebuilt`` check passed 9 of 9 items. The abstract, both SDC files and both netlists equal signoff-13's byte for byte.

Models
------

The check values raised for the derates and the bounds, as flow/views.tcl printed them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup checks (228 a model)
     - Hold checks (228 a model)
     - Reset pin bounds (10 values, functional only)
   * - ss_100C_1v60
     - +0.109 to +0.596 ns (``ctl_araddr[3]``)
     - +0.109 to +0.324 ns (``ctl_araddr[10]``)
     - +1.857 to +3.071 ns (``sym_rst_n``)
   * - tt_025C_1v80
     - +0.060 to +0.310 ns
     - +0.060 to +0.171 ns (``ctl_araddr[6]``)
     - +1.025 to +1.683 ns
   * - ff_n40C_1v95
     - +0.040 to +0.191 ns
     - +0.040 to +0.109 ns (``ctl_araddr[6]``)
     - +0.680 to +1.115 ns

The shift models raise the same setup and hold figures. Their reset pins are held by case analysis and have no arcs.

Accuracy
--------

scripts/check_models compared 4,794 checks and passed::

   models: 4794 checks compared, the most optimistic +0.000890 ns (func ss_100C_1v60 ctl_rdata[1] setup with derates), limit +0.001000 ns
   models: PASS, 0 failures

The errors are model slack less flat slack in ns, so a positive one is optimistic. Each range gives the most optimistic and the most pessimistic error, with the top's derates, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - ss_100C_1v60
     - +0.000055 to -0.000002
     - +0.000051 to 0.000000
     - +0.000890 to -0.000412
     - +0.000270 to -0.000559
   * - tt_025C_1v80
     - +0.000043 to -0.000004
     - +0.000040 to -0.000003
     - +0.000615 to -0.000234
     - +0.000083 to -0.000346
   * - ff_n40C_1v95
     - +0.000037 to -0.000005
     - +0.000037 to -0.000004
     - +0.000477 to -0.000146
     - +0.000048 to -0.000415

The shift models agree as closely: at most +0.000057 ns at an input (``scan_in[7]`` at ss) and +0.000889 ns at an output (``ctl_rdata[1]`` at ss). The reset pins, which views-7 still found up to 2.868 ns optimistic, now read the flat slack within 6 fs at every corner (``ctl_rst_n`` at ss: 11.705700 ns with the model, 11.705694 ns flat). The model writes its values to 10 fs.

Without derates the outputs stay within the same 1 ps, and every input check is pessimistic by the block's own derate: up to 0.596 ns in setup and 0.297 ns in hold at ss (``ctl_araddr[3]``), 0.310 and 0.158 ns at tt, 0.188 and 0.102 ns at ff. The least pessimistic input is ``ctl_rst_n``, 4.6 to 13.9 ps. A top that times the block without derates pays this margin.

The largest error, +0.890 ps at the clock-to-output arc of ``ctl_rdata[1]`` at ss, is 0.11 ps inside the limit. It comes from the model's output tables, which write_timing_model interpolates between load points, and was +0.890 ps in views-7 as well.

Planted fault
-------------

``make check-model-faults`` wrote the ss functional model with ``MODEL_CHECKS=plain`` beside the delivered abstract and ran the check on it at ss in the functional mode. It failed as planted::

   caught: models: FAIL func ss_100C_1v60 in ctl_araddr[3] setup with derates +0.595738 ns optimistic

Not run
-------

- The scratch top clocks its budgets from an ideal edge and has no drivers or wires of its own, as in views-3 to views-7. The route side of views-3, which routes the top to the abstract's pins, was not run again, since the abstract is unchanged.
- The offsets assume that write_timing_model leaves the derates out, which views-7 showed on this OpenROAD (26Q2).
- The 50 fs that the scan inputs read optimistic at ss (views-7) was not traced.
- Only the delay bounds of this SDC are handled. A bound that counts clock latency stops the model session.
