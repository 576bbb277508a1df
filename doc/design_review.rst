Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again by a second read of the plan. Each row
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
