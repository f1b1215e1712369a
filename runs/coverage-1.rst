coverage-1: line and branch coverage of the bench
=================================================

We measured coverage with ``signoff run signoff/ndec.toml --only coverage --out build/signoff_cov -j 4`` on the bench as it stood before this work, and again with ``--only design,bench,coverage`` after the bench was extended. Both runs passed the 90% bars on lines and branches. The check itself still fails in both, only because signoff/pending carries the row ``ndec:coverage`` from before coverage was run:

::

   FAIL  coverage     3 of 4 items passed, 654 s
           fail pending/*: nothing fails under the pending row ndec:coverage: remove the row

Coverage was already high before this work, so the new bench parts were aimed at the spec behaviour behind the uncovered lines, not at the figure:

- The has run now fills the page-information FIFO and then all 32 slots of the HAS store from a new case (tests/cases/has_full, written by tests/gen_limit_cases.py from the model). It checks HAS_USED, HAS_DROPS, the FIFO count, the has_page and has_drop events and every HAS_INFO read after each batch, including a page dropped for a full FIFO, one dropped for a full store, do-not-use and dummy pages, freed slots refilled lowest first, and has_store off.
- The registers run reads HAS_FREE and GF_CTRL (0 with OKAY), reads and writes every address one bit away from a register, starts a GF run while the previous GF message is held in its buffer by msg_tready, and writes other registers with events pending and IRQ_ENABLE at 0. A new monitor fails any run in which ctl_irq is high while IRQ_ENABLE is 0.
- The resets run ends with a ctl and sym reset in scan mode, where the ready outputs must fall with the pins.
- The LEO runs time each codeword of their case alone against the model's decode cycles (tests/cases/ldpc.cyc). The time besides the decode cycles is 306 to 307 cycles at rate 1/2, 316 at rate 2/3 and 321 at rate 3/4, whatever the iteration count, so the RTL keeps the schedule of the plan exactly.

All twelve runs pass on the RTL, and the simulated time of the bench is 5.7 s in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines covered
     - 1,613 of 1,631 (98.90%)
     - 1,617 of 1,631 (99.14%)
   * - Branches covered
     - 813 of 827 (98.31%)
     - 818 of 827 (98.91%)

The new parts cover ``HAS_DROPS`` counting (rtl/ndec_has.sv:170), the WAIT state of the GF engine behind a waiting message (rtl/ndec_gf_engine.sv:103), the read decode of the two write-only registers (rtl/ndec_regs.sv:169 and 171) and the scan-mode path of the reset synchronizer (rtl/ndec_reset_sync.sv:20).

What stays uncovered
--------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Why it is not reached
   * - rtl/ndec_deint.sv:440 to 441 and 444
     - A page completes while the other slot holds a complete page that has not started. A queued page waits only for the skid buffer to drain, since a page being read holds the other slot, and the decoders drain it within a few cycles of the last read, far sooner than a page can be written. We found no input sequence that reaches it.
   * - rtl/ndec_ldpc.sv:287 (else)
     - A load cycle without a symbol pair. The deinterleaver gives a LEO codeword one word a cycle once the LDPC decoder is ready, so the load never pauses.
   * - rtl/ndec_ldpc_code_rom.sv:33, 47, 59, 62 and 287
     - Default arms for a layer, position or rate code that the code tables do not hold. Rate code 3 is dropped by the deinterleaver and never reaches the decoder.
   * - rtl/ndec_vit_page.sv:174
     - Default arm of the page buffer's 3-bit phase register, reached only from its three unused codes.

None of these can be reached without a change to the RTL. They need a [[coverage.exclude]] entry with its reason in signoff/ndec.toml, or they stay as they are, since the bars are met.
