Release 1.2
===========

Release 1.2 is commit 382946e. It routes both revisions of both kits again
from the frozen RTL, with hold repair by path class, the scan chains ordered
by clock leaf once the tree stands, and the timing-driven placement's own
buffers dropped (``runs/hold_classes.rst``). The RTL, the testbench, the
model, the constraints, the floorplan and the revision's ECO script are
those of release 1.1. Releases 1.0 and 1.1 are rebuilt from their own commits,
2566b9b and 6f151e4, and release 1.2 replaces their layouts on main.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean clone of
382946e with an empty build folder. It rebuilt revision 0 of both kits from
the RTL to GDS, made revision 1 from it by ``eco/hold_target.tcl``, and signed
off the four levels one at a time, each followed by the project's own checks.

.. code-block:: text

   SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   SIGNOFF PASS teq_asap7_r1: 31 passed; not applicable: macros, antenna, levels
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels

Every own check passed after each level: the four-state reset check, the
scan flush on the reordered chains, the views at every corner, the
two-instance run, the clock targets, the closure record's bad input, and on
the revision levels the equivalence of the ECO netlist with a synthesis of
the patched RTL (EQUIVALENT on both kits). 46 bad inputs were rejected
as they must be. The final DEF and netlist of every level equal those of the
working build folder byte for byte. ``make deliver`` of both kits and both
revisions then gathered the four packages in the same checkout, with the
standalone constraints within 0.0000% of the committed ones at every mode and
corner and their six bad inputs rejected in each.

Before, in the working build folder at 1f066db's parent, a whole sign-off of
each level with the release bars failed on the record check alone, as the
runs table still held the figures of release 1.1. The table was then renewed
from those reports by ``make record-figures`` (1f066db).

Before and after
----------------

Release 1.1 figures come from its release run at 6f151e4 and release 1.2
figures from the release run above. Utilization, cell area and cells are the
finish stage's report (cells without fill, taps included). Sign-off's cell
area counts the same cells without taps.

.. list-table:: Release 1.1 / release 1.2, revision 0
   :header-rows: 1

   * - Figure
     - Target
     - ASAP7
     - IHP SG13G2
   * - Utilization outside the notch, finish
     - at most 58.0%
     - 60.2% / 57.6%
     - 58.0% / 57.8%
   * - Utilization outside the notch, before the eco stage
     -
     - 58.4% / 57.6%
     - 57.9% / 57.7%
   * - Cell area, finish report
     -
     - 4,146.8 / 3,972.0 um2
     - 649,724 / 647,726 um2
   * - Cell area, sign-off
     -
     - 4,112.7 / 3,938.0 um2
     - 649,735 / 647,730 um2
   * - Cells, finish report
     -
     - 31,123 / 28,751
     - 49,369 / 49,145
   * - Hold cells, all repairs
     -
     - 2,020 / 285
     - 162 / 172
   * - Cells added by the eco stage (area)
     -
     - 1,554 (118.9 um2) / 29 (1.7 um2)
     - 79 (699 um2) / 41 (573 um2)
   * - Worst setup slack, slow corner
     - at least 0
     - +53.8 / +45.1 ps
     - +0.235 / +0.485 ns
   * - Worst hold slack, every mode and corner
     - at least 0
     - +15.4 / +10.2 ps
     - +0.111 / +0.074 ns
   * - Hold, paths from the ports, fast corner
     - 20 ps / 0.1 ns
     - +21.7 / +22.5 ps
     - +0.112 / +0.108 ns
   * - Hold, internal paths, fast corner
     - 1 ps / 0.001 ns
     - +15.4 / +10.2 ps
     - +0.118 / +0.074 ns
   * - Power in the workload, typical corner
     - at most 11.99 / 57.30 mW
     - 11.99 / 11.56 mW
     - 57.28 / 56.60 mW
   * - of it clock tree
     -
     - 1.74 / 1.75 mW
     - 10.95 / 10.45 mW
   * - of it registers
     -
     - 4.84 / 4.91 mW
     - 28.94 / 28.79 mW
   * - of it logic
     -
     - 5.41 / 4.91 mW
     - 17.40 / 17.35 mW
   * - clk insertion delay, slow / fast corner
     - at most 350 ps / 2.7 ns
     - 216, 135 / 214, 135 ps
     - 1.66, 0.71 / 1.59, 0.68 ns
   * - Clock skew at the registers
     - at most 80 ps / 0.5 ns
     - 16 / 25 ps
     - 0.17 / 0.22 ns
   * - Port-register skew from the mean arrival
     - 5% or 30 ps / 2% or 300 ps
     - 5.9 / 11.5 ps
     - 84 / 114 ps
   * - Static IR drop, worse rail
     - at most 2%
     - 0.43% / 0.54%
     - 0.22% / 0.20%
   * - Wire length
     -
     - 145,178 / 134,836 um
     - 2,333,007 / 2,182,447 um
   * - Scan hops, leaf changes and wire
     -
     - 1,426 / 550, 7,766 / 5,976 um
     - 1,975 / 887, 99,900 / 75,820 um

