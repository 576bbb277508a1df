Arriswise-TEQ specification
===========================

Arriswise-TEQ is a two-parallel adaptive time-domain equalizer. Every cycle of
the compute clock ``clk`` it takes one pair of receive samples, filters them
with an equalizer FIR and delivers a pair of 16-bit equalized samples to the
FFT. The equalizer taps are trained by block LMS, jointly with the three free
taps of a four-tap target filter that runs on a delayed copy of a training
reference. The block is hardened from one SystemVerilog RTL as a flat macro on
ASAP7 (``teq_asap7``) and on IHP SG13G2 (``teq_ihp``), and is arrayed side by
side on the chip, with the reference bus passing from one instance to the next.

The ports, the register map and every rule that is visible at the ports are
given in the Arriswise-TEQ interface document. This document fixes the
internal formats, the pipeline, the training sequence, clocking, resets, scan
and the physical plan.

.. list-table:: Targets
   :header-rows: 1

   * - Item
     - ASAP7
     - IHP SG13G2
   * - Compute clock ``clk``
     - 1.0 GHz (1.000 ns)
     - 166 MHz (6.024 ns)
   * - Fabric clock ``hclk`` (AHB-Lite), asynchronous to ``clk``
     - 500 MHz (2.000 ns)
     - 100 MHz (10.000 ns)
   * - Scan shift, both clocks
     - 100 MHz
     - 25 MHz
   * - Slow corner (setup and hold)
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C
   * - Fast corner (hold)
     - FF
     - fast, 1.32 V, -40 C
   * - Planned size
     - about 47,000 cells
     - about 32,000 cells
   * - Output rate
     - 2,000 MS/s
     - 332 MS/s

Number formats
--------------

All samples, taps and sums are two's complement. A format Qm.n has m integer
bits including the sign and n fraction bits. The sizing parameter ``TAPS`` is
the number of equalizer taps. It is a parameter of the package ``teq_pkg``
and is fixed for both kits (see Sizing). The widths below are for
``TAPS`` = 8. The equalizer sum grows by ceil(log2(TAPS)) bits, so ``TAPS``
from 5 to 8 gives 27 bits and 9 to 10 gives 28 bits, and the error grows with
it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Bits
     - Format
   * - receive sample
     - x
     - 12
     - Q1.11
   * - reference sample
     - r
     - 10
     - Q1.9
   * - equalizer tap
     - w\ :sub:`k`
     - 12
     - Q2.10
   * - free target tap (k = 1, 2, 3)
     - g\ :sub:`k`
     - 12
     - Q1.11
   * - target cursor g\ :sub:`0`
     -
     -
     - fixed at 1.0
   * - FIR product w·x
     -
     - 24
     - Q3.21
   * - target product g·r
     -
     - 22
     - Q2.20
   * - equalizer sum y
     - y
     - 27
     - Q6.21
   * - target sum t, aligned to y
     - t
     - 25
     - Q4.21
   * - error e = y − t
     - e
     - 28
     - Q7.21
   * - training error
     - ε
     - 8
     - Q1.7
   * - output sample
     - z
     - 16
     - Q3.13
   * - equalizer gradient product ε·x
     -
     - 20
     - Q2.18
   * - target gradient product ε·r
     -
     - 18
     - Q2.16
   * - equalizer gradient accumulator
     - G\ :sub:`k`
     - 29
     - Q11.18
   * - target gradient accumulator
     - H\ :sub:`k`
     - 27
     - Q11.16
   * - block error energy
     - E
     - 24
     - unsigned integer

Products keep full precision. The target sum t is held in 25 bits (Q4.21),
one more than \|t\| < 4 needs. The accumulators hold 2·256 products of at
most 2\ :sup:`18` (or 2\ :sup:`16`) LSBs, so 2\ :sup:`27` (2\ :sup:`25`) plus
sign needs 29 (27) bits and no accumulator can overflow. The energy holds 512
squares of at most 2\ :sup:`14`, which is 2\ :sup:`23` and fits 24 unsigned
bits.

Arithmetic
----------

Sample n of the receive stream is x[n]. In the pair taken in one valid cycle,
lane 0 holds the earlier sample x[2m] and lane 1 the later one x[2m+1].
The reference sample r[n] is the one that arrives on ``ref_in_data`` in the
same cycle and lane as x[n]. With the programmed delay D (register DELAY, 0 to
15 samples), the delayed reference is d[n] = r[n − D], and the delayed strobe
of sample n is the strobe that arrived with sample n − D. The strobe marks the
lane-0 sample of a reference pair, so after an odd delay it is found in lane 1.

For each sample n of a pair:

* y[n] = sum over k = 0 .. TAPS−1 of w\ :sub:`k` · x[n−k]
* t[n] = d[n] + g\ :sub:`1` · d[n−1] + g\ :sub:`2` · d[n−2] + g\ :sub:`3` · d[n−3]
* e[n] = y[n] − t[n]
* ε[n] = sat8(floor(e[n] · 2\ :sup:`7` + 1/2)), in LSBs of 2\ :sup:`−7`
* z[n] = sat16(floor(y[n] · 2\ :sup:`13` + 1/2)), in LSBs of 2\ :sup:`−13`

sat8 and sat16 clamp to the signed range of their width. Rounding is half-up,
toward positive infinity on a tie, and is done by adding half an output LSB
before truncation. The cursor term d[n] enters t shifted into the 2\ :sup:`−21`
grid, so no renormalization is needed.

Over a block, in integer LSB units,

* G\ :sub:`k` = sum over the block's samples n of ε[n] · x[n−k] (LSB 2\ :sup:`−18`)
* H\ :sub:`k` = sum over the block's samples n of ε[n] · d[n−k], k = 1, 2, 3 (LSB 2\ :sup:`−16`)
* E = sum over the block's samples n of ε[n]\ :sup:`2`

At the end of the block every equalizer tap is stepped, and every free
target tap is stepped at the same edge unless CTRL.HOLD_TARGET holds the
target (see Training). With W and g the taps in LSB units, s = 8 + STEP for the
equalizer and s = 5 + STEP for the target,

* W\ :sub:`k` ← sat12(W\ :sub:`k` + ((−G\ :sub:`k` + 2\ :sup:`s−1`) >>> s))
* g\ :sub:`k` ← sat12(g\ :sub:`k` + ((H\ :sub:`k` + 2\ :sup:`s−1`) >>> s))

