Release 1.5
===========

Release 1.5 is commit e48101d. It holds the same seven levels as release 1.4
(111abb3): ``teq_asap7``, ``teq_ihp``, their revision 1, the speed grade
``teq_asap7_1g2`` and the rows of two abutted instances ``teq_pair_asap7``
and ``teq_pair_ihp``. It is the first release run in which both rows sign
off with the release bars. What changed since release 1.4:

* The abstract states each supply pin as its windows where the chip's straps
  cross the macro's top straps (specification, Abstract), and obstructs the
  rest of the top straps. The views of all five macro levels were renewed;
  only their LEF files changed.
* On IHP each input pin states its gate area for every layer (runs record
  Rows after release 1.4).
* Each seam net of a row is stated as one wire lying wholly on its two pins'
  own shapes, the IHP row has its TopMetal ring with straps across its rows,
  and the ASAP7 row its M8 pairs and M5 straps (runs records Release 1.4 and
  Rows after release 1.4). Both rows were laid out again around the new
  views.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of e48101d
from 08:37 to 11:41 UTC (3 hours 4 minutes, with other work on the machine)
and signed off the seven levels one at a time, each followed by the
project's own checks:

.. code-block:: text

   SIGNOFF PASS teq_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   SIGNOFF PASS teq_asap7_r1: 31 passed; not applicable: macros, antenna, levels
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels
   SIGNOFF PASS teq_asap7_1g2: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS teq_pair_asap7: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS teq_pair_ihp: 31 passed; not applicable: frozen, rebuilt, faults

Every own check after each level passed, and make ended with status 0: the
four-state reset check, the scan flush, the views of both modes at every
corner (worst arcs at 49%, 50%, 65%, 65% and 45% of their allowance), the
two-instance runs (the routed rows for revision 1), the clock targets, the
closure record's bad input, the equivalence of the final netlists of
revision 1 and of the grade with a synthesis of the patched RTL, the grade's
LEF against ``teq_asap7``'s, the crossings files and the supply windows
against each layout, the rows' seam check, clock targets and port tables,
and the runs table's bad input, 101 bad inputs rejected in all. The record
check passed on every level, and ``make record-figures`` on the seven
reports of the release checkout left ``runs/signoff.csv`` unchanged.

The build folder of the checkout started as a copy of the working build's
synthesis and layout folders, stamped newer than the checkout's files, with
no views, own checks or sign-off reports. The layout stages are redone when
the content of an input changes, so the ASAP7 layouts and the grade's were
made again from the floorplan (the working build's were older than the last
change of the flow's settings and reports), and revision 1 from its ECO.
The final DEF and netlist of all five macro levels equal release 1.4's, and
so release 1.3's, byte for byte. The rows' layouts were reused as laid out
around the new views at e48101d. The views of revision 1 (both kits) and of
the grade were built by make in the same checkout ahead of their levels'
turns.

Rows of the release
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``teq_pair_asap7``
     - ``teq_pair_ihp``
   * - Die and ring (west, east, south, north)
     - 146.88 by 116.64 um; 3.024, 3.024, 4.32, 6.48 um
     - 1,827.84 by 1,391.04 um; 15.36, 15.36, 15.12, 22.68 um
   * - Worst setup and hold slack, both modes, every corner (sign-off)
     - +60.9 ps, +48.5 ps
     - +0.763 ns, +0.214 ns
   * - Across the seam, setup at the slow corner and hold at the fast one,
       in ``func`` (flat run of the routed row, own check of revision 1)
     - +465.5 ps, +123.0 ps (in the row +45.0 ps, +10.2 ps)
     - +2.776 ns, +0.541 ns (in the row +0.489 ns, +0.074 ns)
   * - Row's clock tree at the slow corner; insertion and skew over both
       instances (``make pair-clock-targets``)
     - 27.0 ps; 247.5 ps, 37.9 ps
     - 0.172 ns; 1.766 ns, 0.239 ns
   * - Row's own static drop, worse rail (limit 0.5%)
     - 0.181% (sign-off); 0.404% at the worst crossing and 0.164% at the
       row's cells (``make pair-drop`` on the release run's currents)
     - 0.132% (sign-off); 0.014% and 0.134% (``make pair-drop``)
   * - Each instance's static drop from the crossings (limit 1.5%)
     - 0.65% (``teq_asap7_r1``)
     - 0.21% (``teq_ihp_r1``)
   * - Workload power of the row (typical corner)
     - 23.45 mW
     - 114.04 mW
   * - Mutants caught, all and control; coverage of lines and branches
     - 28 of 30, 20 of 20; 100%, 98.8%
     - 29 of 30, 20 of 20; 100%, 98.8%
   * - DRC windows on the seam reached, markers
     - 12 of 12 by ten draws, 0 (``make -j5 pair-drc-windows`` on this
       layout, 74 minutes beside the release run); the release run's own
       draw reaches 2
     - the whole die in each run

The shift mode's seam paths have 9.2 us (ASAP7) and 35.7 ns (IHP) of setup
slack at the slow corner. ``make pair-drop`` ran in the working build on the
rows' layouts, which equal the release checkout's byte for byte, with the
instance currents of the release run's ``teq_asap7_r1`` and ``teq_ihp_r1``;
its three bad inputs were rejected on the ASAP7 row.

Supply pins as windows at the crossings
---------------------------------------

The rows' static drop is shared out: each instance 1.5% per rail from the
points where the chip's straps cross its top straps, and the row's grid 0.5%
from its supply pins down to those points (specification, Static drop).
Until now the abstract stated each whole top strap as a supply pin. Sign-off
of a row draws each hardened block's current at the solver's node of each of
its supply pin shapes nearest the block's centre, so on the ASAP7 row it drew
the current 4.4 um and 13.2 um from the chip's M7 straps, counted the
instance's own M6 strap metal in the row's share, and read 0.886% (VDD) and
0.927% (VSS). That item stood in the pending list as a tool item.

