Static drop at the chip's strap crossings
=========================================

Each instance level's static drop is limited to 1.5% per rail, counted from
the points where the chip's straps cross the instance's top straps, and the
row's grid above those points to 0.5% (specification, Static drop). Until
now sign-off fed each level over its supply pins, that is along the whole
length of every M6 strap on ASAP7 and every TopMetal1 strap on IHP. In a row
the top straps carry current only from the crossings, so the strap metal
between two crossings was counted by neither level.

Each level's configuration now includes ``power.sources`` for VDD and VSS
at the crossings, which ``make strap-crossings`` writes from the level's
final DEF with ``handoff/strap_crossings.py`` (``signoff/teq_asap7.crossings.toml``,
``teq_ihp`` and ``teq_asap7_1g2``). The revision-1 levels keep the straps of
revision 0 and include their base's file, and ``make strap-crossings-check``
fails when a committed file differs from what a level's final DEF gives. It
passed on all five levels. Two bad DEFs made from each level's own, one with
no M6 or TopMetal1 strap on VSS and one with a VDD strap that ends under the
middle of a chip strap, were rejected on all five.

::

    strap_crossings: error: .../strap_crossings_no_strap/final.def: VSS: no strap on M6
    strap_crossings: error: .../strap_crossings_short_strap/final.def: VDD: the chip's TopMetal2 strap at y = 1226.375 um covers only part of the end of the TopMetal1 strap at x = 836.48 um

Run
---

``signoff run signoff/LEVEL.toml --only power,ir -j 1 --out
build/so_ir_LEVEL`` ran for each level at 8489ee4, two at a time, on the
layouts of release 1.3 (the final DEF of ``teq_asap7`` has SHA-256
996df299…, ``teq_ihp`` e6a6c6f3…, ``teq_asap7_1g2`` 5feec3c5…,
``teq_asap7_r1`` e8a581a7… and ``teq_ihp_r1`` 43821deb…). Every run ended
in SIGNOFF PARTIAL with both checks passed. The workload's power equals that
of the release run on every level.

::

    PASS  ir           2 of 2 items passed, 670 s
            note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 72 points of power.sources

The earlier figures are those of the release run of release 1.3 (b266b69),
fed over the pins, whose reports give each rail. ``runs/signoff.csv`` does
not record the drop.

.. list-table:: Static drop per rail, share of the supply
   :header-rows: 1

   * - Level
     - Power (mW)
     - Over the pins, VDD / VSS
     - From the crossings, VDD / VSS
     - Worst place from the crossings
   * - ``teq_asap7``
     - 11.56
     - 0.382% / 0.535%
     - 0.480% / 0.650%
     - VSS, 4.55 mV at ``clkbuf_leaf_0_clk`` (43.524, 62.1)
   * - ``teq_asap7_r1``
     - 11.56
     - 0.382% / 0.535%
     - 0.480% / 0.650%
     - VSS, as ``teq_asap7``
   * - ``teq_asap7_1g2``
     - 13.81
     - 0.420% / 0.577%
     - 0.548% / 0.695%
     - VSS, 4.87 mV at ``clkbuf_leaf_41_clk`` (43.443, 62.1)
   * - ``teq_ihp``
     - 56.60
     - 0.202% / 0.138%
     - 0.211% / 0.139%
     - VDD, 2.53 mV at ``clkbuf_6_32__f_u_core__1417_`` (269.717, 1280.97)
   * - ``teq_ihp_r1``
     - 56.61
     - 0.203% / 0.138%
     - 0.212% / 0.139%
     - VDD, 2.55 mV at ``clkbuf_6_32__f_u_core__1417_`` (269.717, 1280.97)

Every level stays under half of its 1.5%, so the straps keep their numbers.
On ASAP7 the drop rose by a fifth to a quarter. The worst cell lies near the middle
of the die, 4.9 um from the nearest VSS crossing along a 0.288 um M6 strap,
and now also carries the drop along that strap. On IHP the 4 um TopMetal1
straps add less than 0.01 points.

Not checked
-----------

Each feed point is a square as wide as the top strap (0.288 um on ASAP7,
4 um on IHP), while the real crossing is 0.544 by 0.288 um and 10 by 4 um,
so the figures err slightly high. The vias between the chip's straps and the
top straps belong to neither run here. The row's own drop down to the
crossings was not run, and no other check of the five levels was run again.
