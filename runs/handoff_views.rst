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
