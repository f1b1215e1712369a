Releases
========

Each release is one ``make signoff`` from synthesis with an empty build folder, in a clean clone of the release commit placed beside the locked limits, followed by ``signoff run --release``. The run records give the commands, logs and figures.

Release 1.5
-----------

Release 1.5 is withdrawn. Once the antenna diode counts as diffusion only, as its layout has no gate, its layout breaks the antenna rule on 31 nets by check_antennas and on 26 by the GDS check, the worst at 5,249 against 2,774 on met3 (runs/signoff-17.rst). The layout of 366e54d, from the same RTL, passes both and is signed off (signoff-17), but no release run has been made on it.


Release 1.5 carries RTL changes made after release 1.4: the write readies of the control port wait for both valids, the GF engine copies the coefficients when it takes a start, a codeword takes ``CTRL.ldpc_early_stop`` when its decoding starts, and a ``HAS_FREE`` write frees only the slots that hold a page when it reaches the core (the interface document). ECO 1 made the last change alone on release 1.4's routed database and failed sign-off on routing and LVS (runs/eco1-1.rst). The block is instead laid out anew from the changed RTL, and signoff-15 signed that layout off from a clean clone (runs/signoff-15.rst). Release 1.5 (2e0dba4) is signed off. Its release run, signoff-16, was one ``make signoff`` from synthesis in a clean clone of 2e0dba4 beside the locked limits. It ended SIGNOFF PASS with 30 checks passed and nothing pending, every own check passed, and ``signoff run signoff/ndec.toml --release`` on its result also ended SIGNOFF PASS (31 passed, record 16 of 16; runs/signoff-16.rst). Every database, the DEF, the netlists and the views equal signoff-15's byte for byte. The release run took 6,587 s (1 h 50 min) from synthesis to the verdict.

Release 1.4
-----------

Release 1.4 (ea29b46) is signed off. Its release run, signoff-14, ended SIGNOFF PASS with 30 checks passed and nothing pending, the kit's density deck included, and every own check passed, the model check among them. ``signoff run signoff/ndec.toml --release`` on its result also ended SIGNOFF PASS (31 passed, record 16 of 16; runs/signoff-14.rst). The layout is release 1.3's. Every database, the DEF and the netlists equal signoff-13's byte for byte, and the GDS and SPEF differ only in their date stamps.

Release 1.4 changed what a chip integrator receives (views/, doc/integration.rst):

- Liberty models of the functional and the scan shift mode at ss, tt and ff. Their setup and hold constraints carry the block's 5% OCV derate, and the reset pins' constraints follow the SDC's latency-free delay bound, so a top that applies the same derates sees flat timing. Clock-to-output and insertion delays are left for the top to derate.
- A model check in ``make signoff`` (scripts/check_models) that times every model in a scratch top against flat timing of the routed block, with and without the top's derates. It compared 4,794 checks and passed. Inputs agree within +0.057 ps, reset pins within 6 fs and outputs within +0.890 ps, against a limit of 1 ps optimistic. A top without derates reads the input checks pessimistic by the block's derate, up to 0.596 ns at ss (runs/views-8.rst). The check fails on a planted model without the derates.
- Integration notes measured again on this layout alone (runs/measure-2.rst).

The release run took 13,210 s (3 h 40 min) from synthesis to the verdict: synthesis 78 s, floorplan 142 s, scan 5 s, global placement 110 s, placement 312 s, clock tree 217 s, routing 6,004 s, ECO 3,011 s, final views 145 s, hand-off views 481 s (three stages at a time), and the rest for the own checks and the sign-off command side by side.

Release 1.3
-----------

Release 1.3 (6734682) was the first release signed off: runs/signoff-13.rst. The SRAM address and mask pins, over their 0.04 ns slew limit in release 1.2, were closed by drawing their met4 wires in the ECO stage (runs/route-11.rst).
