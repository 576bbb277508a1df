Release 1.1
===========

Release 1.1 is commit 6f151e4. It holds release 1.0 unchanged and adds
revision 1 of both products, ``teq_asap7_r1`` and ``teq_ihp_r1``, the ECO of
CTRL[1] HOLD_TARGET on the routed release-1.0 database (runs record
Revision 1). It was signed off by one run of ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit beside the
locked limits, with an empty build folder. The run rebuilt release 1.0 on
both kits from the RTL to GDS, then revision 1 from the patched copy of the
RTL and the routed release-1.0 database, ran the sign-off command with its
release bars on each of the four levels, one at a time, and the project's own
checks after each. It took 2 hours 0 minutes on this machine, beside DRC
window draws that shared its cores.

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 155 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 97 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
    PASS  frozen       5 of 5 items passed, 116 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       8 of 8 items passed, 213 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_asap7_r1: 31 passed; not applicable: macros, antenna, levels
    PASS  frozen       5 of 5 items passed, 392 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       8 of 8 items passed, 207 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels

The base levels' figures equal those of release 1.0 to the last digit that
the report gives, apart from run times and, on ASAP7, the count of stock DRC
markers (13,369, from the windows that this run drew), so release 1.0 was
rebuilt as it was. A first run of the same target at b0e68ad, before the
revision-1 rows were in ``runs/signoff.csv``, failed ``teq_asap7_r1`` on its
record check alone ("runs/signoff.csv has no row for teq_asap7_r1") and was
stopped; the rows came in with 582f01f.

Frozen check and goals of revision 1
------------------------------------

The frozen check holds the revision's layout to the DEF of the release-1.0
database after its eco stage. Every kept item passed with 0 changes:

::

    frozen pass
       ports pass 0 changes
       pins pass 0 changes
       pin_order pass 0 changes
       outline pass 0 changes
       placement pass 0 changes
    goals (teq_asap7_r1)
       cells_added/min pass 17 (at least 17)
       cells_added/max pass 17 (at most 17)
       cells_removed pass 0 (at most 0)
       cells_resized pass 0 (at most 0)
       cells_moved pass 0 (at most 0)
       nets_rerouted pass 41 (at most 55)

On ``teq_ihp_r1`` 16 cells were added (goal exactly 16), none removed,
resized or moved, and 49 nets were routed again (at most 54). The fault
``hold_target_lost`` was caught on both revision-1 levels by the bench run
that sets HOLD_TARGET::

    hold_target_lost pass caught by bench:run/test=control,hclk_ns=2.0,seed=5,hold_target=1:
      BENCH FAIL control:  read 0x84 (size 2, wdata 00000000) ended  OKAY rdata fffffd86;
      expected      OKAY rdata fffffd84

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - ``teq_asap7``
     - ``teq_asap7_r1``
     - ``teq_ihp``
     - ``teq_ihp_r1``
   * - worst setup slack, slow corner
     - +53.8 ps
     - +53.8 ps
     - +0.235 ns
     - +0.194 ns
   * - worst hold slack, every mode and corner
     - +15.4 ps
     - +15.4 ps
     - +0.111 ns
     - +0.112 ns
   * - ``clk`` insertion delay and skew, slow corner
     - 216 ps, 16 ps
     - 216 ps, 16 ps
     - 1.66 ns, 0.17 ns
     - 1.66 ns, 0.18 ns
   * - static IR drop, worse rail
     - 0.43%
     - 0.43%
     - 0.22%
     - 0.22%
   * - power in the workload, typical corner
     - 11.99 mW
     - 11.99 mW
     - 57.28 mW
     - 57.30 mW
   * - cell area
     - 4,112.7 um2
     - 4,114.4 um2
     - 649,735 um2
     - 649,947 um2
   * - registers
     - 3,439
     - 3,440
     - 3,439
     - 3,440
   * - lines and branches covered
     - 100%, 98.8%
     - 100%, 98.8%
     - 100%, 98.8%
     - 100%, 98.8%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

On IHP the worst setup path of revision 1 is the read of the revision bit
ID[8] through the new OR gate into ``link_rdata[8]``. The mutants that
survive on the revision are the two of release 1.0 (``teq_link.sv`` line 52,
``teq_train.sv`` line 141 of the patched copy).