where >>> is an arithmetic shift right, which rounds toward negative infinity.
Because W·2\ :sup:`s` is a multiple of 2\ :sup:`s`, this equals rounding the
stepped tap W − G·2\ :sup:`−s` half-up to the tap's LSB. The rounding constant
enters before the shift. Rounding G first and negating it would round the
equalizer taps half-down, which is one tie in about 32 blocks at STEP = 0 and
breaks a bit-exact run. For example, at STEP = 0 with W = 0, G = 128 gives
W = 0 and G = −128 gives W = 1.

A full-scale block gradient is 2·BLOCK_LEN products of 2\ :sup:`18` LSBs, so it
moves an equalizer tap by BLOCK_LEN · 2\ :sup:`11−STEP` LSBs: 16 LSBs at
STEP = 15 and BLOCK_LEN = 256, and one LSB at STEP = 15 and BLOCK_LEN = 16.
Every STEP and block length therefore moves a tap under a full-scale gradient.

Step range
----------

In real units the update is w ← w − 2\ :sup:`−STEP` · Σ e·x over the 2·BLOCK_LEN
samples of a block, with e and x in their real values. Block LMS with N
adapted taps converges in the mean when the step over the block satisfies
μ·B·λ\ :sub:`max` < 2, where B = 2·BLOCK_LEN and λ\ :sub:`max` is at most
N·P for an input of power P. With N = TAPS + 3 = 11 and a full-scale input
(P ≤ 1) training is stable for

   2\ :sup:`STEP` > BLOCK_LEN · 11

that is STEP ≥ log2(BLOCK_LEN) + 4: STEP ≥ 8 at BLOCK_LEN = 16 and
STEP ≥ 12 at BLOCK_LEN = 256. An input 6 dB below full scale allows STEP two
lower. The first pair filtered with the stepped taps arrives 8 cycles after a
block's last pair (Pipeline), so with blocks back to back each block's
gradient is formed with the taps that the previous update wrote from its
eighth pair on, and up to seven of its pairs with the taps before that
update. In the mean, training with a share a ≤ 1/2 of each gradient's pairs
from the older taps is stable for μ·B·λ\ :sub:`max` < min(1/a, 2/(1 − 2a)),
which is at least 2; with a ≤ 7/16 the range above holds. Near convergence a
tap stops moving when \|G\ :sub:`k`\| < 2\ :sup:`s−1`, so the residual
error floor rises by 6 dB for each step of STEP.

Pipeline
--------

Stages are counted in clock edges after the cycle in which a pair is valid at
``rx_data`` (cycle 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Contents
   * - 1
     - IN
     - input register (``rx_valid``, ``rx_data``); reference register, which also drives ``ref_out_*``
   * - 2
     - HIST
     - sample history head; reference delay line; training control sees the pair
   * - 3
     - MUL
     - 2·TAPS FIR products and 6 target products, in carry-save form
   * - 4
     - SUM1
     - compression of the products, first carry-propagate add
   * - 5
     - SUM2
     - y and t at full precision
   * - 6
     - OUT, ERR
     - ``fft_*`` register (z); training error ε for both lanes
   * - 7
     - EFAN
     - copies of ε, one for each slice group; energy accumulation
   * - 8
     - GMUL
     - 2·(TAPS+3) gradient products, in carry-save form
   * - 9
     - ACC
     - gradient accumulators; the block sum is complete
   * - 10
     - UPD
     - stepped taps written into the tap registers

No carry-propagate adder sits in the MUL or GMUL stage. A 12 by 12 product with
its 24-bit adder in one stage leaves no margin at 1.0 GHz at the SS corner on
LVT cells, and the 38 multipliers with their compressors are too large a share
of the cells to run on SLVT. The FIR and target products therefore leave MUL
as a sum and carry vector each, and SUM1 reduces all vectors of a lane before
its first adder.

Because the strobe marks only lane-0 samples, the delayed strobe of pair m in
either lane is the strobe of pair m − ⌊D/2⌋, so one flag for each pair is kept.
The slice groups are the equalizer taps {0, 1, 2}, {3, 4, 5} and {6, 7}, and
the three target taps. Each group has its own copy of ε and of the block-end
enables. The target sum's 2\ :sup:`−21` bit is always 0 and the output and
ε do not depend on the 2\ :sup:`−21` bit of y, so both sums are registered on
the 2\ :sup:`−20` grid. The squares of the energy are registered at EFAN and
their sum one edge later, so ERR_ENERGY still holds E from edge
c\ :sub:`0`\ +8.

The sample history shifts only on valid cycles, by two samples, so that sample
indices agree across the history, the reference delay line and the gradient
history. The stages from MUL on flow every cycle and carry a valid bit. The
gradient products take their data from a second copy of the sample history and
of the delayed reference history. That copy is fed by the input stream delayed
to the EFAN stage, so that each slice multiplies ε[n] by x[n−k] from its own
registers rather than from a delay line per tap.

A pair valid at ``rx_data`` in cycle c is multiplied with the taps held in
cycle c+2 and gives ``fft_valid`` in cycle c+6 (latency 6 against the limit of
8). When the last pair of a block arrives in cycle c\ :sub:`0`, its products
reach the accumulators at edge c\ :sub:`0`\ +9 and the stepped taps are in the
tap registers from edge c\ :sub:`0`\ +10 (update latency 10 against the limit
of 11). The first pair filtered with the new taps is the one that arrives in
cycle c\ :sub:`0`\ +8. The block-end enable is known from the block counter at
HIST, so it is registered and copied toward each slice group well ahead of the
ACC and UPD edges.

Training
--------

Training is controlled by CTRL.TRAIN and reported by STATUS.RUNNING and
STATUS.CONVERGED. The training controller sees each pair at HIST (cycle c+2
for a pair that arrives in cycle c) and has four states.

.. list-table::
   :header-rows: 1

   * - State
     - RUNNING
     - Meaning
   * - IDLE
     - 0
     - training logic clock-gated
   * - ARMED
     - 1
     - waiting for the histories to fill and for a delayed strobe
   * - BLOCK
     - 1
     - counting the pairs of a block
   * - STOP
     - 1
     - no new block; waiting for an update already due

Normal operation:

#. A write of CTRL with TRAIN = 1 taken in cycle w sets TRAIN, sets RUNNING,
   clears CONVERGED and clears BLOCK_COUNT from edge w+1. From IDLE the
   controller enters ARMED and the training clock starts. From any other state
   the write changes no state.
#. In ARMED the fill count counts the valid pairs that arrive in or after cycle
   w, up to 10. The first block starts with the first valid pair that is at
   least the tenth of them and holds a delayed strobe in either lane. Ten pairs
   fill the reference delay line (15 samples of delay and 3 of target history)
   and both sample histories (TAPS + 1 samples).
#. A block is BLOCK_LEN valid pairs (BLOCK_LEN as held when the pair is at
   HIST). Blocks follow back to back: the next valid pair starts the next
   block without waiting for a strobe. Invalid cycles inside a block are not
   counted.
