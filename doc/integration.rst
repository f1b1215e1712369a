NDEC integration notes
======================

NDEC is delivered as one hardened block in sky130hd. These notes are for the engineer who places it in the SoC top: what the block looks like from outside, what the top must provide, and what it can rely on. Figures marked route-7 come from the database of release 1.2 (runs/route-7.rst, runs/signoff-7.rst). Its floorplan, clock tree and pin drivers differ from the earlier layouts: the macro halos are notched before the SRAM pin fields, and every clock gate is cloned at its register clusters. Figures marked route-11 come from the layout whose ECO stage also draws the 97 met4 wires of the SRAM address and mask pins, with placement, clock tree and routing otherwise as on route-7 (runs/views-4.rst). Figures marked with an earlier run describe that run's layout and have not been measured again on route-7: route-4 (runs/route-4.rst, runs/signoff-4.rst, rebuilt unchanged by release 1.1 as route-5), route-3 (runs/route-3.rst, runs/signoff-3.rst), route-2 (runs/route-2.rst, runs/signoff-2.rst) and route-1 (runs/route-1.rst, runs/views-1.rst). The pin positions and the port budgets are set by the flow's settings and constraints, not by the layout, and are the same on every run. Figures that rest on the typical-only SRAM Liberty or on the 5 mW a macro taken for power are estimates.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/ndec/views``. ``make views-commit`` copies the LEF, the three Liberty files and the two delivered SDC files into ``views/``, where they are committed, and sign-off compares the committed copies with freshly built ones.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ndec.gds``
     - Layout with the kit's cell and SRAM layouts merged.
   * - ``ndec.lef``
     - Abstract: outline, signal pins, met5 supply pins, obstructions, antenna areas.
   * - ``ndec_func_ss_100C_1v60.lib``, ``ndec_func_tt_025C_1v80.lib``, ``ndec_func_ff_n40C_1v95.lib``
     - Timing model of the functional mode, one corner a file, from the extracted layout.
   * - ``ndec.v``
     - Logical netlist, without tap, fill and antenna diode cells.
   * - ``ndec_physical.v``
     - Netlist with every cell, taps, fill and diodes included, and supply connections, for the top's LVS.
   * - ``ndec_ss_100C_1v60.spef``, ``ndec_tt_025C_1v80.spef``, ``ndec_ff_n40C_1v95.spef``
     - Parasitics, extracted with the maximum, nominal and minimum rules.
   * - ``ndec_func.sdc``, ``ndec_shift.sdc``
     - The block's constraints of each mode, with the reference register of every port budget written out.

Both netlists are checked for excluded cells when they are written. The delivered SDC files stand alone. The block's own constraints in constraints/ place each port budget at the mean clock arrival of the block's registers through ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``. flow/views.tcl reads them on the final layout at ss, tt and ff together, and writes each budget's reference into the delivered copy as ``-reference_pin`` on the register that at_mean_arrival chooses, with the clock's mean arrival at each corner in a comment above it. A top that times NDEC flat reads them as they are.

Outline and placement
---------------------

The block is 2,970.68 um wide and 1,865.92 um high (1.6:1), with its origin at the lower left corner. The origin must lie on the top's met3 track grid (0.68 um in y) and its site grid, so that the pins sit on the top's tracks. At (120, 120) um the router of the scratch top reported every pin off track (DRT-0419), and at (120.06, 119.68) um none. The core inside it keeps a margin of about 10 um. The LEF has no SYMMETRY statement and the block is placed in orientation N only, because the pins face fixed sides and the supply straps sit at a fixed offset from the origin.

The block's met5 supply straps must line up with the top's met5 straps. The top places the block so that its origin lies 24.48 um below the centre line of one of the top's VPWR straps, modulo the pitch of 27.2 um.

Pins
----

Every signal pin is a 1.0 x 0.3 um rectangle on met3 at the outline, on the west edge (x = 0) or the east edge (x = 2,970.68 um). Pins sit on met3 tracks (0.68 um pitch), nominally 4 um apart on the west edge and 6 um apart on the east edge, so neighbouring pins are 3.40 to 4.08 um and 5.44 to 6.12 um apart. The positions below are the pin centres measured in the LEF of route-1, with bus bits in ascending order from the first y downwards.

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

``core_clk`` sits at the core's mid-line, where the block's clock spine starts. ``ctl_araddr[1:0]`` and ``ctl_awaddr[1:0]`` are not read inside, and ``ctl_bresp[0]`` and ``ctl_rresp[0]`` are tied low, because only full-word accesses are defined.

