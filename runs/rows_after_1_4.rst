Rows after release 1.4
======================

Release 1.4 (111abb3) signed off the five macro levels with the release
bars, and neither row: both failed on the seam nets' parasitics, a tool item
of the pending list, and the ASAP7 row also on its static drop, the other
tool item (runs record Release 1.4). This record holds the work on the rows
after the release: the seam nets stated as wires on their pins, the views'
gate areas stated for every layer, the row's own drop check on IHP, and the
whole sign-offs that followed. Each figure names its run.

Seam nets stated as wires on their pins
---------------------------------------

The 21 seam nets join ``u_west``'s ``ref_out_*`` to ``u_east``'s
``ref_in_*`` at pins that touch. With no wire in the row's database,
extraction gave them no parasitics, and sign-off's parasitics check counted
them as unrouted (21 of 1,034 loaded nets on ASAP7, 21 of 815 on IHP). The
check was run again on both rows before any change (``signoff run --only
parasitics``, signoff 1.6d) and failed as before.

The row's finish stage now states each seam net as one wire that lies
wholly on its two pins' own shapes, at their width on their layer, from the
west pin's outer end to the east pin's: on ASAP7 0.168 by 0.024 um of M4, on
IHP 1.44 by 0.20 um of Metal3 (specification, Row of two abutted instances).
The stage stops with an error unless each seam net has its two pins alone,
as two abutting shapes of the layer's width. The wire adds no metal, since
the GDS draws it over the pins, and no cell or wire lies between the pins.
Extraction then annotates the net; on IHP each seam net carries 0.12 fF and
0.63 ohm, the pins' own metal, in a trial extraction of the rebuilt
database.

