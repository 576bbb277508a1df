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

The row's drop down to the crossings
------------------------------------

Sign-off of a row draws each instance's whole current from one point at the
instance's centre on its top strap, so on ASAP7 it read 0.906% (VDD) and
0.910% (VSS) at ``u_west`` (40.035, 56.544), with about 17 mA a rail crowded
into one M6 strap. ``handoff/row_drop.py`` (``make pair-drop``) stands in for
the row's share. It builds the resistor network of VDD and VSS from the
row's final DEF: the M8 pins and straps, the M7 straps, the ring and its
rails, and every via between them, including the M6 to M7 via at each
crossing. Via arrays are cut into pieces of 0.5 um along their length, so
that an array meets its wires over its whole footprint. The network is fed
at the row's pin shapes, as sign-off feeds it. Each instance draws its
current at its crossings, in the shares that its own level's drop run took
at each feed point, read from that run's ``ir/NET.current.csv``. Where a
feed point's square holds no node of the strap, that run fed the nearest
node (21.836 um for the crossing at x = 22.005 um), and the script does the
same. The shares must add up to the level's power over the supply within
0.5%. Each of the row's own cells draws its power from sign-off's power
table of the row at the rail next to its origin.

On ASAP7 the technology LEF has no resistance, so the layers and cuts take
the platform's ``setRC.tcl`` figures, each layer's per micron at its minimum
width: M1 1.268, M2 0.832, M5 0.463, M6 0.380 and M7 0.401 ohm a square, and
17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8) ohm a cut. These
equal the figures of sign-off's drop run. M8 has none, and needs none,
because the row's M8 straps are its pins and are fed along their whole
length. The script fails on a wire without a resistance outside the pins. On
IHP the figures are the technology LEF's ``RESISTANCE RPERSQ`` and via
``RESISTANCE``.

Runs
~~~~

The sign-off runs were made at 4d4191a with signoff 1.6d and the script
at fe60290, on the layouts of the working build. The row's final DEF has
SHA-256 74f19454… on ASAP7 and bef38d6e… on IHP, both later than those of
the row's last sign-off (e49b88fd… and eb6bd2a7…).

* ``signoff run signoff/teq_asap7_r1.toml --only power,ir -j 1`` gave the
  currents at the crossings, SIGNOFF PARTIAL with 0.480% / 0.650% as in the
  table above and 11.562 mW, so 16.517 mA a rail.
* ``signoff run signoff/teq_pair_asap7.toml --only power -j 1`` and the same
  for ``teq_pair_ihp`` gave the row's power tables on these layouts (23.446
  and 114.07 mW, of which the row's own cells take 0.322 and 0.838 mW).
* ``make pair-drop KIT=asap7``, ``make pair-drop KIT=ihp
  PAIR_DROP_CURRENTS=`` and ``make pair-drop-cases KIT=asap7`` read the
  folders of those runs.

No drop run of ``teq_ihp_r1`` fed at the crossings was made, so on IHP each
instance's 47.18 mA is split equally over its 90 (VDD) and 93 (VSS)
crossings. There the TopMetal2 straps are the row's pins, so the drop down
to a crossing is that of its TopVia2 array alone.

::

    row_drop: VDD: worst crossing 0.419% (2.932 mV) at the VDD crossing of u_west at (42.633, 7.944)
    row_drop: VDD: worst cell of the row 0.735% (5.148 mV) at the row's cell load_slew565
    row_drop: VSS: worst crossing 0.409% (2.863 mV) at the VSS crossing of u_west at (33.831, 18.360)
    row_drop: VSS: worst cell of the row 0.564% (3.947 mV) at the row's cell load_slew388
    row_drop: FAIL: above 0.5% of the supply: VDD 0.735% at the row's cell load_slew565; VSS 0.564% at the row's cell load_slew388

.. list-table:: The row's static drop per rail, VDD / VSS
   :header-rows: 1

   * - Row
     - Sign-off, one point per instance
     - Own check, worst crossing
     - Own check, worst cell of the row
   * - ``teq_pair_asap7``
     - 0.906% / 0.910%
     - 0.419% / 0.409%
     - 0.735% / 0.564%
   * - ``teq_pair_ihp``
     - 2.07% / 1.70%
     - 0.010% / 0.009%
     - 1.958% / 1.969%