Supply, keep-outs and routing over the block
--------------------------------------------

The supply pins are the block's met5 straps, ``VPWR`` and ``VGND``, horizontal and 1.6 um wide at the SoC top's pitch of 27.2 um for each net. VPWR straps are centred at y = 24.48 + 27.2 k um (69 straps), VGND straps at y = 38.08 + 27.2 k um (68 straps), and every strap runs from x = 10.12 to 2,960.56 um. Inside, the straps feed met4 straps at the same pitch and the met1 rails, and they reach the SRAMs' vccd1 and vssd1 through met4.

The LEF obstructs li1 and met1 to met4 over the whole outline. On met3 it leaves each pin and one track pitch (0.68 um) around it open, so that the top's wire reaches the pin on met3 from outside the outline. met5 is free except for the supply straps. The top therefore routes nothing over the block except its own met5 supply straps, which overlap the block's. Signals of the top must not use met5 over the block, because met5 carries only power in the SoC.

Each signal pin carries the gate area (ANTENNAGATEAREA) and the diffusion area (ANTENNADIFFAREA) of the kit's cells that the block joins to it, so that the top's antenna check sees the input buffers, the output drivers and the block's own antenna diodes. The metal inside the block is not given as partial area.

Static IR drop is held to 3% per rail inside the block, as the block's own share, with every SRAM macro counted at 5 mW (an estimate) and the supplies taken at the met5 pins. The block measured 0.053% at 151.2 mW on the testbench's workload (route-7, signoff-7). The top's drop comes on top of the block's and must be budgeted there.

Clocks
------

- ``core_clk`` (80 MHz) and ``ctl_clk`` (40 MHz) must come from one root, with every rising edge of ``ctl_clk`` on a rising edge of ``core_clk``. The block times the paths between them as synchronous paths of 12.5 ns, so the top must balance the two clock pins to within the block's skew budget. The block's own trees are balanced to a common mean latency.
- ``sym_clk`` (65.472 MHz) is asynchronous to both and reaches only the input stage.
- The latency from each clock pin to any flop or macro clock pin must be at most 3.5 ns, with skew within 0.6 ns, at every corner. The top lines up the tracking and position engines against this latency.
- In shift mode every clock runs at 50 ns with ``scan_en`` and ``scan_mode`` high.

Latency is measured from the clock pin, as the late arrival of the rising edge at a flop or macro clock pin less its late arrival at the pin, where the edge has the slew that the SDC's sky130_fd_sc_hd__buf_2 driver gives it and the sign-off's 5% derates apply. The driver's own delay into the pin lies outside the block, and the top adds it with its own driver.

The Liberty model's insertion delays use the same definition without the derate. The table gives them for route-7, over rising and falling edges. scripts/check_clock applies the 5% late derate, so its figures are the model's rising-edge figures times 1.05, within 1 ps at every clock and corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``core_clk``
     - 2.655 to 3.260
     - 1.491 to 1.847
     - 1.002 to 1.220
   * - ``ctl_clk``
     - 2.551 to 2.909
     - 1.427 to 1.637
     - 0.943 to 1.090
   * - ``sym_clk``
     - 1.613 to 1.772
     - 0.878 to 0.982
     - 0.584 to 0.655

On route-7, scripts/check_clock gives 2.924 to 3.422 ns for ``core_clk`` and 2.881 to 3.054 ns for ``ctl_clk`` at ss, within the 3.5 ns limit, and 1.939 and 1.280 ns at most at tt and ff. The skew of ``core_clk`` is 0.498 ns at ss, 0.338 ns at tt and 0.220 ns at ff, within the 0.6 ns limit. The block meets its latency and skew limits at every corner in both modes.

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

Inputs are timed with a sky130_fd_sc_hd__buf_2 driver and outputs with a 20 fF load. Minimum input and output delays are 0. ``scan_en`` and ``scan_mode`` are held low in functional mode and high in shift mode, and have no arcs in the model.

Liberty model
-------------

The model gives each port its clock, setup and hold at the inputs, clock-to-output tables over the load at the outputs, the pin capacitance, and the minimum and maximum insertion delay of each clock. It is written from the functional SDC without its driving cell, in one session for each corner, so that each file holds its own corner's delays. Each clock pin keeps the slew that the buf_2 driver gives it at that corner (0.338 ns rising at ss on core_clk on route-11), but not the driver's delay. It contains no OCV derate and no clock uncertainty. The top applies its own. The model's area is the block's outline, 2,970.68 x 1,865.92 um (5,543,051.2 um2), read from the database's die area.