#. When the last pair of block b arrives in cycle c\ :sub:`0`, the block's
   energy E is in ERR_ENERGY from edge c\ :sub:`0`\ +8, and the taps are
   stepped at edge c\ :sub:`0`\ +10 with STEP and HOLD_TARGET as held in
   cycle c\ :sub:`0`\ +8. BLOCK_COUNT is incremented at the same edge.

Stopping:

* Training stops when TRAIN is 0. In ARMED or BLOCK, a cycle in which the
  controller sees TRAIN = 0 abandons the unfinished block at once: its partial
  sums are never used and no update follows from it. An update already due
  from a completed block (its last pair was at HIST while TRAIN was 1) still
  reaches the taps, in STOP. RUNNING falls at the edge that writes that update,
  or at the next edge when no update is due. The training clock then stops.
* Convergence. In cycle c\ :sub:`0`\ +8 the energy of block b is compared with
  CONV_THRESH as held in that cycle, if TRAIN is 1 and the controller is not
  in STOP. A block whose update lands after a software stop never clears
  TRAIN or sets CONVERGED. If CONV_THRESH is not zero and
  E ≤ CONV_THRESH, the hardware clears TRAIN at edge c\ :sub:`0`\ +9. The block
  b+1 that has already started is abandoned, block b's update is written at
  edge c\ :sub:`0`\ +10, RUNNING falls at that edge and CONVERGED is set at that
  edge.
* A write of CTRL taken in cycle c\ :sub:`0`\ +8 wins over the hardware's clear:
  TRAIN takes the written value, the convergence of block b is ignored and
  CONVERGED is not set. If the written value is 1, training goes on with block
  b+1. If it is 0, training stops as for any software stop.
* A write of TRAIN = 1 taken while the controller is in STOP sets TRAIN again.
  RUNNING stays 1 through the pending update, and the controller then returns
  to ARMED as for a new start, except that the fill count is kept, because the
  training clock never stopped. CONVERGED stays 0. An accepted start therefore
  always leads to training.
* A write of TRAIN = 1 clears BLOCK_COUNT at edge w+1 even when an update is
  written at that edge, so that update is not counted.
* Samples that stop arriving in mid-block do not hold training: a software stop
  takes effect without further valid cycles, and a restarted block never adds
  to the sums of an abandoned one, because each block loads its accumulators
  with its first products.

Holding the target:

* CTRL.HOLD_TARGET selects equalizer-only training. An update whose cycle
  c\ :sub:`0`\ +8 sees HOLD_TARGET = 1 steps the equalizer taps exactly as
  before and leaves TGT_TAP[1..3] unchanged. Only that write of the target
  taps is suppressed. The gradient sums, the block energy, the convergence
  test, BLOCK_COUNT and RUNNING follow the same rules with the taps in use,
  and the H sums of a held block are discarded like those of an abandoned
  one.
* The usual sequence is a joint training to convergence, then CONV_THRESH
  written 0 (or lower) and CTRL written 0x3 (HOLD_TARGET and TRAIN) for as
  long as the equalizer is to follow a drifting line. A threshold that the
  trained line already meets would end the held run after its first block.
* CTRL is one register, so every write of CTRL writes both fields, and its
  TRAIN value has the effects given above. Software that changes
  HOLD_TARGET during a run writes 0x3 or 0x1 and sees BLOCK_COUNT start
  again. A write with TRAIN = 0 in IDLE changes HOLD_TARGET alone. A write
  with TRAIN = 0 never changes CONVERGED or BLOCK_COUNT.
* The hardware's convergence clear changes TRAIN only. HOLD_TARGET keeps its
  value until it is written or the compute domain is reset.

After a convergence the controller is in BLOCK with TRAIN = 0 in cycle
c\ :sub:`0`\ +9 and enters IDLE at edge c\ :sub:`0`\ +10, where block b's
update is written. A CTRL write taken in cycle c\ :sub:`0`\ +9 therefore
meets the convergence after the clear. With TRAIN = 1 it restarts training
as a write in STOP does: RUNNING stays 1, the controller enters ARMED at edge
c\ :sub:`0`\ +10 with the fill count kept, CONVERGED stays 0 and BLOCK_COUNT
is cleared at that edge, so block b's update is not counted. With TRAIN = 0 it changes only HOLD_TARGET, and
CONVERGED is set at edge c\ :sub:`0`\ +10.

While RUNNING is 1, writes to the taps, DELAY and BLOCK_LEN are refused, so a
tap write can never meet an update. CTRL, STEP and CONV_THRESH stay writable
and take effect as held in the cycles given above.

Clock-crossing channel
----------------------

All architectural state is in the compute domain. The fabric domain holds only
the AHB-Lite interface and the fabric half of one four-phase request and
acknowledge channel. Every access crosses the channel once, so accesses are
executed in bus order.

#. The fabric side captures the address phase, then the write data in the
   first data-phase cycle, into held registers (address, write flag, size,
   write data), and raises ``req`` at the same edge.
#. The compute side synchronizes ``req`` in two stages. In the first cycle that
   it sees the request, it copies the held words once. The access is taken in
   the next cycle: the refusal is decided, a write is applied at the end of
   that cycle, and the read word and the response are written into held
   registers together with ``ack``.
#. The fabric side synchronizes ``ack`` in two stages. In the first cycle that
   it sees the acknowledge it copies the read word and the response once,
   completes the transfer on the bus, and lowers ``req``.
#. The compute side lowers ``ack`` when it sees ``req`` low. The fabric side
   raises its next ``req`` at the end of the first ``hclk`` cycle in which it
   sees ``ack`` low, and raises ``req`` only while its synchronized ``ack`` is
   low, also after a fabric reset.

``req`` to ``ack`` takes 3 to 4 ``clk`` cycles (two synchronizer stages, the
copy and the take). Reads, like writes, raise ``req`` at the first data-phase
edge.

