synth-1: first synthesis of the full design
===========================================

We synthesized the complete RTL with flow/synth.tcl: read_slang with the hierarchy kept, synth -noabc with a Kogge-Stone adder map, flops named before dfflibmap, and ABC with the flow scripts' area script (abc_area.script) and the core_clk constraints. That script has no {D} placeholder, so the run's ``-D 12500`` set no delay target. The excluded-cell check passed on the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells with the ten macros
     - 66,996
   * - Cell area
     - 0.489 mm2
   * - Flops
     - 10,166 (8,962 core_clk, 481 ctl_clk, 723 sym_clk)
   * - Synthesis time
     - 73 to 135 s on 8 threads

The same RTL mapped three ways, judged after a placement-free repair with zero wire:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - mm2
     - core_clk worst slack (ns)
   * - area (kept)
     - 67,123
     - 0.49
     - +4.05
   * - speed
     - 44,541
     - 0.48
     - +2.70
   * - Yosys default
     - 41,855
     - 0.43
     - -0.58 (LDPC lane)

The count is 1.86 times the planned 36,000, within the locked size limit of 1.5 times 72,000. We keep the area script's mapping because it leaves the most slack. The speed script also meets the period, with a third fewer cells, and the Yosys default misses it in the LDPC lanes.

LANES stays at 16. With 8 lanes every column takes two cycles, the rate-1/2 figure with ten iterations rises from about 1,190 to about 2,150 cycles against the limit of 2,000, and the lanes are only about 0.16 mm2 of the cell area, so halving them would not bring the count near 36,000 either. ``ndec_ldpc`` implements 16 lanes only. The flop count (10,166 against the plan's 7,000) comes mostly from the LDPC Q FIFOs (16 lanes x 16 entries x 9 bits) and the three message buffers.
