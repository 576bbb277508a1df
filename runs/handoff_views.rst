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