Only ``req``, ``ack`` and the copy of the compute reset cross between clocks as
levels, each through a ``teq_sync`` synchronizer. Address, data and read words
cross only as held words, sampled once after a synchronized handshake edge has
shown them stable for at least one cycle of the receiving clock. Resets clear
``req``, ``ack`` and the channel's control state, never the held words.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Each
clears exactly its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length
   * - ``rst_n``
     - asynchronous; synchronized inside (two ``clk`` stages, bypassed when
       ``scan_mode`` = 1)
     - 8 cycles of the slower of ``clk`` and ``hclk``
   * - ``hresetn``
     - sampled on rising ``hclk``; asserted and released synchronously to
       ``hclk``, as AHB-Lite provides it
     - 8 cycles of the slower of ``clk`` and ``hclk``

The minimum length covers the slower clock's synchronizer (two or three
cycles), one cycle for the other side to lower its half of the handshake,
and margin. Eight cycles of the slower clock are long enough in every
combination of the two clocks.

After ``rst_n`` rises in cycle r, the first pair taken is the one valid in
cycle r+2 (cycle r when ``scan_mode`` = 1), and accesses are refused until the
fabric's copy shows the compute domain out of reset, which takes the two
``clk`` edges of the synchronizer and two to three ``hclk`` edges. The
reference delay line and the gradient copies of both histories run on the
training clock and are not cleared by reset. The fill count refills them
before any block.

A compute reset alone returns the taps to a pass-through filter (EQ_TAP[0] =
1.0, other taps and the free target taps 0), clears every register of the
map to its reset value, stops training, clears the sample history and the
pipeline's valid bits, and drops ``ack``. ``fft_valid`` and ``fft_data`` are 0
in reset. The reference register has no reset and keeps forwarding in every
cycle that ``clk`` runs, so that a reset of one port does not cut the
reference to the ports downstream. The fabric side sees the compute reset
through its synchronized copy. It then completes a waiting access, and every
new one, with an ERROR response, and lowers ``req``. Because the compute
side's request synchronizer is held clear during its reset and ``req`` is low
well before the reset ends, a refused access is never executed later.

A fabric reset alone clears the bus interface and the fabric half of the
channel. ``ahb_readyout`` is 1 and ``ahb_resp`` is OKAY in reset. The compute
side sees ``req`` low and lowers ``ack`` within the reset's minimum length,
so the fabric side starts again from an idle channel. The equalizer keeps
running with its taps and settings.

The fabric's copy of the compute reset resets to "in reset". After
``hresetn`` is released the copy holds a real sample only after two ``hclk``
edges. A transfer captured earlier, even in the first cycle after the reset, is
held with wait states until the copy is real, and is then forwarded or refused
as the copy says. It is never completed as OKAY without being executed, and
never refused only because the copy was not yet real.

Clocking and clock gating
-------------------------

``clk`` enters at the middle of the north edge and runs down a trunk to the
array centre. One clock gate (``teq_clock_gate``, behind a wrapper of kit
cells) sits at the trunk's end and clocks the training logic: the reference
delay line, the target products and sums, the error, the gradient history and
its stream delay, the gradient products, the accumulators and the update
arithmetic. The FIR, the tap registers, the output path, the register file,
the training controller and the reference register stay on the free clock.
The gate is enabled while RUNNING is 1. Its test enable is ``scan_en``, so
the gate is open in shift. Insertion delay is at most 350 ps (ASAP7) and
2.7 ns (IHP), and skew at most 80 ps and 0.5 ns, so the chip can balance
every instance to one figure. ``hclk`` has its own small tree in the north
strip.

Hold margins
------------

Sign-off applies a hold uncertainty of 10 ps on ASAP7 and 0.05 ns on IHP to
every path. The eco stage, which times the routed layout as sign-off does,
holds each class of path to a margin beyond that uncertainty.

.. list-table::
   :header-rows: 1

   * - Class
     - ASAP7
     - IHP SG13G2
     - Reason
   * - paths from input ports, ``scan_in`` included
     - 20 ps
     - 0.1 ns
     - the chip's clock balancing
   * - internal paths (scan connections, register to register, reset
       synchronizers)
     - 1 ps
     - 0.001 ns
     - the eco stage's timing against sign-off's

The chip balances each instance to the clock insertion delay of its views,
which is held to the macro's own within 5% (integration notes, Views),
so at the fast corner the macro's clock may arrive 7 ps (ASAP7, of 135 ps) or
36 ps (IHP, of 0.71 ns) later than the chip assumes. A path from a port loses
that much. The margins of 20 ps and 0.1 ns cover it and keep the input hold
margins that the integration notes give. An internal path is launched and
captured by the macro's own tree, which the chip delays as a whole, so it
needs only the uncertainty that sign-off applies and the difference between
the eco stage's timing and sign-off's, which was at most 0.1 ps on both kits.
The repairs before routing work on estimates and aim 2 ps (ASAP7) and 0.02 ns
(IHP) above the uncertainty, since the estimates differed from sign-off's
extraction by up to 1 ps and 17 ps. Hold repair may use the ASAP7 hold cells
``HB1xp67`` to ``HB4xp67``, which give the most delay per area, and no other
repair may.

Scan
----

The design has full scan with eight chains, seven on ``clk`` and one on
``hclk``, stitched by location after placement. No chain mixes clocks or ends
on the first stage of a synchronizer. Once the clock tree is built, each chain
keeps its flops and its two ends and is ordered again, each next flop being
the nearest one with a change of leaf buffer counted as a hop of 3 um (40 um
on IHP). A scan connection inside one leaf keeps its hold slack, while one
between two leaves loses the derate of both clock paths below their common
buffer. The new order may not need more wire than the old one. In ``shift`` mode (``scan_en`` = 1,
``scan_mode`` = 1) both clocks run at the shift rate, the clock gate is open
and the compute reset synchronizer is bypassed. In ``func`` mode both scan
inputs are 0. The RTL declares the scan ports, ties ``scan_out`` low and uses
synchronous resets everywhere except inside the reset synchronizer, because
ASAP7 has no scan flip-flop with an asynchronous reset.

