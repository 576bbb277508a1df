Arriswise-TEQ interface
=======================

This document gives what is seen at the ports and in the registers of
``teq``, fully enough to verify the block from its ports. Formats, the
arithmetic and the training sequence are defined in the Arriswise-TEQ
specification; cycle numbers here count ``clk`` cycles unless ``hclk`` is
named.

The document describes revision 1 (release 1.1). The differences from
revision 0 (release 1.0) are given in the specification's Revisions section.

Ports
-----

In a two-sample bus the lower field is the earlier sample (lane 0).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - compute reset, active low
   * - ``rx_valid``
     - in
     - 1
     - clk
     - notch
     - sample pair valid; no back-pressure
   * - ``rx_data``
     - in
     - 24
     - clk
     - notch
     - two Q1.11 receive samples, lane 0 in [11:0]
   * - ``ref_in_data``
     - in
     - 20
     - clk
     - west
     - two Q1.9 reference samples, lane 0 in [9:0]
   * - ``ref_in_start``
     - in
     - 1
     - clk
     - west
     - symbol-start strobe, marking the lane-0 reference sample
   * - ``ref_out_data``, ``ref_out_start``
     - out
     - 20, 1
     - clk
     - east
     - ``ref_in_*`` registered once
   * - ``fft_valid``
     - out
     - 1
     - clk
     - north
     - output pair valid
   * - ``fft_data``
     - out
     - 32
     - clk
     - north
     - two Q3.13 equalized samples, lane 0 in [15:0]
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_sel``, ``ahb_addr[7:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     -
     - hclk
     - north
     - AHB-Lite subordinate inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_rdata[31:0]``, ``ahb_readyout``, ``ahb_resp``
     - out
     -
     - hclk
     - north
     - AHB-Lite subordinate outputs (HRDATA, HREADYOUT, HRESP)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - north
     - shift enable and static test mode; both 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     -
     - north
     - scan chain ends; chain 7 is on ``hclk``

Sample streams
--------------

A pair on ``rx_data`` is taken in each cycle in which ``rx_valid`` is 1 and
the compute domain is out of reset. The reference pair and its strobe on
``ref_in_*`` are taken in the same cycles. In cycles with ``rx_valid`` = 0 the
reference is ignored by this instance, but it is still forwarded. Every cycle
that ``clk`` runs, reset or not, ``ref_out_data`` and ``ref_out_start`` show the
values of ``ref_in_data`` and ``ref_in_start`` of the cycle before.

For a pair taken in cycle c, ``fft_valid`` is 1 in cycle c+6 and ``fft_data``
holds z of both lanes. ``fft_data`` changes only in cycles in which
``fft_valid`` is 1 and holds its last value in between. Both are 0 from the
first edge of a compute reset until the first output after it. The output
uses the taps held in cycle c+2.

Rows of instances
-----------------

Instances are placed side by side in a row, with ``ref_out_*`` of one instance
joined to ``ref_in_*`` of the next. Each instance adds one cycle to the
reference. The chip must therefore present the converter samples and
``rx_valid`` of the k-th instance in a row (counted from 0) exactly k cycles
after those of the first instance, with one valid pattern for the whole row,
and must advance the reference at the first instance only in that pattern's
valid cycles. Every instance then sees its reference and its samples in the
same cycles, and DELAY covers only the channel's own alignment. The cost to
the chip is k cycles of delay on each port's converter path, up to 15 cycles
of 25 bits for a row of 16.

Register map
------------

The register file is accessed over AHB-Lite in words. Addresses are byte
addresses on ``ahb_addr[7:0]``. Reserved bits read 0 and ignore writes, and
software writes them as 0, since a later revision may give them a meaning.
Taps
are read sign-extended to 32 bits, and a tap write takes bits [11:0].

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x7E01_01\ *TT*
     - [31:16] 0x7E01 block code; [15:8] revision, 0x01; [7:0] TAPS
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] TRAIN; [1] HOLD_TARGET, target taps held at updates
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] RUNNING; [1] CONVERGED
   * - 0x0C
     - DELAY
     - RW, refused while RUNNING
     - 0
     - [3:0] reference delay in samples, 0 to 15
   * - 0x10
     - BLOCK_LEN
     - RW, refused while RUNNING
     - 64
     - [8:0] block length in valid cycles, 16 to 256; the range check reads bits [8:0] only
   * - 0x14
     - STEP
     - RW
     - 12
     - [3:0] step exponent, 0 to 15
   * - 0x18
     - CONV_THRESH
     - RW
     - 0
     - [23:0] convergence threshold on the block energy; 0 disables it
   * - 0x1C
     - ERR_ENERGY
     - RO
     - 0
     - [23:0] energy E of the last completed block
   * - 0x20
     - BLOCK_COUNT
     - RO
     - 0
     - [15:0] updates written since the last write of TRAIN = 1; wraps
   * - 0x40 + 4k
     - EQ_TAP[k], k = 0 .. TAPS−1
     - RW, refused while RUNNING
     - 0x400 for k = 0, else 0
     - [11:0] equalizer tap, Q2.10
   * - 0x84, 0x88, 0x8C
     - TGT_TAP[1..3]
     - RW, refused while RUNNING
     - 0
     - [11:0] free target tap, Q1.11

