Release 1.4
===========

Release 1.4 is commit 111abb3. It adds the rows of two abutted instances of
revision 1, ``teq_pair_asap7`` and ``teq_pair_ihp`` (specification, Row of two
abutted instances), writes the hand-off views of every level again with the
arcs of both modes and an abstract that covers the macro
(``runs/handoff_views.rst``), and feeds each instance level's static drop at
the points where the chip's straps cross its top straps, with 1.5% per rail
as the instance's share (``runs/ir_crossings.rst``). The layouts of the five
earlier levels are unchanged.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of 111abb3
and signed off the seven levels one at a time, each followed by the
project's own checks.

.. code-block:: text

   SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   SIGNOFF PASS teq_asap7_r1: 31 passed; not applicable: macros, antenna, levels
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels
   SIGNOFF PASS teq_asap7_1g2: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF FAIL teq_pair_asap7 (not signed off): 28 passed; failed: ir, parasitics; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL teq_pair_ihp (not signed off): 28 passed; failed: antenna, ir, parasitics; not applicable: frozen, rebuilt, faults

The five macro levels signed off with the release bars, and every own check
after each passed: the four-state reset check, the scan flush, the views of
both modes at every corner with their bad inputs, the two-instance runs (the
routed rows for revision 1), the clock targets, the closure record's bad
input, the equivalence of the final netlists of revision 1 and of the grade
with a synthesis of the patched RTL, the LEF comparison of the grade with
its bad inputs, and the crossings files against each layout. The run ended
with the runs table's bad input, rejected as it must be. ``make record-figures``
renewed ``runs/signoff.csv`` from the five macro levels' reports in the
release checkout and left it unchanged. The rows' entries stay those of the
whole sign-offs of their final layouts. It started at
21:39 and ended at 01:04 (UTC), 3 hours 25 minutes, while other work shared the
machine.

Neither row passed, because the release bars let nothing stay open. Both
failed on the items that the pending list holds as tool items (the seam
nets' parasitics, and on ASAP7 the static drop of each instance's current
drawn at one point). The IHP row of the release commit also failed on its
static drop (1.85% on the views of both modes) and on two antenna faults
at the notch pins (ratio up to 310.9 against 200), both mended after the
release commit. Each row passed the other 28 checks,
the record check included. Since the rows' sign-off command failed, the
rows' own checks that follow it in ``make signoff`` (seam, clock targets,
port tables) did not run in the release run; they ran on the rows' final
layouts in the working build and passed.

The build folder of the checkout started as a copy of the working build,
stamped newer than the checkout's files, with every folder that holds views,
own checks and sign-off reports removed. The layout stages are redone when the
content of an input changes, so every layout from the floorplan on was built
again, because the stage reports now count every threshold. The final DEF and
netlist of all five levels equal release 1.3's byte for byte, and the GDS
files differ only in their time stamps. The views, the hand-off parasitics
and every own check were made afresh. A first attempt at e04f8f5 had kept the
working build's views folders, whose rules go by time stamps, and stopped on
sign-off's rebuilt check of ``teq_asap7``: its LEF was the abstract of
release 1.3. To save time, the views of the grade and of both levels of
revision 1 were built by make in the same checkout and build folder beside
the release run, ahead of the levels' turns, with the release commit's rules.

The five macro levels
---------------------

The layouts are those of release 1.3, so every timing, area, power and bench
figure of the five levels in the release run equals release 1.3's, and the
record check passed on each against the runs table. What changed is the
static drop, now fed at the crossings, and the views.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop, worse rail: release 1.3 (whole straps) / 1.4 (crossings)
     - Views, worst arc of its allowance: 1.3 (``func``) / 1.4 (both modes)
   * - ``teq_asap7``
     - 0.54% / 0.65%
     - 49% / 49% (hold of ``ahb_wdata[12]``, TT)
   * - ``teq_asap7_r1``
     - 0.54% / 0.65%
     - 50% / 50%
   * - ``teq_ihp``
     - 0.20% / 0.21%
     - 53% / 65% (hold of ``rst_n`` in shift, slow corner)
   * - ``teq_ihp_r1``
     - 0.20% / 0.21%
     - 52% / 65%
   * - ``teq_asap7_1g2``
     - 0.58% / 0.70%
     - 45% / 45% (``output_min`` of ``ahb_resp``, FF)