RTL structure
-------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_rst_sync``
     - ``teq_reset_sync``
     - compute reset synchronizer
   * - ``u_ahb``
     - ``teq_ahb``
     - AHB-Lite interface and the fabric half of the channel (``hclk``)
   * - ``u_link``
     - ``teq_link``
     - compute half of the channel
   * - ``u_core``
     - ``teq_core``
     - the compute datapath and control
   * - ``u_core.u_regs``
     - ``teq_regs``
     - register file and refusal decisions
   * - ``u_core.u_train``
     - ``teq_train``
     - training controller, block and fill counters, energy
   * - ``u_core.u_cg``
     - ``teq_clock_gate``
     - training clock gate
   * - ``u_core.u_input``
     - ``teq_input``
     - input register, sample history head, stream delay
   * - ``u_core.u_ref``
     - ``teq_refpath``
     - reference register and delay line
   * - ``u_core.gen_tap[k].u_tap``
     - ``teq_tap_slice``
     - equalizer tap k: tap register, FIR and gradient products, accumulator, update
   * - ``u_core.gen_tgt[k].u_tgt``
     - ``teq_tgt_slice``
     - free target tap k = 1 .. 3
   * - ``u_core.u_sum``
     - ``teq_sum``
     - sum trees and the error node
   * - ``u_core.u_out``
     - ``teq_output``
     - output rounding and the ``fft_*`` register

Clock gates and synchronizers sit behind the wrappers ``teq_clock_gate``,
``teq_sync`` and ``teq_reset_sync``, each built on one module of kit cells in a
file for each kit, which that kit's design description lists. Each kit file
defines ``teq_cell_clock_gate``, ``teq_cell_sync`` and
``teq_cell_reset_sync``, the only files with more than one module. Both
stages of ``teq_sync`` reset synchronously through a gate in front of their D
inputs. The reset synchronizer's scan bypass is a kit cell too, because
synthesis merged a behavioural mux into a gate with a consensus term through
which ``rst_n`` reached the compute flip-flops in ``func`` mode.

Sizing
------

``TAPS`` starts at 8 and is set once, after the first synthesis of both kits,
to the value within 6 to 10 whose cell counts come nearest both planned sizes.
One value serves both kits. The design has no memories.

Floorplan
---------

The outline is an L, about 1.5 times as tall as wide, with the south-west
corner (a quarter of the width by a fifth of the height) left to the converter
interface. It is a polygon die, so no row, cell or supply wire lies in the
notch. The core outside the notch is sized so that the routed design fills 58%
of its rows: the synthesized cell area grows by scan (the scan flops are
larger than the plain ones), taps, the clock tree and repair, and the first
routed runs of each kit measured that growth.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ASAP7
     - IHP SG13G2
   * - synthesized cell area
     - 3,532 um2
     - 567,900 um2
   * - growth by scan, taps, tree and repair
     - 13%
     - 14%
   * - rows outside the notch, at 58%
     - 6,893 um2
     - 1,120,690 um2
   * - die width by height
     - 70.416 by 105.840 um
     - 898.56 by 1,353.24 um
   * - notch width by height
     - 17.604 by 21.060 um
     - 224.64 by 272.16 um
   * - bounding box of the L
     - 7,453 um2
     - 1.216 mm2

Widths and heights are rounded to the placement sites and rows, so the notch
is a row short of a fifth of the height on ASAP7. The placement regions follow
the data flow. The input strip right of the notch holds the input register,
the history head, the stream delay and the first slice group (taps 0 and 1,
with tap 2 in the band above). The tap slices follow in the order of the
sample history, from the notch up through the array, with the sum tree, the
error node and the clock gate on a spine at the array's centre. The reference
register and delay line with the target slices form a column at the west edge,
and the AHB-Lite interface, the channel and the output register form a strip
at the north edge. The regions are written as queries on instance names.

Pins are placed by edge. ``ahb_*``, ``fft_*``, the clocks, the resets and the
scan ports are on the north edge, ``ref_in_*`` on the west edge, ``ref_out_*``
on the east edge at the same offsets and on the same layer, so that abutted
instances join pin to pin, and ``rx_*`` on the notch's top and right edges.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - ASAP7
     - IHP SG13G2
   * - rails
     - M1 and M2, 0.018 um
     - Metal1, 0.44 um
   * - first straps
     - M5, 0.120 um at a pitch of 5.4 um
     - Metal5, 1.40 um at a pitch of 75.6 um, in mid-row
   * - top straps and supply pins
     - M6, 0.288 um at a pitch of 5.4 um
     - TopMetal1, 4.0 um at a pitch of 72.96 um

On ASAP7 the straps every 5.4 um keep the static drop under 1% at the
workload's 12 mW. Twice that pitch reached 2.1% at the notch's inner corner,
where the current of the input strip has the farthest to travel. On IHP
Metal5 runs parallel to the rails and never crosses them, so each Metal5 strap
sits in the middle of a row, and the rails join TopMetal1 by via stacks where
they cross it. The TopMetal1 pitch therefore sets each rail's span. The
measured drops are given in the README with the run that made them. No grid
runs over the notch.

The chip's straps
~~~~~~~~~~~~~~~~~

Every chip that places the macro runs its supply straps across the macro's
top straps at the places below, which are measured from the macro's origin
(the lower-left corner of the LEF's SIZE box) and repeat at the pitch. The
pitch is a quarter of the width on ASAP7 and an eighth of the height on IHP,
so instances that abut at the macro's width or height see the straps at the
same places. VDD lies a quarter of a pitch into each pitch and VSS three
quarters, on the manufacturing grid. Each chip strap is joined by vias to
every top strap of its own net that it crosses.

.. list-table::
   :header-rows: 1

   * - Chip strap
     - ASAP7
     - IHP SG13G2
   * - layer
     - M7, vertical
     - TopMetal2, horizontal
   * - width
     - 0.544 um
     - 10 um
   * - pitch of each net
     - 17.604 um
     - 169.155 um
   * - VDD centre
     - x = 4.401 + k · 17.604 um
     - y = 42.29 + k · 169.155 um
   * - VSS centre
     - x = 13.203 + k · 17.604 um
     - y = 126.865 + k · 169.155 um
   * - pairs over the macro
     - 4 (k = 0 to 3)
     - 8 (k = 0 to 7)
   * - crossings with the top straps, VDD / VSS
     - 72 / 72
     - 90 / 93

The chip's straps that pass over the notch meet only the top straps beyond
it.

Static drop
~~~~~~~~~~~

The static drop from a chip's supply pins to any cell must stay within 2% of
the supply per rail. The drops of the chip's grid and of the macro add, so
the limit is shared out. The macro may drop 1.5% per rail from the points
where the chip's straps cross its top straps, and the chip's grid 0.5% from
its supply pins down to those points. Sign-off of each macro level feeds the
supply at those crossings alone, so the top straps between them count
toward the macro's share. The feed points are generated from the routed
layout.

Sign-off of a row draws each instance's current at the instance's supply
pins, which the abstract states as the windows at the crossings (Abstract),
so the row's share runs from the row's supply pins down to the crossings and
holds no metal of the instance. The project's own script (``make
pair-drop``) checks the same share with each instance's current drawn at its
crossings in the shares that its own level's drop run takes at each of them,
which sign-off spreads over the windows by its own rule. The script builds
the row's supply wires and vias from the routed layout with the kit's
resistances and feeds them at the row's supply pins, and each of the row's
own cells draws its power at its rail. The via between a chip strap and a
top strap counts toward the row's share. Every crossing and every cell of
the row must stay within that share.

