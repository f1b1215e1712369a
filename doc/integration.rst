NDEC integration notes
======================

NDEC is delivered as one hardened block in sky130hd, 2,970.68 um wide and 1,865.92 um high, with its signal pins on met3 at the west and east edges and its supplies on met5. These notes are for the engineer who places it in the SoC top.

Every figure below was measured on the release layout. Release 1.4 changes only the hand-off views and the documents, and its flow from synthesis to the final database is that of release 1.3. Its release run (signoff-14) rebuilt release 1.3's database byte for byte, so the figures measured on signoff-13's build hold for it. Each figure names its run:

- measure-2 is our measurement on signoff-13's final database, SPEF and views. Its run record gives the commands.
- signoff-13 and signoff-14 are the release runs of 1.3 and 1.4, whose sign-off reports give the same figures.
- views-8 built the views of 1.4 from that database and checked their timing models against flat timing.

Figures that rest on the typical-only SRAM Liberty, or on the 5 mW taken for each SRAM macro, are estimates.

Placing the block
-----------------

The top must do the following before anything else:

- Place the origin (the lower left corner) on the top's met3 track grid, a multiple of 0.68 um in y, and on its site grid (0.46 um in x). Every pin centre lies at 0.34 um plus a multiple of 0.68 um from the origin, so the pins then sit on the top's met3 tracks. At (120.06, 119.68) um in a scratch top the router reached all 213 pins with no violation and no pin off track (measure-2).
- Line up the met5 straps. The origin must lie 24.48 um below the centre line of one of the top's VPWR straps, modulo the top's pitch of 27.2 um.
- Use orientation N only. The LEF has no SYMMETRY statement, because the pins face fixed sides and the straps sit at a fixed offset from the origin.
- Apply its own OCV derates and clock uncertainty when it times NDEC. The sign-off of the block used 0.95 early and 1.05 late on cell and net delays, 0.4 ns setup and 0.05 ns hold uncertainty.
- Time NDEC with ``ndec_func_<corner>.lib`` in the functional mode and ``ndec_shift_<corner>.lib`` in scan shift. These models are meant for a top that applies OCV derates. Their setup and hold constraints already carry the block's own derate, and their clock-to-output and insertion delays are left for the top to derate.

A top that times without any derate reads the input checks pessimistic by the block's own derate. At ss that is up to 0.596 ns in setup and 0.297 ns in hold (``ctl_araddr[3]``), at tt 0.310 ns and 0.158 ns, and at ff 0.188 ns and 0.102 ns (views-8, confirming views-7). The outputs are not affected. Models without the derate in their checks can be written by the flow's model session with ``MODEL_CHECKS=plain``. They are not delivered.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/ndec/views``. ``make views-commit`` copies the LEF, the six Liberty models and the two SDC files into ``views/``, where they are committed, and sign-off compares the committed copies with freshly built ones.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ndec.gds``
     - Layout with the kit's cell and SRAM layouts merged.
   * - ``ndec.lef``
     - Abstract with the outline, signal pins, met5 supply pins, obstructions and antenna areas.
   * - ``ndec_func_<corner>.lib``, ``ndec_shift_<corner>.lib``
     - Timing models of the functional and the shift mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, from the extracted layout.
   * - ``ndec.v``
     - Logical netlist, without tap, fill and antenna diode cells.
   * - ``ndec_physical.v``
     - Netlist with every cell, taps, fill and diodes included, and supply connections, for the top's LVS.
   * - ``ndec_<corner>.spef``
     - Parasitics at the three corners, extracted with the maximum, nominal and minimum rules.
   * - ``ndec_func.sdc``, ``ndec_shift.sdc``
     - The block's constraints of each mode, with the reference register of every port budget written out.

Both netlists are checked for excluded cells when they are written. The delivered SDC files stand alone, and a top that times NDEC flat reads them as they are. The block's own constraints place each port budget at the mean clock arrival of the block's registers through ``at_mean_arrival`` of the sign-off set-up. The delivered copies name the register that it chooses at ss, tt and ff together as ``-reference_pin``, with the clock's mean arrival at each corner in a comment above it.

The views of 1.4 (views-8) equal those of 1.3 except the Liberty models. The LEF, both netlists, the GDS, the SPEF files and both SDC files are byte-identical, and the LEF in ``views/`` equals signoff-13's.

Pins
----

