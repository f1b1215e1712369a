mutants-1: first mutant run
===========================

``signoff run signoff/ndec.toml --only bench,mutants -j 10``. Its first attempt stopped before drawing a mutant, because the baseline (the RTL as Yosys reads it, with no mutant on) failed run leo_r23:

::

   word 0: expected 97d50008, got 971a0006

Rate-2/3 codewords on channels 16 and up were decoded as rate 1/2. The write of ``leo_rate[32 * index +: 32]`` came out of Yosys's frontend as a 32-bit mask shifted by a 7-bit base read as signed, so writes to LEO_RATE1 to LEO_RATE3 and GF_COEF4 to GF_COEF7 were lost, in the synthesized netlist too. The register file now selects those words by constant slices (766033f), and the twelve bench runs pass both on the RTL and on the RTL as Yosys reads it. The netlist of place-1 predates the fix.

The second attempt, at 766033f, took 454 s and meets both bars: 26 of 30 mutants over all modules and 15 of 20 in control logic were caught (bars 26 and 14). Fourteen more were set aside by the tool's rule (idle RAM pins, unused reads, scan mode) and redrawn. The survivors, which need better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Change
   * - 2
     - rtl/ndec_vit.sv:130
     - write_step[0] inverted in the survivor overwrite guard
   * - 7
     - rtl/ndec_regs.sv:153
     - read_address[9] stuck at 0 in the GF_COEFn read decode
   * - 12
     - rtl/ndec_vit_trellis.sv:83
     - branch_difference[0] of ACS 25 inverted
   * - 31
     - rtl/ndec_regs.sv:286
     - the IRQ_ENABLE address compare inverted
   * - 95
     - rtl/ndec_ldpc_scoreboard.sv:29
     - the issue-column compare stuck at 1
   * - 98
     - rtl/ndec_ldpc_scoreboard.sv:147
     - a term of reads_clear stuck at 0
   * - 100
     - rtl/ndec_has.sv:81
     - a constant inverted in the free-slot search
   * - 107
     - rtl/ndec_has.sv:100
     - storing never reset
   * - 110
     - rtl/ndec_ldpc_scoreboard.sv:79
     - scan_set inverted in the table fill

Mutants now run in CI.
