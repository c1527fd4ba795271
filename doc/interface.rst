=======================================
Extrinsic-information store interface
=======================================

The store connects the soft-output detector on its west edge to the LDPC decoder on its east edge. The read
channel's sequencer starts each codeword with sector_start and receives one sector_done for it. Software
configures the store and reads its status through an AHB-Lite slave. Operation, interleave and resets are
described in the Extrinsic-information store specification, which this document refers to as the
specification.

This document describes release 1.9. Releases 1.3 to 1.8 differ from it in three points: a reset applied alone
could meet a handshake between HCLK and clk_s with the faults that Concurrent requests now excludes, a CLEAR took
effect one clk_s edge earlier, and a phase fault cleared the collision counters. Release 1.3 differs from release
1.2 only in LAST_REFUSAL, which CLEAR clears at the edge at which it clears PHASE_ERROR, DONE_COUNT and
ERROR_COUNT, where release 1.2 clears it by rst_n alone. A refusal or phase fault decided at that edge is kept. Release 1.2 has the function of release 1.1, which
differs from release 1.0 only in DONE_COUNT and ERROR_COUNT: they saturate at 255 and are cleared by CLEAR, where
release 1.0 lets them wrap and clears them by rst_n alone. The places that differ name the earlier releases'
behaviour beside the new one.

The derivative with four 1024 by 64 SRAMs (level extrinsic_store_4x1024, described under Derivative with four
1024x64 SRAMs in the specification) has exactly these ports, with its pins on the same sides and in the same order
along each side, and the same registers. This document applies to it as written, except for COLLISIONS_4 to
COLLISIONS_7 (see Registers).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 11 57

   * - name
     - dir
     - width
     - clock
     - meaning
   * - clk_s
     - in
     - 1
     -
     - main clock, 115 MHz
   * - HCLK
     - in
     - 1
     -
     - AHB clock, 66 MHz, asynchronous to clk_s
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 25 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - HRESETn
     - in
     - 1
     - async
     - bus reset, active low
   * - div_sync
     - in
     - 1
     - clk_s
     - divider alignment strobe
   * - sector_start
     - in
     - 1
     - clk_s
     - request to start a codeword, one start per edge at which it is high
   * - sector_done
     - out
     - 1
     - clk_s
     - one-cycle pulse, the answer to one taken start
   * - sector_error
     - out
     - 1
     - clk_s
     - high with sector_done when the answer is an error, low otherwise
   * - det_in_data
     - in
     - 64
     - clk_det
     - detector to store, one natural group
   * - det_in_valid
     - in
     - 1
     - clk_det
     -
   * - det_in_ready
     - out
     - 1
     - clk_det
     -
   * - det_out_data
     - out
     - 64
     - clk_det
     - store to detector, one natural group
   * - det_out_valid
     - out
     - 1
     - clk_det
     -
   * - det_out_ready
     - in
     - 1
     - clk_det
     -
   * - det_phase
     - out
     - 1
     - clk_s
     - phase of clk_det (see Engine clock edges)
   * - dec_in_data
     - in
     - 128
     - clk_dec
     - decoder to store, two interleaved groups
   * - dec_in_valid
     - in
     - 1
     - clk_dec
     -
   * - dec_in_ready
     - out
     - 1
     - clk_dec
     -
   * - dec_out_data
     - out
     - 128
     - clk_dec
     - store to decoder, two interleaved groups
   * - dec_out_valid
     - out
     - 1
     - clk_dec
     -
   * - dec_out_ready
     - in
     - 1
     - clk_dec
     -
   * - dec_phase
     - out
     - 1
     - clk_s
     - phase of clk_dec (see Engine clock edges)
   * - HSEL
     - in
     - 1
     - HCLK
     - AHB-Lite slave select
   * - HADDR
     - in
     - 12
     - HCLK
     - byte address
   * - HTRANS
     - in
     - 2
     - HCLK
     - transfer type
   * - HWRITE
     - in
     - 1
     - HCLK
     - write when high
   * - HSIZE
     - in
     - 3
     - HCLK
     - transfer size, only 3'b010 (word) is legal
   * - HWDATA
     - in
     - 32
     - HCLK
     - write data
   * - HREADY
     - in
     - 1
     - HCLK
     - the bus's ready, an address phase is taken only while it is high
   * - HRDATA
     - out
     - 32
     - HCLK
     - read data
   * - HREADYOUT
     - out
     - 1
     - HCLK
     - low to extend a data phase
   * - HRESP
     - out
     - 1
     - HCLK
     - 0 OKAY, 1 ERROR
   * - scan_mode
     - in
     - 1
     - static
     - 1 in every test mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 while shifting
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs, stitched by the flow
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, stitched by the flow

