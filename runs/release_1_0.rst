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

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - worst setup slack, slow corner
     - +53.8 ps
     - +0.235 ns
   * - worst hold slack, every mode and corner
     - +15.4 ps
     - +0.111 ns
   * - ``clk`` insertion delay and skew, slow corner
     - 216 ps, 16 ps
     - 1.66 ns, 0.17 ns
   * - static IR drop, worse rail
     - 0.43%
     - 0.22%
   * - power in the workload, typical corner
     - 12.0 mW
     - 57.3 mW
   * - cell area, die area
     - 4,113 um2, 7,452.8 um2
     - 649,735 um2, 1,215,967 um2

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
