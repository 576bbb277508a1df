Speed grade 1.2 GHz
===================

The speed grade ``teq_asap7_1g2`` runs the compute clock at 1.2 GHz
(0.8334 ns) with 25 ps of setup uncertainty, on the outline, notch and pins
of ``teq_asap7``. Before its first layout, the routed layout of release 1.2
was timed against the grade's constraints to see how far it is from the
period and where.

Release 1.2 at the grade's period
---------------------------------

``make speed-grade KIT=asap7_1g2`` times the release-1.2 ASAP7 layout after
its eco stage (its DEF and slow-corner extraction, SS) with the grade's
functional constraints, as the eco stage and sign-off time it, and sorts
every failing endpoint by class. The layout was rebuilt from 382946e in a
clean checkout, and its final DEF equals the release's.

.. code-block:: text

   tns max -43499.98
   worst slack max -116.51
   speed_grade: 931 endpoints under 0

The worst path starts at
``u_core.gen_tap[5].u_tap.u_mul_lane1.u_sum_reg.q[4]``, an RVT scan flop
with 91 ps from clock to QN, and ends at ``u_core.u_sum.y_low[20]``. It
runs 887 ps from the launch clock pin to D through 16 logic cells, 11 of
them LVT, with seven FAx1 cells in the carry-save spine of the sum, each
taking 45 to 101 ps. The capture clock arrives 29 ps before the launch
clock (leaf 57 against leaf 54), and 24 ps come back as reconvergence
credit.

The cells are those of each failing endpoint's worst path, counted once.
The threshold shares are of those cells. A FAx1 cell counts once however
many of its pins the path uses. The sum of slacks of a class is its TNS.

.. list-table:: Setup endpoints under the slack limit by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
     - Sum of slacks (ns)
     - Cells on their worst paths
     - RVT / LVT / SLVT (%)
     - FAx1 cells
   * - sum spine
     - 86
     - -116.5
     - -5.8
     - 511
     - 61 / 27 / 12
     - 198
   * - tap lanes
     - 376
     - -105.7
     - -15.3
     - 2187
     - 77 / 19 / 4
     - 1002
   * - gradient accumulation and tap step
     - 449
     - -114.9
     - -21.5
     - 2785
     - 66 / 25 / 9
     - 767
   * - error energy
     - 20
     - -110.8
     - -0.9
     - 128
     - 38 / 30 / 31
     - 18
   * - ports
     - 0
     - 
     - 
     - 0
     - 
     - 0
   * - others
     - 0
     - 
     - 
     - 0
     - 
     - 0
   * - all
     - 931
     - -116.5
     - -43.5
     - 5520
     - 70 / 23 / 7
     - 1985

The whole layout holds 28751 cells of the three thresholds, RVT / LVT / SLVT 82 / 14 / 4 %.

Every class misses by about the same amount (106 to 117 ps), so the
release-1.2 layout misses the grade by a uniform 14% of its data delay
rather than on one long path, and no RTL change on one path would close it.
The failing paths are 70% RVT, since synthesis priced the leakier twins 12%
up and the 1.0 GHz period needed few of them. No port path fails.

The release-1.2 setup loss of 8.7 ps against release 1.1 lies on the
same sum-spine path at 1.0 GHz. This analysis reads one layout only and does
not isolate that loss any further.

Plan
----

The grade is reached by thresholds rather than by cell size, because the
outline is fixed. ASAP7's RVT, LVT and SLVT cells share their footprints,
so a faster threshold costs leakage and no area, whereas upsizing and
buffering cost area that the rows outside the notch don't have (58.0% at
most, and release 1.2 finished at 57.6%).

Synthesis
   At the grade's period from the constraints, with the leakier twins no
   longer priced up (leak price 0). Its estimate must meet the period with
   SLVT well under 32% of the cells and no more area than the 1.0 GHz
   netlist needs plus the revision's logic.

Thresholds
   Every setup repair in layout may change a cell's threshold and size, but
   only within its footprint, so that repair adds no area. SLVT must stay
   under 32% of the cells at finish, and each stage reports the share.

Sizing
   Design repair (slew, capacitance, fanout) stays as it is. Hold repair
   keeps the margins of release 1.2 by path class.

Placement
   The regions of ``teq_asap7``, since every class misses alike and the data
   flow is unchanged. Placement must show positive setup slack on its
   estimates with utilization outside the notch at or under 57%, which left
   release 1.2 with 0.6 points for the tree, the route repairs and the eco
   stage.

Trials
------

Each trial ran synthesis with the grade's constraints and the layout stages
of the working flow with one setting changed, in a scratch folder, to the
stage named. Area is the stage report's cell area outside the notch (6,892.9
um2 of rows, so 58.0% is 3,997.9 um2), slack the stage's own estimate at the
slow corner, and "eco" the eco stage's timing of the routed layout, which
equals sign-off's within 0.1 ps. The aim is the share of the period that
synthesis aims at, and the leak price the share by which LVT and SLVT twins
count larger.

