Release 1.0
===========

Release 1.0 of ``teq_asap7`` and ``teq_ihp`` is commit 2566b9b. It was
signed off by one run of ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit beside the
locked limits, with an empty build folder. The run rebuilt both kits from the
RTL through synthesis, floorplan, placement, clock tree, routing, the eco
stage and fill to GDS, ran the sign-off command with its release bars on
each level, then the project's own checks, in 30 minutes on this machine.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 78 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
    PASS  faults       7 of 7 items passed, 69 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels

Every figure of the run (97 on ASAP7, 93 on IHP) equals that of the
sign-off of bba73e3, whose figures ``runs/signoff.csv`` records, to the last
digit that the report gives, except the RTL simulation's run time. The
closure records of that run therefore stand for the release.

The release run of 1.1 at 6f151e4 rebuilt these figures to the last digit.
Timing is at the slow corner for setup and at the fast corner for hold, with
extracted parasitics and 5% derates. The closure records (Closure of
``teq_asap7`` by class, Closure of ``teq_ihp`` by class) give the worst paths
and items of each class.

.. list-table:: Targets of the release run
   :header-rows: 1

   * - Target
     - Limit
     - ASAP7
     - IHP SG13G2
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
   * - Compute clock, worst setup slack
     - 1.0 GHz / 166 MHz, slack ≥ 0
     - +53.8 ps
     - +0.235 ns
   * - Worst hold slack, every mode and corner
     - ≥ 0
     - +15.4 ps
     - +0.111 ns
   * - Equalized output rate (bench workload)
     - ≥ 1,990 / 330 MS/s
     - 2,000 MS/s
     - 332 MS/s
   * - Input to output latency
     - ≤ 8 cycles
     - 6
     - 6
   * - Block end to stepped taps
     - ≤ 11 cycles
     - 10
     - 10
   * - ``clk`` insertion delay (slow corner)
     - ≤ 350 ps / 2.7 ns
     - 216 ps
     - 1.66 ns
   * - Clock skew at the registers
     - ≤ 80 ps / 0.5 ns
     - 16 ps
     - 0.17 ns
   * - Insertion delay and skew of both clocks at every corner (own check)
     - as above
     - pass, worst 218.5 ps and 25.5 ps
     - pass, worst 1.61 ns and 0.17 ns
   * - Port-register skew from the mean arrival (sign-off; own check, worst corner)
     - ASAP7 5% or 30 ps, IHP 2% or 300 ps
     - 5.9 ps; 6.3 ps
     - 84 ps; 84 ps
   * - Utilization outside the notch (finish stage report)
     - 58% at the outline
     - 60.2% (58.4% before the eco stage)
     - 58.0%
   * - Die area, bounding box of the L (sign-off goal)
     - 7,378 to 7,527 / 1,203,800 to 1,228,100 um2
     - 7,452.8 um2
     - 1,215,967 um2
   * - SLVT share of cells (finish stage report)
     - ≤ 32%
     - 3.6%
     - not applicable
   * - Static IR drop from the supply pins
     - ≤ 2% per rail
     - 0.43%
     - 0.22%
   * - Cell area (sign-off)
     -
     - 4,113 um2
     - 649,735 um2
   * - Cells (logic, without fill and taps)
     - planned 47,000 / 32,000
     - 26,626
     - 44,528
   * - Die, bounding box of the L
     - about 1.5 times as tall as wide
     - 70.4 by 105.8 um
     - 898.6 by 1,353.2 um
   * - Power in the workload (typical corner)
     -
     - 12.0 mW
     - 57.3 mW
   * - Liberty views against the macro, over a grid of their tables (own check)
     - within 5%, or 1 ps / 5 ps where larger
     - pass, worst arc at 49% of its allowance
     - pass, worst arc at 84% of its allowance
   * - Two abutted instances, across the seam (own check)
     - setup and hold met
     - +460 ps setup, +113 ps hold
     - +2.57 ns setup, +0.51 ns hold
   * - Standalone constraints against the committed ones, every mode and corner (own check, ``make deliver``)
     - within 2% of the period
     - 0.0000%
     - 0.0002%
   * - Faults for the serious review findings (sign-off)
     - each caught by its bench run
     - 7 of 7
     - 7 of 7
   * - Scan flush through all 8 chains (own check)
     - pass
     - pass
     - pass
   * - Four-state reset check (own check)
     - no control output unknown
     - pass
     - pass

