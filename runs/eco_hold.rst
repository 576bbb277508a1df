ECO stage and the fast-corner hold margin
=========================================

The first sign-off passed with a fast-corner hold slack of +11.0 ps on ASAP7
and +0.033 ns on IHP, the thinnest figures of the run. The flow's last
repair, in the route stage, works on global-route estimates and aims at a
hold margin of 10 ps on ASAP7 and 0.05 ns on IHP. Every short path was
raised to just that margin and no further, and sign-off's extraction then
read them within about 1 ps of it on ASAP7 and 17 ps under it on IHP.

The ``eco`` stage (``flow/eco.tcl``) now stands between ``route`` and
``finish``. It writes the routed layout as DEF, extracts it with the rules
and extractor that sign-off uses, and times both modes at the slow and the
fast corner, each corner in a session of its own. The worst slacks it reads
equal sign-off's to 0.1 ps on both kits (+54.2 ps setup and +11.0 ps hold on
ASAP7, +0.238 ns and +0.033 ns on IHP). It then repairs setup, hold, slew,
capacitance and fanout on the extracted parasitics, with the hold target of
the kit's settings (20 ps on ASAP7, 0.1 ns on IHP, twice the hold
uncertainty of each). Unchanged cells are locked while the new and resized
ones are legalized, the nets whose pins changed are routed again, and
placement, antennas and the router's markers are checked before the
database is written. The repaired layout is extracted and timed once more,
and the stage fails on any violation. Where nothing misses and no hold is
under the target, the stage says so and writes the routed database
unchanged. That branch was run on IHP with the repaired database as its
input: ``eco: nothing misses and no hold is under the target, so the routed
layout is kept unchanged``.

Paths at the margin
-------------------

The shortest paths before the stage, fast corner, func mode:

.. list-table::
   :header-rows: 1

   * - Kit
     - Endpoint
     - Slack
     - Kind
   * - ASAP7
     - ``u_ahb.ahb_rdata[20]$_DFFE_PP_/SI``
     - +11.0 ps
     - scan input ``scan_in[7]``, a port with no minimum input delay
   * - ASAP7
     - ``u_core.u_ref.ref_out_data[1]$_DFF_P_/SI``
     - +11.2 ps
     - scan connection from the flop beside it
   * - ASAP7
     - ``u_ahb.link_addr[5]$_DFFE_PP_/D``
     - +11.7 ps
     - bus input ``ahb_addr[5]``
   * - IHP
     - ``u_core.u_out.fft_data[3]$_SDFFE_PP0P_/SCD``
     - +0.033 ns
     - scan input ``scan_in[4]``
   * - IHP
     - ``u_link.acc_wdata[19]$_DFFE_PP_/SCD``
     - +0.049 ns
     - scan connection

On ASAP7, 808 endpoints were under 20 ps in sign-off's endpoint table of
the first sign-off: 781 scan connections, where a flop's QN drives the next
flop's SI over a wire of a few microns, 21 bus inputs and the input of chain
7, and five register-to-register paths into D, one of them between the two
stages of the compute reset synchronizer. No clock-gate enable is among them.
On IHP, 31 endpoints were under 0.1 ns, the shortest of them scan inputs and
scan connections.

Repair and result
-----------------

On ASAP7 the repair found 1,314 endpoints under its margin of 22 ps and put
in 1,554 hold buffers and resized 167 cells. It left one endpoint,
``u_core.gen_tap[0].u_tap.u_mul_lane1.u_sum_reg.q[3]$_DFF_P_/SI``, at
+15.4 ps. Its driver, ``u_sum_reg.q[4]``, also starts the worst setup path
of the design, to ``u_core.u_sum.y_low[22]$_DFF_P_/D``. A buffer placed
ahead of the SI pin, tried once, raised that endpoint to +28.6 ps but added
0.1 fF to the driver's net and took setup from +54.2 to +52.0 ps, so the
stage leaves every endpoint whose driver has less than 0.1 ns of setup
slack. On IHP the repair put in 78 buffers and resized 32 cells.

.. list-table::
   :header-rows: 1

   * - Figure, eco stage's own timing
     - ASAP7 before
     - ASAP7 after
     - IHP before
     - IHP after
   * - Setup, func, slow corner
     - +54.2 ps
     - +53.8 ps
     - +0.238 ns
     - +0.241 ns
   * - Hold, func and shift, fast corner
     - +11.0 ps
     - +15.4 ps
     - +0.033 ns
     - +0.112 ns
   * - Next hold endpoint
     - +11.2 ps
     - +21.4 ps
     - +0.049 ns
     - +0.114 ns
   * - Endpoints under the hold target
     - 808
     - 1
     - 31
     - 0
   * - Hold, slow corner
     - +40.8 ps
     - +51.4 ps
     - +0.145 ns
     - +0.339 ns
   * - Cell area (route stage, then finish stage)
     - 4,027.9 um2
     - 4,146.8 um2
     - 649,031 um2
     - 649,724 um2
   * - Utilization outside the notch
     - 58.4%
     - 60.2%
     - 57.9%
     - 58.0%
   * - Router markers (all at the notch edge)
     - 38
     - 38
     - 25
     - 25

The 0.4 ps of setup lost on ASAP7 comes from the rerouted neighbours of the
worst path's clock leaf and start net, and no other path moved. The stage
ran in under 4 minutes on each kit with four threads. Sign-off's figures of
the repaired layout are in the closure records (``runs/closure_asap7.rst``
and ``runs/closure_ihp.rst``).

The stage's timing has a typical corner only through sign-off, which also
times TT, and the seam of two instances is timed by the two-instance run.