.. list-table::
   :header-rows: 1

   * - Leak price, aim, other setting
     - Synthesis: area, estimate
     - Placement: area, slack
     - Tree: area, slack
     - Last stage reached
   * - 0.12, 1.0
     - 3,663.6 um2, +3 ps
     - 58.2%, +14.8 ps
     -
     -
   * - 0.04, 1.0
     - 3,628.3 um2, +4 ps
     -
     -
     -
   * - 0, 1.0 (with and without setup repair held to the cells' footprints,
       which gave the same layout)
     - 3,616.0 um2, +2 ps
     - 57.9%, +15.5 ps
     - 58.1%, +16.9 ps
     -
   * - 0, 1.03
     - 3,608.7 um2, −22 ps
     -
     -
     -
   * - 0, 1.06
     - 3,594.6 um2, −48 ps
     - 57.4%, +15.5 ps
     -
     -
   * - 0, 1.12
     - 3,602.1 um2, −98 ps
     - 57.4%, +16.7 ps
     - 58.0%, +15.9 ps
     - finish 58.1%, eco setup +15.9 ps
   * - 0, 1.12, setup repair without buffering
     -
     - 57.3%
     - 58.0%, −2.2 ps
     -
   * - 0, 1.12, clock clusters of 30 sinks
     -
     - 57.4%, +16.7 ps
     - 58.0%, +22.7 ps
     - route 58.0%, +21.6 ps
   * - 0, 1.15 (the grade's settings)
     - 3,566.0 um2, −120 ps
     - 57.1%, +13.0 ps
     - 57.8%, +18.3 ps
     - finish 57.9%, eco setup +16.0 ps
   * - 0, 1.15, clock clusters of 30 sinks
     -
     - 57.1%, +13.0 ps
     - 57.8%, +19.1 ps
     - route 57.9%, +11.7 ps
   * - 0, 1.18
     - 3,567.6 um2, −150 ps
     - 57.2%, +14.3 ps
     -
     -
   * - 0, 1.18, setup repair without buffering
     -
     - 57.2%
     - 57.7%, −2.4 ps
     -
   * - 0.12, 1.2
     - 3,562.2 um2, −167 ps
     - 57.1%, −42.5 ps
     -
     -

Synthesis's estimate read 110 to 150 ps worse than placement on the same
netlist, so a netlist built for the period itself carries logic that
placement doesn't need. At a leak price of 0.12 and an aim of 1.2 (the
1.0 GHz recipe) placement's repair stopped at −42.5 ps, with the worst paths
in the sum spine already swapped to low thresholds. From an aim of 1.06 to
1.18 placement met the period at 57.1 to 57.4% and the clock tree then
added 35 to 50 um2 (clock buffers, the tree's setup repair and its hold
buffers), so only the netlists from 1.15 up left room for the route and eco
stages. At 1.18 the error-energy adder became a ripple chain of FAx1 cells
that was already all SLVT and missed after the tree, so 1.15 was kept. Setup
repair held to threshold and size changes left 2 ps of misses after the tree
and saved no area, and clusters of 30 sinks saved no area either.

The grade's layout
------------------

``make KIT=asap7_1g2 finish`` with the grade's settings (leak price 0, aim
1.15, the pins of ``teq_asap7``). The first layout with these settings placed
the north-edge pins by the pin placer, which put 112 of them elsewhere than
in ``teq_asap7``, so the floorplan now takes every signal pin's shape from
the committed LEF of ``teq_asap7``. That layout is the one below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area outside the notch
     - Setup slack (stage's estimate)
     - SLVT share of the cells
   * - synthesis
     - 3,566.0 um2 (before scan and taps)
     - −120 ps
     - 8.0%
   * - placement
     - 3,936.5 um2, 57.1%
     - +14.7 ps
     - 9.5%
   * - clock tree
     - 3,978.2 um2, 57.7%
     - +21.2 ps
     - 13.0%
   * - route
     - 3,984.1 um2, 57.8%
     - +18.4 ps
     - 12.9%
   * - finish
     - 3,986.8 um2, 57.8%
     - +18.6 ps
     - 12.9%

The eco stage timed the routed layout at +30.6 ps of setup (SS) and +7.8 ps
of hold (FF), with 31 port endpoints under the 20 ps margin, which 46 hold
buffers then lifted. Its class table, for the endpoints under 50 ps of
setup (``make speed-grade KIT=asap7_1g2 SPEED_GRADE_LAYOUT=build/asap7_1g2/layout
SPEED_GRADE_SLACK=50``):

.. list-table:: Setup endpoints under the slack limit by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
     - Sum of slacks (ns)
     - Cells on their worst paths
     - RVT / LVT / SLVT (%)
     - FAx1 cells
   * - sum spine
     - 26
     - 30.6
     - 1.1
     - 239
     - 18 / 32 / 50
     - 69
   * - tap lanes
     - 15
     - 36.9
     - 0.7
     - 172
     - 34 / 47 / 20
     - 82
   * - gradient accumulation and tap step
     - 48
     - 36.4
     - 2.1
     - 560
     - 17 / 25 / 58
     - 143
   * - error energy
     - 0
     - 
     - 
     - 0
     - 
     - 0
   * - ports
     - 0
     - 
     - 
     - 0
     - 
     - 0
   * - others
     - 0
     - 
     - 
     - 0
     - 
     - 0
   * - all
     - 89
     - 30.6
     - 3.8
     - 948
     - 20 / 31 / 48
     - 294

The whole layout holds 29098 cells of the three thresholds, RVT / LVT / SLVT 61 / 26 / 12 %.

The worst path runs from ``u_core.u_sum.y[35]`` to ``u_core.u_sum.error[12]``,
the error node at the end of the sum spine, 720 ps from the launch clock pin
to D through 18 cells (9 SLVT, 9 LVT) with six FAx1 cells. The capture flop
sits behind the clock gate, whose branch reaches it 36 ps before the launch
leaf reaches the start, and 8 ps of that come back as reconvergence credit. Half the near-critical cells are SLVT, against 4% in release
1.2's failing cones, and the sum spine still holds the worst path, as it did
at 1.0 GHz in release 1.2. This does not isolate release 1.2's loss of
8.7 ps, which lies on a layout of another period.
