Integration notes
=================

Arriswise-TEQ is delivered as one flat macro for each kit, ``teq`` on ASAP7 and
on IHP SG13G2. The chip places one instance for each port, side by side in
rows, with the reference bus passing from each instance's east edge to the
next one's west edge. The ports and the register map are given in the
Arriswise-TEQ interface document.

Views
-----

The checked views of both kits are committed in ``views/``: the LEF abstract,
which declares the L outline, and Liberty at every corner (ASAP7 SS, TT, FF;
IHP slow, typical, fast). Sign-off holds them to a fresh build of the routed
layout, and ``make update-views KIT=...`` renews them. Each Liberty view was
written in a session of its own with one corner loaded. Its port arcs and
clock insertion delay agree with the macro's own timing within 5% over the
whole range of its tables (``make views``).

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

The netlist (``final.v``) and GDS come from ``make finish``, the parasitics
of each corner (``teq_CORNER.spef``) from ``make handoff``, and the
constraints are those in ``constraints/``. ``make deliver KIT=...`` gathers
all of them for one kit in ``build/KIT/deliver``. The SDC takes its port
budgets from the mean clock arrival through ``at_mean_arrival``, which the
sign-off installation provides in ``/opt/signoff/sdc.tcl``.

The LEF states the L as a polygon on the ``OVERLAP`` layer and keeps its
obstructions out of the notch. Neither kit's technology LEF defines that
layer, so OpenROAD drops the polygon with a warning (ODB-0176) and sees the
macro's bounding box. A chip flow either defines the layer in its own
technology LEF (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), for a tool
that honours it, or places the converter interface in the notch as fixed
cells.

Placement in a row
------------------

Instances abut east to west with no channel. ``ref_out_*`` leaves the east
edge at the same offsets and on the same layer as ``ref_in_*`` enters the
west edge, so the reference joins pin to pin. The chip's converter interface
sits in the notch, whose top and right edges carry only ``rx_*``. Everything
else is on the north edge.

Each instance adds one cycle to the reference. The chip presents the
converter samples and ``rx_valid`` of the k-th instance of a row (counted from
0) exactly k cycles after those of the first instance, with one valid pattern
for the row, and advances the reference at the first instance only in that
pattern's valid cycles. A row of 16 ports therefore needs up to 15 cycles of
25-bit delay on the converter paths. The flat timing run of two abutted
instances (``make flat-two``) times the seam at the slow and fast corners.

Clocks
------

``clk`` and ``hclk`` enter at the north edge and are asynchronous to each
other. The chip balances every instance to one insertion delay. The figures
below are those of the routed macro, at the clock pin, as sign-off measured
them in the first whole sign-off (see the runs records).

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7 SS / TT / FF
     - IHP slow / typical / fast
     - Limit
   * - ``clk`` insertion delay
     - 216 / 164 / 135 ps
     - 1.66 / 1.05 / 0.71 ns
     - 350 ps / 2.7 ns
   * - ``hclk`` insertion delay
     - 63 / 47 / 38 ps
     - 0.48 / 0.30 / 0.20 ns
     -
   * - skew at the registers
     - 16 ps
     - 0.17 ns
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

The supply pins are the top straps (M6 on ASAP7, TopMetal1 on IHP), which the
chip's straps cross. The block's own static drop, from its supply pins at the
workload's power, is part of the chip's 2% budget per rail.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ASAP7
     - IHP SG13G2
   * - power in the sustained workload (typical corner)
     - 11.7 mW
     - 57.2 mW
   * - static drop from the supply pins
     - 0.43%
     - 0.22%
   * - supply strap pitch
     - 5.4 um
     - 72.96 um

Fill and density
----------------

The macro carries standard-cell fill in its rows but no metal or front-end
density fill, and no TopMetal2. The kit's density rules are therefore left to
the chip's fill, which must cover the macro's free area. On IHP the unfilled
macro is below the global minimum density of Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2, and below the 25% coverage of Metal2 to Metal5 in
every 800 um window (``runs/density_probe.rst``). Fill inside the outline
adds coupling capacitance that the delivered parasitics do not contain, so
the chip's timing must allow for it.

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
