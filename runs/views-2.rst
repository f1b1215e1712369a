views-2: hand-off views tried in a scratch top
==============================================

We repeated the trial in a scratch top of views-1 on two newer sets of hand-off views. The first is the set committed with route-2 (views/ndec.lef and views/ndec_func_*.lib), written from that run's final database. The second is build/ndec/views/ndec.lef and build/ndec/views/ndec_func_*.lib of route-3, the run judged by signoff-3. Both sets were written by flow/views.tcl as views-1 left it, so any weakness of the method found there is expected again.

Scratch top
-----------

A wrapper with NDEC as its only instance was read into OpenROAD from the kit's technology LEF (sky130_fd_sc_hd__nom.tlef), the cell LEF, ndec.lef and the model of one corner. The wrapper has one port for each of the 213 signal pins of the abstract. NDEC was placed in orientation N on a 3,210.68 x 2,105.92 um die, at (120.06, 119.68) um rather than the (120, 120) of views-1, because an origin on the rows keeps the met3 pins on the top's met3 tracks. The script is runs/views-2_scratch_top.tcl.

The same eight ports as in views-1 were timed at ss_100C_1v60 and ff_n40C_1v95 and compared with the flat timing of the routed block (read_db of the final database, SPEF of the corner). Both sides read constraints/ndec_func.sdc without its set_driving_cell, as the model was written, and propagate clocks. The model's header states that it includes no OCV derate and no clock uncertainty, so the scratch top applies the SDC's 5% derates and its 0.4 ns setup and 0.05 ns hold uncertainty. The 10% SRAM derates are left out there, since they act inside the block. At each corner the top was also timed without derates. As in views-1, several input hold slacks are negative on both sides, because the input budgets are clocked from an ideal edge at NDEC's pin, well before NDEC's registers. The flat side took about 65 s a corner and the scratch top under a second.

Results
-------

The last column gives, for the setup and the hold check of each input, 5% of its path inside the block (data path and capture clock before derating), taken from the flat report.

.. list-table:: route-2 at ss_100C_1v60, slack (ns): model with the top's derates and uncertainty, and flat
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 7.389
     - 7.234
     - 0.271
     - 0.118
     - 0.155, 0.153
   * - sym_tvalid
     - 5.307
     - 5.052
     - 0.456
     - 0.293
     - 0.255, 0.163
   * - msg_tready
     - 3.761
     - 3.345
     - -0.651
     - -0.928
     - 0.416, 0.277
   * - ctl_awvalid
     - 10.065
     - 9.550
     - -1.886
     - -2.115
     - 0.515, 0.229
   * - ctl_araddr[4]
     - 10.063
     - 9.513
     - -0.747
     - -1.035
     - 0.550, 0.288
   * - sym_tready (out)
     - 4.091
     - 4.091
     - 3.249
     - 3.249
     -
   * - msg_tdata[0] (out)
     - 0.722
     - 0.721
     - 5.013
     - 5.013
     -
   * - ctl_rdata[0] (out)
     - 6.441
     - 6.441
     - 4.902
     - 4.902
     -

.. list-table:: route-2 at ff_n40C_1v95, slack (ns)
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 7.872
     - 7.817
     - -0.032
     - -0.086
     - 0.054, 0.054
   * - sym_tvalid
     - 7.282
     - 7.198
     - 0.017
     - -0.040
     - 0.084, 0.056
   * - msg_tready
     - 5.803
     - 5.662
     - -0.306
     - -0.407
     - 0.141, 0.101
   * - ctl_awvalid
     - 13.529
     - 13.363
     - -0.819
     - -0.901
     - 0.167, 0.082
   * - ctl_araddr[4]
     - 13.483
     - 13.314
     - -0.472
     - -0.572
     - 0.169, 0.100
   * - sym_tready (out)
     - 6.652
     - 6.652
     - 1.061
     - 1.061
     -
   * - msg_tdata[0] (out)
     - 4.498
     - 4.498
     - 1.716
     - 1.716
     -
   * - ctl_rdata[0] (out)
     - 10.112
     - 10.112
     - 1.676
     - 1.676
     -

