logic-1: logic checks on the placed database
============================================

The logic checks of the sign-off were run before the routed database existed. The placed database (build/ndec/place/ndec.odb, scan inserted and stitched, written by ``make place`` from the synthesis of the same hour) stands in for the final one, so every figure that the checks take from the final netlist is a figure of the placed netlist. The clock tree, repair after the tree and routing will change the netlist again, and these checks must be repeated on build/ndec/final/ndec.odb.

We ran from the repository root at 2af4a11, on a temporary copy of signoff/ndec.toml whose only difference is the odb entry of [files]:

::

   signoff run build/signoff_logic/ndec_logic.toml --only crossings,structure,size,equiv,rtl,gatesim \
     --out build/signoff_logic/out -j 4

.. list-table:: Inputs
   :header-rows: 1

   * - Input
     - File
     - Written (UTC)
     - SHA-256, first 12 digits
   * - Synthesized netlist
     - build/ndec/synth/ndec.v
     - 08:22
     - 2a5c9be310bd
   * - Placed database
     - build/ndec/place/ndec.odb
     - 08:36
     - 5c970eccde7f
   * - Testbench
     - tb/ndec_tb.sv, working copy with edits not yet committed
     - 08:41
     - c026264511d3

The RTL files were unchanged since the synthesis, apart from assertions that synthesis ignores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - size
     - PASS
     - 62,958 logic cells against at most 108,000 (1.5 times 72,000), 66,884 cells in all, 10,198 registers
   * - structure
     - PASS
     - no latch, loop, undriven net or fighting driver, and 2 constant outputs and 4 unread inputs, all listed
   * - crossings
     - PASS
     - 674 crossings in func, all under an entry (shift is not searched)
   * - equiv
     - PASS
     - 10,198 of 10,198 registers, 77 outputs and 549 macro inputs proved equal to the synthesized netlist
   * - rtl
     - FAIL
     - 602 of 9,400 registers' next states differ. Ports, outputs (77 of 77), clocks, resets (9,388 of 9,388) and macro inputs pass
   * - gatesim
     - FAIL
     - 44 of 96 runs pass. Every failing run fails only on a word taken 18.75 ns into the simulation

Crossings
---------

The first search found 1,939 crossings without an entry. Nearly all of them ran between core_clk and ctl_clk (register file to bridge strobes, held status and sticky events back, configuration into the deinterleaver and the GF engine), which the command treats as separate domains unless told otherwise. ctl_clk comes from core_clk's root with its edges on every second core_clk edge, and the functional SDC times the two together, so the configuration now declares ``related_clocks = [["core_clk", "ctl_clk"]]`` and those paths are left to timing. The remaining crossings are all in the symbol FIFO and the reset synchronizers:

.. list-table::
   :header-rows: 1

   * - Entry
     - Scheme
     - Crossings
     - Sources
   * - reset pins
     - synchroniser, func only
     - 6
     - core_rst_n, ctl_rst_n, sym_rst_n into the first stage of u_core_reset, u_ctl_reset, u_fifo_core_reset and u_fifo_sym_reset
   * - FIFO pointers
     - synchroniser
     - 10
     - u_sym_in.write_pointer_gray, read_pointer_gray, and write_pointer[4] and read_pointer[4]
   * - FIFO halves out of reset
     - synchroniser
     - 2
     - u_sym_in.sym_alive, u_sym_in.core_alive
   * - FIFO words
     - qualified
     - 656
     - u_sym_in.memory, read into beat_data, beat_user and beat_last behind the synchronized write pointer

Synthesis keeps no separate flop for the top Gray bit of each pointer, because it equals the top bit of the binary pointer, so write_pointer[4] and read_pointer[4] drive the synchronizers' fifth bit and are named in the entry. The reset entry is limited to func. In shift the reset pins are held at 1 by case analysis and the command does not search that mode, so no test-mode entry is needed while no capture mode is declared.

Structure
---------

Before the two [[allow]] entries the check failed with:

::

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ctl_bresp[0], ctl_rresp[0]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": ctl_araddr[0], ctl_araddr[1], ctl_awaddr[0], ctl_awaddr[1]

Both follow from the interface specification. The control port answers only OKAY or SLVERR, and only full-word accesses are defined, so address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the entries
     - After
   * - crossings
     - FAIL, 1,939 unlisted
     - PASS, 674 listed
   * - structure
     - FAIL, 2 constant outputs and 4 unread inputs
     - PASS

rtl
---

