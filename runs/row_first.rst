Row of two instances, first layouts
===================================

The rows ``teq_pair_asap7`` and ``teq_pair_ihp`` were laid out for the first
time from the committed views of revision 1 (release 1.3) with ``make
pair-layout KIT=asap7`` and ``KIT=ihp`` (flow/row, specification, Row of two
abutted instances). Each row holds the two instances, one buffer at each of
its 360 ports, one clock buffer for each clock, the taps on ASAP7 and the
fill. Sign-off ran on them in parts (``signoff run
signoff/teq_pair_KIT.toml --only ...``), with every layout, timing and deck
check and the levels check, but without the function checks, power and
static drop, whose bench was not yet in the repository.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - die
     - 146.88 x 116.64 um
     - 1827.84 x 1391.04 um
   * - router markers after detailed routing
     - 2 (vias onto two notch pins)
     - 0
   * - worst setup slack of the flow, slow corner
     - +63.4 ps
     - +0.781 ns
   * - row tree on ``clk``, slow / typical / fast
     - 27.0 / 20.3 / 16.3 ps
     - 0.172 / 0.110 / 0.074 ns
   * - insertion to the registers of both instances, slow
     - 247.5 ps (limit 350)
     - 1.766 ns (limit 2.7)
   * - skew over both instances, slow
     - 37.9 ps (limit 80)
     - 0.239 ns (limit 0.5)

The clock figures come from ``make pair-clock-targets``, which adds the
row's own arrival at each instance's clock pin, extracted in a session a
corner, to the instance's register latency. The one buffer of each clock
stands midway between the two clock pins, and its two branches arrive
within 0.01 ps of each other at every corner.

.. figure:: ../doc/images/teq_pair_asap7.png
   :width: 100%

   The ASAP7 row (``make pair-picture KIT=asap7``, M1 to M6 shown): both
   instances abutted at the seam, the ring with its port buffers, and the
   notches open to the south.

.. figure:: ../doc/images/teq_pair_ihp.png
   :width: 100%

   The IHP row (``make pair-picture KIT=ihp``).

Sign-off in parts
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - ASAP7
     - IHP SG13G2
   * - placement, macros, grid
     - pass
     - pass
   * - routing
     - pass
     - pass
   * - antenna
     - no rules in the kit
     - fail, 7 notch nets (pending)
   * - drc
     - pass after the V6 cut pitch (see below)
     - pass
   * - lvs
     - pass
     - pass
   * - corners, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - pass
   * - parasitics
     - open (tool row)
     - open (tool row)
   * - levels
     - pass
     - pass

The worst slacks in sign-off were +99.6 ps setup (``scan_west_in[0]`` into
``u_west``) and +120.2 ps hold at the slow corner on ASAP7, and +0.986 ns
setup and +0.650 ns hold at the slow corner on IHP, all in function mode.

Findings
--------

*Port budgets.* A first run without port bounds in the configuration failed
the sdc check on every port (no bound gives ``input_ns``). The bounds are now
generated from the instances' arrival table (``make pair-port-bounds``), each
holding at every corner, and the check passes on both rows.

*Seam nets.* The 21 nets from ``u_west``'s ``ref_out_*`` to ``u_east``'s
``ref_in_*`` have no wire, since the pins touch, and sign-off's parasitics
check counts them as unrouted (21 of 875 loaded nets on ASAP7, 21 of 822 on
IHP). The row requires exactly this, so the item is a tool row in the
pending list, and ``make pair-seam`` stands in: each seam net has the two
pins alone, no wire, and touching shapes. It rejects a row with the east
instance one site away and a seam net with a wire.

*Port buffers.* The first IHP run placed the buffers by global placement,
which spread them along the thin ring up to a millimetre from their ports,
and its notch ports went to the north edge because the notch's top-edge pins
reach above the notch. Buffers now stand beside their ports, and notch pins
are found by their lower edge.