Own checks
----------

Every own check passed after each level, and every bad input was rejected
(46 in all, 11 or 12 for each level). The lines of the revision-1 levels,
with the equivalence tool's verdict line given in short:

::

    # make KIT=asap7 REV=r1 checks clock-targets equiv-final
    reset_x: both: PASS, 169 samples, every control output known once its reset acted
    scan_flush: chain 4: 481 flops, pattern seen after 481 shifts, inverted
    scan_flush: PASS, 8 chains over 609 shift cycles
    views: SS: PASS
    views: TT: PASS
    views: FF: PASS
    flat_two: FF hold: 21 paths across the seam, worst slack 113 from u_west/u_core.u_ref.ref_out_start$_DFF_P_/QN ...
    flat_two: FF: PASS
    clock_targets: PASS, 3 corners
    equiv-final: the equivalence tool gave EQUIVALENT, with scan_en held at 0
    # make KIT=ihp REV=r1 checks clock-targets equiv-final
    reset_x: both: PASS, 166 samples, every control output known once its reset acted
    scan_flush: chain 3: 480 flops, pattern seen after 480 shifts, not inverted
    scan_flush: PASS, 8 chains over 608 shift cycles
    views: fast_1p32V_m40C: c3p3   384 arcs, worst  83.6% of its allowance (hold ahb_ready)
    views: fast_1p32V_m40C: PASS
    flat_two: fast_1p32V_m40C hold: 21 paths across the seam, worst slack 0.5073 ...
    flat_two: fast_1p32V_m40C: PASS
    clock_targets: PASS, 3 corners
    equiv-final: the equivalence tool gave EQUIVALENT, with scan_en held at 0

The four-state reset check passed on the RTL, the synthesized and the final
netlist of each level; the views passed at every corner of each kit; the
two-instance run gave +460 ps of setup and +113 ps of hold across the seam on
ASAP7 and +2.57 ns and +0.51 ns on IHP, for revision 1 as for release 1.0.
``make equiv-final`` proved the routed ECO netlist of each kit equal to a
synthesis of the patched RTL, with ``scan_en`` held at 0.

DRC windows
-----------

Sign-off's ASAP7 DRC ran the deck on 36 of the die's 88 windows in each
level's run. Further draws with seeds, each with its own folder, were made on
the same layouts, built at b0e68ad: their DEFs equal those of the release
run, and their GDS files differ from its only in the time stamps of the
library and structure headers. The draws ran as a loop of the same
``signoff run ... --only drc --seed N --out`` commands that ``make
drc-windows`` runs, started before the target was written; the records were
then written, and after 1d847dc written again byte for byte, by ``make
drc-windows`` and ``make drc-windows REV=r1`` from those draws. Twelve draws on
release 1.0 and nine on revision 1 reached every one of the 84 windows that
hold layout, and no draw found a marker in a rule that stock blocks do not
break. Windows 0 and 1, wholly in the notch, were reached by no draw. The
records are ``runs/drc_windows.rst`` and ``runs/drc_windows_r1.rst``.
Nothing stands in ``signoff/pending``.

CI and packages
---------------

CI (``.ci/run``, that is ``make ci``) passed on a clean clone of 541c9f4,
which builds what 6f151e4 builds and adds the DRC record of release 1.0,
with an empty home folder, in 16 minutes 58 seconds on an otherwise idle
machine. Four function runs one after another had brought it within three
minutes of its 20-minute limit, so d9d48d5 runs them side by side, and the
two kits' placement checks too; CI then passed on a clean clone of d9d48d5
in 7 minutes 43 seconds. ``make deliver KIT=... REV=r1`` then gathered the
revision-1 package of each kit in the release checkout (integration notes,
Revision 1 package).

Each package holds 16 files and a manifest that begins with the target and
the commit. The standalone constraints of every mode and corner agreed with
the committed ones within 0.0002% of the period on both kits, and the three
bad constraint files were rejected on each.