.. list-table:: route-3 at ss_100C_1v60, slack (ns)
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 7.227
     - 7.062
     - -0.059
     - -0.202
     - 0.165, 0.143
   * - sym_tvalid
     - 5.131
     - 4.866
     - 0.263
     - 0.111
     - 0.265, 0.152
   * - msg_tready
     - 4.537
     - 4.165
     - -1.242
     - -1.485
     - 0.372, 0.243
   * - ctl_awvalid
     - 10.275
     - 9.785
     - -1.793
     - -2.013
     - 0.490, 0.220
   * - ctl_araddr[4]
     - 8.617
     - 8.002
     - -0.870
     - -1.144
     - 0.614, 0.274
   * - sym_tready (out)
     - 4.178
     - 4.178
     - 3.309
     - 3.309
     -
   * - msg_tdata[0] (out)
     - 1.034
     - 1.034
     - 4.811
     - 4.811
     -
   * - ctl_rdata[0] (out)
     - 6.617
     - 6.617
     - 4.828
     - 4.828
     -

.. list-table:: route-3 at ff_n40C_1v95, slack (ns)
   :header-rows: 1

   * - Port
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
     - 5% of the path inside
   * - sym_tdata[0]
     - 7.866
     - 7.811
     - -0.143
     - -0.193
     - 0.055, 0.050
   * - sym_tvalid
     - 7.201
     - 7.112
     - -0.032
     - -0.087
     - 0.090, 0.054
   * - msg_tready
     - 6.059
     - 5.932
     - -0.601
     - -0.686
     - 0.127, 0.085
   * - ctl_awvalid
     - 13.637
     - 13.479
     - -0.793
     - -0.872
     - 0.158, 0.079
   * - ctl_araddr[4]
     - 13.044
     - 12.846
     - -0.493
     - -0.590
     - 0.198, 0.097
   * - sym_tready (out)
     - 6.660
     - 6.660
     - 1.112
     - 1.112
     -
   * - msg_tdata[0] (out)
     - 4.583
     - 4.584
     - 1.654
     - 1.654
     -
   * - ctl_rdata[0] (out)
     - 10.150
     - 10.149
     - 1.681
     - 1.681
     -

Differences and their causes
----------------------------

Outputs agree with flat timing within 1 ps at both corners in both runs. A clock-to-output arc is a delay arc that holds the block's insertion delay, the register and the path to the pin without derate, and the top's ``set_timing_derate -cell_delay`` scales it as a whole, as the flat run does cell by cell. Without the top's derates the outputs read 0.181 to 0.275 ns better in setup and 0.174 to 0.266 ns better in hold at ss, and 0.063 to 0.095 ns and 0.059 to 0.093 ns at ff.

Every input is optimistic, by 5% of its path inside the block to within 1 ps. The setup and hold arcs are timing checks, and write_timing_model folds the underated data path and capture clock into their values. The top's cell derate does not act on a check, so the model gave the same input slacks with the top's derates and without them. For sym_tdata[0] at ss in route-2, the flat setup check is 1.670 ns of data, 1.435 ns of capture clock and 0.504 ns of setup time, all derated, which comes to 0.739 ns against the model's constraint of 0.585 ns. Flat:

::

            8.570   data arrival time
   0.001   16.709 ^ u_sym_in/hold_word[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
  -0.504   15.804   library setup time
            7.234   slack (MET)

Model in the scratch top:

::

   0.000   15.274 ^ u_ndec/sym_clk (ndec)
  -0.400   14.874   clock uncertainty
  -0.585   14.289   library setup time
            7.389   slack (MET)

The deeper the path behind a pin, the larger the error, so ctl_araddr[4] shows the most of the eight. Over every input that has a setup and a hold check (114 in both runs) the error is as follows.

.. list-table:: Model slack less flat slack over every timed input (ns), and the inputs over the margin of the integration notes
   :header-rows: 1

   * - Run, corner
     - Setup
     - Hold
     - Over the margin, setup and hold
   * - route-2, ss_100C_1v60
     - 0.099 to 0.576 (ctl_araddr[6])
     - 0.101 to 0.342 (ctl_araddr[7])
     - 2, 18
   * - route-2, ff_n40C_1v95
     - 0.036 to 0.187 (ctl_araddr[6])
     - 0.039 to 0.117 (ctl_araddr[7])
     - 4, 24
   * - route-3, ss_100C_1v60
     - 0.108 to 0.644 (ctl_araddr[3])
     - 0.107 to 0.314 (ctl_araddr[6])
     - 9, 10
   * - route-3, ff_n40C_1v95
     - 0.039 to 0.207 (ctl_araddr[3])
     - 0.043 to 0.109 (ctl_araddr[6])
     - 7, 14

The integration notes ask the top to keep a margin on NDEC's inputs (section "Liberty model", 0.57 ns in setup and 0.26 ns in hold at ss, 0.18 ns and 0.09 ns at ff). It was taken from the eight ports of views-1 and is exceeded in both runs, mostly by the ctl_araddr bits, and in route-2 also by msg_tready and some ctl_awaddr, ctl_wdata and scan_in bits in hold. A margin for the top must come from every input, or the model must carry the derate. All 85 outputs agree within 1 ps, and every port is timed on both sides or on neither.

The reset pins are not among the eight ports, but the model is further off on them. The SDC bounds each reset pin by ``set_max_delay`` of one core_clk period with ``-ignore_clock_latency``. write_timing_model turns that bound into a setup arc against the clock of the first synchronizer stage, with the stage's insertion delay subtracted from its value, and the top then ignores the clock latency as well. The model's slack is therefore too high by about that insertion delay, up to 3.4 ns for ctl_rst_n at ss:

.. list-table:: Reset pins, slack under the 12.5 ns bound (ns)
   :header-rows: 1

   * - Pin, run
     - ss, model
     - ss, flat
     - ff, model
     - ff, flat
   * - core_rst_n, route-2
     - 12.842
     - 11.298
     - 12.690
     - 12.115
   * - ctl_rst_n, route-2
     - 15.121
     - 11.720
     - 13.536
     - 12.273
   * - sym_rst_n, route-2
     - 12.616
     - 11.061
     - 12.606
     - 12.026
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

The flat bound keeps more than 10.9 ns of slack, so no top is at risk from it today.

Abstract
--------

The abstract of route-3 has the outline, the 213 signal pins, the supply straps and the obstructions of route-2 unchanged. Only the antenna areas of 21 pins differ, from the cells that each run joined to them. No pin has moved since route-1, so the pin table of the integration notes still holds. In both runs all 213 signal nets of the scratch top were routed on met1 to met4 from pins on the die edge, with 0 violations after detailed routing and 25.5 mm of wire, nearly all on met3. With the block at (120, 120) um, as in views-1, every pin lay off the top's met3 tracks (DRT-0419 on all 213 pins), and the router still reached them. An origin on a multiple of 0.68 um in y puts them on the tracks. The integration notes place the origin only against the top's met5 straps, which keeps the pins on the tracks only if the straps are centred on a track.

Not run
-------

- tt_025C_1v80 was not timed.
- Shift mode has no model, and is timed flat.
- The top was timed with input budgets from the ideal clock edge and without drivers at its ports. The reference-pin budgets of the sign-off SDC were not tried in the top.
- The scratch top was routed without cells of its own, where views-1 drove four inputs and four outputs through buf_2 cells.
- Neither the top's antenna check nor a top GDS with the block merged (DRC, LVS) was run.