``make pair-seam`` (``handoff/seam_check.py``) held the seam nets to having
no wire at all. It now reads each seam net's wire from the DEF, with the
layers' widths from the technology LEF, and fails any metal of the row
beyond the two pins' shapes, a via, or wiring it cannot read. Its bad inputs
are the east instance moved by one site, a wire of the row's own on one seam
net (now on the pins' own layer), and, new, the wire on one seam net's pins
run 1 um past the east pin. On both rows it passed with 21 seam nets, each
with a wire on its pins alone, and rejected all three.

With the wires, ``signoff run --only parasitics,routing,lvs`` passed on the
ASAP7 row and ``--only parasitics,routing,antenna,lvs`` on the IHP row, and
the pending row of the seam nets was removed. The flat run of the final rows
(``make flat-two KIT=... REV=r1``) now finds every driver annotated (0
partly annotated, where it allowed 21 before) and gives:

.. list-table:: Flat run of the final rows, across the seam
   :header-rows: 1

   * - Row
     - Setup, slow corner
     - Hold, fast corner
     - Worst inside the row, setup / hold
   * - ``teq_pair_asap7``
     - +465.5 ps (func)
     - +123 ps
     - +45.0 ps / +10.2 ps
   * - ``teq_pair_ihp``
     - +2.778 ns (func)
     - +0.539 ns
     - +0.489 ns / +0.074 ns

Both modes passed at both corners on both rows, and the two bad inputs (the
east instance's clock early, and late) were rejected. The release run's
rows gave +468.4 ps / +121.9 ps and +2.784 ns / +0.541 ns.

Gate areas of the views
-----------------------

The layout tool writes each input pin's gate area on one named layer
(Metal3 to Metal5 on IHP). The router's antenna check counts it only from
that layer up, while sign-off counts it under the chip's wires from the
pin's own layer, so the IHP row's repair had read a run-time copy of the
LEF with the layer names taken out. The abstract writer
(``handoff/abstract_outline.py``) now states each gate area for every layer
(99 pins on IHP), and the IHP row reads the views as they are.

``make views KIT=ihp`` and ``make views KIT=ihp REV=r1`` built both IHP views
again and held each to its macro within 5% (or 5 ps where larger) in both
modes at every corner; ``make update-views`` changed only the 99 lines of each
LEF, and the Liberty files not at all. ASAP7's LEFs carry no antenna figures:
the writer run on release 1.4's three ASAP7 abstracts gives bodies equal to
the committed ``views/teq_asap7.lef``, ``views/r1/teq_asap7.lef`` and
``views/1g2/teq_asap7_1g2.lef``, so those views and levels are unchanged.

The IHP row, rebuilt from its floorplan on the new views with the seam
wires, has a final DEF (078152875974) equal byte for byte to that of a trial
that added the seam wires to the earlier database, whose repair read the
copy: the layout is the same.

The row's own drop check on IHP
-------------------------------

``make pair-drop KIT=ihp`` stopped on release 1.4's current file of
``teq_ihp_r1``, at the feed point TopMetal1 (252.8, 1057.22). The drop
solver had put that strap's node where a Metal5 via meets it, at
(252.8, 1052.34), 4.9 um along the strap, and the script sought nodes only
within twice the strap's half width. A feed point with no node there now
takes the nearest node on its strap, out to half the way to the next feed
point on its layer; a node claimed by two feed points is an error, and the
currents taken must still add up to the level's total within 0.5%.

On the release run's currents of ``teq_ihp_r1`` (47.178 mA a rail read at
the feed points) it passes: 0.014% at the worst crossing on both rails, and
0.135% (VDD) and 0.124% (VSS) at the row's own cells, beside sign-off's
0.134% and 0.120%. On ASAP7 its figures (0.403% / 0.404% and 0.113% /
0.163%) and the rejection of its three bad inputs are unchanged.

Whole sign-offs in the working build
------------------------------------

``make signoff-ihp-r1``, ``signoff-pair-ihp``, ``signoff-ihp`` and
``signoff-pair-asap7``, each with ``SIGNOFF_FLAGS=--record``, one at a time
at 5154723 (02:30 to 04:02 UTC). The working build's IHP layouts were built
again from synthesis, since their stage records predated the stage reports'
last change; their final DEF and netlist equal release 1.4's byte for byte.

.. code-block:: text

   SIGNOFF PASS teq_ihp_r1: 31 passed; not applicable: macros, levels, record
   SIGNOFF PASS teq_pair_ihp: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS teq_ihp: 30 passed; not applicable: frozen, macros, levels, record
   SIGNOFF OPEN teq_pair_asap7 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every own check after each passed, the rows' seam check, clock targets and
port tables with their bad inputs included. The runs table of figures moved
only in the rows' wire length (+26.1 um on IHP, +3.1 um on ASAP7, the seam
wires). Then ``signoff run signoff/teq_pair_ihp.toml --release`` in the same
build (04:02 to 04:09):

.. code-block:: text

   SIGNOFF PASS teq_pair_ihp: 31 passed; not applicable: frozen, rebuilt, faults

The IHP row thus meets the release bars on its final layout in the working
build.

Clean-checkout run of the IHP levels
------------------------------------

``make signoff-ihp signoff-ihp-r1 signoff-pair-ihp SIGNOFF_FLAGS=--release``
ran in a clean checkout of fa89f8e with an empty build folder, one level at
a time, each followed by the project's own checks (04:10 to 05:36 UTC, 86
minutes, beside CI and other runs):

.. code-block:: text

   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels
   SIGNOFF PASS teq_pair_ihp: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed: the views of both modes at every corner with their
bad inputs, the four-state reset check, the scan flush, the flat run of the
routed row in both modes at both corners, the clock targets, the crossings
files, the equivalence of revision 1's final netlist with the patched RTL,
and the row's seam check, clock targets and port tables with their bad
inputs. The record check passed on all three, so the runs table's figures
stand. The final DEF and netlist of ``teq_ihp`` and ``teq_ihp_r1`` equal
release 1.4's byte for byte, and the row's equal the working build's
(078152875974, 46c4040237ca). The IHP levels and row are so signed off with
the release bars from the committed files. The ASAP7 row, open on its tool
item, was not run, so this is no release of the issue's seven levels.