Every output is driven by a flip-flop, except scan_out after stitching. While its reset is asserted an output is
0, with three exceptions: HREADYOUT is 1 while HRESETn is low, and det_phase and dec_phase are not reset.

Port timing
-----------

Delays are taken against the mean clock arrival at the port registers. Inputs are driven by sg13g2_buf_4,
outputs carry 25 fF, and every port has a buffer at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 22 24

   * - ports
     - edge
     - clock
     - input and output delay
     - left inside the block
   * - det_in_*, det_out_*
     - west
     - clk_det
     - 45%, 7.83 ns
     - 9.04 ns
   * - det_phase
     - west
     - clk_s
     - 45%, 3.91 ns
     - 4.52 ns
   * - dec_in_*, dec_out_*
     - east
     - clk_dec
     - 55%, 19.13 ns
     - 14.61 ns
   * - dec_phase
     - east
     - clk_s
     - 55%, 4.78 ns
     - 3.65 ns
   * - AHB-Lite
     - south
     - HCLK
     - 35%, 5.30 ns
     - 9.40 ns
   * - div_sync, sector_start, sector_done, sector_error
     - south
     - clk_s
     - 45%, 3.91 ns
     - 4.52 ns
   * - scan_en, scan_in, scan_out (shift)
     - south
     - scan_clk
     - 50%, 20 ns
     - 18.8 ns
   * - clk_s, HCLK, scan_clk, rst_n, HRESETn, scan_mode
     - south
     -
     - none (clocks, asynchronous resets, static)
     -

What is left inside is the period less the delay and the setup uncertainty of the clock.

Engine ports
============

Engine clock edges
------------------

A clk_det edge is a clk_s rising edge that ends a cycle in which det_phase is high, and a clk_dec edge is one that
ends a cycle in which dec_phase is high. Every clk_dec edge is also a clk_det edge. The store samples a port's
inputs and changes its outputs only at that port's edges. A beat moves at an engine edge at which valid and ready
are both high.

Beats
-----

Detector beat k (0 to M-1) carries natural group k, with LLR 8k+n in bits 8n+7 to 8n. Decoder beat j (0 to
M/2-1) carries interleaved groups 2j and 2j+1 in the layout and lane rotation given under Interleave in the
specification. Both directions of a port use the same layout.

Half-iteration at a port
------------------------

In each half-iteration an engine that has a codeword moves this many beats:

.. list-table::
   :header-rows: 1

   * - port
     - in-beats
     - out-beats
   * - detector
     - M
     - M
   * - decoder
     - M/2
     - M/2

Edge 0 of a half-iteration is the port edge at which the store raises in-ready (det_in_ready or dec_in_ready)
for the first time in that half-iteration. The first read is issued at the same edge. Counting the port's own
edges from edge 0:

* in-ready is high from edge 0, so the first in-beat can move at edge 1,
* out-valid rises at edge 3 on the detector port and at edge 2 on the decoder port (the read latency), so the
  first out-beat can move at the next edge,
* once out-valid is high it stays high until the last out-beat has moved, and out-data keeps its beat while
  out-ready is low. Beats buffered while the engine held out-ready low follow back to back,
* in-ready stays high until the last in-beat has moved,
* after the last beat of a direction, its ready or valid stays low until edge 0 of the next half-iteration.

The latencies hold in every half-iteration, whatever the other engine does. The store does not require the
engine to move in-beats and out-beats in any particular relation to each other.

An engine whose slot has no codeword gets no edge 0. Its in-ready and out-valid stay low through the
half-iteration, and its in-valid and out-ready are ignored.