Abstract
--------

The LEF abstract gives the L outline, the pins and one obstruction for each
routing layer that the macro uses, which are M1 to M6 on ASAP7 and Metal1 to
Metal5 with TopMetal1 on IHP. Each obstruction covers the whole L except a
clearance around every pin on its layer. The clearance is the widest spacing
that the technology LEF gives the layer (18 nm on ASAP7 M1 to M3 and 72 nm on
M4 to M6, 0.60 um on IHP Metal1 to Metal5 and 1.64 um on TopMetal1), so the
chip's wires reach the signal pins from outside the edges and its straps reach
the supply pins from above without a spacing fault.

Each supply pin is stated as its windows at the crossings of the chip's
straps (The chip's straps): one rectangle for each crossing of its net, as
long as the chip strap is wide, along the top strap, and as wide as the top
strap (0.544 by 0.288 um on ASAP7, 10 by 4 um on IHP), 72 for each net on
ASAP7 and 90 (VDD) and 93 (VSS) on IHP. The rest of each top strap lies under
the layer's obstruction. So a chip can join the macro only where the
specification places its straps, and a chip's static drop run draws the
macro's current at the points from which the macro's own share is counted.
``make supply-windows`` holds the committed abstract's windows to the feed
points of the level's drop run, one window on each crossing. The abstracts of
release 1.4 and earlier stated each whole top strap as a pin.

The chip may route nothing else over the macro. A wire of the chip across the
instance would couple to the macro's own wires, which the delivered parasitics
and Liberty views do not allow for, so the macro would no longer have the
timing that was signed off. An abstract that obstructs wire by wire, as the
layout tool writes it, leaves tracks free between the macro's wires and
follows every change of the routing. The whole-layer obstructions depend only
on the outline and the pins, so every layout on one floorplan (``teq_asap7``,
its revision 1 and the speed grade) has the same abstract. Implant, well and
other base layers are left out, because the chip's router does not read them
and the chip's cells never overlap the instance.

The L is stated as a polygon on the ``OVERLAP`` layer, after every other
obstruction, because a reader whose technology LEF lacks that layer drops the
obstructions that follow it. The notch is free on every layer.

On IHP, whose technology LEF has antenna rules, each input pin states its gate
area for every layer, without the layer name that the layout tool writes (the
highest layer of the macro's own path from the pin to the gate, Metal3 to
Metal5). The router's antenna check counts a named layer's area only from that
layer up and so passes a chip's lower wires into the pin that sign-off's
antenna check fails; stated for every layer, the conservative form, the area
counts under every wire of the chip in both checks. The pins' metal and
diffusion areas stay as written.

Antennas at the pins
--------------------

IHP's technology LEF has antenna rules; ASAP7's has none, and the ASAP7
layouts hold no diode. On IHP each input pin of the macro has an antenna
diode (``sg13g2_antennanp``) on its net, placed ahead of global routing
within 30 um of the pin, 108 in each instance; the route stage fails if a
pin has none. A chip's wire into an input pin, or at a row's seam the
abutted instance's output wire, joins the pin's own wire inside the macro.
A driver or a diode protects a gate during the etch of a layer only if the
metal up to that layer joins it to the gate, so where the driving side's
path climbs above a layer and comes down to the pin, the wire of both sides
on the layers below stands on the macro's gates unprotected. The diode on
the macro's side of the pin protects the macro's gates from the layer that
joins it to the pin up, whatever wire reaches the pin, and the abstract
states its diffusion area on the pin with that layer: Metal2 on 44 pins,
Metal3 on 61, and Metal4 on ``clk``, ``hclk`` and ``ahb_wdata[16]``, whose
diodes the router joined through Metal4, so a chip can count each diode
from its own layer up.

A row's own cells and wires have the diodes that the router's antenna
repair places where its check, which reads the views' antenna figures,
finds a net over the ratio. The row places no diode of its own beside the
cells that an instance drives (README, Status).

The router's antenna check sees no metal inside a hardened block, and the
kit's antenna deck counts a driver or a diode anywhere on a net as
protection on every layer. ``make antenna-strict`` (``make
pair-antenna-strict`` for a row) runs the kit's deck in a stricter copy,
which counts a driver or a diode only from the metal that joins it, on an
IHP level's final GDS with the instances' own cells and wires, and fails on
any gate that it marks.

Revisions
---------

The revision field ID[15:8] tells the two builds apart. Revision 0 is
hardened from its RTL. Revision 1 is not placed and routed anew: its change
is applied to the routed revision-0 layout as an ECO, and proved equal to
the revision-1 RTL.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID[15:8]
     - Release
     - Change
   * - 0
     - 0x00
     - 1.0
     - first release; CTRL[1] is reserved, reads 0 and ignores writes, and
       every update steps the target taps
   * - 1
     - 0x01
     - 1.1
     - CTRL[1] HOLD_TARGET (see Training); the scan chain that holds
       ``train`` is one flop longer

The revision-1 RTL is the revision-0 RTL with one patch applied. It adds
the register ``hold_target`` to ``teq_regs`` beside ``train``, on the free
``clk`` with the same synchronous reset, and reads it in CTRL[1]. In
``teq_train`` the target group's copy of the block-end enable,
``update[TGT_GROUP]``, which is loaded at edge c\ :sub:`0`\ +9 from the
block's last pair flag, is loaded with that flag and the inverse of
``hold_target``, so the update uses the value held in cycle
c\ :sub:`0`\ +8. That copy is a flop of its own, which feeds only the
target slices, in both revision-0 netlists. The accumulators and the
stepping logic of the target slices are unchanged.

In the layout ``hold_target`` is a scan flop placed beside ``train`` and
stitched into the chain that holds ``train``, just ahead of it, so that chain
is one flop longer than in revision 0. The other chains, the scan ports and
the clock tree's structure are unchanged.

ECO plan of revision 1
~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from the routed revision-0 database after its eco stage and
leaves every start cell where it is. It finds its objects by name and by
connection: ``train``, the channel's request registers (``acc_valid``,
``acc_write``, ``acc_addr``, ``acc_size``, ``acc_wdata[1]``), the read word
registers ``link_rdata[1]`` and ``link_rdata[8]``, into which CTRL[1] and the
revision bit ID[8] are read, the copy of ``update`` whose registers all lie
in the target slices, and the copy of the compute reset nearest ``train``.
The new logic reads the request registers directly, in the cycle in which
``teq_regs`` decodes the access.

