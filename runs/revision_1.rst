Revision 1: HOLD_TARGET as a functional ECO
============================================

Revision 1 adds CTRL[1] HOLD_TARGET (specification, Training and Revisions).
Its RTL, model and testbench changes are one patch, ``eco/hold_target.patch``,
which ``make eco-source`` applies to a copy under ``build/r1/src``. The files
of release 1.0 are unchanged, and a rebuild of release 1.0 after the change
gives its routed database, DEF and both netlists byte for byte. The layout of
revision 1 is made by ``eco/hold_target.tcl`` from the routed release-1.0
database after its eco stage (``make finish REV=r1``), which then gets fill
and GDS like release 1.0.

The ECO
-------

The log lines and figures of this section come from ``make finish KIT=asap7
REV=r1`` and ``KIT=ihp`` at commit b0e68ad, whose ECO script is that of
ca83994; the release run (runs record Release 1.1) rebuilt the same layout.
The script finds its objects by name and connection and logs what it found.
The target group's copy of the block-end enable is the one whose registers
all lie in the target slices::

    revision: u_core.u_train.update[0]$_SDFF_PP0_ reaches 36 registers, 0 of them in the target slices
    revision: u_core.u_train.update[3]$_SDFF_PP0_ reaches 36 registers, 36 of them in the target slices
    revision: 17 new cells
    revision: 38 nets routed again
    revision: the router reports 38 markers, 38 in the release
    scan: chain 4 has 481 flops, from u_core.u_out.fft_data\[28\]$_SDFFE_PP0P_ to u_core.u_out.fft_data\[21\]$_SDFFE_PP0P_

The new cells are those of the specification's ECO plan, 17 on ASAP7 and 16
on IHP. They are placed at the mean of the cells they connect to and
legalized into free sites with every other cell locked. The 38 nets whose
pins changed are routed again incrementally, and the router's markers stay
at the release's count (the notch-edge markers of the ``rx_*`` pins).

The first run of the script took the reset for the new register from the
nearest copy in the reset tree, which on ASAP7 was the output of an inverter
(``INVx4`` in ``gen_tap[5]``), so the register would have cleared outside
reset. The script now counts inverters on the way and takes a copy after an
even number only. The equivalence proof below is the check that stands
against such a fault.

Touched endpoints
-----------------

The script times the endpoints that the change touched on the extracted
layout, with the scan connections on the functional clocks. None is under the
hold target of the eco stage (20 ps and 0.1 ns), so no hold buffer was added.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ASAP7 setup / hold (ps)
     - IHP setup / hold (ns)
   * - ``hold_target`` D
     - +410.9 / +92.5
     - +1.071 / +0.608
   * - ``hold_target`` scan input
     - +738.7 / +43.4
     - +4.884 / +0.236
   * - ``train`` scan input
     - +780.7 / +46.6
     - +4.708 / +0.281
   * - ``link_rdata[1]`` D (CTRL[1])
     - +155.3 / +72.9
     - +0.348 / +0.388
   * - ``link_rdata[8]`` D (ID[8])
     - +182.7 / +59.7
     - +0.209 / +0.414
   * - ``update[3]`` D
     - +389.4 / +74.3
     - +1.823 / +0.615

On IHP the read path of ID[8] is now the worst setup path of the macro
(+0.209 ns against +0.235 ns in release 1.0), through the new OR gate ahead
of ``link_rdata[8]``. On ASAP7 the worst paths are those of release 1.0.

Sign-off of the revision
------------------------

Both revision-1 levels, ``teq_asap7_r1`` and ``teq_ihp_r1``, were signed off
in the release run, which the runs record Release 1.1 gives with its report
lines. Their ``[frozen]`` table starts from the DEF of the release-1.0
database after its eco stage, since sign-off's OpenROAD does not read the
router's database, and keeps ports, pins, pin order, outline and placement:
no start cell moved. The goals are the specification's ECO plan.

.. list-table:: Frozen figures of the release run
   :header-rows: 1

   * - Figure
     - Goal, ASAP7 / IHP
     - ASAP7
     - IHP SG13G2
   * - cells added
     - exactly 17 / 16
     - 17
     - 16
   * - cells removed, resized, moved
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - at most 55 / 54
     - 41
     - 49
   * - ports, pins, pin order, outline, placement
     - unchanged
     - unchanged
     - unchanged

Sign-off's count of nets routed again lies above the 38 nets whose pins the
script changed, by 3 on ASAP7 and 11 on IHP. Those are nets whose pins did
not change, which the detailed router may route again beside a new wire, as
the plan allows for with one net for each new cell; they were not listed one
by one.

Equivalence
-----------

``make equiv-final KIT=... REV=r1`` proves the routed ECO netlist equal to a
synthesis of the patched RTL on both kits, with ``scan_en`` held at 0, and
sign-off's ``equiv`` check proves it again against the synthesis that
``files.synth`` names. Its ``rtl`` check holds that synthesis to the patched
RTL, with 8 of 10,408 compare points on random simulation, as for release
1.0 (the energy's partial sums).

DRC windows
-----------

The new cells lie, by the lower-left corner of each, in windows 52 (2 cells),
61 (2), 67, 74 (3), 75, 81, 82 (3) and 83 (4), counted from the DEFs of both
revisions at commit b0e68ad. Nine draws of sign-off's ASAP7 DRC on the
revision's GDS (default and seeds 1 to 8, the commands of ``make drc-windows
REV=r1``, recorded at commit 757329f) reached every window that holds layout, each of the new
cells' windows at least twice (61 by seeds 7 and 8), and none found a
marker in a rule that stock blocks do not break. Windows 0 and 1 lie wholly
in the notch and were not reached.

.. include:: drc_windows_r1.rst