CI (``.ci/run`` on a clean clone of 158a494 with an empty home folder)
passed in 895 s of its 20 minutes on an otherwise idle machine, after the
release run had ended. It runs the function checks of ``teq_asap7``,
``teq_ihp``, the grade and both rows side by side, then synthesis,
placement and the early sign-off of both kits, the grade and both rows. An
earlier run at 860ec38, beside the release run, passed in 1,428 s. The
later commits change records and documents only.

Rows in the release run and after it
------------------------------------

The rows of the release commit are those of its row flow: the ASAP7 row on
the new views with its first power grid, and the IHP row with its first
supply ring. Both rows changed after the release commit, in their grid and
supply ring alone, and were signed off whole again in the working build. The
figures below are those of the later runs, which the runs table holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_pair_asap7``
     - ``teq_pair_ihp``
   * - Whole working-build sign-off
     - 860ec38: 27 passed, open ir and parasitics (tool items)
     - 2d1cf21: 29 passed, open parasitics (tool item)
   * - Die and ring (west, east, south, north)
     - 146.88 by 116.64 um; 3.024, 3.024, 4.32, 6.48 um
     - 1,827.84 by 1,391.04 um; 15.36, 15.36, 15.12, 22.68 um
   * - Worst setup and hold slack, both modes, every corner (sign-off)
     - +61.0 ps, +48.5 ps
     - +0.762 ns, +0.214 ns
   * - Across the seam, setup at the slow corner and hold at the fast one
       (flat run of the release run's rows)
     - +468.4 ps, +121.9 ps (in the row +45.0 ps, +10.2 ps)
     - +2.784 ns, +0.541 ns (in the row +0.489 ns, +0.074 ns)
   * - Row's clock tree at SS / TT / FF; insertion and skew over both
       instances at the slow corner (``make pair-clock-targets``)
     - 27.0 / 20.3 / 16.3 ps; 247.5 ps, 37.9 ps
     - 0.172 / 0.110 / 0.074 ns; 1.766 ns, 0.239 ns
   * - Row's own static drop, worse rail (limit 0.5%)
     - 0.404% at the crossings and 0.163% at the row's cells (``make
       pair-drop``); sign-off 0.927% with each instance's current at one
       point
     - 0.134% (sign-off)
   * - Each instance's static drop from the crossings (limit 1.5%)
     - 0.65% (``teq_asap7_r1`` in the release run)
     - 0.21% (``teq_ihp_r1`` in the release run)
   * - Workload power of the row (typical corner)
     - 23.45 mW
     - 114.03 mW
   * - DRC windows on the seam reached, markers
     - 12 of 12 by ten draws, 0 (``make pair-drc-windows``); the release
       run's own draw reaches 2
     - the whole die in each run

Views
-----

Every Liberty view now holds the arcs of ``func`` and ``shift``, the second
with the setup and hold arcs of ``rst_n`` through its bypass, selected by
``scan_mode``, and each is held to the macro within 5%, or a tenth of the hold
uncertainty where that is larger, in both modes. The abstract covers every
routing layer that the macro uses over the whole L, less a clearance around
each pin, with no implant layer, and states the L on ``OVERLAP`` last. The
grade's LEF now equals ``teq_asap7``'s in obstructions too, and ``make
lef-compare`` holds obstructions inside the outline. On ASAP7 the abstract
shrank from 18,598 rectangles to 288.

Known weaknesses
----------------

* Neither row signs off with the release bars. Sign-off's parasitics check
  counts the 21 seam nets, which join the instances pin to pin with no wire
  by design, as unrouted, and on ASAP7 its static drop run draws each
  instance's whole current at one point of one M6 strap. Both are tool items
  in the pending list, with ``make pair-seam`` and ``make pair-drop``
  standing in.
* The IHP row's antenna repair reads a copy of the instances' LEF that gives
  each pin's gate area on every layer, because the views state it on Metal3
  alone while sign-off counts it from the pin's own layer. The views writer
  itself was not changed.
* The kit's stricter antenna deck marks three gates of ``u_east`` beside the
  seam (ratios 328.9, 263.8 and 200.1 on Metal4 against 200), on the
  instances' own metal of the seam nets, which no row wire touches.
* The DRC draws on the seam were made with seeds chosen, on the row's
  earlier layout, for the seam windows that each reached.
