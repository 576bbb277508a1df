First whole sign-off of both kits
=================================

Both kits were taken through the layout flow to GDS and signed off whole, in
both modes, with ``make signoff SIGNOFF_FLAGS=--record``. The design is that
of commit 706fbb1 (TAPS = 8). The figures were recorded in
``runs/signoff.csv``.

Three faults were found on the way by earlier partial and whole runs, each
fixed at its cause before this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
     - Fix
   * - crossings (ASAP7)
     - ``rst_n`` reached about 400 compute flip-flops with ``scan_mode`` = 0
     - synthesis built the reset synchronizer's scan bypass as one OA222
       gate with a consensus term, through which ``rst_n`` passed
       structurally
     - the bypass is a kit cell in each kit file (AO22 on ASAP7, mux2 on IHP),
       commit 7484d05
   * - structure, gatesim (both)
     - ``scan_out`` with two drivers; every run of the final netlist failed in
       cycle 20 with ``fft_data`` = 0x00008040
     - the scan stitch left the RTL's constant driver of each ``scan_out``
       on the port's net, so each chain-end flip-flop simulated as 1
     - the stitch removes those drivers, and the floorplan check looks for
       leftover port nets
   * - slack, shift mode (ASAP7)
     - removal from ``rst_n`` to the reset synchronizer's flip-flops missed
       by 50 ps
     - in shift ``scan_mode`` bypasses the synchronizer, whose flip-flops are
       on no chain, yet their removal check stayed
     - a hold false path from ``rst_n`` to those two flip-flops in the shift
       constraints, with its reason

ASAP7
-----

::

    PASS  crossings    9 of 9 items passed, 56 s
    PASS  slack        36 of 36 items passed, 63 s
    PASS  gatesim      24 of 24 items passed, 205 s
    PASS  drc          3 of 3 items passed, 231 s
            note: 13358 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 248 s
    PASS  ir           2 of 2 items passed, 258 s
    SIGNOFF PASS teq_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / shift SS
     - +54 ps / +3,948 ps
   * - hold slack, func FF / TT / SS
     - +11 / +23 / +41 ps
   * - ``clk`` insertion delay SS / TT / FF
     - 216 / 164 / 135 ps
   * - clock skew, port-register skew
     - 16 ps, 5.8 ps
   * - static drop
     - 0.43% (3.0 mV)
   * - power (TT, workload)
     - 11.7 mW
   * - cells, cell area
     - 28,402 placed, 3,994 um2

The DRC deck ran on 36 of the die's 88 windows, as sign-off does for a die of
this size, so the other windows were not checked by it. The router's own
checker reported 38 markers between the ``rx_*`` pins and the notch edge,
which it treats as an obstruction. OpenROAD's checker and sign-off's routing
check report none there.

IHP SG13G2
----------

::

    PASS  antenna      1 of 1 items passed, 37 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  lvs          8 of 8 items passed, 338 s
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS teq_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func slow / shift slow
     - +0.232 ns / +13.69 ns
   * - hold slack, func fast / typical / slow
     - +0.033 / +0.082 / +0.146 ns
   * - ``clk`` insertion delay slow / typical / fast
     - 1.66 / 1.05 / 0.71 ns
   * - clock skew, port-register skew
     - 0.17 ns, 84 ps
   * - static drop
     - 0.22%
   * - power (typical, workload)
     - 57.2 mW
   * - cells, cell area
     - 49,292 placed, 649,036 um2

The main and extra DRC rules ran. Density rules were not run, which is
sign-off's default for a block, so the density of the block's layers is
unchecked. Global routing left 64 gcell edges over their adjusted capacity,
all with free tracks. As on ASAP7, the router's own checker reported markers
(25) between the ``rx_*`` pins and the notch edge that sign-off's routing
check does not find.

Own checks
----------

The project's own checks ran after each level in the same ``make signoff``
and passed on both kits: the four-state reset check on the RTL, the
synthesized and the final netlist; the scan flush through all eight chains
(479 or 480 flip-flops on each ``clk`` chain, 80 on the ``hclk`` chain); the
Liberty views at every corner against the macro's own timing (worst
difference 0.15% on ASAP7 and 0.09% on IHP); and the flat run of two abutted
instances. Each check also rejected its bad inputs.

.. list-table:: Two abutted instances, worst slack across the seam
   :header-rows: 1

   * - Kit
     - Setup, slow corner
     - Hold, fast corner
   * - ASAP7
     - +485 ps
     - +114 ps
   * - IHP SG13G2
     - +2.79 ns
     - +0.44 ns

Clean rebuild
-------------

``make signoff`` was then run in a clean checkout of commit 700a34d, which
rebuilt both kits from the RTL to GDS and signed them off in 18 minutes. Both
levels gave SIGNOFF PASS, and sign-off's record check found every main figure
within 2% of ``runs/signoff.csv`` (18 of 18 items), so the flow repeats from
the committed files. The lock check was not applicable there, because that
checkout had no locked limits beside it to compare with.

Sign-off with the committed views
---------------------------------

After the hand-off views were fixed and committed, ``make signoff`` ran again
at commit 5dc126e, with the views built before sign-off and held to the
committed copies. The layout was unchanged. Both levels passed, the record
check matched, and every own check passed, the new check of insertion delay
and skew at every corner among them. The run took 18 minutes.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    clock_targets: PASS, 3 corners
    PASS  drc          3 of 3 items passed, 756 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_ihp: 30 passed; not applicable: frozen, macros, levels, faults
    clock_targets: PASS, 3 corners

Clean rebuild with the lock
---------------------------

``make signoff`` ran again in a clean checkout of commit dd9020f placed beside
the locked limits, so that the lock check ran too. It rebuilt both kits from
the RTL to GDS and signed them off in 23 minutes, with every figure of the
report as before and every own check passing, the views at their driven
condition among them.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS teq_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    clock_targets: PASS, 3 corners
    SIGNOFF PASS teq_ihp: 30 passed; not applicable: frozen, macros, levels, faults
    clock_targets: PASS, 3 corners

The two-instance run gave +491 ps setup and +113 ps hold across the seam on
ASAP7, and +2.57 ns and +0.42 ns on IHP. These differ from the first
sign-off's figures, although the layouts are the same, because the
hand-off parasitics that it reads have since been extracted with the kit's
cut resistances and, on IHP, with the capacitance spread of the kit's rule
sets (``runs/handoff_views.rst``).

After the testbench's instance of ``teq`` was connected by name (commit
bd7221c), the same clean run was repeated. Both levels passed again with the
same figures, the two-instance results among them, in 29 minutes.
