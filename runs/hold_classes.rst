Hold repair by path class
=========================

Release 1.1 filled 60.2% of the ASAP7 rows outside the notch at finish,
against the 58% of the specification (Floorplan), and the whole excess came
from the eco stage, which raised every fast-corner hold to 20 ps (0.1 ns on
IHP) beyond the hold uncertainty. ``make hold-classes`` times the routed
layout before the eco stage at the fast corner in both modes, as the stage
and sign-off time it, sorts the endpoints under that target by class and
follows each cell that the stage added to the endpoints it drives. Skew is
the capture clock's late arrival less the launch clock's early arrival at
the registers, before the clock reconvergence credit.

Release 1.1
-----------

The tables come from ``make hold-classes`` on the layout of a clean
checkout of 6f151e4, the release-1.1 commit. Eco cells that serve several
endpoints count in equal shares.

ASAP7, endpoints under 20 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Median (ps)
     - Skew, median / largest (ps)
     - Eco cells
     - Eco area (um2)
   * - scan connection
     - 777
     - 11.2
     - 18.9
     - 18.6 / 26.9
     - 1444
     - 107.7
   * - scan_in port
     - 2
     - 11.0
     - 15.3
     -
     - 7
     - 0.5
   * - bus and other input ports
     - 26
     - 11.7
     - 18.2
     -
     - 56
     - 4.3
   * - register to register
     - 4
     - 18.8
     - 19.0
     - 22.4 / 25.8
     - 12
     - 0.9
   * - reset synchronizer
     - 2
     - 13.8
     - 16.7
     - 10.8 / 17.8
     - 2
     - 0.1
   * - other endpoints
     -
     -
     -
     -
     - 34
     - 2.6
   * - cells without loads
     -
     -
     -
     -
     - 0
     - 0.0
   * - resized cells
     -
     -
     -
     -
     - 95
     - 2.8

IHP SG13G2, endpoints under 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Median (ns)
     - Skew, median / largest (ns)
     - Eco cells
     - Eco area (um2)
   * - scan connection
     - 0
     -
     -
     -
     - 6
     - 44
   * - scan_in port
     - 6
     - 0.033
     - 0.054
     -
     - 2
     - 15
   * - bus and other input ports
     - 24
     - 0.072
     - 0.088
     -
     - 19
     - 138
   * - register to register
     - 0
     -
     -
     -
     - 0
     - 0
   * - reset synchronizer
     - 1
     - 0.086
     - 0.086
     - 0.045 / 0.045
     - 2
     - 15
   * - other endpoints
     -
     -
     -
     -
     - 49
     - 356
   * - cells without loads
     -
     -
     -
     -
     - 1
     - 5
   * - resized cells
     -
     -
     -
     -
     - 22
     - 127

On ASAP7, 1,444 of the 1,554 eco cells (107.7 of 118.9 um2) went to scan
connections, where a flop's QN drives the next flop's SI over a few microns.
Even inside one leaf buffer such a connection holds about 20 ps: the
fastest clock-to-QN at FF, about 37 ps, less the SI hold time and the 10 ps
uncertainty, so the 20 ps target put a buffer on nearly every short one.
Between two leaves it holds 6 ps less, because the derates of both clock
paths below their common buffer count in full:

.. code-block:: text

   Startpoint: u_core.u_ref.line[126]$_DFFE_PP_ (gated clock, leaf 23)
   Endpoint:   u_core.u_ref.ref_out_data[1]$_DFF_P_ (free clock, leaf 1)
     122.35 ^ u_core.u_ref.line[126]$_DFFE_PP_/CLK
     168.20 v u_core.u_ref.ref_out_data[1]$_DFF_P_/SI   data arrival time
     145.47 ^ u_core.u_ref.ref_out_data[1]$_DFF_P_/CLK
      10.00   clock uncertainty
      -4.64   clock reconvergence pessimism
       6.16   library hold time
      11.21   slack (MET)

Of the scan connections under 30 ps, 1,578 stayed inside one leaf (worst
+17.1 ps) and 1,013 crossed leaves (worst +11.2 ps). The chain order came
from the placement before the tree, so the leaves played no part in it.
The bus inputs and ``scan_in`` ports are the only paths whose launch the
chip's clock balancing moves against the macro's tree. On IHP nothing
internal was under 0.1 ns, and the eco stage spent its 79 cells on the ports
and on resizes.

Fixes
-----

* Each class has its own margin at the eco stage (specification, Hold
  margins): 20 ps and 0.1 ns for paths from the ports, 1 ps and 0.001 ns for
  internal paths. The repairs on estimates in the clock-tree and route stages
  aim 2 ps and 0.02 ns above the uncertainty, 10 ps and 0.05 ns before.
* Once the clock tree is built, each chain is ordered again by nearest flop,
  a change of leaf counting as a hop of 3 um (40 um on IHP), with its flops
  and ends kept: 1,426 to 550 leaf changes and 7,766 to 5,976 um of hops on
  ASAP7, 1,975 to 887 and 99,900 to 75,820 um on IHP (clock-tree stage log).
  Two chains of ASAP7 and one of IHP kept their order, as the new one needed
  more wire.