Down to the crossings the ASAP7 row keeps its 0.5%. The worst crossing is
the lowest one of a strap, 8.8 um below the centre of the lowest M8 strap,
whose current runs down the M7 strap. The row's own cells do not keep it. The worst lie in
the south ring (``load_slew565`` at (37.584, 1.35) and ``load_slew388`` at
(74.79, 1.62)), which lies below the lowest M8 strap, on 18 nm M1 and M2
rails that meet the M7 straps of their net only every 17.6 um. The stack
at x = 42.633 um already sits at 3.31 mV, because its M7 strap also feeds
the instance's lowest crossings, and the rail adds 1.84 mV from there to
``load_slew565``. Sign-off's
own row run shows the same, under the instance's figure: its voltage file
gives 0.748% (VDD) at ``load_slew573`` (37.935, 1.62) and 0.497% (VSS)
beside it. On IHP the worst cell is the clock root buffer ``clk_root359``
in the north ring, where sign-off also found its worst, so the method agrees
there within 0.11 points on VDD. On VSS it reads 0.27 points more, on a
layout whose grid is being changed.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

A single M7 strap 10.8 um long and 0.544 um wide, fed at one end with 1 mA
drawn at the other, was solved as twelve resistors of 0.9 um. The solver
gave 7.9610 mV, and by hand 0.401 × 10.8 / 0.544 × 1 mA = 7.9610 mV. Every
run also checks that the current leaving the pins equals the current drawn.
Cutting the vias into pieces of 2, 0.5, 0.25 and 0.1 um gave 0.456%, 0.419%,
0.417% and 0.416% at the worst VDD crossing, and 0.811%, 0.735%, 0.747% and
0.740% at the worst cell. The three bad inputs were rejected:

::

    row_drop: error: .../row_drop_no_straps/final.def: the VDD crossing of u_east at (77.841, 29.544) is not connected to the supply pins
    row_drop: FAIL: above 0.5% of the supply: VDD 3.407% at the VDD crossing of u_east at (130.653, 67.344); ...
    row_drop: error: .../row_drop_truncated_current/final.def: .../ir/VDD.current.csv:120799: unread line 'M1,50.7420,'

The current file of the working build's ``teq_asap7_r1`` run, fed over the
pins, was refused as well, because its M6 straps hold no node within 0.288
um of the feed point at (4.401, 25.224).

The ASAP7 row's own cells
-------------------------

The run above left the ASAP7 row's own cells above their 0.5%, at 0.735%
(VDD) and 0.564% (VSS) in the south ring. Two causes added up there. VDD's
lowest M8 strap lay at y = 16.75 um, 15 um above the ring's rows, so the
ring's rails drew VDD down the M7 straps that also feed each instance's
lowest crossings. The rails themselves are 18 nm M1 and M2 and meet their
net's M7 straps only every 17.6 um, while the port buffers of the notch pins
crowd the rows below each notch. In the script's network the VSS stack at
x = 69.039 um stood at 0.73 mV and ``load_slew388``, 5.75 um further along
the rail at y = 1.89 um, at 3.92 mV.

The row's grid was changed outside the instances in two steps
(specification, Power grid of the row):

* The M8 straps stand in pairs of VDD and VSS 1.0 um apart, the least
  spacing of wide M8, at a pitch of 21.84 um. The first pair spans
  y = 1.35 to 5.55 um over the south ring, and the last 110.55 to
  114.75 um over the north ring, so each rail has six pin shapes.
* Pairs of M5 straps 0.312 um wide, every 8.802 um and midway between the
  chip's straps, join the rails to the supply ring and, through stacked
  vias, to the M8 straps above the ring. The instances' obstructions cut
  them at the ring's edge. The views leave the notches open, so the notches
  are blocked on M5 while the grid is made.

The M8 pairs alone brought VDD to 0.420%, but VSS stayed at 0.559% along
the rail. With the M5 straps the row's cells of both rails are below 0.2%,
and the worst of them now lie in the north ring. The crossings gain little,
because the worst of them lie midway between two M8 straps of their net.

The first stacks from the M5 straps to M8 spanned the whole 1.6 um of the
M8 strap, and sign-off's DRC found 48 M6 pads above M6's greatest width of
0.64 um (M6.W.2) and 8040 V6 cuts closer than 45 nm (V6.S.1-2-3). These
stacks now hold at most six rows of cuts at a pitch of 78 nm. Apart from the
chip's M7 straps, their vias to the instances' M6 straps and the M7 to M8
vias, no shape of VDD or VSS in the final DEF lies inside an instance's
outline or a notch, as before.

Runs
~~~~

