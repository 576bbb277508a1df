First placement of both kits
============================

Both kits were placed at full size (TAPS = 8) on the L-shaped floorplan, with
the scan flops swapped in, the chains stitched by location, the training clock
gate in place and the 5% derates of the constraints. Timing is the placement's
own estimate at the slow corner, before the clock tree, from the layout flow
at commit e2438e8.

.. list-table:: Worst setup slack by pipeline stage (placed, slow corner)
   :header-rows: 1

   * - Stage
     - Worst path
     - ASAP7 (ps)
     - IHP (ns)
   * - MUL
     - ``gen_tap[6]`` sample history to ``u_mul_lane0.u_sum_reg``
     - +78.8
     - +0.709
   * - SUM1
     - ``gen_tap[7].u_mul_lane0`` to ``u_sum.y_low``
     - +47.6
     - +0.548
   * - GMUL
     - ``u_sum.error_copy`` to ``gen_tap[6].u_grad_lane1``
     - +107.8
     - +1.037
   * - ACC
     - ``gen_tgt[3].u_grad_lane1`` to ``u_acc.total``
     - +55.6
     - +0.499
   * - whole design
     -
     - +37.9
     - +0.499

The carry-save products leave the MUL and GMUL stages with margin, and the
accumulator adder is the longest of the four stages on IHP. No path needed a
change of the RTL. The SLVT share on ASAP7 was 3.1% of the cells after
placement, against the limit of 32%.

.. list-table:: Utilization of each placement region (placed)
   :header-rows: 1

   * - Region
     - ASAP7
     - IHP
   * - fabric (AHB-Lite interface and channel)
     - 61.9%
     - 66.1%
   * - output (rounding and ``fft_*`` register)
     - 29.8%
     - 25.9%
   * - reference column
     - 63.4%
     - 61.4%
   * - input strip
     - 63.3%
     - 62.4%
   * - sum tree and error node
     - 61.3%
     - 62.7%
   * - tap slices 2 to 7
     - 62.3 to 63.2%
     - 61.5 to 62.5%
   * - all rows outside the notch
     - 57.4%
     - 56.1%

The output region is sized from the fabric region beside it, so it is partly
empty. Taps 0 and 1 fit in the strip right of the notch, and tap 2 of the
first slice group sits in the first band above it.

The first routed runs showed that the stitching had left the constant driver
of each ``scan_out`` port on the net, which made every chain-end flop simulate
as 1 in the gate-level runs and gave ``scan_out`` two drivers. The stitch now
removes those drivers, and the floorplan check looks for leftover port nets.