What each out-beat carries is set by the specification (Half-iterations and Swap). det_out carries zeros in a
codeword's first detector half-iteration and otherwise the LLRs that dec_in wrote in the codeword's previous
decoder half-iteration. dec_out carries the LLRs that det_in wrote in the codeword's previous detector
half-iteration.

The next half-iteration's edge 0, on each port whose slot then holds a codeword, comes within 64 clk_s cycles
after every engine that has a codeword has moved its last beats.

Figures
-------

The workload run of the testbench prints three figures.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - figure
     - definition
     - limit
   * - llrs_per_clk_s
     - the lowest, over the run's half-iterations and the four streams, of the LLRs a stream moved divided by
       the clk_s cycles from its first beat to one beat period after its last
     - at least 4.0
   * - det_read_latency
     - the largest number of clk_det cycles from edge 0 to the rise of det_out_valid
     - at most 3
   * - dec_read_latency
     - the largest number of clk_dec cycles from edge 0 to the rise of dec_out_valid
     - at most 2

Sector strobes
==============

Each clk_s edge at which sector_start is high is one start. Starts while rst_n is low and at the first seven
clk_s edges after it rises are ignored without an answer. From the 8th edge on, every start is taken. Edges are
counted as under Resets in the specification.

How a taken start is admitted, refused or run is given under Sector admission and answers in the specification.
Each answer is a pulse of sector_done for one clk_s cycle, with sector_error high in the same cycle for an error
answer and low for a success. At most one answer is given per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cause
     - latest time
   * - start refused at once (start already pending, bus in reset)
     - sector_done within 4 clk_s cycles after the start's edge
   * - snapshot of the committed set
     - complete within 8 HCLK cycles plus 8 clk_s cycles after the start's edge, plus the rest of a check that
       is running. A refusal for a missing or invalid configuration then follows within 4 clk_s cycles.
   * - entry with no codeword in flight
     - detector edge 0 within 16 clk_s cycles after the snapshot is complete
   * - codeword leaves
     - success within 64 clk_s cycles after every engine that has a codeword has moved its last beats of the
       codeword's last decoder half-iteration
   * - phase fault
     - first error within 4 clk_s cycles after the div_sync edge, then one per cycle

Every time in the table grows by one cycle for each answer given ahead of it.

div_sync
========

div_sync is sampled at clk_s edges. Its effect on the dividers, on det_phase and dec_phase, and the phase fault
are given under Clocks in the specification. It must be high at one or more clk_s edges during every rst_n
pulse. In operation it is a one-cycle strobe.

At a phase fault the store lowers det_in_ready, det_out_valid, dec_in_ready and dec_out_valid after the div_sync
edge and keeps them low until the next edge 0. The answers and status that follow are given under Phase faults
in the specification. The engines are expected to abandon the half-iteration too. The next codeword receives
only its own data.

Registers
=========

The registers are 32 bits wide and are accessed as words only. HADDR[11:0] selects them.

.. list-table::
   :header-rows: 1
   :widths: 11 17 8 17 14 33

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - CONTROL
     - WO, reads 0
     - [0] COMMIT, [1] CLEAR
     - none
     - writing 1 to COMMIT commits the parameters (see Commit and check). Writing 1 to CLEAR clears the
       collision counters, PHASE_ERROR, LAST_REFUSAL, DONE_COUNT and ERROR_COUNT in the core (release 1.2: all
       but LAST_REFUSAL; release 1.0: the collision counters and PHASE_ERROR). Both may be written at once.
   * - 0x004
     - LENGTH
     - RW
     - [13:0] N
     - 0x0000_2000
     - codeword length in LLRs (8,192)
   * - 0x008
     - PERM_F1
     - RW
     - [9:0] f1
     - 0x0000_001F
     - linear coefficient of π (31)
   * - 0x00C
     - PERM_F2
     - RW
     - [9:0] f2
     - 0x0000_0040
     - square coefficient of π (64)
   * - 0x010
     - ROTATION
     - RW
     - [2:0] r0, [10:8] r1
     - 0x0000_0100
     - lane rotation r(i) = (r0 + r1·i) mod 8 (r0 = 0, r1 = 1)
   * - 0x014
     - ITERATIONS
     - RW
     - [3:0] iterations
     - 0x0000_0004
     - pairs of half-iterations per codeword (4)
   * - 0x018
     - CONFIG_STATUS
     - RO
     - [6:0]
     - 0
     - committed set and its check, below
   * - 0x01C
     - CORE_STATUS
     - RO
     - [31:0]
     - 0
     - core state and counts, below
   * - 0x020 + 4b
     - COLLISIONS_b (b = 0 to 7)
     - RO
     - [15:0]
     - 0
     - clk_s cycles in which bank b had two or more requests waiting (among its two read request registers
       and two write FIFOs), saturating at 0xFFFF. The derivative has banks 0 to 3 only, and its COLLISIONS_4
       to COLLISIONS_7 always read 0.

