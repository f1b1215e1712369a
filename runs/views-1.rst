views-1: hand-off views of route-1, tried in a scratch top
===========================================================

``make views`` on the final views of route-1 (runs/route-1.rst), with flow/views.tcl and flow/views.mk as first written. This database predates the synthesis fix of 0d7810f, so every figure here will be taken again when the final run replaces it. The stages took 15 s for the abstract, 8 s for the netlists and 43 to 44 s for each corner's model, on two threads.

::

   views: ndec.lef has the 213 signal ports of the netlist
   views: VPWR has 69 met5 straps
   views: VGND has 68 met5 straps
   views: abstract 2970.68 x 1865.92 um, 213 pin openings on met3
   check_cells: PASS ndec.v: 70274 cells, none excluded
   check_cells: PASS ndec_physical.v: 491099 cells, none excluded
   views: ndec_func_ss_100C_1v60.lib has the 213 signal ports of the netlist

Abstract
--------

OpenROAD's write_abstract_lef alone gave no usable abstract. Without options it wrote every shape of the block as an obstruction (27.8 MB, 624,000 lines) and one met5 obstruction over all the straps. With -bloat_occupied_layers it wrote one rectangle a layer from nwell to met5, over the bounding box of the shapes rather than the outline (y = 10.64 to 1,855.28 of 1,865.92), and covered the met3 pins and all of met5. flow/views.tcl keeps OpenROAD's pins and supply straps and replaces the obstructions: li1 and met1 to met4 over the whole outline, with each met3 pin and one track pitch around it left open, and nothing on met5 but the straps. It also adds the gate and diffusion area that the kit's cells join to each pin (122 pins with gate area, 89 with diffusion area), since OpenROAD writes none. Two runs wrote the same file byte for byte.

The pin check in views.tcl was seen to fail once: with scan_mode renamed in the written text, the run stopped with ``views: ndec.lef differs from the netlist's ports: missing {scan_mode}, extra {scan_mod}``.

Timing model
------------

A model written twice, once with the input budgets at the mean arrival (reference pins) and once at the ideal clock edge, came out identical, so write_timing_model does not read the port budgets. It left out the clock uncertainty and, as the trial below shows, the 5% derates of the SDC. The functional SDC was read without its set_driving_cell. With the driver, the sign-off latency of core_clk at ss is 3.476 to 3.970 ns. Without it, the model's insertion delay is 2.907 to 3.378 ns, so the buf_2 driver accounts for about 0.57 ns.

Trial in a scratch top
----------------------

A wrapper with NDEC as its only instance was read into OpenROAD from the kit's technology LEF, the cell LEF, ndec.lef and the model of one corner. NDEC was placed at (120, 120) um in orientation N on a 3,210.68 x 2,105.92 um die. Eight ports were timed from the model and compared with the flat timing of the routed block (read_db, SPEF of the corner), both under the functional SDC without its driving cell and with propagated clocks. Input hold slacks are negative in both, because the scratch top clocks the input budgets from an ideal edge at NDEC's pin, well before NDEC's registers.

.. list-table:: Slack at ss_100C_1v60 (ns): model with the top's 5% derates, and flat
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - sym_tdata[0]
     - 7.931
     - 7.816
     - -0.255
     - -0.369
   * - sym_tvalid
     - 4.791
     - 4.519
     - 0.327
     - 0.187
   * - msg_tready
     - 4.188
     - 3.793
     - -1.628
     - -1.856
   * - ctl_awvalid
     - 11.979
     - 11.542
     - -2.036
     - -2.266
   * - ctl_araddr[4]
     - 9.549
     - 8.984
     - -1.488
     - -1.745
   * - sym_tready (out)
     - 4.465
     - 4.465
     - 2.957
     - 2.958
   * - msg_tdata[0] (out)
     - 0.841
     - 0.841
     - 4.845
     - 4.846
   * - ctl_rdata[0] (out)
     - 6.434
     - 6.433
     - 4.907
     - 4.908

Every output agreed within 1 ps at ss and at ff, where the largest output difference was also 1 ps. Without the top's derates the outputs read 0.27 ns better at ss than flat, as the model holds underated delays. The inputs are optimistic by 0.115 to 0.565 ns in setup and 0.114 to 0.257 ns in hold at ss, and by 0.041 to 0.181 ns and 0.042 to 0.093 ns at ff. The cause is that the setup and hold arcs hold the path inside the block without its 5% derate, and a top's set_timing_derate -cell_delay does not act on timing checks. The deeper the path behind the pin, the larger the error, which is why ctl_araddr[4] shows the most. For sym_tdata[0] at ss, the flat setup check is 0.98 ns of data, 0.47 ns setup and 1.30 ns of capture clock, all derated, against 0.043 ns in the model, close to the 0.035 ns that the same figures give without the derate.

The same wrapper was also routed with four inputs and four outputs through buf_2 cells of the top. Pins were placed on the die edge, and global and detailed routing were run on met1 to met4. All 221 nets reached NDEC's 213 pins, with 25.6 mm of wire (25.1 mm on met3) and 0 violations after detailed routing.

Open
----

- The model's input checks need the derate. One way is to set each setup and hold value from a derated flat timing of the pin in the same session, in place of write_timing_model's figure. Until then doc/integration.rst gives the top the margin measured here.
- No model of shift mode was written. Shift is timed flat.
- The abstract gives no partial metal area for the top's antenna check.
- Not checked: a top GDS with the block merged, by DRC or LVS.
