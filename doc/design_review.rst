Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and again in a second reading of the plan. Each row
gives the failing case, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (see the testbench section of the README).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The equalizer update rounded G before negating it. At STEP = 0, W = 0
       and G = 128 this gives −1 where the stepped tap rounded half-up is 0,
       and G = −128 gives 0 against 1.
     - serious
     - The rounding constant enters before the shift, so the stepped tap is
       rounded half-up (specification, Arithmetic).
     - bench run ``test=ties`` (exact halves of both signs at several STEP
       values, bit-exact against the model); fault ``rounding_before_negation``
   * - R2
     - "Refused while training runs" was undefined. A tap write after TRAIN
       was cleared mid-block was accepted and then overwritten by the block's
       update, or TRAIN with no strobe refused tap writes for ever.
     - serious
     - STATUS.RUNNING decides refusals in the compute domain. A software stop
       abandons the open block at once and RUNNING falls after any update
       already due. Convergence clears TRAIN and sets CONVERGED. A CTRL write
       wins over the hardware's clear in the same cycle (specification,
       Training).
     - bench run ``test=control``; fault ``refusal_by_train``
   * - R3
     - Resets cleared the channel's held words while the other clock sampled
       them, so a read could return a mixed word as OKAY, or a refused access
       could be executed later.
     - serious
     - Resets clear only request, acknowledge and control state. Each side
       copies a held word once, on first sight of the handshake. The fabric's
       copy of the compute reset resets to "in reset" (specification,
       Clock-crossing channel and Resets).
     - bench run ``test=resets``; fault ``response_words_reset``
   * - R4
     - A 12 by 12 product and its 24-bit adder in one stage needs about
       1,020 ps on LVT at SS, and the multipliers are too large a share of
       the cells for SLVT.
     - serious
     - Products leave MUL and GMUL in carry-save form. Datapath on LVT,
       control on RVT, SLVT only on paths that need it, within 32% of the
       cells.
     - placed slow-corner timing of ``teq_asap7`` with the worst MUL, SUM1,
       GMUL and ACC paths and the SLVT share (runs record of the first
       placement)
   * - R5
     - Each instance adds one cycle to the reference, so the 16th port of a
       row saw it 15 cycles late, beyond DELAY, and valid gaps slipped the
       delay line.
     - serious
     - The chip presents the k-th instance's samples and valid k cycles after
       the first, with one valid pattern for the row (interface, Rows of
       instances).
     - bench run ``test=row`` (reference arriving as a downstream instance
       sees it, with valid gaps); the two-instance flat timing run; fault
       ``reference_one_cycle_late``
   * - R6
     - An odd DELAY moved the strobe into lane 1 and the block start was
       undefined.
     - minor
     - The delayed strobe is one flag for each lane, and a block starts with
       the first pair holding a delayed strobe in either lane.
     - bench run ``test=datapath`` (DELAY 0, 1, 14 and 15, strobes in both lanes)
   * - R7
     - The input strip right of the notch held only input registers, about
       16% of the L at 5% use, which left the array near 68%.
     - minor
     - The strip also holds the history head, the stream delay and the first
       slice group.
     - the floorplan check reports each region's utilization at placement
   * - R8
     - IHP Metal5 straps run parallel to the Metal1 rails and never cross
       them.
     - minor
     - Rails join TopMetal1 by via stacks where they cross, and the TopMetal1
       pitch is set from the drop budget.
     - the sign-off static drop figure of ``teq_ihp``
   * - N1
     - "High STEP values never move the equalizer taps."
     - not taken
     - A full-scale gradient moves a tap by BLOCK_LEN · 2\ :sup:`11−STEP`
       LSBs, at least one LSB at every setting (specification, Arithmetic and
       Step range).
     - bench run ``test=datapath`` (bit-exact training at STEP = 15 and BLOCK_LEN = 16; no run applies a full-scale gradient there)
   * - N2
     - "Give the macro at most 1% of static drop."
     - not taken
     - The requirements give the block 2% per rail from its own supply pins.
       The integration notes report the measured drop.
     - the sign-off static drop figure of both levels
   * - S1
     - A TRAIN = 1 write taken while the previous run drains was lost, leaving
       TRAIN = 1, RUNNING = 0 and CONVERGED = 0 for ever; likewise a TRAIN = 1
       write in the cycle of the convergence clear.
     - serious
     - A TRAIN = 1 write in STOP keeps RUNNING set through the pending update
       and restarts training. A CTRL write in the convergence cycle wins and
       the convergence is ignored.
     - bench run ``test=control``; fault ``restart_lost_in_stop``
   * - S2
     - Training could not be stopped when samples ceased in mid-block, and
       resumed samples were added to the old partial gradient.
     - serious
     - A software stop abandons the open block at once, without waiting for
       valid cycles, and each block loads its accumulators with its first
       products.
     - bench run ``test=control``; fault ``stop_waits_for_samples``
   * - S3
     - The first AHB access after a fabric reset alone was completed as OKAY
       while the interface was still in reset and lost, or refused because the
       copy of the compute reset was not yet real.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and used without a release
       delay. A transfer captured right after the reset waits until the copy
       of the compute reset holds a real sample, then is forwarded or
       refused.
     - bench run ``test=resets``; fault ``refused_before_reset_copy``