Bits not listed are reserved. They read 0 and writes to them are ignored. In the derivative a write to
COLLISIONS_4 to COLLISIONS_7 is ignored, as for any read-only register (see Bus transfers), and CLEAR leaves them
at 0.

.. list-table:: CONFIG_STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - meaning
   * - 0
     - COMMITTED
     - a committed set exists (cleared only by HRESETn)
   * - 1
     - CHECK_BUSY
     - the check of the committed set is running
   * - 2
     - VALID
     - committed and the check passed
   * - 3
     - LENGTH_BAD
     - N[6:0] is not 0, or N is below 1,024 or above 8,192
   * - 4
     - F1_BAD
     - f1 is not below M, or f1 is even, or an odd prime up to 61 divides both M and f1
   * - 5
     - F2_BAD
     - f2 is not below M, or f2 is odd, or an odd prime up to 61 divides M but not f2
   * - 6
     - ITERATIONS_BAD
     - iterations is 0

Bits 2 to 6 read 0 while CHECK_BUSY is set. M is N/8. F1_BAD and F2_BAD are defined only when LENGTH_BAD is 0,
and VALID is 0 whenever any of bits 3 to 6 is set. r0 and r1 may take any value.

.. list-table:: CORE_STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - bits
     - name
     - meaning
   * - 0
     - PENDING
     - a codeword with a complete snapshot waits to enter a slot
   * - 1
     - SLOT0_BUSY
     - slot 0 holds a codeword in flight
   * - 2
     - SLOT1_BUSY
     - slot 1 holds a codeword in flight
   * - 3
     - DETECTOR_SLOT
     - the slot that the detector works on. A phase fault leaves it unchanged, unless a swap falls at the
       fault's edge, which toggles it as usual.
   * - 4
     - PHASE_ERROR
     - sticky, set by a phase fault, cleared by CLEAR and by rst_n
   * - 10:8
     - LAST_REFUSAL
     - reason of the latest refusal or phase fault, set when it is decided: 0 none, 1 start already pending,
       2 configuration missing, 3 configuration invalid, 4 phase fault; cleared by CLEAR and by rst_n. A
       refusal and a phase fault decided at one edge leave 4.
   * - 23:16
     - DONE_COUNT
     - success answers, saturating at 255, cleared by CLEAR and by rst_n
   * - 31:24
     - ERROR_COUNT
     - error answers, saturating at 255, cleared by CLEAR and by rst_n

A start refused at once is decided at its own edge, a refusal after a snapshot at the edge at which the snapshot
completes, and a phase fault at its div_sync edge. In release 1.2 LAST_REFUSAL is cleared only by rst_n, so a
refusal after a CLEAR cannot be told from an earlier one of the same cause. A count of 255 stays at 255 while
further answers of its kind arrive, until CLEAR or rst_n clears it. In release 1.0 DONE_COUNT and ERROR_COUNT wrap
from 255 to 0, and only rst_n clears them.

Commit and check
----------------

A parameter write never changes the committed set by itself. A write of 1 to CONTROL.COMMIT copies LENGTH,
PERM_F1, PERM_F2, ROTATION and ITERATIONS, as left by every earlier write, into the committed set at the HCLK
edge that ends the write's data phase. COMMITTED is set at that edge and the check restarts. CHECK_BUSY is 1
from the next cycle until the check ends, at most 256 HCLK cycles later. A COMMIT while the check runs discards
it and starts again on the new set. A snapshot waits while CHECK_BUSY is set, so a codeword always gets a set
whose check has finished.