Every signal pin is a 1.0 x 0.3 um rectangle on met3 at the outline, on the west edge (x = 0) or the east edge (x = 2,970.68 um). Within a group, neighbouring pins are 3.40 or 4.08 um apart on the west edge (178 pins) and 5.44 or 6.12 um apart on the east edge (35 pins). The table gives the pin centres (measure-2), with bus bits in ascending order from the first y downwards.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, top to bottom
     - Side
     - y (um)
   * - Symbol input
     - ``sym_clk``, ``sym_rst_n``
     - west
     - 1,834.98, 1,830.90
   * -
     - ``sym_tdata[0]`` to ``sym_tdata[31]``
     - west
     - 1,826.82 to 1,703.06
   * -
     - ``sym_tlast``, ``sym_tready``
     - west
     - 1,698.98, 1,694.90
   * -
     - ``sym_tuser[0]`` to ``sym_tuser[7]``, ``sym_tvalid``
     - west
     - 1,690.82 to 1,662.94, 1,658.86
   * - Control port
     - ``ctl_araddr[0]`` to ``ctl_araddr[11]``, ``ctl_arready``, ``ctl_arvalid``
     - west
     - 1,635.06 to 1,590.86, 1,586.78, 1,583.38
   * -
     - ``ctl_awaddr[0]`` to ``ctl_awaddr[11]``, ``ctl_awready``, ``ctl_awvalid``
     - west
     - 1,579.30 to 1,535.10, 1,531.02, 1,526.94
   * -
     - ``ctl_bready``, ``ctl_bresp[0]``, ``ctl_bresp[1]``, ``ctl_bvalid``, ``ctl_irq``
     - west
     - 1,522.86, 1,518.78, 1,515.38, 1,511.30, 1,507.22
   * -
     - ``ctl_rdata[0]`` to ``ctl_rdata[31]``
     - west
     - 1,503.14 to 1,379.38
   * -
     - ``ctl_rready``, ``ctl_rresp[0]``, ``ctl_rresp[1]``, ``ctl_rst_n``, ``ctl_rvalid``
     - west
     - 1,375.30, 1,371.22, 1,367.14, 1,363.06, 1,358.98
   * -
     - ``ctl_wdata[0]`` to ``ctl_wdata[31]``
     - west
     - 1,354.90 to 1,231.14
   * -
     - ``ctl_wready``, ``ctl_wstrb[0]`` to ``ctl_wstrb[3]``, ``ctl_wvalid``
     - west
     - 1,227.06, 1,222.98 to 1,210.74, 1,207.34
   * - Clocks and core reset
     - ``ctl_clk``, ``core_clk``, ``core_rst_n``
     - west
     - 942.82, 933.30, 923.10
   * - Test
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``
     - west
     - 893.18, 889.10 to 853.06
   * -
     - ``scan_mode``, ``scan_out[0]`` to ``scan_out[9]``
     - west
     - 848.98, 844.90 to 808.86
   * - Message output
     - ``msg_tdata[0]`` to ``msg_tdata[31]``
     - east
     - 1,038.02 to 851.70
   * -
     - ``msg_tlast``, ``msg_tready``, ``msg_tvalid``
     - east
     - 846.26, 840.14, 834.02

``core_clk`` sits at the core's mid-line, where the block's clock spine starts. ``ctl_araddr[1:0]`` and ``ctl_awaddr[1:0]`` are not read inside, and ``ctl_bresp[0]`` and ``ctl_rresp[0]`` are tied low, because only full-word accesses are defined. These six pins have no timing arcs.

Supply, keep-outs and routing over the block
--------------------------------------------

The supply pins are the block's met5 straps, ``VPWR`` and ``VGND``, horizontal and 1.6 um wide at the top's pitch of 27.2 um for each net. The 68 VPWR straps are centred at y = 24.48 + 27.2 k um (up to 1,846.88 um) and the 67 VGND straps at y = 38.08 + 27.2 k um (up to 1,833.28 um), and every strap runs from x = 10.12 to 2,960.56 um (measure-2). Inside, the straps feed met4 straps at the same pitch and the met1 rails, and they reach the SRAMs' vccd1 and vssd1 through met4.

The LEF obstructs li1 and met1 to met4 over the whole outline. On met3 it leaves each pin and one track pitch (0.68 um) around it open, so that the top's wire reaches the pin on met3 from outside the outline. met5 is free except for the supply straps. The top therefore routes nothing over the block except its own met5 supply straps, which overlap the block's. Signals of the top must not use met5 over the block, because met5 carries only power in the SoC.

Each signal pin carries the gate area (ANTENNAGATEAREA, 122 pins) and the diffusion area (ANTENNADIFFAREA, 89 pins) of the kit's cells that the block joins to it, so that the top's antenna check sees the input buffers, the output drivers and the block's own antenna diodes. A diode counts as diffusion only, because its layout has no gate. The metal inside the block is not given as partial area.

