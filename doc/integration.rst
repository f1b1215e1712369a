NDEC integration notes
======================

NDEC is delivered as one hardened block with GDS, a LEF abstract, Liberty timing views, the final netlist, SPEF and the SDC of each mode. These notes list what the SoC top must provide and what it can rely on.

Clocks
------

- ``core_clk`` (80 MHz) and ``ctl_clk`` (40 MHz) must come from one root, with every rising edge of ``ctl_clk`` on a rising edge of ``core_clk``. The block times the paths between them as synchronous paths of 12.5 ns, so the top must balance the two clock pins to within the block's skew budget. The block's own trees are balanced to a common mean latency.
- ``sym_clk`` (65.472 MHz) is asynchronous to both and reaches only the input stage.
- The latency from each clock pin to any flop or macro clock pin is at most 3.5 ns, with skew within 0.6 ns, at every corner. The top lines up the tracking and position engines against this latency.
- In shift mode every clock runs at 50 ns with ``scan_en`` and ``scan_mode`` high.

Resets
------

The three resets are active low and asynchronous at the pins. Each is synchronized inside the block, for assertion and release, so the top may drive them from any domain. Each must be held low for at least 100 ns with the three clocks running. What each reset clears is given in the interface document.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget for the outside
   * - ``sym_t*`` inputs
     - sym_clk
     - arrive at most 6.9 ns after the clock edge
   * - ``msg_t*`` outputs
     - core_clk
     - 5.6 ns of external delay are allowed after the edge
   * - ``ctl_*`` inputs
     - ctl_clk
     - arrive at most 10 ns after the edge
   * - ``ctl_*`` outputs
     - ctl_clk
     - 12.5 ns of external delay are allowed after the edge
   * - ``msg_tready`` input
     - core_clk
     - arrives at most 5.6 ns after the edge
   * - ``sym_tready`` output
     - sym_clk
     - 6.9 ns of external delay are allowed after the edge
   * - ``scan_*`` in functional mode
     - core_clk, ctl_clk, sym_clk by chain
     - 5.6 ns each way
   * - every port in shift mode
     - its chain's clock at 50 ns
     - 10 ns each way

Inputs are timed with a sky130_fd_sc_hd__buf_2 driver and outputs with a 20 fF load. Minimum input and output delays are 0.

Power
-----

The block's supply pins are its met5 straps (vccd1 and vssd1), horizontal at the SoC top's met5 pitch of 27.2 um with 1.6 um straps. Signals use met1 to met4 only, so the top may route over the block on met5 alone. The static IR drop limit of 3% per rail is the block's own share; the top's drop comes on top of it and must be budgeted there. Each SRAM macro is counted at 5 mW (an estimate from the requirements).

Test
----

Full scan with ten chains: eight on ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``), one on ``ctl_clk`` (``scan_in[8]``, ``scan_out[8]``) and one on ``sym_clk`` (``scan_in[9]``, ``scan_out[9]``). In scan mode the reset synchronizers are bypassed and the reset pins act directly. The clock gates take ``scan_en`` as their test enable.

Interrupt
---------

``ctl_irq`` is a registered level on ``ctl_clk``, high while any enabled bit of ``IRQ_STATUS`` is set.
