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
many of its pins the path uses.

.. list-table:: Failing setup endpoints by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
     - TNS (ns)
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

