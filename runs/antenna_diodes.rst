Antenna diodes at the pins
==========================

The kit's antenna deck in its stricter copy (``signoff help closing``),
which counts a driver or a diode only from the metal that joins it to the
gate, marked gates of ``u_east`` at the IHP row's seam, where sign-off's
antenna check and the router's passed. This record holds the check that now
runs that copy, the diodes that the macro and the row gained, and the runs
that followed (specification, Antennas at the pins). Each figure names its
run.

The stricter deck as an own check
---------------------------------

``handoff/antenna_strict.py`` writes the stricter copy of the kit's
``antenna.drc`` at run time, each of its four edits required to match the
kit's deck exactly once, runs it with KLayout on a final GDS, and fails on
any marker, on a run that ends without its report or after three hours, and
on a report that lacks one of the deck's 31 rules. ``make antenna-strict``
runs it on a macro level and ``make pair-antenna-strict`` on the row, after
their sign-offs in ``make signoff``. Its two bad inputs
(``make antenna-strict-cases``, also in CI) are drawn by scripts in
``tests/cases``: one gate on 30 um2 of Metal1 (ratio 230.8 against 200),
and the same gate with a diode of 1 um2 joined only through Metal2, which
the kit's own deck passes (no marker, run by hand once). The check rejected
both, marking the gate on each metal's rule with ratio 230.8.

Run on the row as it stood before the change (a checkout of 7bf7859, its
revision-1 macro and row built from the committed files, 12 minutes 48
seconds for layouts and deck together), it failed with 24 markers: three
gates of ``u_east`` beside the seam, 650.9, 715.0 and 745.3 um up, each
two gate shapes, with cumulative Metal4 ratios of 334.5, 272.1 and 211.5
against 200, carried to the rules of Metal5, TopMetal1 and TopMetal2.

Diodes
------

*Macro.* The route stage puts an ``sg13g2_antennanp`` on the net of each of
the macro's input pins ahead of global routing (``flow/route.tcl`` with
``flow/diodes.tcl``). Each diode starts at its pin's centre, joins the group
of the nearest placement region within 30 um, and is legalized while every
other cell stays; a diode that would stand more than 30 um from its pin is
taken out again, and the stage fails if any pin is left without one. A first
trial without the region rule and with a reach of 20 um left out 30 diodes
that would have stood 20 to 194 um away, the notch pins' among them, since a
cell of no group can't stand in the fenced rows beside those pins; with the
rule, six were left out at 20 to 26 um. At 30 um all 108 stand, the farthest
26.1 um from its pin, on both revisions, which share the routed database up
to the revision's ECO.

*Row.* Diodes of the row's own were tried in its route stage and left out.
Placed ahead of global routing beside each of the row's cells that an
instance drives (171 of 171), each of its input pins (127 of 189) and each
input pin of an instance that a row wire reaches (125 of 195), they left the
stricter deck with no marker, but the router laid 25.7% of its wire off the
design's tracks and reached 68 of the instances' Metal2 pins on the north
edge and at the notches 20 to 25 nm off their centres. Sign-off's DRC, in a
whole sign-off of the row, failed M2.b at each: a notch of 5 to 25 nm
between the row's wire and the instance's own via at the pin's inner end,
which the router does not see behind the abstract. The wires went off the
pins' centres with the driven cells' diodes alone and with three sets of 85
to 131 of them, and not with four sets of 40 to 45; the cause inside the
router was not found. Placed after the first detailed route (155 of 177 and
118 of 189), they left 40 such notches on the nets routed again (``--only
drc``). The row's stage is back to the router's own repair (10 diodes in
three rounds, as before), and the rebuilt row has 0.0% of its wire off the
tracks.

Layouts of the working build
----------------------------

``teq_ihp`` and its revision were laid out again from synthesis, the views
of both written again and committed (``make update-views``, e4a225d), and
the row laid out around them with the router's repair alone (bceba7c). The
ASAP7 layouts and the grade's, rebuilt with the new flow, equal those of
7bf7859 byte for byte in final DEF and netlist, since their kit sets no
diode. Whole sign-offs in the working build, one at a time: ``teq_ihp`` with
the release bars failed only on its record check, on the figures that the
layout changed, and ``make record-figures`` wrote them into the runs table;
``teq_ihp_r1`` and ``teq_pair_ihp`` with ``--record`` gave SIGNOFF PASS (31
and 30 passed).