Revision 1
----------

The change that adds CTRL[1] HOLD_TARGET was reviewed in one round before its
patch was written, from the requirements, the plan and the revised
specification and interface alone. The fixes are in the
specification's Training and Revisions sections and in the interface's
register map and collision table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A CTRL write taken in cycle c0+9 of a block that had just converged
       had no defined outcome. With TRAIN = 1 three rules disagreed on
       RUNNING, CONVERGED and a restart, and with TRAIN = 0 the rule for a
       software stop contradicted the setting of CONVERGED. Revision 1 makes
       such writes routine, because CTRL writes change HOLD_TARGET.
     - serious
     - The controller is in BLOCK with TRAIN = 0 in c0+9 and enters IDLE at
       c0+10. A TRAIN = 1 write there restarts training as in STOP with
       CONVERGED kept 0 and the update not counted, and a TRAIN = 0 write
       changes only HOLD_TARGET, with CONVERGED set at c0+10.
     - bench run ``test=control`` with ``+hold_target=1`` (CTRL written in
       c0+7, c0+8 and c0+9 with every old and new value, with and without a
       convergence); fault ``hold_target_lost``
   * - H2
     - The gate's sampling point was not tied to a flop. Gated after the
       last copy flop it samples HOLD_TARGET in c0+9, and a write in c0+8
       then decides the current update. Synthesis could also have merged the
       target group's copy with another group's.
     - minor
     - The specification names ``update[TGT_GROUP]``, loaded at edge c0+9.
       The ECO finds it as the copy whose registers all lie in the target
       slices, and fails if the copy is shared.
     - the ECO's log on both kits (``update[3]`` reaches 36 registers, all
       in the target slices; the other copies none); the bench run above
       with writes in c0+7 and c0+8
   * - H3
     - "Nothing else depends on it" was false for every block after a held
       one, whose energy and gradients differ.
     - minor
     - The specification says that only the write of the target taps is
       suppressed and that the rest follows the same rules with the taps in
       use.
     - the bench run above, bit-exact against the model over held blocks
   * - H4
     - After a convergence, CTRL = 0x3 with the old threshold trains one
       block and stops again.
     - minor
     - The usual sequence writes CONV_THRESH 0 or lower first.
     - a rule for software, not a behaviour of the block
   * - H5
     - The chain, the place and the length of the new scan flop were not
       given, although the chain length shows at the scan ports.
     - minor
     - The flop is stitched just ahead of ``train`` in its chain, which
       grows by one flop (chain 4 on ASAP7, chain 3 on IHP).
     - scan flush of the revision-1 netlists through all eight chains
   * - H6
     - A revision-0 driver may write 1 to the reserved CTRL[1] and get
       equalizer-only training on revision 1.
     - note
     - The interface asks software to write reserved bits as 0.
     - a rule for software
   * - H7
     - The effect of a TRAIN = 0 write on CONVERGED and BLOCK_COUNT was only
       implied, and in revision 1 such a write sets HOLD_TARGET alone.
     - note
     - The specification states that a TRAIN = 0 write never changes
       CONVERGED or BLOCK_COUNT, and changes only HOLD_TARGET in IDLE.
     - the bench run above (HOLD_TARGET set with training off)
   * - H8
     - Several rules were given two to five times, and the old collision row
       did not name its cycle.
     - note
     - Each rule is given once, and the row names c0+8.
     - the documents
   * - H9
     - No check was named for HOLD_TARGET = 0 behaving as revision 0.
     - note
     - The eleven unchanged bench runs, written for revision 0, pass on
       revision 1 with HOLD_TARGET at 0, and the ECO netlist is proved equal
       to a synthesis of the revision-1 RTL. No proof compares revision 1
       with HOLD_TARGET held at 0 against revision 0.
     - the bench on both revision-1 levels; ``make equiv-final REV=r1`` and
       sign-off's equiv