Every other address is unmapped, including 0x80, since the cursor is fixed at
1.0 and has no register.

Responses
---------

An access gets an ERROR response, and changes nothing, when any of these hold:

* the address is unmapped or not a multiple of 4;
* ``ahb_size`` is not 2 (a word);
* it writes ID, STATUS, ERR_ENERGY or BLOCK_COUNT;
* it writes a tap, DELAY or BLOCK_LEN while RUNNING is 1;
* it writes BLOCK_LEN with a value outside 16 to 256;
* the compute domain is in reset.

Every other access gets OKAY. A write is applied in the compute cycle in
which the access is taken. A read returns the register's value in that cycle.
All refusals except the last are decided in the compute domain in that cycle.

Bus timing
----------

The block is an AHB-Lite subordinate. A transfer is accepted in an address
phase in which ``ahb_sel`` = 1, ``ahb_trans[1]`` = 1 (NONSEQ or SEQ) and
``ahb_ready`` = 1. IDLE and BUSY transfers, and cycles with ``ahb_sel`` = 0,
get a zero-wait OKAY. Unless the compute domain is in reset, an accepted
transfer waits with ``ahb_readyout`` = 0 for one round trip of the
clock-crossing channel: 5 to 6 ``hclk`` cycles when at least one ``hclk``
cycle lies between the last cycle of the previous transfer and the address
phase, and the address phase is not the first cycle after ``hresetn`` rises;
otherwise up to 2 more. It then ends in one of two ways:

* OKAY: one cycle with ``ahb_readyout`` = 1 and ``ahb_resp`` = 0; a read's
  ``ahb_rdata`` is valid in that cycle.
* ERROR: one cycle with ``ahb_readyout`` = 0 and ``ahb_resp`` = 1, then one
  with ``ahb_readyout`` = 1 and ``ahb_resp`` = 1.

A transfer refused because the compute domain is in reset is refused by the
fabric side from its copy of the compute reset and waits 1 to 8 ``hclk``
cycles at the rated clocks before its ERROR.

``ahb_rdata`` is defined only in the last cycle of an OKAY read. It is not
reset and holds the last word copied from the channel. The next
address phase may overlap that last cycle. Accesses are executed one at a
time in bus order.

The wait figures hold at each level's rated clocks (specification, Targets and
Speed grade 1.2 GHz). Either clock may run at any frequency up to its rated
one, in any ratio; a transfer then waits one round trip of the channel
(specification, Clock-crossing channel). Either clock may stop and restart
with whole pulses while both resets are high and no transfer is in flight;
every register keeps its value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Tap write and a block-end update
     - cannot meet: tap writes are refused while RUNNING is 1, and RUNNING falls at the edge of the last update
   * - Write of CTRL in cycle c0+8, where the hardware's convergence clear is decided
     - the write wins; TRAIN and HOLD_TARGET take the written values, the convergence is ignored and CONVERGED is not set, and block b's update uses the HOLD_TARGET held before the write
   * - Write of CTRL in cycle c0+9 of a converged block
     - TRAIN = 1 restarts training as in STOP, CONVERGED stays 0 and BLOCK_COUNT is cleared without counting block b's update; TRAIN = 0 changes only HOLD_TARGET, and CONVERGED is set at edge c0+10
   * - Write of TRAIN = 1 while training drains (STOP)
     - RUNNING stays 1 and training restarts after the pending update
   * - Write of TRAIN = 0 in mid-block
     - the block is abandoned at once; an update already due still lands, then RUNNING falls
   * - Write of STEP near a block end
     - the update uses STEP as held in cycle c0+8, where c0 is the cycle in which the block's last pair arrives
   * - Write of CTRL that changes HOLD_TARGET near a block end
     - a write taken in c0+7 or earlier decides block b's update, one taken in c0+8 or later the next update
   * - Write of HOLD_TARGET and of TRAIN
     - always together, since both are fields of CTRL; both take the written values at the same edge
   * - Read of ERR_ENERGY, BLOCK_COUNT or STATUS in the cycle they change
     - the value before the edge
   * - Access while the compute domain is in reset
     - ERROR; the access is not executed, then or later
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - accepted, held with wait states until the fabric's copy of the compute reset is real, then completed normally
   * - Compute reset during an access
     - if the acknowledge is seen in the same ``hclk`` cycle as the reset, or earlier, the access completes with the held response, and a write it applied is then cleared by the reset; otherwise ERROR
   * - Fabric reset during an access
     - the transfer is lost with the bus interface; the compute side completes the handshake alone within the reset's minimum length, before any later access; a write in flight may or may not be applied

Resets
------

Both resets are active low. ``rst_n`` may be asserted and released at any
time; ``hresetn`` is asserted and released synchronously to ``hclk``. Each
must stay low for at least 8 cycles of the slower of ``clk`` and ``hclk``.
Each clears exactly its own domain, as given in the specification's Resets
section. After a compute reset the taps are a pass-through filter, so
``fft_data`` is the input moved to Q3.13 (lane sample times 4), and accesses
are refused until the fabric side sees the compute domain out of reset.