``make pair-layout KIT=asap7 PAIR_THREADS=2`` made the row at e2bfcc3
(final DEF SHA-256 aad86718…). The router ended with no violations, and the
worst setup slack after the finish stage is +49.1 ps (+58.3 ps before).

* ``signoff run signoff/teq_pair_asap7.toml --only
  grid,routing,drc,lvs,slack,macros,placement,power,ir --out
  build/signoff/rowasap7_2 -j 2`` ended in SIGNOFF PARTIAL. Every check
  passed but ir, which stays open on its pending item. The row takes
  23.446 mW. The same run on the first stacks (``rowasap7_1``) failed
  only in drc.
* ``make pair-drop KIT=asap7 PAIR_DROP_LEVEL=build/so_ir_teq_asap7_r1
  PAIR_DROP_ROW=build/signoff/rowasap7_2`` read the instance level's run
  fed at the crossings and the power table of that sign-off run, and
  ``make pair-drop-cases`` with the same folders rejected its three bad
  inputs again. Each earlier layout was read with the power table of its
  own cells.

::

    row_drop: VDD: worst crossing 0.403% (2.818 mV) at the VDD crossing of u_west at (42.633, 78.144)
    row_drop: VDD: worst cell of the row 0.113% (0.788 mV) at the row's cell load_slew522
    row_drop: VSS: worst crossing 0.404% (2.826 mV) at the VSS crossing of u_west at (33.831, 18.360)
    row_drop: VSS: worst cell of the row 0.163% (1.139 mV) at the row's cell output306
    row_drop: PASS: VDD 0.403%, VDD 0.113%, VSS 0.404%, VSS 0.163% at the worst crossing and cell of the row, within 0.5%

::

    OPEN  ir           0 of 2 items passed, 359 s
            fail drop/VDD: 0.886 % (at most 0.5), 6.2 mV at u_east (110.451, 56.544)
            fail drop/VSS: 0.92714 % (at most 0.5), 6.49 mV at u_east (110.451, 56.16)

.. list-table:: The ASAP7 row's static drop per rail, VDD / VSS
   :header-rows: 1

   * - Layout
     - Own check, worst crossing
     - Own check, worst cell of the row
     - Sign-off, one point per instance
     - Sign-off, worst cell of the row
   * - Before (74f19454…)
     - 0.419% / 0.409%
     - 0.735% / 0.564%
     - 0.906% / 0.910%
     - 0.748% / 0.497%
   * - M8 pairs alone
     - 0.403% / 0.404%
     - 0.420% / 0.559%
     - not run
     - not run
   * - M8 pairs and M5 straps, first stacks (``rowasap7_1``)
     - 0.403% / 0.404%
     - 0.102% / 0.163%
     - 0.886% / 0.927%
     - 0.089% / 0.138%
   * - M8 pairs and M5 straps (``rowasap7_2``, aad86718…)
     - 0.403% / 0.404%
     - 0.113% / 0.163%
     - 0.886% / 0.927%
     - 0.097% / 0.122%

Sign-off's worst row cell is read from its voltage files (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv``), outside the two instances. Its figures before
are those of the row's last sign-off, on the layout e49b88fd…, whose worst
row cells lay in the south ring (``load_slew573`` and ``max_length368``).
They now lie in the north ring (``load_slew535`` at (33.966, 115.02) and
``output309`` at (43.767, 114.75)), beside the own check's worst
(``load_slew522`` and ``output306``). Sign-off's figure with each instance
drawn at one point stays above 0.5%, so its item stays open.

Sign-off's DRC runs on 36 of the die's 180 windows. A second run on
other windows (``signoff run signoff/teq_pair_asap7.toml --only drc --seed 2
--out build/signoff/rowasap7_drc2 -j 2``) passed as well, so 72 windows at
most were judged. The intermediate layouts were not kept. The IHP row's
floorplan was made again with the changed grid script, and its VDD and VSS
shapes and vias equal those of the working build, but the IHP row was not
laid out again. No other check of the ASAP7 row was run again.

Not checked
-----------

Each feed point is a square as wide as the top strap (0.288 um on ASAP7,
4 um on IHP), while the real crossing is 0.544 by 0.288 um and 10 by 4 um,
so the figures err slightly high. The vias between the chip's straps and the
top straps belong to neither level's run, and the row's own check counts
them. That check draws each of the row's cells at the rail next to its
origin, turns no instance from orientation N, splits the IHP currents
equally and judges no current density. No other check of the five levels
or the rows was run again.
