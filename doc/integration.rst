Integration notes
=================

Arriswise-TEQ is delivered as one flat macro for each kit, ``teq`` on ASAP7 and
on IHP SG13G2. The chip places one instance for each port, side by side in
rows, with the reference bus passing from each instance's east edge to the
next one's west edge. The ports and the register map are given in the
Arriswise-TEQ interface document. Figures in these notes are those of the
sign-off of commit bba73e3, with the eco stage (runs record Release 1.0),
unless a section names another run.

Views
-----

The checked views of both kits are committed in ``views/``: the LEF abstract,
which declares the L outline, and Liberty at every corner (ASAP7 SS, TT, FF;
IHP slow, typical, fast). Sign-off holds them to a fresh build of the routed
layout, and ``make update-views KIT=...`` renews them.

The abstract obstructs every routing layer that the macro uses over the
whole L, less a clearance around each pin, so the chip routes nothing over
the instance (specification, Abstract). The notch is free on every layer.
Each supply pin is stated as its windows where the chip's straps cross the
top straps (see Power).
On IHP each input pin states its gate area for every layer, so a chip's
antenna check counts it under the chip's wires on every layer into the pin,
as sign-off does; the rows read the views as they are. Each input pin also
has an antenna diode on the macro's side (specification, Antennas at the
pins), whose diffusion area the pin states with the layer that joins it, so
the macro's gates need no diode of the chip; the chip's own gates that an
instance drives still do.

Each Liberty file holds both modes of the macro, ``func`` and ``shift``. The
model of each mode was written in a session of its own with one corner
loaded, from that mode's constraints less the driving cells. Arcs that are
alike in both modes are written once, and the others belong to the mode
values ``func`` and ``shift`` of the mode group ``test_mode``, which hold
when ``scan_mode`` is 0 and 1. A timer that sets ``scan_mode`` by case
analysis sees the arcs of that mode, and one that leaves it free sees both.
The modes differ in the arcs of ``rst_n``, which in shift bypasses the reset
synchronizer and has setup and hold arcs to ``clk`` at the compute
flip-flops. Every other arc, those of the scan ports included, agrees within
0.5 ps between the two models and is written once. ``scan_en`` and
``scan_mode`` have no arcs, since each mode holds them constant.

The port arcs and clock insertion delay of each view agree with the macro's
own timing within 5% in each mode over the whole range of its tables, or,
for an arc other than the insertion delay, within a tenth of the hold
uncertainty (1 ps on ASAP7, 5 ps on IHP) where that is larger (``make
views``); such arcs lie near zero, and the port hold margins cover the
difference. The macro is timed with the mode's constraints, and the view with
the mode's clocks and values of ``scan_mode`` and ``scan_en``. In ``func``
the arcs of ``rst_n`` are left out, because the macro bounds ``rst_n`` by a
maximum delay that ignores clock latency, which no Liberty arc states.

.. list-table:: Index range of the Liberty tables
   :header-rows: 1

   * - Index
     - ASAP7
     - IHP SG13G2
   * - slew at an input or clock pin
     - 0 to the pin's maximum transition (310 to 320 ps)
     - 0 to the pin's maximum transition (2.49 to 2.51 ns)
   * - load at an output pin, its own capacitance included
     - the pin's capacitance (0.14 to 6.1 fF) to its maximum capacitance of
       92.16 fF
     - the pin's capacitance (0.002 to 0.074 pF) to its maximum capacitance
       of 0.3 pF

The check times the macro and each view with ideal edges at the SDC's port
load, and at a grid of 16 conditions read from the view's own tables. Every
clock's slew is set at 0, 10, 50 or 100% of its index range, and the slew of
every data input and the load of every output at one of the same four shares.
Input arcs are thereby held at every pair of clock and data slew on the grid,
and output arcs at every pair of clock slew and load. A chip that keeps each
pin within its maximum transition and capacitance stays inside the tables.

The LEF states the L as a polygon on the ``OVERLAP`` layer, the last of its
obstructions. The IHP technology LEF defines that layer, so OpenROAD reads
the view over it without a warning and keeps the L as two boxes, and its
detailed placer leaves a cell of the chip in the notch. The ASAP7
technology LEF does not define it, so OpenROAD warns (ODB-0176), drops the
polygon and sees the macro as its bounding box, and its placer reports a
cell in the notch as an overlap with the instance. An ASAP7 chip flow that
places cells in the notch defines the layer in its own copy of the
technology LEF (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), or places the
converter interface there as fixed cells.

Package
-------