The chip may join the macro only where the specification places its straps,
so the abstract now says so: each supply pin is one rectangle at each
crossing of its net, as long as the chip strap is wide along the top strap
and as wide as the top strap (0.544 by 0.288 um on ASAP7, 72 a net; 10 by
4 um on IHP, 90 for VDD and 93 for VSS), taken from the level's final DEF by
the same script that writes the drop run's feed points
(``handoff/strap_crossings.py``). The rest of each top strap lies under the
layer's obstruction, with the layer's spacing left clear around each window.
``make supply-windows`` holds each committed view's windows to its level's
feed points, one window on each crossing and none elsewhere, and rejects a
view with one window moved 0.1 um along its strap and one with a window
missing, on every level. The old views fail it too (a whole strap as pin).

The idea was judged first on the rows' layouts of the earlier views, with
only the macro's LEF swapped in a copy of each row's configuration
(``--only ir,grid,macros``, and ``routing`` on IHP): the ASAP7 row read
0.135% (VDD) and 0.181% (VSS) at ``u_east`` instead of 0.886% and 0.927%,
with grid and macros passing; the IHP row read the same 0.134% and 0.120% as
before. The tool item was tried once more with the earlier views first
(``--only ir``): unchanged, 0.886% and 0.927%.

Sign-off spreads each instance's current over its windows by its own rule.
The project's own check (``make pair-drop``) draws it at the crossings in
the shares that the instance level's own drop run takes at each of them,
which crowd towards the input strip, and so reads more: 0.403% (VDD) and
0.404% (VSS) at the worst crossing of the ASAP7 row. Both stay within the
row's 0.5%, and the own check stays beside sign-off.

Views renewed
-------------

``make update-views`` renewed the LEF of every macro level (``views/``,
``views/r1/``, ``views/1g2/``); the Liberty files came out unchanged. The
grade's LEF still equals ``teq_asap7``'s in footprint, pins and obstructions
(``make lef-compare``, with its bad inputs). The ASAP7 abstract has 366
obstruction rectangles on M6 where it had 55.

Rows laid out again
-------------------

Both rows read the views as a chip does, so their layouts were made again
from the floorplan on (``make pair-layout``, about three minutes each). The
row's router sees the top straps as obstruction, not as pins of other nets,
so the rows' own cells and wires moved a little: on ASAP7 one cell more (654
placed) and 18,859 um of wire for 18,862; on IHP two antenna diodes, one
delay cell and five of the larger buffers fewer, six of the smaller
buffers more, and 74,707 um of wire for 74,457. Whole sign-offs with ``--record`` in the
working build at e48101d:

.. code-block:: text

   SIGNOFF PASS teq_pair_asap7: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS teq_pair_ihp: 30 passed; not applicable: frozen, rebuilt, faults, record

The ASAP7 row's drop was 0.135% (VDD) and 0.181% (VSS), the IHP row's
0.132% and 0.118% at its clock root buffer; setup and hold slack +60.9 ps
and +48.5 ps, +0.763 ns and +0.214 ns. The own checks passed on both: the
seam check with its four bad inputs (one new: a wire whose first end is
extended 1 um past the west pin, which the check passed before it took each
end's own extension), the clock targets, the port tables and the own drop
check (ASAP7 0.403% / 0.404% at the crossings and 0.114% / 0.164% at the
row's cells, IHP 0.014% and 0.134% / 0.123%, both on release 1.4's currents
of the revision-1 level). The pending list is now empty.

Packages
--------

``make deliver`` ran in the release checkout for the five macro levels
(``KIT=asap7``, ``ihp``, each with ``REV=r1``, and ``asap7_1g2``; 10:12 to
11:54 UTC, beside the release run after each level's turn). Each package was
gathered with its manifest and the views of release 1.5; the standalone
constraints agree with the committed ones within 0.0000% of the period on
``teq_asap7`` and both IHP levels and within 0.0001% on revision 1 of ASAP7
and the grade, in both modes at every corner, each level with its three bad
inputs rejected.

CI
--

``.ci/run`` on a clean clone with an empty home folder passed at 1ef48b3 in
905 s of its 20 minutes on an otherwise idle machine, and at ff32847 in
1,365 s beside the release run (load up to 52). It runs the function checks
of ``teq_asap7``, ``teq_ihp``, the grade and both rows side by side, then
synthesis, placement and the early sign-off of both kits, the grade and both
rows. The supply-window check is not in CI; it runs in ``make signoff``.

Known weaknesses
----------------

* Sign-off spreads each instance's current over its supply windows by its
  own rule, so its 0.181% on the ASAP7 row is lower than the own check's
  0.404% with each level's own shares at its crossings; the own check is the
  figure to plan a chip's grid by, and it runs by hand (``make pair-drop``),
  not in ``make signoff``.
* A chip whose straps do not lie where the specification places them finds
  no supply pin; that is the intent, but a chip flow that only reads the LEF
  learns the strap plan from the windows alone.
* The kit's stricter antenna deck marks three gates of ``u_east`` beside the
  seam (ratios 328.9, 263.8 and 200.1 on Metal4 against 200) on the
  instances' own metal of the seam nets, and the IHP row's router lists the
  five seam nets; sign-off's antenna check passes.
* The seam's DRC windows are reached only by the ten chosen draws, whose
  seeds were chosen on an earlier layout of the row.
* The views have no arc of ``scan_en``, and the row's mutants that its bench
  cannot reach at the ports stay listed (README, Status).