* Hold repair alone may use the ASAP7 hold cells ``HB1xp67`` to ``HB4xp67``,
  with the least area for a given delay. The routed layout holds 217, 47, 27
  and 20 of them, and the router's 38 markers all lie where ``rx_*`` pins
  meet the notch edge, as before, none at a hold cell. The eco stage's own
  buffers ahead of port endpoints are ``HB1xp67`` on ASAP7 and
  ``dlygate4sd1`` on IHP, which mend each end in one round.
* Timing-driven placement no longer keeps the buffers and sizes of its
  repair passes (+47.1 and -2.7 um2 on ASAP7 in release 1.1), made on the
  estimates of a half-spread placement. The repairs after placement add what
  the final placement needs.

Area recovery on paths with setup to spare was tried once in the route stage
(``repair_timing -recover_power 100``, before the leaf order and the
placement change): it took 0.8 um2 off ASAP7 and left +22.8 ps of
setup at the eco stage, against +52.3 ps without it, so it was left out.

Release 1.2
-----------

The tables come from ``make hold-classes`` on the layout of e7cefc5, built
in the working build folder from the committed files. At that time the
target stated each kit's fast corner and hold target itself. It now takes
both from the kit settings of the eco stage (``eco_corner(fast)`` and
``eco_hold_target``), and on the release-1.2 layouts of both kits it wrote
the same tables byte for byte before and after that change.

ASAP7, endpoints under 20 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Median (ps)
     - Skew, median / largest (ps)
     - Eco cells
     - Eco area (um2)
   * - scan connection
     - 588
     - 10.2
     - 19.3
     - 18.6 / 24.0
     - 2
     - 0.1
   * - scan_in port
     - 0
     -
     -
     -
     - 1
     - 0.1
   * - bus and other input ports
     - 20
     - 12.1
     - 15.8
     -
     - 26
     - 1.5
   * - register to register
     - 10
     - 17.5
     - 19.4
     - 23.4 / 25.0
     - 0
     - 0.0
   * - reset synchronizer
     - 2
     - 13.6
     - 16.0
     - 11.9 / 18.4
     - 0
     - 0.0
   * - other endpoints
     -
     -
     -
     -
     - 0
     - 0.0
   * - cells without loads
     -
     -
     -
     -
     - 0
     - 0.0
   * - resized cells
     -
     -
     -
     -
     - 0
     - 0.0

IHP SG13G2, endpoints under 0.1 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Median (ns)
     - Skew, median / largest (ns)
     - Eco cells
     - Eco area (um2)
   * - scan connection
     - 3
     - 0.091
     - 0.092
     - 0.110 / 0.120
     - 0
     - 0
   * - scan_in port
     - 5
     - 0.042
     - 0.083
     -
     - 6
     - 65
   * - bus and other input ports
     - 19
     - 0.063
     - 0.085
     -
     - 35
     - 508
   * - register to register
     - 0
     -
     -
     -
     - 0
     - 0
   * - reset synchronizer
     - 1
     - 0.074
     - 0.074
     - 0.067 / 0.067
     - 0
     - 0
   * - other endpoints
     -
     -
     -
     -
     - 0
     - 0
   * - cells without loads
     -
     -
     -
     -
     - 0
     - 0
   * - resized cells
     -
     -
     -
     -
     - 0
     - 0

The eco stage now adds 29 cells (1.7 um2) on ASAP7 and 41 (573 um2) on IHP,
nearly all of them ahead of port endpoints. The worst hold slack of each
class after the stage, from ``make hold-classes HOLD_CLASS_STAGE=eco`` on
both layouts (a class without an endpoint under 30 ps or 0.15 ns shows
that bound), against its margin. Run again on the release checkout of
382946e, the same target gave the same figures for release 1.2:

.. list-table::
   :header-rows: 1

   * - Class
     - Margin, ASAP7 / IHP
     - ASAP7, 1.1 / 1.2
     - IHP, 1.1 / 1.2
   * - scan connection
     - 1 ps / 0.001 ns
     - +15.4 / +10.2 ps
     - +0.118 / +0.091 ns
   * - ``scan_in`` port
     - 20 ps / 0.1 ns
     - +22.1 / +23.9 ps
     - above 0.15 / +0.108 ns
   * - bus and other input ports
     - 20 ps / 0.1 ns
     - +21.7 / +22.5 ps
     - +0.112 / +0.111 ns
   * - register to register
     - 1 ps / 0.001 ns
     - +22.0 / +17.5 ps
     - +0.129 / +0.135 ns
   * - reset synchronizer
     - 1 ps / 0.001 ns
     - +26.3 / +13.6 ps
     - above 0.15 / +0.074 ns

Its own timing after the repair on ASAP7:

.. code-block:: text

   eco eco func slow: setup 45.0926 hold 36.8846 ... violations 0 under_target 0 ports_under_target 0
   eco eco func fast: setup 332.0172 hold 10.2198 ... violations 0 under_target 0 ports_under_target 0

The scan flush of both kits passes on the reordered chains (release run,
runs/release_1_2.rst).