Row of two abutted instances
----------------------------

The plan for the row (two instances of revision 1 abutted on each kit and
signed off as a hierarchy with hardened blocks) was read against the
requirements, the sign-off command's help and the released views before the
row was built. Each row below names the run that covers it and whether that
run has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - The row has no registers, so sign-off counts a row port's delays from
       the row's clock port, while the instances' Liberty holds each input to
       the clock at the instance's registers. A 0% minimum input delay at the
       row's port fails hold at every instance input by the row's tree plus
       the instance's insertion delay.
     - serious
     - The row's limits fix no port budget. The row's constraints give each
       port its instance's budget counted from the instance's clock pin
       (``-reference_pin``) plus the instance's own arrival at the register
       its budget counts from, at each corner (specification, Row of two
       abutted instances).
     - the row's sign-off timing in both modes with the instances' views
       of both modes, passed on both rows in whole working-build sign-offs
       at e04f8f5 (ASAP7, setup +66.6 ps, hold +50.2 ps) and 2d1cf21 (IHP,
       +0.762 ns, +0.214 ns); the flat run of the routed row against the
       instances' budgets, passed on both kits in both modes on the rows
       built from the views of release 1.3 (runs record Flat timing of the
       routed row)
   * - W2
     - The release run would fail the record check on the rows, which have no
       rows in the runs table.
     - serious
     - The rows' figures are recorded from a whole working-build sign-off
       with ``--record`` before the release commit.
     - the rows' figures are in the runs table from whole working-build
       sign-offs with ``--record`` (ASAP7 at e04f8f5, IHP at 2d1cf21, both
       again at 5154723 and at e48101d); the release runs of 1.4 at 111abb3
       and 1.5 at e48101d passed the rows' record check (runs records
       Release 1.4 and Release 1.5)
   * - W3
     - The views are written with ``scan_mode`` and ``scan_en`` held at 0, so
       they carry no arc of the scan ports and no shift-mode arc of
       ``rst_n``, and the row's shift mode would be timed without them.
     - serious
     - Views that also carry the shift mode's arcs, held to the macro within
       5% in each mode, or within a tenth of the hold uncertainty where
       that is larger.
     - the views check in both modes on all five levels (runs record
       Hand-off views held to the macro); the row's shift-mode timing with
       the new views passed on both rows (36 of 36 slack items each); the
       row's first timing run with the release-1.3 views shows the fault
       (``rst_n`` at both instances unconstrained)
   * - W4
     - Sign-off's ASAP7 DRC prefers windows with the row's own signal wires,
       which the seam lacks, so a seam window is drawn in only a few percent
       of the draws.
     - serious
     - Time one draw, run draws side by side, and draw until every seam
       window is reached.
     - ten draws on the ASAP7 row reached all 12 windows on the seam, each
       passed with no marker judged, on the row of release 1.5 too (``make
       pair-drc-windows``, runs record DRC windows of teq_pair_asap7); the
       default draw, which the release run makes, reaches only the two at
       the die's edges. One draw took 43 minutes on one core on a loaded
       machine
   * - W5
     - Each instance level was fed along the whole length of its top straps,
       while in a row they are fed only where the chip's straps cross them,
       so the strap metal in between was counted by neither level.
     - serious
     - The specification fixes the chip's straps over the instance (The
       chip's straps), and each instance level is fed at those crossings.
     - every instance level's drop fed at the crossings (runs record Static
       drop from the chip's strap crossings), and the release run of 1.4
       signs off each level with it; the views state each supply pin as
       its windows at the crossings (specification, Abstract), so a row's
       sign-off draws each instance's current there; the row's own drop
       from its supply pins to the crossings and its own cells, by
       sign-off on both rows (ASAP7 0.135% / 0.181%, IHP 0.132% / 0.118%,
       whole sign-offs at e48101d) and by the project's own check with
       each instance's current in its own level's shares (``make
       pair-drop``: ASAP7 0.403% / 0.404% at the crossings, 0.114% /
       0.164% at the row's cells; IHP 0.014% and 0.134% / 0.123%; runs
       record Release 1.5). While the views stated whole straps, sign-off
       drew each instance's current at the node of each M6 strap nearest
       the instance's centre and read 0.886% / 0.927% on the ASAP7 row
       (runs record Rows after release 1.4)