::

    # make deliver KIT=asap7 REV=r1 at commit 6f151e4
    teq_asap7.gds	35168178	6585f880fd1f68803617aa8b2f39f6a698200236b49739644cc28ecd4864ff8d
    teq_asap7.lef	777111	b768fb8a8c9754c6cce58457473fde2b151ee3145b482da9ea0b05c6936c3aaf
    standalone_sdc: PASS, 6 cases
    # make deliver KIT=ihp REV=r1 at commit 6f151e4
    teq_ihp.gds	57207086	d010432fcfc31f918aacb01868fd565e5a3ec748763198882c8ad95e180bafbb
    teq_ihp.lef	330372	f2160ac90cc58b141e5e535d01c6f17bed491471d1d6a4f7a52b8fda7a98c79b
    standalone_sdc: PASS, 6 cases

Targets of revision 1
---------------------

Each figure names the run that made it: *R* is the release run above,
*E* the ECO of ``make finish REV=r1`` at b0e68ad (runs record Revision 1:
HOLD_TARGET as a functional ECO), *D* the DRC draws of sign-off's DRC with
seeds on the layout built at b0e68ad, recorded at 757329f (runs record DRC
windows of ``teq_asap7_r1``). The routed revision-1 macro on ASAP7, with its
cells coloured by placement region, is ``doc/images/teq_asap7_r1.png``, and on IHP
``doc/images/teq_ihp_r1.png``. The new cells are too few to see at that
scale.

.. list-table:: Targets of revision 1
   :header-rows: 1

   * - Target
     - Limit or goal
     - ASAP7
     - IHP SG13G2
     - Run
   * - Sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS, 31 checks
     - PASS, 32 checks
     - R
   * - Compute clock, worst setup slack
     - slack ≥ 0
     - +53.8 ps
     - +0.194 ns
     - R
   * - Worst hold slack, every mode and corner
     - ≥ 0
     - +15.4 ps
     - +0.112 ns
     - R
   * - Cells added, removed, resized, moved (frozen check)
     - 17 / 16 added, none of the others
     - 17, 0, 0, 0
     - 16, 0, 0, 0
     - R
   * - Nets routed again (frozen check)
     - at most 55 / 54
     - 41
     - 49
     - R
   * - Ports, pins, pin order, outline, placement of release 1.0
     - unchanged
     - unchanged
     - unchanged
     - R
   * - Touched endpoints, worst setup / hold
     - ≥ 0; hold ≥ 20 ps / 0.1 ns
     - +155.3 / +43.4 ps
     - +0.209 / +0.236 ns
     - E
   * - ECO netlist against a synthesis of the patched RTL (own check)
     - equivalent
     - equivalent
     - equivalent
     - R
   * - Fault ``hold_target_lost`` and the seven of release 1.0
     - each caught
     - 8 of 8
     - 8 of 8
     - R
   * - Coverage of the patched RTL, lines and branches
     - at least 90% each
     - 100%, 98.8%
     - 100%, 98.8%
     - R
   * - Mutants of the patched RTL caught, all and control
     - at least 85% and 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - R
   * - Scan flush through all 8 chains (own check)
     - pass
     - pass, chain 4 of 481
     - pass, chain 3 of 480
     - R
   * - Reset check, views, two instances, clock targets (own checks)
     - pass
     - pass
     - pass
     - R
   * - Power in the workload, static IR drop
     - ≤ 2% per rail
     - 11.99 mW, 0.43%
     - 57.30 mW, 0.22%
     - R
   * - Cell area
     -
     - 4,114.4 um2
     - 649,947 um2
     - R
   * - DRC windows with layout reached by a draw, markers judged
     - every window, 0
     - 84 of 84, 0
     - the whole die in each run
     - D

Known weaknesses
----------------

Revision 1 closed on both kits with its specification and design review, the
patch of RTL, model and testbench with the bench run that sets HOLD_TARGET,
the ECO script with the plan's goals, the frozen check, equivalence, the
fault that loses HOLD_TARGET, every own check, the views in ``views/r1/``,
the package, and the DRC draws over every window that holds layout. These
weaknesses were known at the release, beyond those of release 1.0:

* on IHP the read path of the revision bit ID[8] through the new OR gate is
  now the worst setup path, +0.194 ns against +0.235 ns in release 1.0;
* no proof shows that revision 1 with ``HOLD_TARGET`` at 0 equals revision 0,
  and the eleven bench runs that do not set it and the equivalence of the
  layout with the patched RTL stand for it;
* the second CTRL write inside a software-stop drain, reached only at a fast
  ``hclk`` (bench run 6), is not combined with ``HOLD_TARGET``.
