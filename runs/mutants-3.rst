mutants-3: the four survivors of mutants-2
==========================================

``signoff run signoff/ndec.toml --only mutants -j 4``, on the frozen RTL with the bench extended as below. The draw is the same as in mutants-2. The bench passed all 17 items of ``--only bench`` first (352 s, ``bench_ldpc_r12_cycles=1348``), and the twelve runs take 5.5 s together. ``--only coverage`` passed 3 of 3 items with 1,617 of 1,631 lines (99.14%) and 818 of 827 branches (98.91%), the same as in coverage-1.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - mutants-2 (768 s)
     - mutants-3 (685 s)
   * - All modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - Control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20

The tool printed:

::

   PASS  mutants      2 of 2 items passed, 685 s
           note: all: set aside by rule, without proof, and redrawn: 14. ...
           note: survivor 2 (all): rtl/ndec_vit.sv:130: u_vit.write_step[0] inverted in '10'(write_step) < write_limit' ...
           note: survivor 98 (control): rtl/ndec_ldpc_scoreboard.sv:147: ... stuck at 0, in the logic of u_ldpc.u_ctrl.u_scoreboard.reads_clear
           note: survivor 107 (control): rtl/ndec_has.sv:100: u_has.storing is never reset

Each draw also has one mutant proved equivalent. Mutant 12 is now caught by run inav. We worked the other three through the RTL and found that none of them changes any output for any input, so no test can catch them. The arguments follow. We added no weak test for them.

Mutant 12: a near tie in ACS unit 25
------------------------------------

The mutant inverts bit 0 of the branch difference that ACS unit 25 (old states 50 and 51, new states 25 and 57) reads. Every branch difference is even, so the mutant adds one to the candidate difference, and the unit keeps the even candidate when the odd one is smaller by exactly one. The plan says that the odd candidate wins whenever it is strictly smaller. mutants-2 held that this case never reaches a traced path. That was wrong.

Two survivors differ by an odd amount only when they come from start states whose bits 4:1 differ in parity. With start metrics of 0 and 64 this happens in the first steps of a part, and from step 6 on the decision changes a decoded bit. A search of random noisy openings of ten steps, each followed by full-scale symbols from a chosen state, finds such a part for every one of the 32 units in tens of thousands of trials. tests/gen_tie_cases.py builds the case tests/cases/vit_ties from these parts. The case has 16 I/NAV pages with good CRCs, and each part has a near tie on the traced path at one unit, between steps 6 and 9. The case listing gives the unit and step of each part. The generator checks with the model that every part decodes differently when its unit takes the near tie as a tie.

Run inav now sends the case after its own pages (near_tie_test in tb/ndec_tb_runs.svh). The RTL decodes all 16 pages as the model does, and mutant 12 fails the run with a message mismatch.

Mutant 2: the survivor overwrite guard
--------------------------------------

The guard is ``write_step < write_limit``, and the limit is ``read_low`` or ``read_low + 128``. ``read_low`` is cleared by reset, page start and the end of a part, and otherwise only grows by the window of 40, modulo 512. It is therefore always even, and so is the limit. For an even limit, the pair 2m and 2m + 1 lies on one side of it, so inverting bit 0 of ``write_step`` never changes the compare. We proved ``read_low[0] == 0`` for ndec_vit_traceback with SymbiYosys (smtbmc z3, k-induction, pass). The same set-up fails on ``read_low[3] == 0``, which is false after the first window.

Mutant 98: column 8 in the read-before-write check
--------------------------------------------------

The mutant drops column 8 from ``reads_clear``. The decode schedule depends on the rate alone. Every input of the start decision (scanner tables, countdowns, layer spacing) follows from the code tables and from earlier starts, a new iteration waits for ``writes_done`` so that no countdown carries over, and early stop only ends decoding at an iteration boundary. We simulated ndec_ldpc_ctrl with its scoreboard for the three rates and ten iterations, once as written and once with the mutant. The 800, 650 and 670 read issues came in the same cycles, and the messages started at the same cycle (1158, 998 and 1048). Column 8 binds at one layer start of rate 1/2, and column 10 binds in the same cycle. The same simulation with columns 8 and 10 both dropped moves the rate-1/2 schedule and trips the controller's read-while-write assertion, so it does see a real change.

Mutant 107: storing never reset
-------------------------------

``storing`` is read only while ``word_index`` is not 0. ``word_index`` is reset with the same reset, and it leaves 0 only on a page's first word, which also loads ``storing``. So after any reset, including a core reset in the middle of a page, the register is loaded before it is read. Its reset value is never seen at an output.

Other additions to the bench
----------------------------

The registers run also checks how a core event meets the ctl clock and an RW1C clear. A third GF run waits behind two GF messages that msg_tready holds, so its gf_done comes a fixed time after the bench raises msg_tready. The bench raises it on each of four consecutive core edges. ctl_irq rose at ctl edges 234, 235, 235 and 236. Moving the event by one core cycle moves the interrupt by no ctl cycle or by one, alternately, as the interface document now states. A write of 1 to gf_done was then accepted one edge before, at, and one edge after the edge that takes the event, for events in both core phases:

.. list-table::
   :header-rows: 1

   * - Event taken at
     - Clear accepted at
     - ctl_irq
     - gf_done after
   * - 234
     - 233
     - high from 234
     - set
   * - 234
     - 234
     - high from 234
     - set
   * - 234
     - 235
     - high at 234 only
     - clear
   * - 235
     - 235
     - high from 235
     - set
   * - 235
     - 236
     - high at 235 only
     - clear

Open points
-----------

- The new event checks were seen to fail on a faulty design: a copy of the RTL in which a clear wins over an event in the same cycle (``irq_status_next = (irq_status | irq_set) & ~irq_clear`` in rtl/ndec_regs.sv, not committed) failed ``signoff run --only bench`` in run registers: ``with a clear at ctl edge 234, ctl_irq rose at -1 instead of 234``. The other 16 items passed.
- Mutants 2, 98 and 107 still count against the bars as survivors, because the tool's proof gives up after its minute.
- Gate simulation was not run, because start-up and the reset sequence of the bench did not change.