Static IR drop is held to 3% per rail inside the block, as the block's own share, with every SRAM macro counted at 5 mW (an estimate) and each rail fed at its met5 pins. The release run (signoff-13) gives 0.045% (0.818 mV) on VPWR and 0.053% (0.958 mV) on VGND. The block drew 151.2 mW on the testbench's workload in the functional mode at tt, of which 82.1 mW is the SRAM macros (an estimate) and 23.2 mW the clock network (signoff-13). The top's drop comes on top of the block's and must be budgeted there.

Clocks
------

- ``core_clk`` (80 MHz) and ``ctl_clk`` (40 MHz) must come from one root, with every rising edge of ``ctl_clk`` on a rising edge of ``core_clk``. The block times the paths between them as synchronous paths of 12.5 ns, so the top must balance the two clock pins to within the block's skew budget. The block's own trees are balanced to a common mean latency.
- ``sym_clk`` (65.472 MHz) is asynchronous to both and reaches only the input stage.
- The latency from each clock pin to any flop or macro clock pin must be at most 3.5 ns, with skew within 0.6 ns, at every corner. The top lines up the tracking and position engines against this latency.
- In shift mode every clock runs at 50 ns with ``scan_en`` and ``scan_mode`` high.

Latency is measured from the clock pin, as the late arrival of the rising edge at a flop or macro clock pin less its late arrival at the pin, where the edge has the slew that the SDC's sky130_fd_sc_hd__buf_2 driver gives it (0.338 ns rising on ``core_clk`` at ss) and the sign-off's 5% derates apply. The driver's own delay into the pin lies outside the block, and the top adds it with its own driver. The models' insertion delays use the same definition without the derate, so the latency is the model's rising figure times 1.05.

.. list-table:: Insertion delays of the models (views-8) and latency from the pin (signoff-13)
   :header-rows: 1

   * - Clock
     - Corner
     - Model, rising edge (ns)
     - Model, falling edge (ns)
     - Latency from the pin (ns)
     - Skew (ns)
   * - ``core_clk``
     - ss
     - 2.786 to 3.260
     - 2.655 to 3.136
     - 2.924 to 3.422
     - 0.498
   * -
     - tt
     - 1.525 to 1.848
     - 1.491 to 1.785
     - 1.601 to 1.939
     - 0.338
   * -
     - ff
     - 1.010 to 1.220
     - 1.002 to 1.174
     - 1.060 to 1.280
     - 0.220
   * - ``ctl_clk``
     - ss
     - 2.744 to 2.909
     - 2.551 to 2.720
     - 2.881 to 3.054
     - 0.173
   * -
     - tt
     - 1.549 to 1.637
     - 1.427 to 1.519
     - 1.626 to 1.719
     - 0.092
   * -
     - ff
     - 1.032 to 1.090
     - 0.943 to 1.004
     - 1.083 to 1.145
     - 0.061
   * - ``sym_clk``
     - ss
     - 1.665 to 1.772
     - 1.613 to 1.711
     - 1.748 to 1.860
     - 0.112
   * -
     - tt
     - 0.920 to 0.982
     - 0.878 to 0.938
     - 0.965 to 1.031
     - 0.066
   * -
     - ff
     - 0.615 to 0.655
     - 0.584 to 0.621
     - 0.646 to 0.687
     - 0.041

The functional and shift models give the same insertion delays, and scripts/check_clock gives the same latency in both modes. The latest ``core_clk`` sink is 0.078 ns inside the 3.5 ns limit at ss, and the ``core_clk`` skew 0.102 ns inside the 0.6 ns limit.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget for the outside
   * - ``sym_tdata``, ``sym_tuser``, ``sym_tlast``, ``sym_tvalid`` inputs
     - sym_clk
     - arrive at most 6.9 ns after the clock edge
   * - ``sym_tready`` output
     - sym_clk
     - 6.9 ns of external delay are allowed after the edge
   * - ``msg_tdata``, ``msg_tlast``, ``msg_tvalid`` outputs
     - core_clk
     - 5.6 ns of external delay are allowed after the edge
   * - ``msg_tready`` input
     - core_clk
     - arrives at most 5.6 ns after the edge
   * - ``ctl_*`` inputs
     - ctl_clk
     - arrive at most 10 ns after the edge
   * - ``ctl_*`` outputs, ``ctl_irq`` included
     - ctl_clk
     - 12.5 ns of external delay are allowed after the edge
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in functional mode
     - core_clk
     - 5.6 ns each way
   * - ``scan_in[8]``, ``scan_out[8]`` in functional mode
     - ctl_clk
     - 5.6 ns each way
   * - ``scan_in[9]``, ``scan_out[9]`` in functional mode
     - sym_clk
     - 5.6 ns each way
   * - every port in shift mode
     - its chain's clock at 50 ns
     - 10 ns each way
   * - ``core_rst_n``, ``ctl_rst_n``, ``sym_rst_n``
     - none
     - asynchronous, at most one core_clk period from pin to the first synchronizer stage