The project's own checks all passed after each level, and each bad input
was rejected (24 in all):

::

    reset_x: both: PASS, 169 samples, every control output known once its reset acted
    scan_flush: PASS, 8 chains over 608 shift cycles
    views: fast_1p32V_m40C: c3p3   384 arcs, worst  84.1% of its allowance (hold ahb_ready)
    flat_two: FF hold: 21 paths across the seam, worst slack 113 from u_west/u_core.u_ref.ref_out_start$_DFF_P_/QN ...
    flat_two: fast_1p32V_m40C hold: 21 paths across the seam, worst slack 0.5073 ...
    clock_targets: PASS, 3 corners

The two-instance run passed on both kits: across the seam +460 ps of setup
and +113 ps of hold on ASAP7, +2.57 ns and +0.51 ns on IHP. CI (``.ci/run``,
that is ``make ci``) passed on a clean clone of the same commit with an empty
home folder in 6 minutes 18 seconds.

The hand-off package of each kit was then gathered by ``make deliver`` in the
same checkout (integration notes, Package). Each holds 16 files, and its
manifest begins with the commit. The standalone constraints of every mode
and corner agreed with the committed ones within 0.0002% of the period on
both kits, and the three bad constraint files were rejected on each.

::

    # make deliver KIT=asap7 at commit 2566b9b
    teq_asap7.gds	35126320	299aedcd8b72215de2aff49e3b71e4aba6b33f629b6a4d2cfc44879a60096eb0
    teq_asap7.lef	777312	bb9a5a01890c01d4782a34f0c4ef9473a7424371d76aa153d4b9f50694f6d3e6
    standalone_sdc: PASS, 6 cases
    # make deliver KIT=ihp at commit 2566b9b
    teq_ihp.gds	57163700	9cde96a39cefec1360d0117f4cae1bdc1708277b870fa3fa44d81ef530adfb4a
    teq_ihp.lef	330526	81ce6f8552d6f463672872daebcf81b1df20db9849a99316449ce8d281c47b61
    standalone_sdc: PASS, 6 cases

Later commits tidy the eco stage's script without changing what it does. A
rebuild at 3012719 gave the routed database, DEF and both netlists of the
release byte for byte, and every own check passed.

Known weaknesses
----------------

The release closed the specification, interface, design review and
integration documents, the RTL and its testbench, the constraints by mode,
synthesis, scan, floorplan, grid, placement, clock tree, routing, the eco
stage and GDS for both kits, the hand-off views and package with standalone
constraints, the project's own checks, and a fault for each serious review
finding. These weaknesses were known at the release:

* one ASAP7 scan connection holds by +15.4 ps, under the eco stage's target
  of 20 ps, because its driver starts the worst setup path (+53.8 ps);
* sign-off's ASAP7 DRC covers 36 of the die's 88 windows in one run, and
  twelve draws with seeds, made after the release, reached all 84 windows
  that hold layout and found no marker (runs record DRC windows of
  ``teq_asap7``);
* density is not checked, so the chip's fill must bring the macro's area to
  the kits' density rules (12 IHP rules below their minimum without fill);
* each standalone SDC file holds at one corner only, and the Liberty views
  come within 84% of their 5% allowance (hold of ``ahb_ready`` at the fast
  IHP corner and the tables' last slews);
* the L outline is declared on the ``OVERLAP`` layer, which neither kit's
  technology LEF defines;
* two mutants survive that change nothing at the ports, and two branches of
  ``teq_train`` are not reached, one because no input leads there and the
  other because it needs two CTRL writes within a drain of seven cycles.