Status and counters
-------------------

CORE_STATUS and COLLISIONS_0 to COLLISIONS_7 are a shadow that the core refreshes continuously. The nine words
of one refresh come from the same clk_s cycle, and a read returns values at most 32 HCLK cycles old. A CLEAR
takes effect in the core within 32 HCLK cycles of its write, so a read whose address phase comes 64 or more HCLK
cycles after the CLEAR write shows it. After HRESETn or rst_n the shadow is loaded only by a refresh that the bus
side requested after the reset, and it reads 0 until then. That refresh comes at most 32 HCLK cycles after the
internal bus reset ends, or after the bus side's copy of rst_n is released.

The request of a CLEAR toggles at the HCLK edge that ends the write's data phase, unless the CLEAR is held, and
passes a three-stage synchronizer. The CLEAR takes effect at the fourth or the fifth rising clk_s edge after the
HCLK edge of the toggle, and which one is not defined. PHASE_ERROR, LAST_REFUSAL, DONE_COUNT and ERROR_COUNT are
cleared at that edge, and the collision counters one clk_s cycle later. A CLEAR whose write ends 1 to 4 HCLK
cycles after the edge at which the request of an earlier CLEAR toggled is held until that one is acknowledged,
one that ends 5 or 6 cycles after it may be held, and a later one is not. A held CLEAR's request toggles at the
HCLK edge after the acknowledge arrives, and CLEARs held together take effect once, within 32 HCLK cycles of their
own writes. An answer is counted at the clk_s edge after which sector_done is high.

Bus transfers
-------------

A transfer is taken at an HCLK edge at which HSEL and HREADY are high and HTRANS is NONSEQ or SEQ. It is legal
when HSIZE is 3'b010, HADDR[1:0] is 0 and HADDR[11:0] is at most 0x03C.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - transfer
     - response
   * - legal write
     - OKAY with no wait state
   * - legal read
     - OKAY with one wait state
   * - write to a read-only register or bit
     - OKAY, ignored
   * - unmapped address, size other than word, or misaligned address
     - two-cycle ERROR (HRESP 1 with HREADYOUT 0, then HRESP 1 with HREADYOUT 1), no effect
   * - HTRANS IDLE or BUSY
     - OKAY with no wait state, no effect
   * - first transfer after HRESETn rises
     - see Resets at the ports

A read reflects every write whose data phase ended before its own data phase. HRDATA is defined only in the
data phase of a legal read while HREADYOUT is high.

Resets at the ports
===================