Inputs are timed with a sky130_fd_sc_hd__buf_2 driver and outputs with a 20 fF load. Minimum input and output delays are 0. ``scan_en`` and ``scan_mode`` are held low in functional mode and high in shift mode, and have no arcs in the models.

We timed the final database flat with the block's constraints of each mode, as signed off, at each corner with the flow's SPEF of that corner (measure-2). The table gives the worst slack of each group of ports in the functional mode, with the budgets above taken by the outside. The ``msg_tready`` row is the sign-off's own (signoff-14), because measure-2 reads it 2.1 to 2.5 ps lower in setup (see Not checked, and estimates).

.. list-table:: Worst port slack in the functional mode, measure-2, with ``msg_tready`` from signoff-14 (ns)
   :header-rows: 1

   * - Ports
     - ss setup
     - ss hold
     - tt setup
     - tt hold
     - ff setup
     - ff hold
   * - ``sym_`` inputs
     - 3.377
     - 0.964
     - 5.629
     - 0.465
     - 6.524
     - 0.252
   * - ``sym_tready``
     - 5.445
     - 2.107
     - 6.650
     - 1.051
     - 7.143
     - 0.662
   * - ``msg_`` outputs
     - 4.053
     - 1.508
     - 5.184
     - 0.757
     - 5.683
     - 0.465
   * - ``msg_tready``
     - 0.432
     - 1.580
     - 3.424
     - 0.697
     - 4.572
     - 0.417
   * - ``ctl_`` inputs
     - 4.342
     - 0.639
     - 9.417
     - 0.274
     - 11.424
     - 0.138
   * - ``ctl_`` outputs
     - 9.751
     - 1.308
     - 10.886
     - 0.621
     - 11.323
     - 0.382
   * - ``scan_in``
     - 3.040
     - 0.741
     - 4.657
     - 0.375
     - 5.317
     - 0.215
   * - ``scan_out``
     - 1.554
     - 1.806
     - 3.877
     - 0.886
     - 4.873
     - 0.568
   * - reset pins, against the 12.5 ns bound
     - 9.401
     -
     - 11.019
     -
     - 11.587
     -

``msg_tready`` has the least setup slack, 0.432 ns at ss (signoff-14), so the position engine must hold it to its 5.6 ns budget. The least hold slack is 0.138 ns at ``ctl_rready`` at ff. In shift mode every port keeps at least 29.342 ns of setup slack (``ctl_araddr[3]`` at ss), and no hold slack is below the functional mode's at the same port. The reset pins are held high by case analysis in shift mode.

Liberty models
--------------

Each model is written by OpenROAD's write_timing_model from the final database with the extracted SPEF of its corner, in one session for each mode and corner, because a model written with several corners loaded takes the slow delays at every corner. The session reads the mode's SDC without its driving cell, which is left to the top. Each clock pin keeps the slew that the SDC's buf_2 driver gives it at that corner, but not the driver's delay.

OpenROAD's write_timing_model leaves set_timing_derate out. A top's derate then scales the model's delays but not its timing checks, so the flow puts the block's derate into the checks itself:

- Each setup and hold constraint of an input is raised by the block's slack at that port, data edge and clock edge without the SDC's derates, less the same slack with them. At ss this raises the setup constraints by 0.109 to 0.596 ns and the hold constraints by 0.109 to 0.324 ns (views-8).
- The reset pins' constraints are the derated delay from the pin to the first synchronizer stage plus that stage's setup time, as the SDC's latency-free delay bound counts them. The shift models have no reset arcs.
- Clock-to-output arcs and insertion delays carry no derate, because the top derates them as cell delays. No clock uncertainty is included.

The model's area is the block's outline, 5,543,051.2 um2.

scripts/check_models (``own-models`` in ``make signoff``) places the block alone in a scratch top with the abstract and each model, and compares every port's setup and hold slack with flat timing of the routed block under the same constraints and clock pin slews, once with the top's 5% derates and once without any. It fails on any error more than 1 ps optimistic. On views-8 it compared 4,794 checks in both modes at the three corners and passed. The table gives model slack less flat slack over both modes, so a positive figure is optimistic.

