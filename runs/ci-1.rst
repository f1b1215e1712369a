ci-1: first CI run from a clean clone
=====================================

``bash .ci/run`` on a fresh clone of 573191c, with an empty environment apart from PATH and the kit variables, took 8 min 34 s. The function part (lock, design, bench) and the own netlist checks passed, with the two unwritten bench runs open in tb/pending. The flow part failed in check_targets:

::

   check_targets: FAIL u_ldpc/u_chk0/_2_ lies in a macro halo
   check_targets: FAIL u_vit/u_trellis/metric\[15\]\[7\]$_SDFF_PP0_ lies in a macro halo
   check_targets: FAIL (7 faults)

Global placement is not legalized and may leave cells in a halo, which detailed placement clears. check_targets now holds cells out of halos only on a legalized database, and the CI flow still checks the halos themselves, the pin sides, macro orientations, chains and routing layers on the globally placed one.