The minimum lengths, the release of each reset and its effect on the store's state are given under Resets in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - outcome at the ports
   * - rst_n falls
     - sector_done, sector_error, det_in_ready, det_out_valid, det_out_data, dec_in_ready, dec_out_valid and
       dec_out_data fall to 0 at once, so a beat that has not moved by then is not taken. Every outstanding
       codeword and start ends without an answer. det_phase and dec_phase keep running.
   * - while rst_n is low
     - AHB transfers work normally, including COMMIT. A read of CORE_STATUS or COLLISIONS_b whose address phase is
       taken at the third or a later HCLK edge after rst_n falls returns 0, until the core leaves reset. One taken
       at the first or second edge returns either the value from before the reset or 0, never a mix. A read whose
       data is loaded at the first edge after the fall (its address phase taken at the edge before) returns the
       value from before the reset. A CLEAR written while rst_n is low has no effect. If its write ends at the
       first or second HCLK edge after rst_n falls, its request may still toggle, but the bus side's copy of
       rst_n, asserted at the second or third edge, drops it before the core can take it.
   * - rst_n rises
     - sector_start is taken as given under Sector strobes. The next codeword runs on the committed set that
       was in place before the reset.
   * - HRESETn falls
     - HRDATA and HRESP fall to 0 and HREADYOUT rises to 1 at once, and a transfer in progress has no effect.
       The engine ports and the codewords in flight or pending carry on. A start whose snapshot is in progress
       is refused with configuration missing, unless its acknowledge meets the reset (see Concurrent requests),
       and so is every later start until a new COMMIT, unless it is refused first because another start is
       pending.
   * - HRESETn rises
     - An address phase is taken from the first HCLK edge after HRESETn rises. While the internal bus reset
       is still active, up to the second edge, its data phase is held with HREADYOUT low, and then it completes
       as a normal transfer. A write has two wait states in all and a read three. An address phase at the
       second edge is held one cycle, so a write has one wait state and a read two.
   * - both resets
     - both sets of outcomes
   * - scan_mode changes
     - Only while rst_n and HRESETn are both low. In test mode both resets act directly on the flip-flops
       and the store runs on scan_clk, so its state is undefined when test mode ends. Once both resets have
       risen after scan_mode fell, the store behaves as after power-up. A change of scan_mode with either
       reset high is not allowed, and what the store then does is not defined.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests that meet
     - outcome
   * - two or more requests for one bank in one clk_s cycle
     - granted by fixed priority: detector read, decoder read, detector write, decoder write. Not visible at
       the ports. The cycle counts in COLLISIONS_b.
   * - a read and a write of one word
     - cannot meet in a half-iteration, because the four streams use four regions. The swap puts every write
       before the reads of the next half-iteration.
   * - sector_start while another start is pending or taking its snapshot
     - refused with start already pending
   * - sector_start at the div_sync edge of a phase fault that drops a pending codeword
     - refused with start already pending
   * - sector_start shortly before a swap
     - a codeword enters only at a swap, or at once when none is in flight, and only once its snapshot is
       complete. It enters at that swap or at the next swap after which the detector's slot is empty, and
       either is correct.
   * - a success and an error due together
     - the success first, then the errors one per cycle
   * - COMMIT against a snapshot
     - the snapshot holds the committed set as it stood just before the HCLK edge at which the bus side copied
       it. A COMMIT completed before the start's edge is used unless a later one replaces it. A COMMIT completed
       after that edge may or may not be used.
   * - COMMIT while the check runs
     - the check restarts on the new set, and a waiting snapshot waits for it
   * - COMMIT at the edge at which the check ends
     - the COMMIT wins. CHECK_BUSY stays 1 and the finished check's result is not shown.
   * - parameter write against COMMIT
     - COMMIT copies every write completed before it and none after it
   * - CLEAR in the same clk_s cycle as a collision or a phase fault
     - the order is free for the collision counters and PHASE_ERROR. The event may or may not remain counted or
       set. LAST_REFUSAL keeps the phase fault, as below.
   * - CLEAR taking effect at the edge at which a refusal or phase fault is decided
     - LAST_REFUSAL keeps its code. One decided at the edge before is cleared. In release 1.2 CLEAR leaves
       LAST_REFUSAL alone.
   * - CLEAR taking effect at the edge at which an answer is counted
     - the answer is counted after the clear. Its count reads 1 and the other count reads 0. In release 1.0
       CLEAR leaves both counts alone.
   * - CLEAR of a count that stands at 255
     - the count reads 0, or 1 when an answer of its kind is counted at the same edge. In release 1.0 a count
       never stands at 255 for long, because the next answer takes it to 0.
   * - an answer while its count stands at 255
     - the count stays at 255 (release 1.0: it wraps to 0)
   * - CLEAR cut by HRESETn
     - takes effect on every count or on none. One due at the first or second clk_s edge after HRESETn falls
       takes effect.
   * - realigning div_sync with a codeword in flight or pending
     - phase fault
   * - realigning div_sync with nothing in flight or pending
     - no effect on the store, even while a snapshot is in progress
   * - codeword leaving at the edge of a phase fault
     - answered exactly once, with a success or an error
   * - sector_start during a phase fault's hold
     - handled as usual. A codeword that becomes pending enters after the hold.
   * - HRESETn against a snapshot's acknowledge
     - if HRESETn comes first the start is refused with configuration missing, if the acknowledge comes first
       the start is handled on its snapshot, and when they meet either is correct. An acknowledge taken at the
       first or second clk_s edge after HRESETn falls is still taken, and the start is handled on its snapshot,
       because the core's copy of HRESETn is asserted at the 2nd or 3rd edge (see Resets in the specification). The start is never dropped
       or answered twice, and its snapshot is never partly loaded.
   * - in-valid or out-ready while the store holds ready or valid low
     - nothing moves
