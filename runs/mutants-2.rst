mutants-2: better tests for the survivors of mutants-1
=====================================================

``signoff run signoff/ndec.toml --only mutants --out build/signoff_mut -j 4``, once on the bench as mutants-1 left it and once after the new tests described in the coverage-1 record. The draw was the same in both runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (604 s)
     - After (768 s)
   * - All modules
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - Control logic
     - 14 of 20
     - 15 of 20
     - 18 of 20

Both runs also report one mutant proved equivalent in each draw and fourteen set aside by the tool's rule and redrawn. The run after the new tests printed:

::

   PASS  mutants      2 of 2 items passed, 768 s
           note: survivor 2 (all): rtl/ndec_vit.sv:130: u_vit.write_step[0] inverted in '10'(write_step) < write_limit' ...
           note: survivor 12 (all): rtl/ndec_vit_trellis.sv:83: u_vit.u_trellis.g_unit[25].u_acs.branch_difference[0] inverted ...
           note: survivor 98 (control): rtl/ndec_ldpc_scoreboard.sv:147: ... stuck at 0, in the logic of u_ldpc.u_ctrl.u_scoreboard.reads_clear
           note: survivor 107 (control): rtl/ndec_has.sv:100: u_has.storing is never reset

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that answers it
     - Result
   * - 7
     - rtl/ndec_regs.sv:153, read_address[9] stuck at 0 in the GF_COEFn read decode
     - registers: every address one bit away from a register is read and, if off the map, written
     - caught (0x320 read GF_COEF0 with OKAY)
   * - 31
     - rtl/ndec_regs.sv:286, the IRQ_ENABLE compare inverted in the interrupt's next state
     - registers: writes to CTRL and ID with events pending, and a monitor that fails when ctl_irq is high while IRQ_ENABLE is 0
     - caught
   * - 95
     - rtl/ndec_ldpc_scoreboard.sv:29, column 12's issue compare stuck at 1
     - leo runs: each codeword of the case is timed alone against the model's decode cycles
     - caught in leo_r23 (354 cycles besides the decode cycles against 335)
   * - 100
     - rtl/ndec_has.sv:81, slot 19 never seen free
     - has: the store is filled slot by slot, so slot 19 is taken while slots 0 to 18 are used
     - caught (HAS_USED 0x0007FFFF, expected 0x000FFFFF)
   * - 110
     - rtl/ndec_ldpc_scoreboard.sv:79, the scanner looks at the wrong table's full flag
     - leo runs, timed codewords as for 95
     - caught in leo_r23 (332 cycles against 324)
   * - 2, 12, 98, 107
     - see below
     - none possible
     - survived

Four survivors cannot be caught by any test, because no input makes the mutated design behave differently. The tool gave up on their proofs after its minute, so they still count against the bars:

- Mutant 2 inverts bit 0 of write_step in ``write_step < write_limit``. The limit is read_low or read_low + 128, and read_low only ever holds a multiple of the 40-step window, so the limit is even. For an even limit, flipping bit 0 of the left side never changes the result.
- Mutant 12 adds one to the candidate difference of ACS unit 25. The decision changes only where the odd candidate is smaller by exactly one. Every branch-metric difference is even, and two survivors that meet at a state differ by an odd amount only when they start from start states of different parity in bits 1 to 4, which the start metrics of 0 and 64 allow in the first eight steps of a part. A search of 20,000 crafted part starts with the model found no such step on a traced path.
- Mutant 98 removes column 8 from the read-before-write check of the next layer. With the model's schedule of all three codes, column 8's write is never the only one that holds a layer back: where it binds (rate 1/2, layer 10, one cycle) column 10 binds in the same cycle.
- Mutant 107 removes the reset of ``storing`` in the HAS store. The register is loaded on the first word of every page before any use, and a HAS page has 14 words, so its reset value is never seen.
