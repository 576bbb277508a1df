Runs
====

Each row is a run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold) unless the record says otherwise. WNS and
hold are worst slacks; TNS is the total negative setup slack. Area is the
standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Kit
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - both
     - dc95d8a
     - synthesis
     - −78 ps / −0.93 ns (estimate)
     -
     -
     -
     -
     - 3,565 / 566,881
     - trial_synthesis
   * - first whole sign-off
     - ASAP7
     - 706fbb1
     - sign-off, SIGNOFF PASS
     - +54 ps
     - 0
     - +11 ps
     - 0
     - 0 (sign-off routing and deck)
     - 3,994
     - first_signoff
   * - first whole sign-off
     - IHP
     - 706fbb1
     - sign-off, SIGNOFF PASS
     - +0.232 ns
     - 0
     - +0.033 ns
     - 64 edges over adjusted capacity, with free tracks
     - 0 (sign-off routing and deck)
     - 649,036
     - first_signoff
   * - hand-off views
     - both
     - 84cb6a0
     - views at every corner
     -
     -
     -
     -
     -
     -
     - handoff_views
   * - clean rebuild and sign-off
     - both
     - 700a34d
     - sign-off from a clean checkout, SIGNOFF PASS on both, figures within the record
     - as first sign-off
     - 0
     - as first sign-off
     - as first sign-off
     - 0
     - as first sign-off
     - first_signoff
   * - sign-off with committed views
     - both
     - 5dc126e
     - sign-off, SIGNOFF PASS on both, views rebuilt and matched
     - +54 ps / +0.232 ns
     - 0
     - +11 ps / +0.033 ns
     - as first sign-off
     - 0
     - 3,994 / 649,036
     - first_signoff
   * - views at a driven condition
     - both
     - 13183af
     - views at every corner, at zero slew and at a driven condition
     -
     -
     -
     -
     -
     -
     - handoff_views
   * - density probe
     - IHP
     - 5dc126e
     - sign-off DRC with the density rules, on the signed-off GDS
     -
     -
     -
     -
     - 12 density rules below their minimum
     -
     - density_probe
   * - clean rebuild with the lock
     - both
     - dd9020f, bd7221c
     - sign-off from a clean checkout beside the locked limits, SIGNOFF PASS on both, figures within the record
     - +54 ps / +0.232 ns
     - 0
     - +11 ps / +0.033 ns
     - as first sign-off
     - 0
     - 3,994 / 649,036
     - first_signoff
   * - eco stage, hold target 20 ps / 0.1 ns
     - both
     - a3a6706
     - extracted and timed as sign-off does, hold repaired, changed nets routed again
     - +53.8 ps / +0.241 ns
     - 0
     - +15.4 ps / +0.112 ns
     - as first sign-off
     - 0 new router markers
     - 4,147 / 649,724
     - eco_hold
   * - faults of the review findings
     - both
     - 95ba429
     - sign-off's faults check, 7 of 7 caught on each level
     -
     -
     -
     -
     -
     -
     - design review table
   * - views over a grid of their tables
     - both
     - 88dc99c
     - 16 slew and load conditions from each view's tables, every arc within 5%, or 1 ps / 5 ps where larger
     -
     -
     -
     -
     -
     -
     - handoff_views
   * - standalone constraints
     - both
     - bba73e3
     - each mode and corner against the committed constraints, on the layout before the eco stage
     -
     -
     -
     -
     -
     -
     - standalone_sdc
   * - sign-off with the eco stage
     - both
     - bba73e3
     - SIGNOFF PASS on both with the outline goal and faults, figures recorded in signoff.csv
     - +53.8 ps / +0.235 ns
     - 0
     - +15.4 ps / +0.111 ns
     - as first sign-off
     - 0
     - 4,113 / 649,735
     - closure_asap7, closure_ihp
   * - release 1.0, clean checkout with --release
     - both
     - 2566b9b
     - GDS, SIGNOFF PASS with the release bars on both, every own check, hand-off packages
     - +53.8 ps / +0.235 ns
     - 0
     - +15.4 ps / +0.111 ns
     - as first sign-off
     - 0
     - 4,113 / 649,735
     - release_1_0
   * - revision 1, the ECO on release 1.0
     - both
     - b0e68ad (ECO script of ca83994)
     - the revision's ECO on the routed database after the eco stage, fill and GDS
     - touched endpoints +155.3 ps / +0.209 ns
     - 0
     - touched endpoints +43.4 ps / +0.236 ns
     - 38 nets routed again incrementally
     - router markers as in release 1.0 (38 / 25)
     - 4,114 / 649,947
     - revision_1
   * - DRC windows of release 1.0
     - ASAP7
     - b0e68ad, record at 541c9f4
     - 12 draws of sign-off's DRC (default and seeds 1 to 11)
     -
     -
     -
     -
     - 0 judged; 84 of 84 windows with layout reached
     -
     - drc_windows
   * - DRC windows of revision 1
     - ASAP7
     - b0e68ad, record at 757329f
     - 9 draws of sign-off's DRC (default and seeds 1 to 8)
     -
     -
     -
     -
     - 0 judged; 84 of 84 windows with layout reached
     -
     - drc_windows_r1, revision_1
   * - release 1.1, first attempt, clean checkout with --release
     - both, four levels
     - b0e68ad
     - base levels SIGNOFF PASS; teq_asap7_r1 SIGNOFF FAIL on the record check alone (no row in signoff.csv), then stopped
     - as below
     - 0
     - as below
     - as first sign-off
     - 0
     - as below
     - release_1_1
   * - CI, four function runs one after another
     - both
     - 541c9f4
     - .ci/run on a clean clone with an empty home folder, passed in 16 min 58 s of its 20; the runs went side by side at d9d48d5 (7 min 43 s)
     -
     -
     -
     -
     -
     -
     - release_1_1
   * - release 1.1, clean checkout with --release
     - both, four levels
     - 6f151e4
     - GDS of release 1.0 and revision 1, SIGNOFF PASS with the release bars on all four levels, every own check, hand-off packages
     - +53.8 ps / +0.194 ns (revision 1)
     - 0
     - +15.4 ps / +0.112 ns (revision 1)
     - as first sign-off
     - 0
     - 4,114 / 649,947 (revision 1)
     - release_1_1
   * - hold classes of release 1.1, make hold-classes on a clean checkout's layout
     - both
     - 6f151e4
     - routed layout before and after the eco stage
     - +54.2 ps / +0.238 ns
     - 0
     - +11.0 ps / +0.033 ns before the eco stage
     - as first sign-off
     -
     - 4,028 / 649,031 before the eco stage
     - hold_classes
   * - trial: margins by class, hold cells, scan order by leaf groups (kept on 6 of 8 chains)
     - both
     - e7cefc5's parent, working build
     - GDS
     - +42.7 ps / +0.271 ns (eco stage)
     - 0
     - +10.8 ps / +0.085 ns
     - 0
     - router notch markers only
     - 3,994.9 (58.0%) / 648,857 (57.9%)
     - hold_classes, release_1_2
   * - trial: as above with repair_timing -recover_power 100 in the route stage
     - ASAP7
     - working tree
     - GDS
     - +22.8 ps (eco stage)
     - 0
     - +11.3 ps
     - 0
     - router notch markers only
     - 4,010.9 (58.2%), before the leaf order was traced in full
     - hold_classes
   * - trial: placement without its repair passes' buffers
     - ASAP7
     - working tree
     - GDS
     - +43.1 ps (eco stage)
     - 0
     - +11.0 ps
     - 0
     - router notch markers only
     - 3,975.5 (57.7%)
     - hold_classes
   * - release-1.2 layout: all fixes, scan order by nearest flop with a leaf penalty
     - both
     - e7cefc5
     - GDS, both revisions
     - +45.1 ps / +0.491 ns (eco stage)
     - 0
     - +10.2 ps / +0.074 ns
     - 0
     - router notch markers only
     - 3,972.0 (57.6%) / 647,726 (57.8%)
     - hold_classes, release_1_2
   * - whole sign-off of each level with --release, working build
     - both, four levels
     - the files of 382946e but the runs table
     - SIGNOFF FAIL on the record check alone (figures of release 1.1), every other check and every own check passing; the runs table renewed from these reports
     - +45.1 ps / +0.485 ns
     - 0
     - +10.2 ps / +0.074 ns
     - as first sign-off
     - 0
     - 3,938 / 647,730 (sign-off)
     - release_1_2
   * - DRC draws with seeds on both ASAP7 levels
     - ASAP7
     - 382946e (layouts equal the release run's)
     - 12 and 9 draws
     -
     -
     -
     -
     - 0 judged; 84 of 84 windows with layout reached on each level
     -
     - drc_windows, drc_windows_r1
   * - CI on a clean clone with an empty home folder
     - both
     - 382946e
     - passed in 853 s of its 20 minutes, with the release run and the DRC draws on the machine
     -
     -
     -
     -
     -
     -
     - release_1_2
   * - release 1.2, clean checkout with --release
     - both, four levels
     - 382946e
     - GDS of both revisions, SIGNOFF PASS with the release bars on all four levels, every own check, hand-off packages
     - +45.1 ps / +0.485 ns
     - 0
     - +10.2 ps / +0.074 ns
     - as first sign-off
     - 0
     - 3,938 / 647,730 (sign-off)
     - release_1_2
   * - release 1.2 at the grade's period (make speed-grade), clean rebuild of 382946e
     - ASAP7
     - f062451
     - timing of the routed layout after its eco stage with the grade's constraints
     - −116.5 ps
     - −43.5 ns, 931 endpoints
     -
     -
     -
     - 3,972.0 (57.6%)
     - speed_grade
   * - synthesis and layout trials of the grade in scratch folders
     - ASAP7
     - f062451 to 53c74e2, one setting changed each
     - synthesis to finish
     - −42.5 to +22.7 ps (stage estimates)
     -
     -
     -
     -
     - 57.1% to 58.2%
     - speed_grade
   * - first layout of the grade, pins by the pin placer
     - ASAP7
     - 53c74e2
     - GDS, views; sign-off stopped once the LEF comparison showed 112 pins moved
     - +16.0 ps (eco stage)
     - 0
     - +7.4 ps
     - 0
     -
     - 3,991.7 (57.9%)
     - speed_grade
   * - the grade with the pins of teq_asap7, working build
     - ASAP7
     - c2f1f3d to a372c8f
     - GDS, views, whole sign-off failing on the record check alone (no rows yet), every own check, DRC draws, package
     - +30.6 ps
     - 0
     - +7.8 ps
     - 0
     - 0; 84 of 84 windows reached
     - 3,952.8 (sign-off), 57.8%
     - speed_grade, drc_windows_1g2
   * - first release run of 1.3, clean checkout with --release
     - both, five levels
     - 049c2d8
     - layouts of all five levels (the four of release 1.2 equal to release 1.2's byte for byte); teq_asap7 SIGNOFF FAIL on the rebuilt check alone, as its views pattern took in the grade's views; run stopped there
     - +45.1 ps (teq_asap7)
     - 0
     - +10.2 ps
     -
     - 0
     - 3,938 (sign-off)
     - release_1_3
   * - CI on a clean clone with an empty home folder
     - both, five levels
     - b266b69
     - passed in 1,082 s of its 20 minutes, beside the release run (load average about 30)
     -
     -
     -
     -
     -
     -
     - release_1_3
   * - release 1.3, clean checkout with --release
     - both, five levels
     - b266b69
     - SIGNOFF PASS with the release bars on all five levels, every own check, the grade's package
     - +30.6 ps (grade), +45.1 ps / +0.485 ns
     - 0
     - +7.8 ps (grade), +10.2 ps / +0.074 ns
     -
     - 0
     - 3,952.8 (grade), 3,938 / 647,730 (sign-off)
     - release_1_3
   * - static drop fed at the chip's strap crossings
     - both, five levels
     - 8489ee4
     - power and ir of sign-off on the layouts of release 1.3, both passed on every level
     -
     -
     -
     -
     -
     -
     - ir_crossings
   * - every layout rebuilt with the threshold counts in the stage reports
     - both, five levels
     - b266b69 with the stage reports' threshold counts
     - GDS of all five levels, final DEF and netlist equal to release 1.3's byte for byte
     - as release 1.3
     -
     -
     -
     -
     - 3,972.0 / 647,726 (finish report)
     - threshold_report
   * - rows of two instances, first layouts
     - both, rows
     - c553b5a and later
     - sign-off in parts: layout, timing, decks and levels pass but ASAP7 drc (V6 spacing, mended), IHP antenna (pending) and parasitics (tool row)
     - +99.6 ps / +0.986 ns
     - 0
     - +120.2 ps / +0.650 ns
     -
     -
     -
     - row_first
   * - flat timing of the routed row, func and shift
     - both, rows of revision 1
     - 330ffa9
     - flat run of each row from its routed netlist and parasitics, passed at SS and FF, slow and fast
     - +468.5 ps / +2.783 ns across the seam, +45.0 ps / +0.489 ns in the row
     -
     - +121.9 ps / +0.541 ns across the seam, +10.2 ps / +0.074 ns in the row
     -
     -
     -
     - flat_row
   * - CI on a clean clone with an empty home folder, rows included
     - both, five function runs and five placements
     - d92f20b, e0e6d17
     - make ci passed in 1,038 s and 1,015 s, under load: function checks of teq_asap7, teq_ihp, the grade and both rows, placement and early sign-off of both kits, the grade and both rows
     -
     -
     -
     -
     -
     -
     - row_first
   * - views of both modes and a covering abstract
     - both, five levels
     - d993f72
     - every Liberty view within 5% of the macro (or 1 ps / 5 ps where larger) in func and shift at every corner and grid point, every bad view and LEF rejected, rebuilt PASS
     -
     -
     -
     -
     -
     -
     - handoff_views
   * - rows' own static drop, first own check
     - ASAP7 row
     - 6b7b7c7
     - make pair-drop: 0.419% / 0.409% at the crossings passed, 0.735% / 0.564% at the row's cells in the south ring failed
     -
     -
     -
     -
     -
     -
     - ir_crossings
   * - rows' grids mended, whole working-build sign-offs
     - both, rows
     - 2d1cf21 (IHP), 860ec38 (ASAP7)
     - SIGNOFF OPEN, 29 and 27 passed, open only on tool items; IHP static drop 0.134%, antenna clean; ASAP7 own drop 0.404% / 0.163%
     - +61.0 ps / +0.762 ns
     - 0
     - +48.5 ps / +0.214 ns
     -
     - 0
     - 56.9 / 4,461.6 (row's own cells)
     - row_first, ir_crossings
   * - DRC draws on the ASAP7 row's seam
     - ASAP7 row
     - 1625634
     - ten draws reached all 12 seam windows, no marker judged
     -
     -
     -
     -
     - 0
     -
     - drc_windows_pair
   * - release 1.4
     - both, seven levels
     - 111abb3
     - SIGNOFF PASS with the release bars on the five macro levels and every own check; both rows FAIL on their tool items, the IHP row of the release commit also on its drop and antennas, mended after it
     - +45.1 ps (ASAP7), +0.485 ns (IHP), +30.6 ps (grade)
     - 0
     - +10.2 ps / +0.074 ns, +7.8 ps (grade)
     -
     - 0
     - as release 1.3
     - release_1_4
   * - CI on a clean clone with an empty home folder, idle machine
     - both, five function runs and five placements
     - 158a494
     - make ci passed in 895 s (1,428 s at 860ec38 beside the release run)
     -
     -
     -
     -
     -
     -
     - release_1_4
   * - release 1.4, first attempt
     - both, seven levels
     - e04f8f5
     - stopped on sign-off's rebuilt check of teq_asap7: the build folder copied from the working build kept views of release 1.3, whose rules go by time stamps; the second attempt removed every views, checks and sign-off folder first
     -
     -
     -
     -
     -
     -
     - release_1_4
   * - seam nets as wires on their pins, views' gate areas for every layer; whole working-build sign-offs
     - IHP levels, both rows
     - 5154723
     - teq_ihp_r1 and teq_ihp SIGNOFF PASS (31, 30); teq_pair_ihp SIGNOFF PASS (30), and 31 with the release bars in the same build; teq_pair_asap7 OPEN, 28 passed, open only the drop tool item; parasitics closed on both rows
     - +61.0 ps / +0.762 ns (rows)
     - 0
     - +48.5 ps / +0.214 ns (rows)
     -
     - 0
     - 56.9 / 4,461.6 (row's own cells)
     - rows_after_1_4
   * - flat run of the rows' final layouts
     - both rows
     - 7a937e2
     - across the seam +465.5 ps / +123 ps (ASAP7), +2.778 ns / +0.539 ns (IHP), every driver annotated, both bad inputs rejected
     - +45.0 ps / +0.489 ns (in the row)
     -
     - +10.2 ps / +0.074 ns (in the row)
     -
     -
     -
     - rows_after_1_4
   * - CI on a clean clone with an empty home folder, beside a clean-checkout run
     - both, five function runs and five placements
     - ad401b0
     - make ci passed in 1,194 s, with the clean-checkout run of the IHP levels sharing the machine
     -
     -
     -
     -
     -
     -
     - rows_after_1_4
   * - clean-checkout sign-off of the IHP levels with the release bars
     - IHP, three levels
     - fa89f8e
     - SIGNOFF PASS teq_ihp (31), teq_ihp_r1 (32), teq_pair_ihp (31), every own check; layouts equal to release 1.4's and the working build's row
     - +0.485 ns / +0.762 ns (row)
     - 0
     - +0.074 ns / +0.214 ns (row)
     -
     - 0
     - as release 1.4
     - rows_after_1_4
   * - CI on a clean clone with an empty home folder, idle machine
     - both, five function runs and five placements
     - 55d3864
     - make ci passed in 849 s
     -
     -
     -
     -
     -
     -
     - rows_after_1_4
   * - seam check: each end of a wire reaches past its own point
     - both rows
     - 026dcff
     - both rows pass; the new bad input (a wire's first end extended 1 um past its pin) rejected, which the former check passed
     -
     -
     -
     -
     -
     -
     - release_1_5
   * - supply pins as windows at the crossings, judged by swapping the macro LEF on the rows' earlier layouts
     - both rows
     - b10f9fd
     - ``--only ir,grid,macros`` (and routing on IHP) passed: ASAP7 row drop 0.135% / 0.181% for 0.886% / 0.927%; IHP unchanged 0.134% / 0.120%; the tool item tried first with the earlier views: unchanged
     -
     -
     -
     -
     -
     -
     - release_1_5
   * - rows laid out around the new views; whole working-build sign-offs with --record
     - both rows
     - e48101d
     - SIGNOFF PASS teq_pair_asap7 (29) and teq_pair_ihp (30); the pending list emptied
     - +60.9 ps / +0.763 ns
     - 0
     - +48.5 ps / +0.214 ns
     -
     - 0
     - 57.0 / 4,434.4 (row's own cells)
     - release_1_5
   * - seam DRC draws on the row laid out around the new views
     - ASAP7 row
     - e48101d
     - 12 of 12 seam windows reached by ten draws, 0 markers judged
     -
     -
     -
     -
     - 0
     -
     - drc_windows_pair
   * - release 1.5
     - both, seven levels
     - e48101d
     - SIGNOFF PASS with the release bars on all seven levels and every own check; final DEF and netlist of the five macro levels equal release 1.4's
     - +45.1 ps / +0.485 ns; rows +60.9 ps / +0.763 ns
     - 0
     - +10.2 ps / +0.074 ns; rows +48.5 ps / +0.214 ns
     -
     - 0
     - as release 1.4; rows 57.0 / 4,434.4
     - release_1_5
   * - CI on a clean clone with an empty home folder, idle machine
     - both, five function runs and five placements
     - 1ef48b3
     - make ci passed in 905 s (1,365 s at ff32847 beside the release run)
     -
     -
     -
     -
     -
     -
     - release_1_5
   * - stricter antenna deck on the row as it stood (own check)
     - IHP row
     - 7bf7859
     - FAIL, 24 markers: three gates of ``u_east`` at the seam, Metal4 ratios 334.5, 272.1, 211.5 against 200
     -
     -
     -
     -
     -
     -
     - antenna_diodes
   * - row's own diodes, ahead of routing and after it (trials)
     - IHP row
     - working build after 5bfa673
     - ``--only drc`` FAIL: M2.b notches at the instances' pins, 68 and 40; stricter deck 0 markers
     - +0.74 ns (flow)
     - 0
     -
     -
     - 68 / 40
     -
     - antenna_diodes
   * - IHP levels with a diode beside each input pin, working build
     - IHP, three levels
     - bceba7c
     - SIGNOFF PASS on ``teq_ihp_r1`` and the row (``--record``); ``teq_ihp`` failed only its record, renewed; stricter deck 0 markers on each
     - +0.516 / +0.305 ns; row +0.751 ns
     - 0
     - +0.074 ns; row +0.217 ns
     -
     - 0
     - 648,303 / 648,516; row 4,458.0
     - antenna_diodes
   * - clean-checkout run of the IHP levels with the release bars (A)
     - IHP, three levels
     - 4be869e
     - SIGNOFF PASS on all three (31, 32 and 31 passed) and every own check; stricter deck 0 markers on each
     - +0.516 / +0.305 ns; row +0.751 ns
     - 0
     - +0.074 ns; row +0.217 ns
     -
     - 0
     - 648,303 / 648,516; row 4,458.0
     - antenna_diodes
   * - CI on a clean clone with an empty home folder, beside run A
     - both, five function runs and five placements
     - 4be869e
     - make ci passed in 398 s, the stricter deck's two bad inputs rejected
     -
     -
     -
     -
     -
     -
     - antenna_diodes
   * - CI on a clean clone with an empty home folder, idle machine
     - both, five function runs and five placements
     - 22f512e
     - make ci passed in 367 s
     -
     -
     -
     -
     -
     -
     - antenna_diodes
   * - CI on a clean clone with an empty home folder, idle machine
     - both, five function runs and five placements
     - 3e74ed2
     - make ci passed in 370 s
     -
     -
     -
     -
     -
     -
     - antenna_diodes