The figures of the scan hops are those of the clock-tree stage's log
before and after the new order, of release 1.2's placement (release 1.1 kept
the order of placement). The port and internal hold rows give the worst of
each group of classes in the eco stage's own timing after the stage
(``runs/hold_classes.rst``). Sign-off's worst hold slack is the worst
internal one on both kits in release 1.2.

On ASAP7 the worst setup path is still a sum-spine path from a product
register of a tap slice to ``u_core.u_sum.y_low``, now into bit 20 from
``gen_tap[5]`` instead of bit 22 from ``gen_tap[0]``. Its launch clock
arrives within 3 ps of release 1.1's, and its data arrives 18 ps later
(1.121 against 1.103 ns), with three of its 22 cells (``OAI21x1``,
``INVx1`` and one ``FAx1``) at the regular threshold where the path of
release 1.1 had low-threshold cells. No repair works on the path, as it
meets every stage's aim. The loss of 8.7 ps (0.9% of the period) came with
the changes of the clock-tree and route stages, not with the placement: a
trial that kept release 1.1's placement and changed only the hold repair
and the scan order ended the eco stage at +42.7 ps. Which move of those
stages slowed the path was not isolated. On IHP the worst setup slack gains
0.25 ns, most of it with the new placement (the same trial ended at
+0.271 ns).

The registers' share of the power rises by 0.07 mW on ASAP7 and the logic's
falls by 0.50 mW. The new scan order drives each scan input from a register
output directly, where 1,735 more hold cells stood in release 1.1.

Revision 1
----------

The revision's ECO adds 17 cells on ASAP7 and 16 on IHP, as in release 1.1,
and routes 38 nets again on each kit, those of the specification's ECO plan.
Sign-off's frozen check counts 42 nets routed again on each kit, with the
neighbours whose wires detailed routing changed (41 and 49 in release 1.1),
against goals of at most 55 and 54. No start cell is removed, resized or
moved. Its touched endpoints on ASAP7, from
the revision's own timing:

.. code-block:: text

   revision: u_core.u_regs.hold_target$_SDFFE_PP0P_/D setup 403.5486 hold 94.1694
   revision: u_core.u_regs.hold_target$_SDFFE_PP0P_/SI setup 809.0510 hold 21.9124
   revision: u_core.u_regs.train$_SDFFE_PP0P_/SI setup 818.6046 hold 29.7671
   revision: u_link.link_rdata[1]$_DFFE_PP_/D setup 229.5170 hold 66.1209
   revision: u_link.link_rdata[8]$_DFFE_PP_/D setup 227.0783 hold 60.1798
   revision: u_core.u_train.update[3]$_SDFF_PP0_/D setup 383.6115 hold 50.6000

The revision's script holds every touched endpoint to the port margin of
20 ps (0.1 ns), the stricter one, and its timing lines still count the
endpoints under that margin in the whole layout (596 at FF in func on ASAP7),
which are internal paths above their own margin of 1 ps.

DRC windows
-----------

``make drc-windows`` and ``make drc-windows REV=r1`` drew sign-off's ASAP7
DRC again on the new layouts of both levels, built in the working build
folder from the release's files (``runs/drc_windows.rst`` and
``runs/drc_windows_r1.rst``).

Revision 0 took 12 draws (the default and seeds 1 to 11) and revision 1
took 9 (the default and seeds 1 to 8). Both reached all 84 windows that hold
layout, and no draw judged a marker. Windows 0 and 1 lie wholly in the notch
and were never reached. The GDS of the draws comes from the working build
folder, whose final DEF and netlist equal the release run's byte for byte
(compared for every level; the GDS differs in its time stamps).

Targets
-------

