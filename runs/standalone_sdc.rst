Standalone constraints for the hand-off
=======================================

The committed constraints count every port budget from the clock tree's mean
arrival at the registers. They ask the timer for it through a procedure of
the sign-off installation and take the kit's figures from a file of the
project, so a chip's timer cannot read them. ``make standalone-sdc`` evaluates
them on the routed macro in OpenROAD, one session for each mode and corner,
and takes the clock arrival at the register from which each clock's budgets
count. It then writes the budgets as numbers from the clock's edge at its
port, beside the clocks, derates, case analysis, drive, load and exceptions
of the committed file, with that file's comments and so with every
exception's reason. An input delay gains the register's arrival and an output
delay loses it, the late arrival for a latest delay and the early one for an
earliest delay, as OpenSTA applies a reference pin.

``make standalone-sdc-check`` then times each mode and corner in two fresh
sessions with only the netlist, the corner's Liberty and its parasitics, once
with the committed file and once with the standalone one. It fails when the
worst setup or hold slack differs by more than 2% of the compute clock's
period, when reading the standalone file prints a warning, and when a session
leaves no result. The run below was made with ``make deliver-package`` for
each kit on the routed layout of the last sign-off, before the eco stage
(``final.def`` with SHA-256 0e323616… on ASAP7 and 71c357f9… on IHP).

One file for each corner
------------------------

The first files were written for each mode from the slow corner's arrivals
and timed at the other corners too. They moved the slacks by up to 12.7% of
the period and showed hold misses that the committed constraints do not
have, because the mean arrival of ``clk`` falls from 216 ps at SS to 135 ps
at FF on ASAP7, and from 1.66 ns to 0.71 ns on IHP. A file can state a
budget for only one arrival, so each corner now has its own.

::

    standalone_sdc: func FF: FAIL: hold -26.5344 against 11.0014, more than 2.0% of the 1000.000000 period apart
    standalone_sdc: func fast_1p32V_m40C: FAIL: hold -0.731359 against 0.032997, more than 2.0% of the 6.024000 period apart

.. list-table:: Largest difference from the committed constraints, share of the period
   :header-rows: 1

   * - Kit, corner
     - Slow corner's file, setup / hold
     - Corner's own file, setup / hold
   * - ASAP7, TT
     - 0.94% / 0.01%
     - 0.0000% / 0.0000%
   * - ASAP7, FF
     - 5.67% / 3.75%
     - 0.0000% / 0.0000%
   * - IHP, typical
     - 2.26% / 6.12%
     - 0.0002% / 0.0000%
   * - IHP, fast
     - 12.02% / 12.69%
     - 0.0002% / 0.0000%

Result
------

Every file read without a warning, and every slack agreed within 0.0002% of
the period. The same sessions gave the hold margins at the ports that the
integration notes state, and those of the two files agreed as well.

.. list-table:: Worst slack with the committed and the standalone constraints
   :header-rows: 1

   * - Kit
     - Mode
     - Corner
     - Setup, committed / standalone
     - Hold, committed / standalone
     - Difference, share of the period (setup / hold)
   * - ASAP7
     - func
     - SS
     - +54.22 / +54.22 ps
     - +40.81 / +40.81 ps
     - 0.0000% / 0.0000%
   * - ASAP7
     - func
     - TT
     - +267.97 / +267.97 ps
     - +23.03 / +23.03 ps
     - 0.0000% / 0.0000%
   * - ASAP7
     - func
     - FF
     - +326.96 / +326.96 ps
     - +11.00 / +11.00 ps
     - 0.0000% / 0.0000%
   * - ASAP7
     - shift
     - SS
     - +3,949.46 / +3,949.46 ps
     - +42.46 / +42.46 ps
     - 0.0000% / 0.0000%
   * - ASAP7
     - shift
     - TT
     - +4,190.50 / +4,190.50 ps
     - +23.03 / +23.03 ps
     - 0.0000% / 0.0000%
   * - ASAP7
     - shift
     - FF
     - +4,319.93 / +4,319.93 ps
     - +11.00 / +11.00 ps
     - 0.0000% / 0.0000%
   * - IHP SG13G2
     - func
     - slow
     - +0.2378 / +0.2378 ns
     - +0.1452 / +0.1452 ns
     - 0.0000% / 0.0000%
   * - IHP SG13G2
     - func
     - typ
     - +1.6544 / +1.6544 ns
     - +0.0824 / +0.0824 ns
     - 0.0000% / 0.0000%
   * - IHP SG13G2
     - func
     - fast
     - +2.1318 / +2.1318 ns
     - +0.0330 / +0.0330 ns
     - 0.0002% / 0.0000%
   * - IHP SG13G2
     - shift
     - slow
     - +13.7002 / +13.7001 ns
     - +0.1452 / +0.1452 ns
     - 0.0002% / 0.0000%
   * - IHP SG13G2
     - shift
     - typ
     - +15.7844 / +15.7843 ns
     - +0.0824 / +0.0824 ns
     - 0.0002% / 0.0000%
   * - IHP SG13G2
     - shift
     - fast
     - +16.9395 / +16.9395 ns
     - +0.0330 / +0.0330 ns
     - 0.0000% / 0.0000%

The check was seen to fail on three bad inputs in ``tests/cases/`` on both
kits, each a copy of the functional file at the slow corner: the converter
samples' latest input delay one period too large, a port that the macro does
not have, and a file cut off in the middle of a line.

::

    tests/cases/standalone_sdc_input_delay.tcl: rejected as it must be
    standalone_sdc: func SS: FAIL: setup -587.181 against 54.2195, more than 2.0% of the 1000.000000 period apart
    tests/cases/standalone_sdc_unmatched_port.tcl: rejected as it must be
    standalone_sdc: func SS: FAIL: reading the standalone file: [WARNING STA-0366] port 'rx_ready' not found.
    tests/cases/standalone_sdc_truncated.tcl: rejected as it must be

After the eco stage
-------------------

``make deliver-package`` was run again for each kit on the layout of the
sign-off of bba73e3, with the eco stage and the views of that layout, and
gathered both packages. Every file read without a warning and every slack
agreed within 0.0002% of the period, and the three bad inputs were rejected
on both kits.

.. list-table:: Worst slack after the eco stage, committed and standalone alike
   :header-rows: 1

   * - Kit, mode
     - Setup, slow / typical / fast
     - Hold, slow / typical / fast
     - Largest difference, share of the period
   * - ASAP7, func
     - +53.83 / +266.39 / +326.58 ps
     - +51.41 / +30.00 / +15.38 ps
     - 0.0000%
   * - ASAP7, shift
     - +3,949.35 / +4,190.53 / +4,319.90 ps
     - +51.41 / +30.00 / +15.38 ps
     - 0.0000%
   * - IHP SG13G2, func
     - +0.2406 / +1.6546 / +2.1318 ns
     - +0.3387 / +0.2021 / +0.1118 ns
     - 0.0001%
   * - IHP SG13G2, shift
     - +13.699 / +15.784 / +16.939 ns
     - +0.3387 / +0.2021 / +0.1118 ns
     - 0.0002%

Not checked
-----------

Only the worst setup and hold slacks and the port hold margins were compared,
not every endpoint. The files were read by OpenROAD's timer alone. The first
run gathered the package with the views of the last sign-off (``make
deliver-package -o handoff-views``), because the views check was being
changed at the time. The second run built and checked the views itself.