.. list-table:: IHP levels in the working build, sign-off's figures
   :header-rows: 1

   * - Figure
     - ``teq_ihp``
     - ``teq_ihp_r1``
     - ``teq_pair_ihp``
   * - Worst setup slack, slow corner (release 1.5)
     - +0.516 ns (+0.485)
     - +0.305 ns (+0.483)
     - +0.751 ns (+0.763)
   * - Worst hold slack, fast corner (release 1.5)
     - +0.074 ns (+0.074)
     - +0.074 ns (+0.074)
     - +0.217 ns (+0.214)
   * - Cell area (release 1.5)
     - 648,303 um2 (647,732)
     - 648,516 um2 (647,944)
     - 4,458.0 um2 of the row's own cells (4,434.4)
   * - Workload power, typical corner (release 1.5)
     - 56.57 mW (56.60)
     - 56.59 mW (56.61)
     - 113.99 mW (114.04)
   * - Revision 1 against revision 0 (frozen check)
     -
     - 16 cells added, none removed, resized or moved; 43 nets routed
       again (at most 54)
     -
   * - Stricter antenna deck
     - 0 markers
     - 0 markers
     - 0 markers

The revision's worst setup path now runs from a tap register through the
register read path and the revision's gate ``eco_hold_target_read_ctrl`` to
``u_link.link_rdata[1]``. The revision's patch and ECO script are unchanged;
why this path lost 0.18 ns against release 1.5 with the new placement was
not looked into.

Clean-checkout run of the IHP levels (A)
----------------------------------------

``make signoff-ihp signoff-ihp-r1 signoff-pair-ihp SIGNOFF_FLAGS=--release``
ran in a clean checkout of 4be869e with an empty build folder, from
synthesis on, and sign-off's lock check compared the project's copies (13:38
to 14:57 UTC, 69 minutes, with CI on the machine for its first seven
minutes). Each level's sign-off was followed by its own checks, the
stricter antenna deck among them:

.. code-block:: text

   SIGNOFF PASS teq_ihp: 31 passed; not applicable: frozen, macros, levels
   antenna_strict: .../build/ihp/layout/final.gds (teq): 31 rules, 0 markers
   SIGNOFF PASS teq_ihp_r1: 32 passed; not applicable: macros, levels
   antenna_strict: .../build/ihp/r1/layout/final.gds (teq): 31 rules, 0 markers
   SIGNOFF PASS teq_pair_ihp: 31 passed; not applicable: frozen, rebuilt, faults
   antenna_strict: .../build/pair_ihp/layout/final.gds (teq_pair): 31 rules, 0 markers

Every own check passed and make ended with status 0: the four-state reset
check and the scan flush of both macro levels, the views of both modes at
every corner (worst arc at 83.6% of its allowance, the hold of ``rst_n``,
on both), the two-instance runs (+2.878 ns and +0.582 ns across the seam
with a generated wrapper, +2.854 ns and +0.580 ns on the routed row), the
clock targets, the equivalence of the revision's final netlist with a
synthesis of the patched RTL (the 108 diodes counted as cells that only load
a net), the crossings files and supply windows, the row's seam check, clock
targets and port tables, and every bad input, the stricter deck's two among
them, 41 bad inputs rejected in all. The final DEF and netlist of each
level equal the working build's byte for byte. The figures of the README's
IHP columns are this run's.

``.ci/run`` on a clean clone of 4be869e with an empty home folder passed in
398 s, beside the first minutes of run A, and on one of 22f512e, whose later
commits change documents and records only, in 367 s on an otherwise idle
machine; the stricter deck's two bad inputs were rejected in each. Once
the two bad inputs drew their shared gate from one module (3e74ed2, the same
shapes as before), CI passed again in 370 s on an idle machine.

``make deliver KIT=ihp`` and ``make deliver KIT=ihp REV=r1`` then gathered
both IHP macro levels' packages in the same checkout: the standalone
constraints hold within 0.0003% (``teq_ihp``) and 0.0000% (revision 1) of
the period in both modes at every corner, each with its bad inputs rejected.