Each figure names the run that made it: *R* is the release run above, *P*
``make deliver`` of both kits in the same checkout after that run, *D* the
DRC draws of sign-off's DRC with seeds on the same layouts built in the
working build folder (runs records DRC windows of ``teq_asap7`` and of
``teq_asap7_r1``). The eco stage's hold figures are its own timing after the
repair (runs record Hold repair by path class).

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Target
     - Limit or goal
     - ASAP7
     - IHP SG13G2
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 31 checks
     - R
   * - Compute clock, worst setup slack
     - 1.0 GHz / 166 MHz, slack ≥ 0
     - +45.1 ps
     - +0.485 ns
     - R
   * - Worst hold slack, every mode and corner
     - ≥ 0
     - +10.2 ps
     - +0.074 ns
     - R
   * - Hold of paths from the ports, fast corner (eco stage)
     - ≥ 20 ps / 0.1 ns
     - +22.5 ps
     - +0.108 ns
     - R
   * - Hold of internal paths, fast corner (eco stage)
     - ≥ 1 ps / 0.001 ns
     - +10.2 ps
     - +0.074 ns
     - R
   * - Utilization outside the notch (finish stage report)
     - ≤ 58.0%
     - 57.6%
     - 57.8%
     - R
   * - Power in the workload (typical corner)
     - ≤ 11.99 / 57.30 mW
     - 11.56 mW
     - 56.60 mW
     - R
   * - ``clk`` insertion delay (slow corner), skew at the registers
     - ≤ 350 ps / 2.7 ns, ≤ 80 ps / 0.5 ns
     - 214 ps, 25 ps
     - 1.59 ns, 0.22 ns
     - R
   * - Insertion delay and skew of both clocks at every corner (own check)
     - as above
     - pass, worst 220.5 ps and 33.6 ps
     - pass, worst 1.59 ns and 0.22 ns
     - R
   * - Port-register skew from the mean arrival (sign-off)
     - 5% or 30 ps / 2% or 300 ps
     - 11.5 ps
     - 114 ps
     - R
   * - Static IR drop from the supply pins
     - ≤ 2% per rail
     - 0.54%
     - 0.20%
     - R
   * - Cell area (sign-off), hold cells
     -
     - 3,938 um2, 285
     - 647,730 um2, 172
     - R
   * - Liberty views against the macro, over a grid of their tables (own check)
     - within 5%, or 1 ps / 5 ps where larger
     - pass, worst arc at 49% of its allowance
     - pass, worst arc at 53% of its allowance
     - R
   * - Two abutted instances, across the seam (own check)
     - setup and hold met
     - +470 ps setup, +122 ps hold
     - +2.79 ns setup, +0.54 ns hold
     - R
   * - Standalone constraints against the committed ones, every mode and corner (own check, ``make deliver``)
     - within 2% of the period
     - 0.0000%
     - 0.0000%
     - P
   * - Scan flush through all 8 chains, reset check, faults (own checks, sign-off)
     - pass, each fault caught
     - pass, 7 of 7
     - pass, 7 of 7
     - R
   * - Revision 1: verdict, setup, hold
     - SIGNOFF PASS, ≥ 0
     - PASS (31 checks), +45.1 ps, +10.2 ps
     - PASS (32 checks), +0.483 ns, +0.074 ns
     - R
   * - Revision 1: cells added, removed, resized, moved; nets routed again
     - 17 / 16 added, none of the others; at most 55 / 54
     - 17, 0, 0, 0; 42
     - 16, 0, 0, 0; 42
     - R
   * - Revision 1: ECO netlist against a synthesis of the patched RTL, faults
     - equivalent, each caught
     - equivalent, 8 of 8
     - equivalent, 8 of 8
     - R
   * - DRC windows with layout reached by a draw, markers judged (both revisions)
     - every window, 0
     - 84 of 84, 0, on each revision
     - the whole die in each run
     - D

CI passed on a clean clone of 382946e in 853 s. Commits after 382946e
change records and documents only.

Known weaknesses
----------------

The release closed on both kits the diagnosis of hold by class, the margins
by class with their derivation, the scan order by clock leaf, the hold cells,
the placement without its repair passes' buffers, the revision made again on
the new layout, every sign-off and own check, the views and the DRC draws of
both ASAP7 levels. These weaknesses were known at the release:

* the ASAP7 worst setup slack is +45.1 ps, 8.7 ps less than in release 1.1,
  and the move of the clock-tree or route stage that slowed the path was not
  isolated;
* the ASAP7 static IR drop rose from 0.43% to 0.54% of the supply, and the
  skew at the registers from 16 to 25 ps, both well within their limits;
* the scan order inside each chain changed, so test patterns of release 1.1
  do not apply to this netlist.

Not run or not checked
----------------------

* The databases and GDS of the release run were not compared with the
  working build's; the final DEF and netlist of all four levels were, and
  are equal.
* Area recovery on paths with setup to spare was tried once and left out
  (``runs/hold_classes.rst``); no other recovery was tried.
