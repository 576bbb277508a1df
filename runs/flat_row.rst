Flat timing of the routed row
=============================

The flat run of two abutted instances now times the routed row of revision 1
itself. ``make flat-two KIT=asap7 REV=r1`` (and ``KIT=ihp``) reads each
instance's final netlist and hand-off parasitics under the row's final
netlist, with the row's own wires extracted by OpenROAD from its final DEF
around the instances' abstracts (``views/r1``), so the port buffers, the
row's clock buffers and their wires are timed as routed. Each corner and mode
is a session of its own, with the row's constraints of that mode and the
instances' clock arrival of that corner. The run below was made at commit
330ffa9 (cherry-picked unchanged from the run's tree) with two threads, on the row layouts ``final.def`` 79ba4b2d… (ASAP7)
and eb6bd2a7… (IHP) and the instances' ``final.v`` c5653f82… and 2b5c91d3…
(SHA-256).

The ASAP7 row was routed with the route stage as it stood before 7ebb099.
The later change adds antenna repair only where the kit names a diode,
which ASAP7 does not, so the row was not routed again. The IHP row's stage inputs equal those of
this commit.

Changes to the constraints
--------------------------

The row's constraints count each port budget from the instance's clock pin
(``-reference_pin u_west/clk``). In the flat netlist that pin is a module
pin, at which the timer times no clock, so the run moves each reference to
the row's clock buffer output that drives it. The arrival then leaves out the
stub wire from buffer to pin, which is within the 17.6 ps that ASAP7's FF
corner shows from ``clk_root483/Y`` to the output of the instance's first
clock buffer.

Two of the instances' own exceptions are repeated, since the row's
constraints only see the instances' pins. Both clocks are timed alone, as
each instance bounds its crossings itself, and in shift the release of
``rst_n`` at each instance's reset synchronizer has no removal bound, as in
the instance's shift constraints. Without the latter, shift hold in the row
failed at ``u_east/u_rst_sync.u_cell.u_second/SETN``::

    flat_two: SS shift hold: worst slack in the row -15.22 from rst_n to u_east/u_rst_sync.u_cell.u_second/SETN
    flat_two: FF shift hold: worst slack in the row -16.76 from rst_n to u_east/u_rst_sync.u_cell.u_second/SETN

Result
------

Every corner and mode passed on both kits. Setup is at 1000 ps (func) and
10 ns (shift) on ASAP7, and at 6.024 ns and 40 ns on IHP.

.. list-table:: Worst slack across the seam and in the row, ASAP7 (ps)
   :header-rows: 1

   * - Corner, mode
     - Seam setup
     - Seam hold
     - Row setup
     - Row hold
   * - SS, func
     - +468.5
     - +282.9
     - +45.0
     - +36.9
   * - SS, shift
     - +9198
     - +282.9
     - +3932
     - +36.9
   * - FF, func
     - +731.6
     - +121.9
     - +278.4
     - +10.2
   * - FF, shift
     - +9462
     - +121.9
     - +4310
     - +10.2

.. list-table:: Worst slack across the seam and in the row, IHP (ns)
   :header-rows: 1

   * - Corner, mode
     - Seam setup
     - Seam hold
     - Row setup
     - Row hold
   * - slow, func
     - +2.783
     - +1.527
     - +0.489
     - +0.246
   * - slow, shift
     - +35.74
     - +1.527
     - +13.2
     - +0.246
   * - fast, func
     - +4.722
     - +0.541
     - +2.067
     - +0.074
   * - fast, shift
     - +37.68
     - +0.541
     - +16.73
     - +0.074

Every path across the seam starts at a ``u_core.u_ref.ref_out_*`` register
of ``u_west`` and ends at its twin in ``u_east``, 21 paths in each run. The
worst paths in the row lie inside the instances, within 0.1 ps of the
sign-off of ``teq_asap7_r1`` (setup +45.09 ps, hold +10.21 ps) and, on IHP,
at +0.489 ns setup and +0.074 ns hold against +0.483 ns and +0.074 ns for
``teq_ihp_r1`` in the recorded sign-off figures. Both bad clock arrivals
were rejected on both kits (``make flat-two-cases``)::

    FAIL: SS func setup across the seam misses by 771.2
    FAIL: SS func hold across the seam misses by 206.1
    FAIL: slow_1p08V_125C func setup across the seam misses by 4.988
    FAIL: slow_1p08V_125C func hold across the seam misses by 1.134

What is not checked
-------------------

The functional bound on ``rst_n`` ends at the instances' pins, which the
flat netlist does not time (the timer warns that no path ends there), so
``rst_n`` is untimed in func here and is left to the row's sign-off. The
seam nets have no wire of the row's. The timer reports the east side of each
(from ``u_east``'s pin to its input buffer) as not joined to its driver, so
that wire may be left out of the seam's delay. On ``ref_in_start`` it holds
184 ohm and 0.92 fF on ASAP7 and 210 ohm and 21.7 fF on IHP (at most 0.2 ps
and 4.5 ps of wire delay), against setup slacks of 468.5 ps and 2.783 ns.
Leaving it out only shortens the hold paths, which is pessimistic. The
typical corner is not run. The levels that no row holds (release 1.3's and
the grade) keep the generated two-instance wrapper.
