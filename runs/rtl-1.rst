rtl-1: why 214 registers differed from the RTL
===============================================

signoff-2 failed the rtl check with 119 registers whose next state differs from the RTL, all in u_vit, 95 registers without a partner and four found only in the RTL. equiv passed, so the difference arises in synthesis. We rebuilt u_vit alone with the flow's synthesis steps in variants, wrote each netlist into an unplaced database and ran the check on it alone (``signoff run <scratch toml> --only rtl --out <folder>``, one folder per variant, four threads). The unchanged script gives a synthesis netlist byte for byte equal to that of signoff-2.

Cause
-----

Synthesis joins flops that are equal only in the states reached from reset. The traceback's window base steps by 40, a multiple of 8, so ``read_low[1]`` and ``read_low[2]`` can only hold or clear. opt_dff turns each into an enabled flop with a constant 0 on D, and opt_merge then keeps one flop for the three. The netlist drives ``read_low[1]`` and ``[2]`` through buffers from ``read_low[0]``:

::

   insbuf ... \read_low [0] -> \read_low [1]

``window_end[1]`` and ``[2]`` go the same way with a constant 1 (79 is 111 in its low bits), and ``tag_valid`` is merged into ``read_enable``, since both load ``issue`` under the same reset. The netlist is correct from reset. The check compares register by register from any matched state, in which the RTL's copies may differ, so every register that reads these bits fails: ``write_limit`` and ``step_start`` feed ``pair_valid``, ``write_step``, ``write_part``, the ``acs_`` registers and the trellis's ``branch`` registers, ``window_last`` feeds most of the traceback, and ``tag_valid`` feeds ``state``, ``bit_valid`` and ``bit_last``. The comparators of the Kogge-Stone extra map were proved equal to the RTL's in a Yosys miter (10-bit ``<`` and ``>=``, 9-bit and 2-bit ``>``), so they are not the cause.

.. list-table:: rtl check on u_vit alone and on the whole design, unplaced
   :header-rows: 1

   * - Synthesis
     - Flops
     - rtl check
   * - u_vit, flow as it was
     - 1,796
     - FAIL, 119 registers differ (the same 119 as signoff-2)
   * - u_vit, keep attribute on every flop after proc
     - 1,801
     - PASS
   * - u_vit, keep attribute set only before synth
     - 1,800
     - FAIL, 9 differ (the first opt has already merged tag_valid)
   * - u_vit, unread flops removed, then keep after proc
     - 1,801
     - PASS
   * - whole design, as the line above
     - 10,205
     - PASS, 10,199 of 10,199 registers, 229 s

Fix
---

flow/synth.tcl removes unread flops and sets a keep attribute on every flop right after proc. The whole design gains exactly nine flops: five in u_vit and the four that signoff-2 found only in the RTL (``read_pointer_gray[4]``, ``write_pointer_gray[4]``, ``words[2]``, ``column_delay[0]``). The 95 unpaired registers outside u_vit (``u_out.memory``, ``u_sym_in.beat_*``, ``u_ldpc.u_message.word_index`` and others) pair up as well. Without the first removal the keep attribute also holds 40 unread flops of the LDPC controller's assertion logic.

Open points
-----------

- Small cases of the same kinds of merge (a base stepping by 40, in one module and across a submodule, and a duplicated enable flop) pass the check as they were, so the check accepts such merges in general and not inside u_vit. The reason was not found.
- read_slang packs an unpacked array such as ``logic tag_valid [3]`` with element 0 at the highest bit, so after splitnets the flop named ``tag_valid[0]`` holds the RTL's element 2. The check pairs them correctly, but a reader of the netlist's names must know it.
- The whole-design figure above is from an unplaced database without scan or clock tree. The routed figure is in signoff-3.