.. list-table::
   :header-rows: 1

   * - New cells
     - ASAP7
     - IHP SG13G2
   * - ``hold_target`` scan flop, with the clock, scan enable and reset pin of
       ``train``, ahead of ``train`` in its chain
     - 1
     - 1
   * - decode: address bits [7:4] zero, bits 3, 1 and 0 zero, size bits 2
       and 0 zero, CTRL read, ID read, CTRL write
     - 6
     - 6
   * - next state: keep, load, select, compute reset
     - 4
     - 4
   * - read word bits 1 and 8
     - 2
     - 2
   * - target group's update
     - 1
     - 1
   * - inverters for a register output of the other polarity
     - 3
     - 2
   * - total
     - 17
     - 16

ASAP7 flops have only an inverted output, so six true values are needed
(``acc_valid``, ``acc_write``, ``acc_size[1]``, ``acc_addr[2]``,
``acc_wdata[1]`` and ``hold_target``). Three of those registers already
drive an inverter, which the ECO reuses. IHP flops have only a true output,
so ``acc_addr[2]`` and ``hold_target`` are inverted, and the zero tests are
NOR gates. No start cell is moved, resized or removed.

Every net whose pins change is routed again: the net of each new cell (17 and
16) and the existing nets that gain or lose a pin (21 and 22), which are the
register outputs that the decode reads (14), the three data inputs that the
new gates now drive, the scan input of ``train``, the clock and scan-enable
nets that the flop joins, the reset copy that its next state reads, and on
IHP the tie of the flop's reset pin. That is 38 nets on each kit. Detailed routing may route again a neighbour of a new wire, for
which one net for each new cell is allowed. These figures are the revision's
goals: 17 and 16 cells added, none removed, resized or moved, and at most 55
and 54 nets routed again. On the layout of release 1.2 the ECO adds the same
cells and routes these 38 nets again on each kit, and sign-off counts 42 on
each, with the neighbours whose wires detailed routing changed, so the goals
stand. A
touched endpoint under the eco stage's hold margin of the port paths (20 ps
and 0.1 ns, the stricter one, which the revision applies to every touched
endpoint) would get a hold buffer of its own, which the goals do not allow
for, so it would show as a missed goal.

Speed grade 1.2 GHz
-------------------

``teq_asap7_1g2`` is a faster grade of the ASAP7 macro. The compute clock
runs at 1.2 GHz, so the block takes 2.4 GS/s. It carries the function of
revision 1 (ID 0x01, CTRL[1] HOLD_TARGET) and is placed and routed anew
from that RTL, with the same latencies. It is a drop-in for ``teq_asap7``:
the same outline, notch, pins (names, layers and places), supply pins,
fabric clock and scan clock, so the chip changes only the clock it sends
and the views it reads.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - func
     - 0.8334 ns
     - 25 ps
     - 10 ps
   * - ``hclk``
     - func
     - 2.0 ns
     - 60 ps
     - 10 ps
   * - every clock
     - shift
     - 10 ns
     - 300 ps
     - 10 ps

The port budgets keep their shares of the period (interface document), so
the compute ports get less time than at 1.0 GHz and the bus keeps its own.

.. list-table:: Port budgets at 0.8334 ns
   :header-rows: 1

   * - Ports
     - Share of ``clk``
     - Budget
   * - ``rx_valid``, ``rx_data*`` (input)
     - 35%
     - 291.7 ps
   * - ``ref_in_*`` (input), ``ref_out_*`` (output)
     - 50%
     - 416.7 ps
   * - ``fft_*`` (output)
     - 45%
     - 375.0 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 50%
     - 416.7 ps

The constraints read these figures from the grade's kit settings, which take
those of ``teq_asap7`` and change the compute period and its setup
uncertainty. The bench runs the compute clock at 836 ps, the nearest step of
its 4 ps grid at or above the period, which gives 2,392 MS/s.

Thresholds
~~~~~~~~~~

ASAP7's RVT, LVT and SLVT cells share their footprints. A faster threshold
therefore costs leakage and no area, whereas a larger cell or a buffer costs
area that the outline of ``teq_asap7`` doesn't have. Synthesis reads the
three thresholds with RVT first and prices them alike, and every setup
repair in the layout may change a cell's threshold. SLVT may take at most
32% of the cells at finish. Each stage reports the share, and synthesis
fails above it.

Floorplan
~~~~~~~~~

The grade keeps the outline, notch, rows, regions, pin placement and power
grid of ``teq_asap7``, so its LEF equals that of ``teq_asap7`` in size,
outline, pins and obstructions (Abstract), which ``make lef-compare``
checks. Utilization outside the notch must stay at or under
58.0% at finish, as for ``teq_asap7``. The clock tree, the scan chains
ordered by clock leaf and the hold margins by path class are those of
``teq_asap7`` (Clocking and clock gating, Hold margins, Scan), with the same
insertion delay of at most 350 ps and skew of at most 80 ps at every corner.

At the chip
~~~~~~~~~~~

The chip sees the grade through its own views, which are written from its
layout and differ from those of ``teq_asap7`` in every arc. The compute
clock's insertion delay stays within the same limits (213 ps at SS against
214 ps in release 1.2), so the chip's tree balances either macro to about
the same figure. The workload power rises with the clock, from 11.6 to
13.8 mW at the typical corner, and the static drop from the chip's strap
crossings from 0.65% to 0.70%, both measured by sign-off (integration notes,
Speed grade 1.2 GHz package).

Row of two abutted instances
----------------------------

