Hand-off views held to the macro's timing
=========================================

The first views check passed, but it timed the macro in the view writer's own
session with the same parasitics, so it compared the writer with itself. The
macro is now timed in an OpenROAD session of its own on ``final.def``, as
sign-off times it, and each view is timed the same way. Against that
reference the first views had arcs outside 5% at every corner.

.. list-table:: Arcs outside 5% of the macro's own timing
   :header-rows: 1

   * - Kit
     - First views (SS / TT / FF)
     - Views after the fix
   * - ASAP7
     - 27 / 21 / 17
     - 0 / 0 / 0
   * - IHP SG13G2
     - 123 / 95 / 146
     - 0 / 0 / 0

Three causes were found. The layout tool's timer took two inputs of one gate
on the same net as switching together, which made the hold arcs of
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` 9 to 13% short on ASAP7; the
views are now written with each input timed on its own. Its extraction gave
10% more wire capacitance than sign-off's on ASAP7 and left the ASAP7 cuts
without resistance; the hand-off parasitics are now extracted by OpenROAD for
each corner, with the kit's cut resistances, and on IHP with the capacitance
scaled by 1.115 at the slow corner and 0.886 at the fast one, the spread of
the kit's rule sets. The tolerance for arcs near zero was 5% of the insertion
delay, 76 ps on IHP, more than the hold uncertainty; it is now a tenth of the
hold uncertainty (1 ps on ASAP7, 5 ps on IHP).

The worst remaining differences are 0.054 ps on ASAP7 (hold of ``hresetn``,
FF) and 0.8 ps on IHP (setup of ``ahb_wdata[20]``, slow). A new bad view with
the three hold arcs 10% short is rejected. Only zero input slew and the SDC's
port load were checked.

Driven condition
----------------

The views are now also held to the macro with a 30 ps input slew (0.25 ns on
IHP) on every input, clocks included, and four times the port load on every
output. The first run at commit 13183af timed that condition in the same
session as the first one and failed on ASAP7 at every corner. Every miss was
an output arc, up to 14 ps slower in the view than in the macro.

::

    views: FF: FAIL: output_max_driven ahb_rdata[19]: view 148.6, macro 134.6, off by +14.01 where 6.73 is allowed
    views: FF: FAIL: output_min_driven ahb_rdata[19]: view 140.3, macro 127.8, off by +12.53 where 6.39 is allowed

A fresh session at each load showed that the view was right and the macro's
figure was not. Once the timer had updated, a later ``set_load`` on an
output lost the port net's 6.1 fF of extracted wire capacitance, so the
macro's path reported 16 fF where 22.1 fF were driven. Each condition of the
macro is now timed in a session of its own.

.. list-table:: Arcs outside 5%, driven condition
   :header-rows: 1

   * - Kit
     - One session (SS / TT / FF)
     - A session for each condition
   * - ASAP7
     - 31 / 34 / 39
     - 0 / 0 / 0
   * - IHP SG13G2
     - not run
     - 0 / 0 / 0

The worst differences at the driven condition are 0.43 ps on ASAP7 (hold of
``ahb_wdata[22]``, TT) and 1 ps on IHP (hold of ``ahb_ready``, slow), on the
layout of the sign-off at commit 5dc126e. Two conditions are still only two
points of each table.

Grid over the tables
--------------------

A chip can drive and load the macro anywhere in the views' tables, so the
driven condition is replaced by a grid that spans each view's own index
range. The grid is read from the written view of each corner. Every clock's
slew is set at 0, 10, 50 or 100% of its range, and the data inputs' slews
and the outputs' loads at one of the same four shares, which gives 16
conditions besides the ideal one. A condition is named by its two levels, so
``c3p1`` has the clocks at their last index and the data ports at 10%. The
last slew index of each input is its maximum transition (310 to 320 ps on
ASAP7, 2.49 to 2.51 ns on IHP), and the last load index of each output is
its maximum capacitance (92.16 fF, 0.3 pF).

The first grid run timed the routed layout of the clean sign-offs of dd9020f
and bd7221c, before the eco stage. Each kit took 51 macro sessions of one
thread, four at a time, and the views were timed in one session a corner. A fresh session for
``c3p3`` and for ``c1p2`` alone gave the same 406 rows as the shared
session, since the view has no parasitics to lose on a later ``set_load``.
From the written views to the last case, the check took 7.7 minutes on
ASAP7 and 5.0 on IHP, while other work shared the machine.

Every arc held at every condition, so no table was narrowed and the views
are written as before. The worst arcs are hold arcs near zero, which are
held to a tenth of the hold uncertainty. On IHP the worst are the hold arcs
of ``ahb_ready`` and ``ahb_sel`` at the last slews, the ports whose nets
reach two inputs of one gate.

::

    views: fast_1p32V_m40C: c3p3    384 arcs, worst  84.0% of its allowance (hold ahb_ready)
    views: fast_1p32V_m40C: hold        ahb_ready        c3p3  macro    -0.1014 view   -0.09712 off +0.004258, 84.0% of the 0.00507 allowed
    views: TT: hold        ahb_wdata[23]    c3p1  macro     -2.174 view     -1.684 off   +0.4899, 49.0% of the 1 allowed

.. list-table:: Worst arc against its allowance
   :header-rows: 1

   * - Kit and corner
     - Ideal condition only
     - Grid
     - Worst arc on the grid
   * - ASAP7 SS
     - 3.3%
     - 35.2%
     - hold ``ahb_wdata[14]`` at ``c3p1``, off by 0.35 of 1 ps
   * - ASAP7 TT
     - 4.7%
     - 49.0%
     - hold ``ahb_wdata[23]`` at ``c3p1``, off by 0.49 of 1 ps
   * - ASAP7 FF
     - 5.4%
     - 46.0%
     - output_min ``fft_data[25]`` at ``c0p3``, off by 7.2 of 15.6 ps
   * - IHP slow
     - 2.6%
     - 36.3%
     - hold ``ahb_ready`` at ``c3p3``, off by 8.3 of 22.8 ps
   * - IHP typical
     - 2.3%
     - 58.4%
     - hold ``ahb_ready`` at ``c3p3``, off by 6.8 of 11.7 ps
   * - IHP fast
     - 2.7%
     - 84.0%
     - hold ``ahb_ready`` at ``c3p3``, off by 4.3 of 5.1 ps

A new bad view lengthens the late clock-to-output tables of
``ahb_readyout`` by 20% at their last entry only. It is right at the ideal
condition and at 15 of the 16 grid points, and the check rejects it at
``c3p3``. The two earlier cases still fail, at the slow corner of each kit.

.. list-table:: Bad views, 6,528 arcs at 17 conditions each
   :header-rows: 1

   * - Case
     - ASAP7
     - IHP SG13G2
   * - typical view held to the slow macro
     - rejected, 6,154 arcs off
     - rejected, 6,505 arcs off
   * - three hold arcs 10% short
     - rejected, 3 arcs off at all 17 conditions
     - rejected, 3 arcs off at all 17 conditions
   * - one table entry 20% long
     - rejected, 667.9 ps for 556.1 ps at ``c3p3`` only
     - rejected, 3.477 ns for 2.897 ns at ``c3p3`` only

The setup and hold tables are held at the 16 pairs of clock and data slew
that the grid sets, and between them only through the interpolation that
the 10% level tests. The minimum pulse width and minimum period of the
clock pins, and every arc of ``rst_n``, are still not compared.

Both modes and a covering abstract
----------------------------------

The views of release 1.3 were written from the functional constraints
alone. They carried the arcs of the scan ports, because the scan
flip-flops' data and scan inputs are timed whatever ``scan_en`` holds, but
none of the shift mode's arcs of ``rst_n``, which in shift bypasses the
reset synchronizer and reaches the reset gate of every compute flip-flop.
The abstract obstructed M3 to M6 (Metal2 to Metal5 on IHP) wire by wire,
so a chip's router could wire over the macro between its wires, and on
ASAP7 it also obstructed the implant layers of every cell. Its L stood
first among the obstructions, on ``OVERLAP``. Read by OpenROAD over the
ASAP7 technology LEF, which does not define that layer, the view of
release 1.3 lost every obstruction, not only the L::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
    size 70416 x 105840, placement boundary 0 0 70416 105840
    obstruction boxes by layer:

Each corner's Liberty now joins a model of ``func`` and one of ``shift``,
each written in a session of its own from that mode's constraints less the
driving cells. Arcs that agree within 0.5 ps are written once, and the
others belong to the mode value ``func`` or ``shift`` of ``test_mode``,
selected by ``scan_mode`` (integration notes, Views). Three faults were
found on the way.

* The layout tool's model writer leaves out exceptions that end at named
  pins, and disabled timing too. Its first shift model on ``teq_asap7``
  gave ``rst_n`` a rising hold arc of 236.6 ps at SS where the macro has
  -5.4 ps (the removal at the bypassed synchronizer, which the shift
  constraints take out), and setup and hold arcs to ``hclk`` that the macro
  does not time. Constants in the writer's session now cut those paths.
* The first check of the shift views, on ``teq_asap7_r1``, failed at every
  corner. The ASAP7 clock gate passes no rising edge in OpenROAD's timer
  while its test input is held at 1, so the macro in shift had no clock on
  the training logic, whose chain 6 then had no path at all. Sign-off times
  it through the open gate. The macro and the shift model are now timed
  with the gate's test input at 0.
* On ``teq_ihp_r1`` the macro's worst setup from ``rst_n`` in shift was its
  maximum-delay path into the fabric-side reset copy, which no arc states.
  ``rst_n`` is now timed to ``clk`` endpoints alone in shift, as the view
  states it (2.923 against 2.924 ns).

::

    views: SS shift: FAIL: latency_min clk: view 186.8, macro 200.1, off by -13.29 where 10 is allowed
    views: FF shift: FAIL: setup scan_in[6]: no path in the macro
    views: slow_1p08V_125C shift: FAIL: setup rst_n: view 2.924, macro 3.159, off by -0.2344 where 0.158 is allowed

Two sessions of the writer also round IHP values apart by up to 0.22 ps,
which first made about 460 of 620 arcs of each IHP view mode-specific. With
arcs alike within 0.5 ps written once, only the three arcs of ``rst_n`` are
tied to a mode on either kit: its setup arc in ``func`` and its setup and
hold arcs in ``shift``.

The abstract is now drawn from the outline and the pins (specification,
Abstract). Every routing layer that the macro uses is covered over the L,
less a clearance of the layer's widest spacing round each pin, no implant
layer is written, and the L comes last. The grade's LEF therefore equals
that of ``teq_asap7``, and ``make lef-compare`` now compares the
obstructions inside the outline too. A new bad LEF without the largest
obstruction rectangle (M1 over the L above the notch) passes the check of
release 1.3, which compared obstructions only outside the outline, and is
rejected now.

``make views views-cases update-views`` ran on all five levels at d993f72
in the working build, whose layouts are those of the release-1.3 build,
with three macro sessions at a time. Each level took about 40 minutes, 102
macro sessions where the functional check had 51. ``make lef-compare
lef-compare-cases`` and ``signoff run ... --only rebuilt`` followed on each
level once its views were committed.

.. list-table:: Views before (release 1.3) and after
   :header-rows: 1

   * - Level
     - Obstruction shapes in the LEF
     - Timing groups in each Liberty
     - Worst arc, func
     - Worst arc, shift
   * - ``teq_asap7``
     - 18,598 (14,706 on implants), now 288
     - 389, now 391
     - 49.3%, hold ``ahb_wdata[12]``, TT
     - 49.3%, the same arc
   * - ``teq_ihp``
     - 4,340, now 299
     - 389, now 391
     - 52.8%, hold ``ahb_ready``, fast
     - 65.3%, hold ``rst_n``, slow
   * - ``teq_asap7_r1``
     - 18,606, now 288
     - 389, now 391
     - 49.6%, hold ``ahb_wdata[12]``, TT
     - 49.6%, the same arc
   * - ``teq_ihp_r1``
     - 4,338, now 299
     - 389, now 391
     - 52.3%, hold ``ahb_ready``, fast
     - 64.8%, hold ``rst_n``, slow
   * - ``teq_asap7_1g2``
     - 28,552, now 288
     - 389, now 391
     - 44.7%, output_min ``ahb_resp``, FF
     - 44.7%, the same arc

The worst arc is given as its share of the allowance of 5% (or a tenth of
the hold uncertainty near zero) over the three corners and 17 conditions.
The two arcs added are the setup and hold arcs of ``rst_n`` to ``clk`` in
shift, and each view is checked at 384 arcs a condition in ``func`` and
386 in ``shift``. ``rst_n`` in shift comes within 0.42 ps of the macro on
ASAP7 and 3.4 ps on IHP, whose allowance there is 5 ps::

    views: slow_1p08V_125C shift: hold        rst_n            c2p0  macro   0.002891 view  -0.000374 off -0.003265, 65.3% of the 0.005 allowed

On every level the other corner's view held to the first corner's macro,
the three hold arcs 10% short, the one table entry 20% long and the view
without the shift arcs were rejected, the last in shift only. The five bad
LEFs were rejected by ``make lef-compare`` on every level, each against the
committed LEF of its kit. The grade's LEF equals that of ``teq_asap7`` but
for its first line, and each revision-1 LEF equals its revision 0's in
footprint, pins and obstructions.

OpenROAD was run on each kit's technology LEF and then the view, as a chip
flow reads them. On IHP the L was read as two ``OVERLAP`` boxes with no
warning, before and after. A buffer placed at (89.76, 68.04) in the notch
beside an IHP instance at the origin stayed there through detailed
placement, and on ASAP7 one at (7.02, 5.13) was reported as overlapping
the instance and could not be placed. With a copy of the ASAP7 technology
LEF that defines the layer, the ASAP7 buffer stayed in the notch too.

::

    before, ASAP7: obstruction boxes by layer: (none)
    after, ASAP7:  obstruction boxes by layer: M1 2 M2 2 M3 156 M4 70 M5 2 M6 55
    after, IHP:    obstruction boxes by layer: OVERLAP 2 Metal1 2 Metal2 153 Metal3 70 Metal4 2 Metal5 2 TopMetal1 69

Not run or not checked: a capture mode (``scan_mode`` 1 with ``scan_en``
0), which sign-off does not time and in which a chip's timer sees the shift
arcs of ``rst_n``; any arc of ``scan_en``; the clock pins' minimum period
and pulse width, and ``rst_n`` in ``func``, which are still not compared;
routing of a chip over the new abstract, which the row of two instances
will be the first to do; and the sign-off of that row, which reads
``views/r1/``.