::

   fail registers: 602 of 9400 registers' next states differ from the RTL: u_vit.acs_first, u_vit.acs_last, ...
   note: 791 registers of the RTL have no partner: u_vit.u_traceback.tag_start[1], ...
   note: 787 registers of the final netlist have no partner: u_has.u_engine.buffer[0][100], ...

The netlist matches the synthesized one exactly (equiv passes), so the fault lies between the RTL and the synthesis, and it is one of names. flow/synth.tcl runs ``synth``, whose memory passes widen unpacked register arrays before they are mapped to flops. The flops then carry the widened word's name instead of the RTL's:

.. list-table::
   :header-rows: 1

   * - RTL register
     - Flops in the netlist
   * - u_vit.u_trellis.metric[0:63][8:0]
     - metric[0:31][17:0], two metrics a word
   * - u_vit.u_trellis.first_half[0:31][8:0]
     - first_half[0:1][143:0], sixteen words a name
   * - u_has.u_engine.buffer[0:14][31:0]
     - buffer[0:1][255:0], eight words a name
   * - u_vit.u_traceback.tag_start[0:1], tag_last[0:2]
     - tag_start[0][1:0], tag_last[0][2:0]

The check pairs registers by name, so metric[5][3] of the netlist (a bit of RTL metric 10 or 11) is compared with RTL metric 5, and most of the widened flops have no partner at all. Of the 602 registers, 113 are proved to differ, all in u_vit's step control and traceback, which read the widened registers. The other 489 could not be paired: 279 bits of metric and the rest in u_has.u_engine (msg_data is buffer word 0), the read side of u_sym_in (whose top Gray bit synthesis merged into the binary pointer), u_out.memory bits 2 and 32 and u_ldpc.u_message. We expect most of these to pair once the names are kept, and the rest must be judged then.

A scratch synthesis under build/signoff_logic/naming confirmed the cause. With ``proc``, ``opt`` and ``memory -nowiden`` run ahead of ``synth`` the flops come out as metric[0][0] to metric[63][8], buffer[0][0] to buffer[14][31] and tag_start[0] and tag_start[1], as in the RTL. ``memory -nomap -nowiden`` alone is not enough, because synth's own memory passes widen the arrays again. The early mapping leaves out-of-range reads of u_ldpc.u_message.payload (9 words under a 4-bit index) undriven, which the flow's later ``setundef -zero`` covers. The change belongs in flow/synth.tcl and needs a new synthesis and placement before rtl can be judged.

Synthesis also merged a few flops into equal ones, which leaves their fan-out unpaired: u_sym_in.read_pointer_gray[4] (equal to read_pointer[4]), u_ldpc.u_ctrl.column_delay[0] and u_ldpc.u_message.words[2]. As a trial only, in a scratch copy of the configuration, we listed metric, first_half, buffer, tag_start and tag_last under [[retimed]]. That left 209 of 10,182 registers open (the same 113 in u_vit proved to differ, and 96 unpaired), because tag_start and tag_last still found no partner. The entry was not kept, since it would move most of the Viterbi decoder from proof to random runs only to cover a naming fault. The gate-level runs below decode every page correctly, which supports, but does not prove, that the differences are of names only.

gatesim
-------

Every failing run shows the same two lines and nothing else:

::

   ERROR at 19.750 ns: msg_tlast on word 0 of the message with header a8ab0c75, which has 22 words
   ERROR at 19.750 ns: unexpected message from source 2 ending at 18.750 ns, header a8ab0c75

The runs fail from seeds 1, 2 and all ones on the synthesized netlist, and from seed 3 and all ones on the placed one. The other runs pass, and no failing run reports any other error. The word comes from the random start state of u_out before the first reset has acted. The reset synchronizers pass assertion through two stages, so msg_tvalid can be high in the first two or three core_clk cycles after core_rst_n falls, as the interface specification allows ("two to three cycles after the pin changes"). The testbench's message sink (tb/ndec_tb.sv, message_sink, around line 584 of the working copy and the same code at 2af4a11) takes any word with msg_tvalid and msg_tready high from time 0. Its msg_tvalid check already waits three core_clk periods after the assertion, but its word capture does not, so the word is counted as the start of a message. The bench must drop words taken before the start-up reset has acted (for example, hold msg_tready low or discard words until ``checks_on`` is set). No RTL change is needed.

What remains
------------

- rtl fails until flow/synth.tcl keeps the RTL's register names for unpacked arrays (above) and the design is synthesized and placed again.
- gatesim fails until the testbench ignores words before the start-up reset has acted.
- Every check here must be repeated on the final database, with the real [files] odb.
- The crossing check judges structure only. Gray coding, pulse widths, data stability and reset ordering rest on the testbench.