We placed the block in a scratch top with the kit's technology LEF, timed every boundary port with the model, and compared it with flat timing of the routed block under the same constraints and with the same buf_2 slew at the clock pins (runs/views-4.rst at ss and ff and runs/views-5.rst at tt, both on route-11, after runs/views-3.rst on route-7 and runs/views-1.rst and runs/views-2.rst on earlier layouts). With the top's 5% derates applied to the model, clock-to-output at all 85 timed outputs agreed with flat timing within 1 ps at ss, tt and ff. The setup and hold arcs of the inputs are timing checks, which the top's cell-delay derate does not scale. They lack the 5% derate of the path inside the block, and over all 114 timed inputs of route-11 they read up to 0.596 ns (setup) and 0.297 ns (hold) optimistic at ss, 0.310 ns and 0.158 ns at tt, and 0.188 ns and 0.102 ns at ff, the most at ``ctl_araddr[3]``. Without derates on either side the model agreed with flat timing within 1 ps, so the missing derate is the whole error. Until the model carries it, the top must keep that margin on NDEC's inputs, or time them flat with the block's netlist and SPEF. The margin belongs to the layout, and runs/views-3_input_margin.tcl measures it again on a newer one.

The reset pins are bounded in the block's SDC by a maximum delay that ignores clock latency. The model turns that bound into setup arcs with the synchronizer clock's insertion delay already taken off, so they read up to 2.881 ns optimistic at ss on route-11 (``ctl_rst_n``: 14.587 ns of slack in the model against 11.706 ns flat, runs/views-4.rst). The flat slack is at least 9.641 ns on every reset pin (``sym_rst_n`` at ss).

A register in the top that launches into NDEC must be clocked at about NDEC's insertion delay. With the top's clock arriving at the NDEC pin at the same time as at its own register, hold at NDEC's inputs fails by about the insertion delay minus the path inside (up to 2.4 ns at ss in the trial, flat and model alike).

The model covers the functional mode only. Shift mode is timed flat with ``ndec_shift.sdc``.

Resets
------

The three resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain, so the top may drive them from any domain. Assertion and release take effect on a clock edge of that domain, two to three cycles after the pin changes. Each reset must be held low for at least 100 ns with the three clocks running, which covers three cycles of ``ctl_clk`` with margin for a metastable synchronizer stage. While a reset is in effect the interface behind it accepts nothing, and what each reset clears is given in the interface document. In scan mode the reset synchronizers are bypassed and the reset pins act directly. The tester holds every reset pin high while the chains shift.

Test
----

Full scan with ten chains, stitched by placement. A chain never crosses a clock domain, because the block has no lockup latch. The top must keep that when it joins chains, or add its own lockup stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain (route-3)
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

- The SRAM macros are the kit's black boxes in DRC and LVS. The kit's density deck, which bounds each metal's density over the whole die from above, passed on route-11's GDS with at most 21.8% on any layer (runs/density-1.rst), but the release's sign-off configuration leaves it out. Density in windows was not measured, and a top that needs a minimum density adds fill.
- IR drop was computed with each rail fed over all its met5 pins, not with the top's real bumps, and with 5 mW taken for each SRAM macro.
- SRAM read timing inside the block rests on typical-only Liberty with a 10% derate. Those slacks, and the insertion delays to the macros' clock pins, are estimates.
- The abstract was read into OpenROAD in the scratch top, and all 213 pins were routed to from outside with no router violation. A GDS of a top with the block merged has not been checked by DRC or LVS.
- The Liberty model's input checks carry no OCV derate (see "Liberty model"), and there is no model of shift mode. A shift-mode model was written and timed in a trial, but is not delivered (runs/views-6.rst).
- The reset pins' arcs in the Liberty model read up to 2.881 ns optimistic (runs/views-4.rst).
- The scratch-top comparisons of runs/views-1.rst and runs/views-2.rst used models with an ideal edge at the clock pins. runs/views-3.rst compared the models with the pin slew, release 1.2's, at ss and ff, runs/views-4.rst did the same for route-11's, and runs/views-5.rst added tt.
- The delivered SDC takes one reference register for each clock at all three corners, while the block's sign-off chooses one in each corner's session. Both lie near the same mean, and the comment in the SDC gives how far the delivered one is from it. Timing with the delivered SDC was not compared with the sign-off's.