*V6 spacing.* Sign-off's ASAP7 DRC found 644 V6 spacing markers at the via
stacks from the north ring's rails to the M7 straps. The stacks now keep a
cut pitch of 0.078 um, and the DRC of the layout rebuilt with it passed on
the 36 windows that sign-off drew (of the die's 180). No draw aimed at the
seam was made.

*IHP antennas.* The wires from the south ports into the notch pins run up to
280 um, and seven of them break the cumulative ratio at the instances' notch
pins (280 against 200 on Metal2). The notch holds no rows, so the diodes of
the router's repair stand in the ring. The flow's own check, after three
rounds of repair, finds three seam nets instead, whose ratio comes from the
two instances' pin areas alone. Both are open: rows in the notches, outside
the L outline, would let buffers and diodes stand beside the pins.

*Shift mode.* The released views carry no arc at ``rst_n``, so the flow's
check lists the instances' ``rst_n`` pins as unconstrained and lets only
those two pass. Sign-off's constrained check passes in both modes.

Power and static drop
---------------------

Once the rows' bench was in the repository, ``--only power,ir`` ran on both
rows. Power passed (23.42 mW on ASAP7 at TT, 23.12 mW of it the two
instances' own). The row's own drop missed its 0.5% on both:

* ASAP7, 0.906% (VDD) and 0.910% (VSS) at one point of ``u_west``. The run
  draws each instance's whole current from one point at its centre on its
  M6 strap, so the drop of that strap's metal near the point, which the
  instance level counts from the crossings with its cells' own currents,
  lands in the row's share. A tool row in the pending list.
* IHP, 2.07% (VDD) and 1.70% (VSS) at the clock root buffer in the north
  ring. The chip's TopMetal2 straps run parallel to the ring's rails and
  never cross them, so the north ring's rails are fed only at the supply
  ring's far sides. A TopMetal1 strap set across the ring's rows was tried
  and ran over the instances too, so it was left out. Both misses were
  mended later: the IHP ring's straps kept off the instances' boxes (IHP
  row's static drop and antennas, below) and the ASAP7 ring's M8 pairs and
  M5 straps (runs record Static drop at the chip's strap crossings).

Whole sign-off of both rows
---------------------------

Once the bench, the planned cell count and the entry for ``rst_n`` were in,
``signoff run signoff/teq_pair_KIT.toml --record`` ran whole on each row in
the working build at d02bc8e (no ``--release``):

::

    SIGNOFF FAIL teq_pair_asap7 (not signed off): 26 passed; failed: crossings; open: ir, parasitics
    SIGNOFF FAIL teq_pair_ihp (not signed off): 26 passed; failed: crossings; open: antenna, ir, parasitics

Both failed only on the crossings entry for ``rst_n``, whose reset scheme
looks for the synchronizer's flops, which lie inside the instances. The entry
now names it as an asynchronous input of scheme other, and ``--only
crossings`` passed on both rows with it (5 of 5 items). The open items are
the pending rows above. Among the passed checks are bench, gatesim (24
items), mutants, coverage, equiv, rtl, structure, drc, lvs, levels and the
goals: 2,000 and 332 MS/s against 1,990 and 330, latency 6 cycles and update
10 cycles. Whole-run figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - setup slack, every mode and corner
     - +76.9 ps
     - +0.773 ns
   * - hold slack, every mode and corner
     - +49.4 ps
     - +0.211 ns
   * - power at TT, both instances included
     - 23.42 mW
     - 113.96 mW
   * - cell area of the row's own cells
     - 48.9 um2
     - 4,477.9 um2

IHP static drop and antennas
----------------------------

*Static drop.* The drop map of the whole run showed the north ring falling
evenly from both ends to the clock buffers in the middle (7.1 mV within
100 um of the west end, 24.8 mV at the middle on VDD), with every other
part of the row under 1.3 mV. The supply ring's Metal5 side, 2 um wide and fed only
where its Metal4 sides meet the top chip straps, carried the north ring's
0.33 mA over 900 um each way. The ring is now on TopMetal2 and TopMetal1 in
the same 7.56 um, and TopMetal1 straps at 36.48 um cross the ring's rows and
tie every rail to the ring's TopMetal2 side. The straps are built with an
obstruction over each instance's box, so none lies over an instance or its
notch. The ring's TopMetal2 sides are kept out of the supply pins, so
sign-off still feeds the row at the chip's straps alone. Ring and die are
unchanged.

*Antennas.* The instances' LEF gives each pin's gate area on Metal3. The
router's antenna check counts it from Metal3 up, and sign-off's from the
pin's own layer, so the router saw nothing wrong with the Metal2 runs of up
to 282 um into the notch pins. The flow now reads a copy of the LEF with the
gate area on every layer, and the repair lifts those runs to Metal4 with
jumpers (74 on 78 nets in the first round). The flow's own check still
lists the five seam nets, whose ratio comes from the two instances' pin
areas alone, and sign-off finds no fault.

Rows in the notches were tried first and given up. The grid draws no rails
inside an instance's box, the legalizer put no buffer into the notch rows,
the placement check fails a buffer in the notch on its padding rule, and
sign-off's macros check counted 8,095 overlaps of the notches' fill cells
with the instances' boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (whole run at d02bc8e)
     - after (in parts, layout of 51bd86d)
   * - static drop, VDD
     - 2.065% (24.8 mV)
     - 0.134% (1.60 mV)
   * - static drop, VSS
     - 1.702% (20.4 mV)
     - 0.120% (1.44 mV)
   * - nets over the antenna ratio
     - 7 (up to 297 on Metal2)
     - 0
   * - setup / hold slack, every corner
     - +0.773 / +0.211 ns
     - +0.762 / +0.214 ns
   * - power at the typical corner
     - 113.96 mW
     - 114.03 mW

Both worst drops are still at the clock root buffer. The run in parts
(``--only power,ir,antenna,grid,routing,drc,lvs,slack,placement,macros``, then
``electrical,clocks,parasitics,corners,lock``) passed every check but
parasitics, which keeps its seam-net row. ``make pair-seam KIT=ihp`` passed.
Rebuilding the ASAP7 row gave a floorplan database equal byte for byte to
the one before, so its later stages were not redone.

The kit's antenna deck in its stricter copy (``signoff help closing``),
which counts no diode and no driver joined only from above, ran once on the
final GDS (23 minutes). It marks no gate on the row's wires or at the notch
pins. It marks three gates of ``u_east`` by its west edge, 651 to 748 um up,
where the seam nets enter: their cumulative Metal4 ratios are 328.9, 263.8
and 200.1 against 200, where this copy of the deck lets up to 220 stand.
The seam nets have no wire of the row, so this Metal4 is the instances' own.
It stays open for the instance level, as the flow's own check of the seam
nets already showed.
The function checks, the DRC windows on the seam and a whole sign-off of the
row were not run.

CI
--

``.ci/run`` on a clean clone of d92f20b with an empty home folder passed in
1,038 s of its 20 minutes, with sign-off's power and static drop runs of the
rows beside it for part of the time, so the machine was not unloaded. Its
function runs (teq_asap7, teq_ihp, the grade and both rows, side by side)
took about 12 minutes, each row's mutant run 653 and 670 s. The revision-1
levels' own function checks moved from CI to their whole sign-off, since the
rows carry revision 1's RTL in both instances. No run on an unloaded machine
was made. A second run on a clean clone of e0e6d17 (every row change of
this record in) passed in 1,015 s, with other work on the machine for part
of the time.

Not run
-------

The DRC windows on the seam and a whole sign-off of either row. The flat run of the row's own
netlist has its own record (Flat timing of the routed row). The row's own static drop (0.5%) is therefore unmeasured.
