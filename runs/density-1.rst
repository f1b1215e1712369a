density-1: the kit's density rules on route-11's GDS
====================================================

Until now DRC ran the kit's main deck only, and the integration notes listed metal density as not checked. The sign-off command runs the kit's density deck as well when the configuration sets ``density = true`` under ``[decks]``. We added those two lines to signoff/ndec.toml in a scratch checkout of main (6734682) and ran the DRC check alone on route-11's final GDS, the same layout that signoff-11 signed off::

   signoff run signoff/ndec.toml --only drc --out /var/cache/ndec-dens/out -j 2

It took 3,953 s beside other runs and ended::

   PASS  drc          3 of 3 items passed, 3953 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   SIGNOFF PARTIAL ndec (not signed off): 1 passed; not run: ...

The deck item reads "ran 236 KLayout rules, density", with 0 markers. The density deck measures the clear area of each layer over the whole die (layer 235/4) and requires at least 40% clear on li1 and met1 to met4 and 24% on met5, so it bounds the metal density from above at 60% and 76%. Its log gives the clear-area density of each layer:

.. list-table:: route-11, whole die
   :header-rows: 1

   * - Layer
     - Clear area
     - Metal density
     - Highest allowed density
   * - li1
     - 85.2%
     - 14.8%
     - 60%
   * - met1
     - 78.2%
     - 21.8%
     - 60%
   * - met2
     - 89.0%
     - 11.0%
     - 60%
   * - met3
     - 92.0%
     - 8.0%
     - 60%
   * - met4
     - 89.0%
     - 11.0%
     - 60%
   * - met5
     - 88.5%
     - 11.5%
     - 76%

Every layer is far inside its bound. The GDS that the density deck reads holds the kit's full layout of the ten SRAM macros, so their metal is counted in these figures. The black-box note concerns the main deck, which does not check the rules inside them.

The kit's deck has no minimum density and no windowed rule. A top that needs a minimum density in every window adds fill at chip level. The block leaves room for it, since every layer is at most 22% dense over the die. Local density was not measured.

The release configuration does not set ``density = true``, so sign-off runs of the release leave density out, as their note says. The line can be added with the next change to the sign-off configuration.

Not run
-------

- The density of each window (no rule of the kit asks for it).
- The SRAMs' own layout, which the kit gives as black boxes.
