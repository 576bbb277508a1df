Release 1.3
===========

Release 1.3 is commit b266b69. It adds the speed grade ``teq_asap7_1g2``,
the ASAP7 macro with the compute clock at 1.2 GHz, placed and routed anew
from the RTL of revision 1 on the outline and pins of ``teq_asap7``
(``runs/speed_grade.rst``). The four levels of release 1.2 are built from the
same files as in release 1.2, and their layouts are unchanged.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of b266b69
and signed off the five levels one at a time, each followed by the
project's own checks.

.. code-block:: text

   SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   SIGNOFF PASS teq_asap7_r1: 31 passed; not applicable: macros, antenna, levels
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels
   SIGNOFF PASS teq_asap7_1g2: 30 passed; not applicable: frozen, macros, antenna, levels

Every own check passed after each level: the four-state reset check, the
scan flush, the views at every corner, the two-instance run, the clock
targets, the closure record's bad input, the equivalence of the final
netlists of revision 1 and of the grade with a synthesis of the patched RTL,
and on the grade the LEF comparison with its four bad inputs. 62 bad
inputs were rejected as they must be. ``runs/signoff.csv``, renewed from the
five reports by ``runs/record_figures.py``, came out unchanged.

The build folder of the checkout started as a copy of that of a first
release run at 049c2d8, stamped newer than the checkout's files so that
make took the layouts and views as built. The two commits differ in the
grade's views folder and configuration only, and no layout input changed.
That first run, in a clean checkout of 049c2d8 with an empty build folder,
built every layout from the RTL, and the final DEF and netlist of the four
release-1.2 levels equal those of release 1.2 (rebuilt from 382946e in a
clean checkout) byte for byte, as does the grade's those of the working
build. The GDS files differ only in their time stamps. Its sign-off of
``teq_asap7`` failed on the rebuilt check alone: the pattern
``views/teq_asap7*`` of that level also matched the grade's views, then
committed beside it. The grade's views moved to ``views/1g2/`` (b266b69),
and the run was stopped and started again at that commit.

``make deliver KIT=asap7_1g2`` then gathered the grade's package in the same
checkout. Its manifest names ``make deliver KIT=asap7_1g2`` at commit b266b69 and
lists 16 files (GDS, LEF, the three Liberty views, both netlists, three SPEF
and six standalone constraint files). The standalone constraints gave the
committed ones' worst setup and hold within 0.0001% of the period at every
mode and corner, and their three bad inputs were rejected. The hold margins
at the ports in functional mode are 60 / 36 / 22 ps from the inputs and
111 / 73 / 49 ps to the outputs at SS / TT / FF, those of the working build
that the integration notes give.

CI (``.ci/run`` on a clean clone of b266b69 with an empty home folder)
passed in 1,082 s of its 20 minutes while the release run loaded the
machine (load average about 30 on 15 cores).

The grade beside ``teq_asap7``
------------------------------

Both columns come from the release run. The threshold shares count the
cells of each routed layout after its eco stage, fill excluded, from ``make
speed-grade`` on the working build, whose final DEF of each level equals the
release run's. Cells and utilization are the finish stage's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_asap7`` at 1.0 GHz
     - ``teq_asap7_1g2`` at 1.2 GHz
   * - Worst setup slack, SS
     - +45.1 ps
     - +30.6 ps
   * - Worst hold slack, every mode and corner
     - +10.2 ps
     - +7.8 ps
   * - Worst setup path
     - ``gen_tap[5]`` product register to ``u_sum.y_low[20]``
     - ``u_sum.y[35]`` to ``u_sum.error[12]``
   * - Utilization outside the notch, finish
     - 57.6%
     - 57.8%
   * - Cell area, sign-off
     - 3,938.0 um2
     - 3,952.8 um2
   * - Cells, finish report (synthesis)
     - 28,751 (26,636)
     - 29,098 (26,680)
   * - RVT / LVT / SLVT share of the cells
     - 82 / 14 / 4%
     - 61 / 26 / 12%
   * - Workload power, typical corner
     - 11.56 mW
     - 13.81 mW
   * - of it clock tree / registers / logic
     - 1.75 / 4.91 / 4.91 mW
     - 2.10 / 5.72 / 5.99 mW
   * - of it leakage
     - 0.016 mW
     - 0.037 mW
   * - Energy of the workload
     - 25.7 nJ in 2,224 ns
     - 26.8 nJ in 1,943 ns
   * - ``clk`` insertion delay SS / TT / FF
     - 214 / 163 / 135 ps
     - 213 / 163 / 135 ps
   * - Skew at the registers
     - 25 ps
     - 18 ps
   * - Static IR drop, worse rail
     - 0.54%
     - 0.58%
   * - Wire length
     - 134,836 um
     - 136,989 um
   * - Bench: output rate, latency, block end to stepped taps
     - 2,000 MS/s at 1,000 ps, 6, 10 cycles
     - 2,392 MS/s at 836 ps, 6, 10 cycles

The grade's power rises by 19%, about the ratio of the clocks, while the
energy of the same workload rises by 4%. The grade has 347 more cells and
2% more wire, and its lower thresholds leak 2.4 times as much, which is still
under 0.3% of the power at the typical corner. How much of the 4% each part
takes was not split out.

Known weaknesses
----------------

The release closed the diagnosis of release 1.2 at the grade's period by path
class and the plan, the grade's specification section, synthesis at its
period with the thresholds priced alike, the pins and outline of
``teq_asap7`` with a LEF comparison that fails on a moved pin, the grade's
layout, sign-off with the release bars and every own check, its views,
package and DRC draws, and CI's function checks and early sign-off of the
grade. These weaknesses were known at the release:

* the grade's obstructions inside the outline, the strip along the die edge
  included, differ from those of ``teq_asap7``, so a chip that routes over
  the macro must route again with the grade's LEF;
* the grade fills 57.8% of its rows outside the notch at finish, 0.2 points
  under the limit, with no room for a larger ECO;
* the grade's workload power is 13.81 mW at the typical corner, 19% above
  ``teq_asap7`` at 1.0 GHz, and its leakage was not reduced by swapping
  cells with slack back to higher thresholds;
* the grade's floorplan read its pins from ``views/teq_asap7.lef``, which was
  not among the floorplan stage's digested inputs, and the stage reports gave
  the SLVT share alone (both mended after the release, runs record Threshold
  shares in the stage reports).