``make deliver KIT=asap7`` (or ``ihp``) routes the layout of the checkout if
it is not built yet and gathers the package of that kit in
``build/KIT/deliver``. The package of a release is the one written at the
release commit, which the first line of its manifest names. Release 1.2
(runs record Release 1.2) replaces the layouts of releases 1.0 and 1.1, whose
packages are rebuilt from their own commits, 2566b9b and 6f151e4. CORNER
stands for
SS, TT and FF on ASAP7 and for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` on IHP.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``teq_KIT.gds``
     - layout of the macro with the standard cells merged in
     - ``make finish``
   * - ``teq_KIT.lef``
     - abstract with pins, obstructions and the L outline (see Views)
     - ``make handoff``, stamped by ``make handoff-views``
   * - ``teq_KIT_CORNER.lib``
     - timing model of each corner with the arcs of both modes, held to the
       macro in each mode by ``make views``
     - ``make handoff``, stamped by ``make handoff-views``
   * - ``teq_KIT.v``
     - netlist without supply pins, fill and tap cells included
     - ``make finish``
   * - ``teq_KIT_pg.v``
     - netlist with the supply pins ``VDD`` and ``VSS``, without fill and
       decap cells
     - ``make finish``
   * - ``teq_CORNER.spef``
     - parasitics of each corner, extracted by OpenROAD
     - ``make handoff``
   * - ``teq_KIT_MODE_CORNER.sdc``
     - standalone constraints of each mode (``func``, ``shift``) at each corner
     - ``make standalone-sdc``, checked by ``make standalone-sdc-check``
   * - ``manifest.tsv``
     - size and SHA-256 of every other file, and the commit
     - ``make deliver``

Release 1.2 package
~~~~~~~~~~~~~~~~~~~

Release 1.2 routes both revisions again from the same RTL, constraints and
floorplan, with less hold repair inside the macro (specification, Hold
margins). For the chip it differs from release 1.1 as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - ``teq_KIT.gds``, netlists, ``teq_CORNER.spef``
     - placed and routed again; cell area 3,938 against 4,113 um2 on ASAP7
       and 647,730 against 649,735 um2 on IHP (sign-off's count)
   * - ``teq_KIT.lef``
     - the same size, L outline, pin shapes, layers and order; the pins'
       antenna figures and the obstructions follow the new wires
   * - ``teq_KIT_CORNER.lib``
     - written again and held to the new layout at every corner; committed
       in ``views/`` and ``views/r1/``
   * - power in the workload, typical corner
     - 11.56 against 11.99 mW on ASAP7, 56.60 against 57.28 mW on IHP
   * - scan
     - the same flip-flops in each chain and the same chain lengths; the
       order inside each chain changed, so test patterns must be generated
       from the delivered netlist of this release
   * - hold at the ports
     - the input margin at the fast corner stays above the eco stage's 20 ps
       and 0.1 ns (22 ps as in release 1.1 on ASAP7, 0.108 against 0.112 ns
       on IHP), and the others changed with the new layout (Hold margin at
       the ports; release 1.1 had 69 / 40 / 22 ps and 117 / 75 / 51 ps on
       ASAP7, 0.339 / 0.202 / 0.112 ns and 0.472 / 0.271 / 0.159 ns on IHP)

Revision 1 package
~~~~~~~~~~~~~~~~~~

``make deliver KIT=asap7 REV=r1`` (or ``ihp``) gathers the package of
revision 1 in ``build/KIT/r1/deliver``, with the same file names as the
package of release 1.0, and its manifest's first line names that target and
the commit. Revision 1 is an ECO on the routed layout of release 1.0
(specification, Revisions), so the target builds that layout first when it
is missing. Release 1.1 is the commit that the runs record Release 1.1
names. The two packages differ as follows.

.. list-table::
   :header-rows: 1

   * - File
     - Revision 1 against release 1.0
   * - ``teq_KIT.gds``, ``teq_KIT.v``, ``teq_KIT_pg.v``
     - 17 new cells on ASAP7 and 16 on IHP, those of the specification's ECO
       plan of revision 1; every cell of release 1.0 keeps its master and
       place, and only the nets whose pins changed are routed again (42 on
       each kit in sign-off's count on the layout of release 1.2, 41 and 49
       in release 1.1)
   * - ``teq_KIT.lef``
     - the same size, L outline, pins, pin layers, pin order and
       obstructions (specification, Abstract); on IHP the pins' antenna
       figures follow the wires that were routed again
   * - ``teq_KIT_CORNER.lib``
     - written again from the revision's routed layout at every corner and
       held to it by ``make views REV=r1``; the committed copies are in
       ``views/r1/``
   * - ``teq_CORNER.spef``
     - extracted again, with the new and rerouted nets
   * - ``teq_KIT_MODE_CORNER.sdc``
     - written again from the same committed constraints; the port budgets
       and exceptions are those of release 1.0
   * - register map
     - CTRL[1] is ``HOLD_TARGET`` and ID reads 0x7E01_01\ *TT* (interface
       document, Register map); in release 1.0 CTRL[1] reads 0 and ID[15:8]
       is 0x00
   * - scan
     - the flip-flop ``hold_target`` stands just ahead of ``train`` in its
       chain, chain 4 on ASAP7 (481 flip-flops) and chain 3 on IHP (480), so
       a pattern of that chain needs one more shift cycle

Speed grade 1.2 GHz package
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make deliver KIT=asap7_1g2`` gathers the package of the speed grade
``teq_asap7_1g2`` (specification, Speed grade 1.2 GHz) in
``build/asap7_1g2/deliver``, with the grade's name in place of the kit's in
every file name (``teq_asap7_1g2.gds``, ``teq_asap7_1g2_SS.lib`` and so on).
The macro inside is still ``teq``, with the function of revision 1. The
committed views are in ``views/1g2/``. The figures
below are those of the grade's sign-off in the release run of release 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - ``teq_asap7_1g2`` against ``teq_asap7`` (revision 1, release 1.2)
   * - GDS and netlists
     - placed and routed anew from the RTL of revision 1; cell area
       3,953 um2 in sign-off's count, and 12.9% of the cells SLVT
   * - LEF
     - the same size, L outline, pin names, pin layers and pin shapes, and
       since the views of both modes (runs record Hand-off views held to the
       macro's timing) the same obstructions (``make lef-compare``)
   * - Liberty
     - written from the grade's layout at SS, TT and FF, with the compute
       ports' arcs at the new period, held to the layout within 5%, or
       1 ps where that is larger, over the tables' grid in each mode
   * - ``clk``
     - 1.2 GHz (0.8334 ns), 25 ps of setup uncertainty; insertion delay
       213 / 163 / 135 ps at SS / TT / FF against 214 / 163 / 135 ps, skew
       at the registers 18 ps
   * - port budgets
     - the same shares of the ``clk`` period, so 291.7 ps for the converter
       samples, 375.0 ps for the FFT outputs and 416.7 ps for the reference
       on each side; AHB-Lite unchanged
   * - power in the workload, typical corner
     - 13.81 mW (clock tree 2.10, registers 5.72, logic 5.99, of all
       leakage 0.04) against 11.56 mW at 1.0 GHz; static drop 0.70% of the
       supply from the chip's strap crossings against 0.65%, within the
       instance's 1.5% (Power; runs record Static drop at the chip's strap
       crossings)
   * - scan
     - the same eight chains and ports, with lengths 480, 480, 479, 480,
       479, 480, 480 and 80 and an order of their own, so test patterns are
       generated from the grade's netlist

To use the grade, the chip sends ``clk`` at 1.2 GHz to the instances,
reads the grade's LEF, Liberty and netlists in place of ``teq_asap7``'s,
times the converter and FFT paths against the budgets above, and budgets
13.81 mW for each instance. The outline, pins, supply straps, fabric clock
and scan clock are those of ``teq_asap7``, so the
floorplan and the row of abutted instances are unchanged. Two abutted
instances of the grade meet setup and hold across the seam at 1.2 GHz
(``make flat-two KIT=asap7_1g2``: +338 ps setup and +274 ps hold at SS,
+581 ps and +120 ps at FF).

The constraints in ``constraints/`` count every port budget from the clock
tree's mean arrival at the registers, which they ask the timer for through a
procedure of the sign-off installation. The standalone files state the same
budgets as plain numbers from the clock's edge at its port, so that any timer
that reads SDC can use them. The mean arrival differs between corners
(``clk`` arrives at 214 ps at SS and at 135 ps at FF on ASAP7), so each corner
has a file of its own, and a file holds only at its corner. Each file gives
the clocks, uncertainty, derates, case analysis, driving cell, load, every
input and output delay, and the clock-domain exceptions, each with its
reason. Its units are set by ``set_units``. The exceptions name cells and pins
of the delivered netlist by their flat names (``u_ahb.link_req*``), which the
chip's constraints prefix with the instance's name when the chip times the
macro's netlist within its own.

In a fresh OpenROAD session with only the netlist, one corner's Liberty and
that corner's parasitics, every standalone file reads without a warning and
gives the worst setup and hold slacks of the committed constraints within 2%
of the clock period, at every corner in both modes. The run on the routed
layout after the eco stage found every difference below 0.001% of the period
(runs record Standalone constraints for the hand-off), and so did ``make
deliver`` of both kits at release 1.2 (runs record Release 1.2). The timing is
on-chip-variation analysis with recovery, removal and clock-gating checks
enabled, as sign-off sets it.

With every earliest port delay at 0 from the mean clock arrival, ``make
deliver`` at release 1.2 gives these hold margins at the ports in functional mode. An input may
change up to its margin before the instance's mean clock arrival, and an
output keeps its value for its margin after it.

.. list-table:: Hold margin at the ports, functional mode
   :header-rows: 1

   * - Kit
     - From an input, slow / typical / fast
     - To an output, slow / typical / fast
   * - ASAP7
     - 59 / 35 / 22 ps
     - 116 / 74 / 50 ps
   * - IHP SG13G2
     - 0.335 / 0.200 / 0.108 ns
     - 0.454 / 0.256 / 0.150 ns
   * - ASAP7 speed grade 1.2 GHz
     - 60 / 36 / 22 ps
     - 111 / 73 / 49 ps

The grade's figures come from ``make deliver KIT=asap7_1g2``, whose
standalone constraints gave the committed ones' slacks within 0.0001% of the
period at every mode and corner.

Placement in a row
------------------

Instances abut east to west with no channel. ``ref_out_*`` leaves the east
edge at the same offsets and on the same layer as ``ref_in_*`` enters the
west edge, so the reference joins pin to pin. A chip whose extraction skips
nets without wires should state each such net as a wire on the two pins' own
shapes, as the rows do, so that the net is annotated with the pins' metal.
The chip's converter interface sits in the notch, whose top and right edges
carry only ``rx_*``. Everything else is on the north edge.

Each instance adds one cycle to the reference. The chip presents the
converter samples and ``rx_valid`` of the k-th instance of a row (counted from
0) exactly k cycles after those of the first instance, with one valid pattern
for the row, and advances the reference at the first instance only in that
pattern's valid cycles. A row of 16 ports therefore needs up to 15 cycles of
25-bit delay on the converter paths. Every delayed copy must meet the budget
of its own instance, counted from that instance's mean clock arrival: at the
latest 35% of the ``clk`` period after it, and at the earliest the input hold
margin given under Package before it.

The flat timing run of two abutted instances (``make flat-two``) times the
routed row of revision 1 (``REV=r1``) from its own netlist and parasitics,
with each instance's routed netlist and parasitics, at the slow and fast
corners in both modes and under the row's constraints. The worst path across
the seam has +465.5 ps of setup slack at SS and +123 ps of hold slack at FF
on ASAP7 (runs record Release 1.5, on the row of the release), and
+2.854 ns and +0.580 ns on IHP (runs record Antenna diodes at the pins, on
the row with the input diodes). Inside the row, the worst hold slack at the
fast corner is +10.2 ps on ASAP7 and +0.074 ns on IHP, as in one instance.
Levels that no row holds are timed as two instances joined by a generated
wrapper.

The levels ``teq_pair_asap7`` and ``teq_pair_ihp`` build such a row of two
instances of revision 1 from these views (specification, Row of two abutted
instances). Their ports keep each instance's budget, counted from the
instance's clock pin plus the instance's own arrival at its registers, and
one clock buffer midway between the two clock pins gives both instances the
same arrival (27.0 ps on ASAP7 and 0.172 ns on IHP at the slow corner, runs
record Row of two instances, first layouts). A chip that buffers its clock
the same way keeps the skew over both instances at the instance's own.

Clocks
------

``clk`` and ``hclk`` enter at the north edge and are asynchronous to each
other. The interface's Bus timing section gives the frequencies and ratios
at which either may run and when either may stop. The chip balances every
instance to one insertion delay. The figures below are those of the routed
macro, at the clock pin, as sign-off measured them on the layout of release
1.2 (runs record Release 1.2).

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7 SS / TT / FF
     - IHP slow / typical / fast
     - Limit
   * - ``clk`` insertion delay
     - 214 / 163 / 135 ps
     - 1.59 / 1.01 / 0.68 ns
     - 350 ps / 2.7 ns
   * - ``hclk`` insertion delay
     - 63 / 47 / 38 ps
     - 0.49 / 0.31 / 0.20 ns
     -
   * - skew at the registers
     - 25 ps
     - 0.22 ns
     - 80 ps / 0.5 ns

Port budgets count from the mean clock arrival at the registers. Converter
samples get 35% of the ``clk`` period as input delay, the FFT outputs 45% as
output delay, the reference 50% on each side, and AHB-Lite 55% of the
``hclk`` period on each side.

Resets
------

``rst_n`` may be asserted and released at any time and is synchronized inside.
``hresetn`` must be asserted and released synchronously to ``hclk``, as
AHB-Lite provides it. Each must stay low for at least 8 cycles of the slower
of ``clk`` and ``hclk``, with both clocks running.

Power
-----

The supply pins are windows on the top straps (M6 on ASAP7, TopMetal1 on IHP),
one at each place where the specification's chip straps cross a top strap of
the pin's net; the rest of the top straps lies under the obstruction
(specification, Abstract). The chip's straps must cross them at the layer,
width, pitch and offsets that the specification fixes for every chip
(specification, The chip's straps), and be joined to them at every window. A
chip whose straps lie elsewhere finds no supply pin under them. The chip's 2%
of static drop per rail is shared out between the levels (specification,
Static drop). Each instance takes 1.5% from those crossings, and sign-off
feeds its supply there alone. The chip's grid must keep its own drop from the
chip's supply pins down to the crossings of every instance within 0.5%, at the
power below for each instance.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ASAP7
     - IHP SG13G2
   * - power in the sustained workload (typical corner)
     - 11.6 mW
     - 56.6 mW
   * - static drop from the crossings, worse rail
     - 0.65% (VSS)
     - 0.21% (VDD)
   * - top strap pitch
     - 5.4 um
     - 72.96 um

The drops are those of revision 1 and of revision 0, which share their
straps, as sign-off measured them on the layouts of release 1.3 (runs record
Static drop at the chip's strap crossings). The speed grade's figures are
given under Speed grade 1.2 GHz package.

The rows of two instances show what a chip's grid needs for its 0.5%. On
ASAP7, M8 pin straps in VDD and VSS pairs every 21.84 um over the chip's M7
straps, with one pair over each ring of cells beside the instances, kept the
drop down to the worst crossing at 0.404% and to the row's own cells at
0.164%, by the project's own solve of the row's grid with each instance's
current drawn at its crossings in its own level's shares (``make
pair-drop``); sign-off, which draws each instance's current at its supply
windows by its own rule, read 0.181%. On IHP the chip's TopMetal2 straps run
along the rows of cells beside the instances, so those rows need straps of
their own across them: with TopMetal1 straps every 36.48 um joining the
ring's rails to a TopMetal2 side, sign-off read 0.132% and the project's own
solve 0.014% at the crossings and 0.134% at the row's cells (runs record
Release 1.5).
Without them the rails were fed only from the row's far ends and dropped
2.07% (runs records Static drop at the chip's strap crossings and Row of two
instances, first layouts).

Fill and density
----------------

The macro carries standard-cell fill in its rows but no metal or front-end
density fill, and no TopMetal2. The chip's fill must cover the macro's free
area, so that the kit's density rules are met over the outline as everywhere
else. On IHP the unfilled macro is below the global minimum density of Activ
and Metal1 (35%, rules AFil.g and M1.j), of Metal2 to Metal5 and TopMetal1,
and of TopMetal2 (25%, TM2.c), and below the 25% coverage of Metal2 to Metal5
in every 800 um window (M2Fil.h on Metal2), as the runs record Density rules
on the IHP macro gives. The chip's fill over the outline must bring every one
of these layers up to its minimum. The ASAP7 deck was not run with its density
rules, so on ASAP7 the macro's density is unchecked and the chip's own rules
apply to its area. Fill inside the outline adds coupling capacitance that the
delivered parasitics do not contain, so the chip's timing must allow for it.

Test
----

The design has full scan with eight chains, seven on ``clk`` and one
(chain 7) on ``hclk``. In shift, ``scan_en`` and ``scan_mode`` are 1 and both
clocks run at the shift rate (100 MHz on ASAP7, 25 MHz on IHP). ``scan_mode``
is a static test mode. It bypasses the compute reset synchronizer, so
``rst_n`` then acts on the compute flip-flops directly. ASAP7's scan
flip-flop has only an inverted output, so each ASAP7 chain inverts at every
flip-flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - 479 or 480 each
   * - 7
     - ``hclk``
     - 80

In revision 1 the chain that holds ``train`` is one flip-flop longer:
chain 4 on ASAP7 has 481 and chain 3 on IHP has 480 (Revision 1 package).