The levels ``teq_pair_asap7`` and ``teq_pair_ihp`` place two instances of
revision 1 side by side, as a chip places a row, and are signed off as a
hierarchy in which each instance is the hardened block of its kit's
revision-1 level. The top module ``teq_pair`` holds ``u_west`` and
``u_east``. The reference enters at ``u_west``, runs from its ``ref_out_*``
to ``u_east``'s ``ref_in_*`` pin to pin at the seam, with no cell or wire of
the row between them, and leaves at ``u_east``. The row's database states
each of the 21 seam nets as one wire that lies wholly on its two pins' own
shapes, at their width on their layer, from the west pin's outer end to the
east pin's. It adds no metal, since the GDS draws it over the pins, but
extraction then gives the net the resistance and capacitance of that metal,
where a net with no wire gets no parasitics and counts as unrouted. ``make
pair-seam`` checks that every seam net has the two pins alone, pins that
touch, and no metal of the row beyond them. Both instances share ``clk``,
``hclk``, ``rst_n``, ``hresetn``, ``scan_en`` and ``scan_mode``. Every other
port of an instance is a port of the row, named with the instance's side
(``rx_west_data``, ``fft_east_valid``, ``ahb_west_sel``, ``scan_east_in``).
The row has no logic of its own, so its synthesized netlist holds the two
instances alone (2 cells), and the layout adds only port buffers, clock
buffers, the router's antenna diodes (IHP), taps and fill.

Floorplan
~~~~~~~~~

The instances abut at one instance's width, so the reference pins meet.
Around them the row adds a ring that holds its port buffers, one clock
buffer for each clock, the supply ring and, on ASAP7, the taps. Each ring is
rounded so that the instances' origins keep the pitch of every routing track
(0.432 um across and 2.16 um up on ASAP7, one track across and one row up on
IHP), so the instances' pins stay on the row's tracks.

.. list-table::
   :header-rows: 1

   * - Ring
     - ASAP7
     - IHP SG13G2
   * - west and east
     - 3.024 um
     - 15.36 um
   * - south
     - 4.32 um
     - 15.12 um
   * - north
     - 6.48 um
     - 22.68 um
   * - die
     - 146.88 x 116.64 um
     - 1827.84 x 1391.04 um

Each port lies on the die's edge next to the instance pin that it feeds:
north-edge pins straight above, notch pins on the south edge below the
notch, and the reference on the west and east edges at the pins' heights. A
shared port lies midway between the two instances' pins. Each port buffer
is placed beside its port. No cell of the row lies inside an instance's
outline, and the notches hold only the row's wires to the notch pins.

Power grid of the row
~~~~~~~~~~~~~~~~~~~~~

The row's straps are the chip's straps of the section The chip's straps, at
the same pitch and offsets from the west instance's origin, so the east
instance, one width further, sees them at the same places. On ASAP7 they run
on M7 over the whole row and are joined to the instances' M6 straps. M8
straps 1.6 um wide carry the row's supply pins across them, in pairs of VDD
and VSS 1.0 um apart at a pitch of 21.84 um. The first pair lies over the
south ring and the last over the north ring, so no M7 strap ends more than
3 um beyond the last M8 strap of its net. On IHP the TopMetal2 straps are
the row's supply pins. The rails of the ring's rows join a supply ring
between the rows and the die's edge (M6 and M5 on ASAP7, TopMetal2 and
TopMetal1 on IHP), which meets the straps where they cross it. On ASAP7 the
rails are also joined by pairs of M5 straps 0.312 um wide, every 8.802 um and
midway between the chip's straps, which run from the supply ring to the
instances' edges and meet the M8 straps over the ring. They stay out of the
notches.

On IHP the chip's straps run along the rails and end at the ring's west and
east sides, so the north ring's rails would be fed only at their far ends,
900 um from the clock buffers in the middle. TopMetal1 straps, 2 um wide at
a pitch of 36.48 um for each net, therefore cross the rows of the ring and
join every rail to the ring's TopMetal2 side above them. They keep the
layer's spacing of 1.64 um from each instance's box, notch included. The
ring's sides are 2 um wide with 2 um between them and lie 0.5 um from the
rows, so the ring fits the 7.56 um between the rows and the die's edge and
its outer side stays clear of the west and east edge pins. The ring's
TopMetal2 sides are plain wires, not supply pins, so the row's drop is
counted from the chip's straps alone.

The cells of the north ring draw 0.33 mA at the workload (0.40 mW in
sign-off's power run of the row), a quarter of it in the two clock buffers.
Fed from both ends, the ring's TopMetal2 side (13.2 ohm from end to end)
drops about 0.33 mA × 13.2 ohm / 8 = 0.55 mV under an even load, 0.05% of
the supply, and no cell is more than 18.24 um along its rail from a strap.
The measured drop is given in the record of the row's first layouts.

Port delays
~~~~~~~~~~~

Each port keeps its instance's budget (Floorplan and the integration notes'
Clocks), which counts from the clock's mean arrival at the instance's
registers. The row has no registers of its own, so it states each delay
against the clock at the instance's clock pin, whose arrival the row's tree
gives, and adds the instance's own arrival at the register that its
standalone constraints count the budget from:

* input, latest: share · period + late arrival
* input, earliest: early arrival
* output, latest: share · period − late arrival
* output, earliest: − early arrival

Sign-off's sessions hold one corner each and take that corner's arrivals.
The layout flow's sessions hold the slow and the fast corner at once, so
they take the slow corner's late and the fast corner's early arrival. The
arrivals of revision 1 are generated from its standalone constraints (``make
pair-arrival``), and the port bounds of the sign-off configuration from
them (``make pair-port-bounds``), each holding at every corner.

.. list-table:: Arrival at the budget's register, late / early, function mode
   :header-rows: 1

   * - Clock
     - ASAP7 SS / TT / FF (ps)
     - IHP slow / typical / fast (ns)
   * - ``clk``
     - 229.0 / 199.6, 174.0 / 152.3, 144.7 / 125.5
     - 1.663 / 1.505, 1.059 / 0.958, 0.719 / 0.650
   * - ``hclk``
     - 67.6 / 57.5, 50.3 / 43.1, 40.8 / 35.2
     - 0.509 / 0.461, 0.321 / 0.291, 0.214 / 0.194

Clocks
~~~~~~

Each clock has one buffer of the row, midway between the two instances'
clock pins, which lie one instance width apart, so both branches are mirror
images and both instances see one insertion delay. The row's tree may add at
most 60 ps on ASAP7 and 0.5 ns on IHP to the instance's insertion delay,
which keeps the sum within the instance's limit of 350 ps and 2.7 ns, and
the skew across the registers of both instances is held to 80 ps and
0.5 ns.