.. list-table:: Model errors, views-8
   :header-rows: 1

   * - Corner
     - Inputs, with the top's derates (ps)
     - Outputs, with and without derates (ps)
     - Inputs without derates, setup (ns)
     - Inputs without derates, hold (ns)
   * - ss
     - -0.002 to +0.057
     - -0.589 to +0.890
     - -0.596 to -0.014
     - -0.297 to -0.111
   * - tt
     - -0.004 to +0.043
     - -0.364 to +0.618
     - -0.310 to -0.007
     - -0.158 to -0.062
   * - ff
     - -0.005 to +0.038
     - -0.437 to +0.481
     - -0.188 to -0.005
     - -0.102 to -0.042

With the top's derates the input checks, the reset pins included, agree with flat timing within 0.06 ps, and the outputs within 0.9 ps. The largest error is +0.890 ps at ``ctl_rdata[1]`` (setup, ss). Without derates the inputs read pessimistic by the block's own derate, from 0.014 ns at ``ctl_rst_n`` to 0.596 ns at ``ctl_araddr[3]`` in setup at ss.

A register in the top that launches into NDEC must be clocked at about NDEC's insertion delay. The scratch top clocks every input budget from an ideal edge at the block's clock pin, as a top would whose clock reaches the NDEC pin and its own register at the same time. There hold at NDEC's inputs fails by up to 2.167 ns at ss (``scan_in[0]``, model and flat alike, views-8), which is about the insertion delay less the path inside.

Resets
------

The three resets are active low. Each passes through a two-flop synchronizer in its own domain, which samples the pin on that domain's clock for assertion as well as release, so the top may drive them from any domain. Assertion and release take effect on a clock edge of that domain, two to three cycles after the pin changes, and a reset has no effect while its clock is stopped. At power-up the outputs (``msg_tvalid``, ``sym_tready``, ``ctl_irq``, ``ctl_bvalid``, ``ctl_rvalid``) are undefined until each clock has run three cycles with its reset low. Each reset must be held low for at least 100 ns with the three clocks running, which covers three cycles of ``ctl_clk`` with margin for a metastable synchronizer stage. While a reset is in effect the interface behind it accepts nothing, and what each reset clears is given in the interface document. In scan mode the reset synchronizers are bypassed and the reset pins act directly. The tester holds every reset pin high while the chains shift.

Test
----

Full scan with ten chains, stitched by placement. A chain never crosses a clock domain, because the block has no lockup latch. The top must keep that when it joins chains, or add its own lockup stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain (signoff-13)
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 1,125
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ctl_clk``
     - 481
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``sym_clk``
     - 724

``scan_en`` high selects shift in every scan flop and opens the clock gates through their test enable. ``scan_mode`` high bypasses the reset synchronizers. Both are held high while shifting, and every clock shifts at 20 MHz (50 ns).

Interrupt
---------

``ctl_irq`` is a registered level on ``ctl_clk``, high while any enabled bit of ``IRQ_STATUS`` is set.

Not checked, and estimates
--------------------------

- The SRAM macros are the kit's black boxes in DRC and LVS.
- Metal density is bounded only from above. The release run of 1.4 (signoff-14) ran the kit's density deck over the whole die and it passed, with at most 21.8% metal on any layer (met1) against at most 60%, and 11.5% on met5 against at most 76%, as density-1 had found on route-11's GDS. The deck has no minimum and no windows, so density in windows was not measured, and a top that needs a minimum density adds fill.
- IR drop was computed with each rail fed over all its met5 pins, not with the top's real bumps, and with 5 mW taken for each SRAM macro.
- SRAM read timing inside the block rests on typical-only Liberty with a 10% derate. Those slacks, and the insertion delays to the macros' clock pins, are estimates.
- The abstract was routed to from outside in a scratch top only. A GDS of a top with the block merged has not been checked by DRC or LVS, and the top's antenna check was not run.
- The model check clocks the input budgets from an ideal edge and gives the top no drivers of its own.
- The delivered SDC names one reference register for each clock at all three corners, while the sign-off chooses one in each corner's session. Timing with the delivered SDC was not compared with the sign-off's.
- measure-2 timed the flow's SPEF, while the sign-off times its own extraction of the layout, so measure-2's port slacks differ from the sign-off's by up to 4 ps in the table above and 10 ps at a single port (``scan_out[4]``). At ``msg_tready`` the sign-off's extraction delays the clock at the ``msg_`` registers by 3.2 to 3.5 ps, but the data from the pin, which counts from the reference register's clock, by only 0.2 to 0.7 ps. That gives the sign-off 2.9 to 3.1 ps more setup slack and about as much less hold slack, of which the other reference registers that measure-2 chose take back 0.4 to 0.8 ps.