.. list-table:: Rows' figures in these runs
   :header-rows: 1

   * - Figure
     - ``teq_pair_asap7``
     - ``teq_pair_ihp``
   * - Worst setup and hold slack, both modes, every corner
     - +61.0 ps, +48.5 ps
     - +0.762 ns, +0.214 ns
   * - Static drop, worse rail (row's limit 0.5%)
     - sign-off 0.927% (tool item); ``make pair-drop`` 0.404% at the
       crossings, 0.163% at the row's cells
     - 0.134% (sign-off)
   * - Parasitics: loaded nets without
     - 0 of 1,034
     - 0 of 815
   * - Clock: row tree, insertion and skew over both instances, slow corner
     - 27.0 ps, 247.5 ps, 37.9 ps
     - 0.172 ns, 1.766 ns, 0.239 ns
   * - Workload power
     - 23.45 mW
     - 114.03 mW

The ASAP7 row's drop
--------------------

The drop run of sign-off draws each instance's current at the node of each
of its M6 straps nearest its centre: on 15 straps a rail, at x = 38.232 um
in ``u_west`` and 108.648 um in ``u_east``, 12.95 mA of the 16.5 mA a rail,
as read from ``ir/VDD.current.csv`` of the whole sign-off. Those nodes lie
4.4 um and 13.2 um from the chip's M7 straps on either side, so the
instance's own strap metal between them and the crossings, which the
instance level counts within its 1.5%, is counted again in the row's 0.5%.
The item stays a tool item of the pending list, with ``make pair-drop``
standing in. The pending text, which said that the whole current was drawn
at one point, now says where sign-off draws it.

Router report of the ASAP7 row
------------------------------

The first ASAP7 row left two router markers at vias onto notch pins. The
final layout's router report (``route_drc.rpt``) is empty, and the router's
last pass reported 0 violations.

Packages of release 1.4
-----------------------

``make deliver`` ran in the checkout of the release run (111abb3) for the
five macro levels (02:32 to 04:12 UTC, beside other runs): each package was
gathered with its manifest, and the standalone constraints agree with the
committed ones within 0.0000%, 0.0001% and 0.0001% of the period
(``teq_asap7``, revision 1, grade) and 0.0000% on both IHP levels, in both
modes at every corner, each with its six bad inputs rejected. The IHP
packages hold release 1.4's LEF, whose gate areas name one layer; the views
on main state them for every layer.

Stricter antenna deck on the IHP row
------------------------------------

The kit's antenna deck in its stricter copy (``signoff help closing``) ran
on the final IHP row's GDS, with the seam wires and the views' gate areas
(21 minutes). It marks the same three gates of ``u_east`` beside the seam
as on the row's first layouts, and nothing else: cumulative Metal4 ratios of
328.9, 263.8 and 200.1 against 200 (where the copy lets 220 stand), carried
to the higher layers' rules. The metal is the instances' own, since the
seam wires lie on the pins.

DRC at the seam of the ASAP7 row
--------------------------------

``make -j5 pair-drc-windows`` drew sign-off's DRC of the ASAP7 row again on
the layout with the seam wires (05:40 to 06:49 UTC, 4,102 s, five draws side
by side on an otherwise quiet machine, about 1,700 to 2,200 s a draw). The
ten draws reached all 12 seam windows with no marker judged, each the same
windows as on the layout before; the default draw, the one a release run
makes, reaches 2 of them (runs record DRC windows of teq_pair_asap7,
regenerated by the run).

Not done
--------

* The ASAP7 macro levels were not signed off again, since their views did
  not change.
* No clean-checkout run of the ASAP7 row was made: it cannot pass the
  release bars while its drop stays a tool item, and its whole working-build
  sign-off at 5154723 stands for it.

CI
--

``.ci/run`` on a clean clone of ad401b0 with an empty home folder passed in
1,194 s of its 20 minutes, while a clean-checkout sign-off of the IHP levels
shared the machine (load up to 30 on 15 cores). On a clean clone of
55d3864, whose later changes are records and documents, it passed in 849 s
on an idle machine. Of the changes since release 1.4, CI
runs none of the row's finish stage, the seam and drop checks and the views'
writer; its placement of the IHP row reads the new settings and views.
