===========================================
Extrinsic-information store specification
===========================================

Design
======

The extrinsic-information store holds the soft messages that the soft-output detector and the layered LDPC
decoder of a hard-disk read channel pass to each other during iterative detection. It sits between the detector
on the west and the decoder on the east. Two codewords are in flight at a time. In each half-iteration the
detector works on one of them and the decoder on the other, and when both engines have finished the store swaps
them.

Each codeword occupies one of two slots, and each slot has two regions. The detector writes one region and the
decoder reads it, and the decoder writes the other region and the detector reads it. The detector moves eight
LLRs per beat in natural order on clk_det (57.5 MHz) and the decoder sixteen LLRs per beat in interleaved order
on clk_dec (28.75 MHz), which is 4 LLRs per clk_s cycle in each direction for each engine.

The messages are held in eight single-port 512 by 64 SRAMs, one per bank, and a group of eight LLRs goes to the
bank given by the low three bits of its group number. Each bank has a write staging FIFO and a read request
register for each engine, and a fixed-priority arbiter that grants one SRAM access per clk_s cycle. Read data
returns on one bus per bank to a reorder buffer for each engine, which puts the beats back into stream order.
Software writes the codeword length, the permutation, the rotation and the iteration count into AHB-Lite
registers and commits them as one set. At each sector_start the core takes a snapshot of the committed set, and
the codeword keeps that snapshot until it leaves.

The block is one flat level, ``extrinsic_store``, in IHP SG13G2, with eight RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs and about 27,000 standard cells. clk_s runs at 115 MHz, clk_det and clk_dec are divided from it on the
block by clock gates, and HCLK (66 MHz) is asynchronous to all three. A speed grade with clk_s at 125 MHz runs on
the same layout (see Timing budgets). A derivative with four 1024 by 64 SRAMs is a level of its own, with its own
layout (see Derivative with four 1024x64 SRAMs). The design has full scan in eight chains.
Ports, registers and the outcome of every conflict seen from outside are given in the Extrinsic-information
store interface.

Operation
=========

Codewords, slots and regions
----------------------------

A codeword has N LLRs of 8 bits, where N is a multiple of 128 from 1,024 to 8,192. It is held as M = N/8 groups
(128 to 1,024). Natural group g contains LLRs 8g to 8g+7, and LLR 8g+k is carried in lane k, which is bits
8k+7 to 8k of a 64-bit word.

Slots 0 and 1 each hold one codeword. Region 0 of a slot carries detector-to-decoder messages and region 1
decoder-to-detector messages. DETECTOR_SLOT names the slot that the detector works on, and the decoder works on
the other one.

Half-iterations
---------------

A half-iteration runs both engines at once, each on the codeword in its own slot. The four streams use four
different regions.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 10 14 24

   * - stream
     - port
     - slot
     - region
     - order
     - beats per half-iteration
   * - detector write
     - det_in
     - DETECTOR_SLOT
     - 0
     - natural
     - M
   * - detector read
     - det_out
     - DETECTOR_SLOT
     - 1
     - natural
     - M
   * - decoder write
     - dec_in
     - the other slot
     - 1
     - interleaved
     - M/2
   * - decoder read
     - dec_out
     - the other slot
     - 0
     - interleaved
     - M/2

In a codeword's first detector half-iteration region 1 holds nothing of that codeword, so det_out carries zero
LLRs at the usual rate and latency. An engine whose slot is empty stays idle for the whole half-iteration.

Swap
----

The swap waits until every engine that has a codeword has moved all its beats in both directions and every
staged write has reached its SRAM. DETECTOR_SLOT then toggles, so each codeword passes to the other engine and
stays in its slot. A codeword that has finished leaves at the swap and a pending codeword may enter. Since no
region is read and written in the same half-iteration and the swap waits for the last write, every read sees
exactly the writes of its codeword's previous half-iteration.

Sector admission and answers
----------------------------

A start that is taken (see Sector strobes in the interface specification) is checked in this order:

1. If another start is pending or still taking its snapshot, the new start is refused at once (start already
   pending).
2. If the bus side is in reset as the core sees it through its copy of HRESETn, the start is refused at once
   (configuration missing).
3. Otherwise the core requests a snapshot of the committed set through one request and acknowledge handshake.
   If the core's copy of HRESETn is asserted before the acknowledge arrives, the snapshot is abandoned and the
   start is refused (configuration missing). If the snapshot holds no committed set it is refused for the same
   reason, and if the committed set failed its check it is refused (configuration invalid). Otherwise the
   codeword becomes pending with its snapshot.

A pending codeword enters the detector's slot at the first swap after which that slot is empty, or at once if no
codeword is in flight. It never takes a slot that a codeword in flight still needs. It then runs ``iterations``
pairs of half-iterations, detector first, and leaves at the swap that ends its last decoder half-iteration, which
frees its slot.

Every taken start gets exactly one answer, a one-cycle pulse of sector_done. sector_error is high with it when
the start was refused or the codeword was dropped by a phase fault (see Phase faults). A success is given in
the cycle after its codeword leaves, and errors wait in a queue behind it. rst_n is the only exception to the
rule of one answer per start, because it clears the bookkeeping and ends every outstanding codeword without an
answer. The timing bounds of the answers are given in the interface specification.

Memory map
==========

Natural group g is stored in bank b = g mod 8, the bits 2 to 0 of g. Each bank word address has 9 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - address bits
     - content
   * - 8
     - slot
   * - 7
     - region (0 detector-to-decoder, 1 decoder-to-detector)
   * - 6 to 0
     - group bits 9 to 3

At N = 8,192 the eight banks are exactly full, since 2 slots times 2 regions times 1,024 groups is 4,096 words,
or 8 banks of 512. A shorter codeword uses the first M/8 words of each slot and region in every bank. The SRAMs
have no reset. A word is always written in a half-iteration before a later one reads it, so stale contents are
never delivered.

Interleave
==========

Interleaved group i (0 to M-1) is natural group

   π(i) = (f1·i + f2·i²) mod M,

with lane rotation r(i) = (r0 + r1·i) mod 8. Decoder lane k of interleaved group i carries natural lane
(k + r(i)) mod 8. The rule holds for reads (dec_out) and writes (dec_in) alike, so the store applies the rotation
on the way out and undoes it on the way in. Decoder beat j (0 to M/2-1) carries interleaved group 2j in bits 63 to
0 and group 2j+1 in bits 127 to 64, and decoder lane k of a half is that half's bits 8k+7 to 8k.

f1 is odd and f2 even, so π(2j) is even and π(2j+1) odd. The low half of a decoder beat therefore always lies in
an even bank and the high half in an odd bank. M is a multiple of 8, so π(i) mod 8 depends only on i mod 8 and
is a permutation of 0 to 7. Every window of eight interleaved groups 8w to 8w+7 (four decoder beats, w = i/8)
thus visits each bank once, and two consecutive decoder beats never share a bank. π is a permutation of all M
groups only when no odd prime factor of M divides f1 and every one divides f2. M = 16k with k at most 64, so the
primes up to 61 are enough. The commit check in the interface specification enforces this.

The decoder port makes the two address streams (even and odd i) by second differences, one step per beat, with
all values mod M in 10 bits: π(0) = 0, π(1) = f1 + f2, π(i+2) = π(i) + D(i) with D(i) = 2·f1 + 4·f2 + 4·f2·i,
and D(i+2) = D(i) + 8·f2. The rotation follows as r(i+2) = r(i) + 2·r1 mod 8.

Example
-------

With the register defaults (N = 8,192, f1 = 31, f2 = 64, r0 = 0, r1 = 1) the first window is:

.. list-table::
   :header-rows: 1

   * - i
     - decoder beat, half
     - π(i)
     - bank
     - word bits 6 to 0
     - r(i)
   * - 0
     - 0, low
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0, high
     - 95
     - 7
     - 11
     - 1
   * - 2
     - 1, low
     - 318
     - 6
     - 39
     - 2
   * - 3
     - 1, high
     - 669
     - 5
     - 83
     - 3
   * - 4
     - 2, low
     - 124
     - 4
     - 15
     - 4
   * - 5
     - 2, high
     - 731
     - 3
     - 91
     - 5
   * - 6
     - 3, low
     - 442
     - 2
     - 55
     - 6
   * - 7
     - 3, high
     - 281
     - 1
     - 35
     - 7

Interleaved group 1 has r(1) = 1. Decoder lane 0 of it (dec_out_data[71:64]) carries natural lane 1, which is
LLR 8·95+1 = 761. Lane 6 (bits 119 to 112) carries LLR 767, and lane 7 (bits 127 to 120) carries natural lane 0,
LLR 760. A dec_in beat with the same layout writes the same LLRs back.

Units and read pipeline
=======================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - contents
   * - clock_reset
     - clk_s, HCLK
     - scan clock muxes, clock-gate dividers, phase counter, div_sync handling, phase outputs, begin strobes,
       reset synchronizers
   * - detector_port
     - clk_det
     - port registers, natural-order write and read address generators, read credits, write-space check, done
       flag
   * - decoder_port
     - clk_dec
     - port registers with the lane rotators, QPP read and write address generators (two groups per beat),
       read credits by window, done flag
   * - bank_tile (8)
     - clk_s
     - two write staging FIFOs, two read request registers, arbiter, SRAM wrapper, read data register with
       return tags, collision counter, drained and space flags
   * - reorder_buffer (2)
     - clk_s
     - 8 detector entries indexed by bank, or 16 decoder entries indexed by window parity and bank, each with a
       full flag
   * - half_iteration_control
     - clk_s
     - slots, pending start, snapshot request, swap barrier, iteration counts, sector answers, phase faults,
       core side of the status and clear handshakes
   * - ahb_registers
     - HCLK
     - AHB-Lite slave, parameter registers, committed set, validity check, bus side of the three handshakes

The SRAMs, clock gates, clock muxes and synchronizers stand behind the wrappers sram_bank, clock_gate,
clock_mux, synchronizer and reset_synchronizer. Each SRAM has A_DLY tied to 1, A_BM tied to all ones and its
BIST inputs tied off.

Buses
-----

The detector port drives one write bus (valid, bank, address, data) and one read request bus (valid, bank,
address) to all eight bank tiles, both registered on clk_det. The decoder port drives its write bus in two
64-bit halves, the low half to the even banks and the high half to the odd banks, and a read request bus that
carries the window parity and a bank and address for each half, all registered on clk_dec. A bank tile takes
a request when the bank field matches and the engine's begin strobe is high (see Clocks). Each bank's read data
register drives a 64-bit return bus with three tags (detector, decoder, window parity) to both reorder buffers,
so the reorder buffers need no crossbar. A port clears a reorder entry (consume) when its output register loads
it.

Read pipeline
-------------

The read pipeline is fixed. Edges are counted in clk_s edges from the engine-clock edge (edge 0) at which the
port issues a read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 0
     - read request register in the port (clk_det or clk_dec)
   * - 1
     - read request register in the bank tile (clk_s, first edge after the engine edge)
   * - 2
     - arbiter grant, the SRAM samples its address
   * - 3
     - read data register captures A_DOUT
   * - 4
     - reorder entry written
   * - 6 or 8
     - port output register, at the next engine-clock edge after edge 4

clk_det rises at every second clk_s edge and clk_dec at every fourth. Edge 4 is itself an engine-clock edge, but
the entry is only being written there, so the output register loads at edge 6 on the detector port and edge 8 on
the decoder port. The uncontended latency is therefore 3 clk_det cycles and 2 clk_dec cycles, which are the
limits of the requirements. No stage can be added to either port.

The detector read has the highest priority and is never delayed. A decoder read can lose one arbitration to a
detector read in the same bank. Each stream reaches a given bank only once in 16 clk_s cycles, so it is granted
at the next edge and its entry is written at edge 5, still in time for the output register at edge 8. The port
latencies therefore hold in every half-iteration.

Arbitration
-----------

Each bank grants one access per clk_s cycle by fixed priority: detector read, decoder read, detector write,
decoder write. The detector read comes first because its pipeline has no spare cycle. A priority that rotates
over all four requesters could delay it past its latency. The loser waits in its request register or FIFO. A
clk_s cycle in which a bank has two or more requests waiting is counted in its collision counter.

Swap handshake
--------------

half_iteration_control drives go, the slot, the group count and (for the decoder) f1, f2, r0 and r1 to each
port from clk_s registers that stay stable through the half-iteration. An idle port that sees go starts at its
next engine-clock edge. That is edge 0, at which in-ready rises and the first read is issued. When all its beats
are moved in both directions and its last write has been pushed one engine cycle later, the port raises done and
holds it until go falls. The control swaps when, for each engine, go is low or done is high, and every bank tile
reports drained (both FIFOs empty). It samples done for at least 2 clk_s cycles before it trusts drained, drops
go, waits for done to fall, updates the slots and counts, and raises go for the next half-iteration.

Crossings between HCLK and clk_s
--------------------------------

Three toggle handshakes cross between the clock domains, each toggle through a three-stage synchronizer.

* Snapshot. The core toggles snapshot_request. The bus side waits while CHECK_BUSY is set, copies the committed
  set (N, f1, f2, r0, r1, iterations and the committed and valid flags) into a holding register and toggles
  snapshot_acknowledge. The core then copies the holding register, which is stable while request and
  acknowledge differ.
* Status. The bus side toggles status_request, the core copies CORE_STATUS and the eight collision counters
  into a holding register and toggles status_acknowledge, and the bus side copies it into the readable shadow.
* Clear. The bus side toggles clear_request on CONTROL.CLEAR, and the core applies it once and toggles
  clear_acknowledge.

The two holding registers have no reset, so that no reset changes one while the other side copies it.

Each side of the handshakes is cleared by both resets, through copies that a two-flop synchronizer on that side's
clock asserts and releases at an edge, with the pin entering the first stage as data. The core side is cleared by
core_reset_handshake_n and bus_reset_in_core_n, and the bus side by bus_reset_handshake_n and
core_reset_in_bus_n. A copy is asserted at the 2nd or 3rd edge after its pin falls and released at the 2nd edge
that samples the pin high. Both pins reach their synchronizers within one clk_s period, and a toggle passes one
stage more than a copy. A toggle that a reset moved on one side, or that one side made at or after the pin fell,
therefore leaves the other side's three stages no earlier than the edge at which that side's copy of the reset is
asserted, and it is never acted on. Either reset alone leaves every handshake idle, with status_request at 1 and
every other toggle at 0. The shadow is then loaded only from a holding register that the core loaded after the
reset.

Staging and credits
===================

Each bank tile has a detector write FIFO and a decoder write FIFO of STAGE_DEPTH entries. STAGE_DEPTH is a
top-level parameter, planned at 4 and accepted from 3 to 6, and set after trial synthesis to bring the block
nearest the planned 31,000 cells at the same throughput. With the clock gates on the staging and reorder
entries every depth falls short (20,020 cells at 3, 27,004 at 6), so STAGE_DEPTH is 6 and the planned size is
corrected to about 27,000 cells. A tile pushes a write when the bus is valid, the bank
matches and the engine's begin strobe is high.

A tile exports a space flag for each FIFO. A port raises in-ready for its next beat only when the bank or banks
that the beat targets have space. Consecutive beats of one stream never share a bank, so the flag checked for a
beat is never made stale by the beat before it, which is still on its way to another bank. Each stream visits a
bank once in 16 clk_s cycles and reads are granted ahead of writes, so no FIFO is expected to hold more than one
entry at the stated rate. The pipeline model must show this.

Reads are prefetched up to the reorder capacity. The detector port keeps at most 8 reads outstanding, and beat k
uses entry k mod 8. The decoder port issues beat j of window w = j/4 only when every beat before 4(w-1) has been
delivered, which frees the entries of window w-2 that window w reuses. After the engine stalls its out-stream,
the buffered beats therefore come out back to back. In-ready does not fall in mid-stream at the stated rate
(section Bank pipeline), so the store holds back no beat of either stream.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 38

   * - clock
     - source
     - period
     - setup uncertainty
   * - clk_s
     - port clk_s
     - 8.695 ns
     - 0.26 ns
   * - clk_det
     - clock gate on the clk_s tree, edges 1, 2 and 5 of clk_s
     - 17.39 ns
     - 0.52 ns within clk_det, 0.26 ns to and from clk_s and clk_dec
   * - clk_dec
     - clock gate on the clk_s tree, edges 1, 2 and 9 of clk_s
     - 34.78 ns
     - 1.04 ns within clk_dec, 0.26 ns to and from clk_s and clk_det
   * - HCLK
     - port HCLK, asynchronous
     - 15.15 ns
     - 0.45 ns
   * - scan_clk
     - port scan_clk, shift mode only
     - 40 ns
     - 1.2 ns

Hold uncertainty is 0.05 ns for every clock. Inside the block the clock nets are core_clock (clk_s or
scan_clk), detector_clock and decoder_clock (the gate outputs) and bus_clock (HCLK or scan_clk). A speed grade
with clk_s at 125 MHz runs on the same layout, with the periods given in Timing budgets.

Dividers
--------

A 2-bit phase counter cnt on clk_s counts up at every edge and has no reset. The clock gates (sg13g2_slgcp_1)
pass a clk_s pulse according to the value of cnt in the cycle that the edge ends, so both divided clocks rise
together with clk_s and their high phase is one clk_s high phase.

.. list-table::
   :header-rows: 1

   * - cnt in the cycle
     - the edge that ends it is a rising edge of
     - det_phase
     - dec_phase
     - detector_begin
     - decoder_begin
   * - 0
     - clk_s
     - 0
     - 0
     - 1
     - 1
   * - 1
     - clk_s, clk_det
     - 1
     - 0
     - 0
     - 0
   * - 2
     - clk_s
     - 0
     - 0
     - 1
     - 0
   * - 3
     - clk_s, clk_det, clk_dec
     - 1
     - 1
     - 0
     - 0

The generated clocks are defined at the gate outputs. A gate is one cell deep, like a tree buffer, so the tree
builder balances the divided trees against clk_s.

det_phase and dec_phase are clk_s registers that are high in the cycle that ends with a rising edge of clk_det
and clk_dec respectively. They give the engines the divider phase at the west and east boundaries.
detector_begin and decoder_begin are internal clk_s strobes, high in the cycle that begins at a rising edge of
the divided clock. A clk_s register that captures a signal launched on a divided clock uses the strobe as its
enable, so it takes each value exactly once, at the first clk_s edge after the engine edge. A divided-clock
register that captures a clk_s signal samples it at its own edges and needs no qualifier.

Every path among clk_s, clk_det and clk_dec is timed with one clk_s period or its own clock's period, without a
false path or multicycle path between them. HCLK and clk_s are asynchronous. Every path between them ends at the
first flip-flop of a synchronizer or at a register that copies a holding register, and both kinds are limited to
one clk_s period of datapath delay. A holding register is stable for at least three periods of the receiving
clock before it is copied, so that limit leaves margin in both directions.

div_sync
--------

div_sync sampled high at a clk_s edge loads cnt with 3, so the next edge is a rising edge of both divided
clocks. If cnt was already 2 in the cycle that the edge ends, the load changes nothing. Otherwise the counter
realigns and the divided cycle that ends at the next edge is short.

.. list-table::
   :header-rows: 1

   * - cnt at the div_sync edge
     - short clk_det cycle
     - short clk_dec cycle
   * - 0
     - none
     - 2 clk_s periods
   * - 1
     - 1 clk_s period
     - 3 clk_s periods
   * - 2
     - none (in phase)
     - none (in phase)
   * - 3
     - 1 clk_s period
     - 1 clk_s period

The counter is loaded only by div_sync, because a reset of this block alone must not move its dividers away from
the neighbors' dividers. The chip issues div_sync at least once while rst_n is asserted, and every testbench
reset does the same. det_phase and dec_phase run on through rst_n and are unknown until the first div_sync. In
operation div_sync is a one-cycle strobe. If it stays high, every further edge realigns, since cnt is then 3.

Phase faults
------------

A realigning div_sync while a codeword is in flight or pending is a phase fault, because the short divided cycle
would break the paths timed at 17.39 ns and 34.78 ns. From that same edge the datapath reset (phase_hold) holds
both ports, the bank tiles but for their collision counters and both reorder buffers, with any read data still
returning, so no divided-clock register takes a value at the end of the short cycle and no stale entry survives.
half_iteration_control, which runs on clk_s alone, answers every outstanding codeword (in flight or pending) with
an error, one per cycle, sets PHASE_ERROR and empties both slots. The fault leaves the collision counters,
DONE_COUNT and ERROR_COUNT as they are, and its errors are counted as usual. It releases phase_hold at an edge
where both divided clocks rise, at least 8 clk_s cycles after it was raised. Eight cycles is the depth of the
decoder read pipeline, so no read issued before the fault is still moving at the release. A start whose snapshot
is in progress is not affected, and it enters after the release. A realigning div_sync with nothing in flight or
pending is harmless.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - reset
     - assertion
     - release
     - minimum length
   * - rst_n
     - asynchronous, at once for every core flip-flop on clk_s, clk_det and clk_dec but the core side of the
       handshakes and the status holding register. Both sides of the handshakes, the status shadow included,
       are cleared at the 2nd or 3rd edge of their own clock after the pin falls.
     - 2-flop synchronizer on clk_s, then at the next edge where both divided clocks rise, which is one of the
       3rd to 6th clk_s edges after the pin rises. The handshakes are released after the 2nd clk_s edge on the
       core side and the 2nd HCLK edge on the bus side.
     - 8 clk_s cycles (69.6 ns), with div_sync high at one or more clk_s edges inside
   * - HRESETn
     - asynchronous, at once for every HCLK flip-flop but the address-phase register, the snapshot holding
       register and the bus side of the handshakes. Both sides of the handshakes, the status shadow included,
       are cleared at the 2nd or 3rd edge of their own clock after the pin falls.
     - 2-flop synchronizer on HCLK, inactive after the 2nd HCLK edge after the pin rises. The handshakes are
       released after the 2nd HCLK edge on the bus side and the 2nd clk_s edge on the core side.
     - 4 HCLK cycles (60.6 ns)

In the speed grade of 125 MHz, which runs on the same layout, 8 clk_s cycles are 64.0 ns. Edges after a reset pin
rises are counted from the first edge that samples it high, so a rise inside the recovery window of an edge counts
from the next one. A copy asserted at an edge is asserted at the 2nd edge after the fall when the first edge
after it samples the pin low, and at the 3rd when the fall reaches the synchronizer too late for the first.

rst_n alone drops both codewords and the pending start without answers and clears the core: slots, pending
start, iteration and answer bookkeeping, DONE_COUNT, ERROR_COUNT, LAST_REFUSAL, PHASE_ERROR, the collision
counters and all datapath state. The parameter registers and the committed set are unchanged, so the next
codeword runs on the committed set without software writing it again.

HRESETn alone restores the register defaults, clears the committed set (COMMITTED = 0) and stops the check.
Codewords in flight and a pending codeword finish with their snapshots. A snapshot in progress is abandoned and
its start refused, as described under Sector admission and answers.

Every ready and valid output of a port is low while the logic behind it is in reset, so no port accepts a
transfer then. The port-level outcome of each reset, and of accesses right after it, is given in the interface
specification.

Minimum lengths
---------------

Both resets clear most of their flip-flops as they are asserted, without a clock edge. The handshakes and the
status shadow need edges, because their copies of each reset are asserted at the 2nd or 3rd edge of their own
clock after the pin falls, so clk_s and HCLK must both run through a pulse of either reset. The minimum lengths
are set by these copies, by the state that is not reset and by what else needs clock edges.

rst_n needs edges for the divider. div_sync loads the counter at one edge, the short cycle of a realignment ends
at the next, and one whole clk_dec period (4 clk_s cycles) in the new phase then passes while the core is still
held. That is 6 cycles when div_sync comes at the first edge of the pulse, and the minimum is set at two clk_dec
periods, 8 cycles. A later div_sync is also safe, because the core release waits for the synchronizer and then
for an edge where both divided clocks rise, so the same sequence still falls inside the core reset. The read
pipeline and the staging FIFOs are emptied by clearing their valid and full flags. An SRAM access cut by the
assertion may leave its word undefined, which is harmless because every word is written before it is read
again. The core side's copy of rst_n is asserted by the 3rd of the eight clk_s edges. The pulse also holds at
least four HCLK edges (69.6/15.15 = 4.59, and 64.0/15.15 = 4.22 in the speed grade), so the bus side's copy,
which clears the bus side of the three handshakes and the status shadow, is asserted by the 3rd of them.

HRESETn needs an HCLK edge for the address-phase register, which has no reset so that a transfer in the first
cycle after the release is taken. The master drives HTRANS IDLE during the reset, and the first HCLK edge inside
it replaces an address phase that the assertion cut off, so that the cut transfer is not performed after the
release. Four HCLK cycles give at least three such edges, and the bus side's copy of HRESETn, which clears the
bus side of the handshakes and the status shadow, is asserted by the 3rd HCLK edge. They also span at least six
clk_s edges (60.6/8.695 = 6.97, and 7.58 at 8.0 ns), so the core's copy is asserted by the 3rd of them and stays
asserted until the 2nd clk_s edge that samples the pin high. That is long enough for half_iteration_control to
abandon a snapshot in progress. The check and the committed set are cleared at once.

Modes
=====

The modes are func (scan_mode = 0, scan_en = 0), shift (scan_mode = 1, scan_en = 1) and, from release 1.5,
capture (scan_mode = 1, scan_en free), the single scan_clk pulse between two shifts. In shift:

* the root mux of the core tree and the root mux of the HCLK tree select scan_clk,
* every clock gate is forced on through its test enable (SCE, driven by scan_en),
* both internal resets follow their pins directly, the synchronizers being bypassed by scan_mode, so the tester
  holds rst_n and HRESETn high while shifting,
* each SRAM's A_MEN is held low by scan_mode.

There are eight chains (scan_in[7:0] to scan_out[7:0]). The RTL leaves scan_in unread and ties scan_out to 0,
and the flow stitches the chains by placement, with a lock-up latch wherever a chain passes between the HCLK
tree and the core tree. Each mode's constraints create only that mode's clocks.

In capture the root muxes, the reset bypass and A_MEN are as in shift, since all three select on scan_mode alone.
scan_en is low at the capture edge, so the scan flip-flops take their functional data and every clock gate,
the two dividing gates included, follows its functional enable, whose flip-flop holds what the chains loaded.
The capture edge is a scan_clk edge in every domain. The capture constraints therefore create scan_clk alone
and no generated clock, and every register-to-register path is one scan_clk period, across clk_s, clk_det,
clk_dec and HCLK alike.

Floorplan
=========

Release 1.6 places the block in an outline 10% smaller than that of releases 1.0 to 1.5, with the same
arrangement, pins and order along each edge. Figures of the layout as built come from the layout of commit
85fc5eb and its sign-off runs (runs/outline.rst); release 1.5's figures stand beside them. Where a subsection
names an earlier commit, its figures are those of that release's layout. Coordinates are in µm from the die's
southwest corner.

Outline
-------

The chip gives the block at most 3,420,000 µm², 10% below release 1.5's die. The outline stays a 1.4:1
rectangle with the 300 µm by 300 µm keep-out at its northeast corner and core margins of 9.6 µm left and right
and 7.56 µm top and bottom. The largest core under the cap at 1.4:1 has 4,516 sites by 409 rows. One more row,
with the width that keeps 1.4:1, gives a die of 3,425,297 µm², so the outline is fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - quantity
     - derivation
     - release 1.6
     - release 1.5
   * - core
     - 4,516 sites of 0.48 µm by 409 rows of 3.78 µm
     - 2,167.68 µm × 1,546.02 µm
     - 2,286.24 µm × 1,632.96 µm
   * - die
     - core plus the margins
     - 2,186.88 µm × 1,561.14 µm (3,414,026 µm²)
     - 2,305.44 µm × 1,648.08 µm (3,799,550 µm²)
   * - core less the keep-out
     - the keep-out covers 290.4 µm × 292.44 µm of the core
     - 3,266,351 µm²
     - 3,648,000 µm²
   * - utilization of the core less the keep-out
     - cells with spares and 1,200,819 µm² of SRAM
     - about 66.4% (64.5% at global placement)
     - 59.4%

Two constraints tie the regions together, and neither depends on the cells:

* the top bank row stands beside the keep-out, so the east column ends a macro halo (8 µm) west of it. The west
  region, two SRAM widths (1,568.96 µm), the column gap and the keep-out's part of the core (290.4 µm plus the
  halo) fill the core width, which leaves the west region and the gap 300.32 µm together;
* channel B lies wholly below the keep-out, so that it reaches the decoder region. The top banks snap to
  y = 1,258.74, 2.4 µm under the keep-out's lower edge, and the south region, three SRAM heights (574.02 µm),
  the row between the middle banks (5.22 µm) and both channels fill the rest, which leaves the south region and
  the channels 671.94 µm together.

The west region therefore trades width only with the column gap and the south region height only with the
channels. The gap kept release 1.5's 100.16 µm in the first layout. The wires between the channels that the
narrower west region no longer carried then overflowed it by 2,774 tracks on global routes, and it took width
from the west region until the overflow matched release 1.5's (runs/outline.rst).

Banks and channels
------------------

The SRAMs stand in two columns of four. Every SRAM signal pin is on Metal2 along one long edge. In each column
the banks face each other in pairs across a horizontal channel, the lower bank flipped (MX) so that its pins face
up and the upper bank unflipped (R0). Channel A holds the even banks and channel B the odd banks, so each channel
carries one 64-bit half of the decoder write bus. Both channels run the full core width from the west region to
the east region. The SRAMs block Metal1 to Metal4 and leave Metal5 free, so the buses run east-west in the
channels and on Metal5 over the SRAMs, and wires change channels only in the gap between the columns and in the
west and east regions.

.. list-table::
   :header-rows: 1

   * - region
     - release 1.6
     - release 1.5
     - tracks in release 1.6
   * - west region
     - 159.84 µm
     - 289.92 µm
     - 333 on each of Metal2 and Metal4
   * - column gap
     - 140.48 µm
     - 100.16 µm
     - 292 on each of Metal2 and Metal4
   * - east region below the keep-out
     - 298.40 µm
     - 327.20 µm
     - 621 on each of Metal2 and Metal4
   * - south region
     - 298.62 µm
     - 355.32 µm
     - 711 on each of Metal3 and Metal5
   * - channels A and B
     - 186.66 µm each
     - 201.78 µm each
     - 444 on each of Metal3 and Metal5
   * - north margin beside the keep-out
     - 103.50 µm
     - 103.50 µm
     - 246 on each of Metal3 and Metal5

Track counts are the region's width or height over the 0.48 µm (vertical) or 0.42 µm (horizontal) pitch,
before the router's adjustments of 0.2 on Metal2 and Metal3 and 0.1 on Metal4 and Metal5. Each channel carries
about 450 east-west signals, and Metal5 over each bank row adds about 455 tracks less the supply straps. On the
layout's global routes the fullest cut through a channel carries 604 wires on Metal3 and Metal5 against 644
tracks after adjustment, and the gap beside the middle pair 433 vertical wires against 452.

.. list-table::
   :header-rows: 1

   * - y, release 1.6 (µm)
     - y, release 1.5 (µm)
     - contents
   * - 7.56 to 306.18
     - 7.56 to 362.88
     - south region: ahb_registers, half_iteration_control, clock_reset, the decoder port's address generators
   * - 306.18 to 497.52
     - 362.88 to 554.22
     - bank 2 and bank 0 (MX)
   * - 497.52 to 684.18
     - 554.22 to 756.00
     - channel A, even banks
   * - 684.18 to 875.52
     - 756.00 to 947.34
     - bank 6 and bank 4 (R0)
   * - 875.52 to 880.74
     - 947.34 to 952.56
     - one empty row between the back-to-back middle banks
   * - 880.74 to 1,072.08
     - 952.56 to 1,143.90
     - bank 3 and bank 1 (MX)
   * - 1,072.08 to 1,258.74
     - 1,143.90 to 1,345.68
     - channel B, odd banks
   * - 1,258.74 to 1,450.08
     - 1,345.68 to 1,537.02
     - bank 7 and bank 5 (R0)
   * - 1,450.08 to 1,553.58
     - 1,537.02 to 1,640.52
     - north margin, 103.5 µm

The middle banks stand one row (3.78 µm, 5.22 µm after rounding to rows) apart, because abutting rows left
the p-well between their n-wells narrower than rule NW.b1 allows. The northern pair stands just below the
keep-out, so that channel B ends 2.4 µm under the keep-out's lower edge and runs clear of it to the east edge.

.. list-table::
   :header-rows: 1

   * - x, release 1.6 (µm)
     - x, release 1.5 (µm)
     - contents
   * - 9.60 to 169.44
     - 9.60 to 299.52
     - west region
   * - 169.44 to 953.92
     - 299.52 to 1,084.00
     - west column: banks 2, 6, 3 and 7
   * - 953.92 to 1,094.40
     - 1,084.00 to 1,184.16
     - column gap
   * - 1,094.40 to 1,878.88
     - 1,184.16 to 1,968.64
     - east column: banks 0, 4, 1 and 5
   * - 1,878.88 to 2,177.28
     - 1,968.64 to 2,295.84
     - east region, below the keep-out from x = 1,886.88 (release 1.5: 2,005.44)

Cells and SRAMs fill about 47% of the area that the SRAMs, their halos and the gap blockage leave free, against
40% in release 1.5. Global placement runs at a density of 0.70 (release 1.5: 0.60). At 0.60 the cells of channel
B no longer fitted the channel and spread into the open part of the gap and the north margin, and the tiles of
the middle banks split across both channels.

The column gap beside the middle pair (release 1.6: y 684.18 to 1,072.08) carries a soft placement blockage. Every wire
between channels A and B crosses there, and without the blockage the placer filled the gap with logic and
global routing overflowed (runs/first_route.rst).

Unit placement
--------------

The placer places each unit's cells. The table gives where the named cells of each unit (registers and cells
of kept hierarchy) stand, as the mean and the 10% and 90% points of their x and y.

.. list-table::
   :header-rows: 1

   * - unit
     - named cells
     - x mean (10% to 90%)
     - y mean (10% to 90%)
   * - bank tiles, channel A (banks 0, 2, 4, 6)
     - 4 × 1,210
     - under their banks' pins, 354 to 1,940
     - 250 to 366 (60 to 741)
   * - bank tiles, channel B (banks 1, 3, 5, 7)
     - 4 × 1,210
     - under their banks' pins, 117 to 2,085
     - 748 to 1,016 (567 to 1,331)
   * - detector reorder buffer
     - 528
     - 1,338 (812 to 1,799)
     - 1,252 (1,217 to 1,297)
   * - decoder reorder buffer
     - 1,056
     - 1,397 (914 to 1,918)
     - 1,244 (1,172 to 1,315)
   * - detector_port
     - 201
     - 676 (134 to 1,554)
     - 799 (329 to 1,251)
   * - decoder_port
     - 489
     - 1,234 (60 to 2,146)
     - 713 (272 to 1,228)
   * - half_iteration_control
     - 394
     - 207 (37 to 403)
     - 258 (45 to 438)
   * - ahb_registers
     - 376
     - 211 (77 to 336)
     - 194 (26 to 355)
   * - clock_reset
     - 34
     - 534 (331 to 741)
     - 225 (23 to 662)

The bank tiles' staging FIFOs, arbiters and read data registers sit in their channels and spill into the south
region and the column gap's open part. Both reorder buffers sit in channel B near the middle of the core, where
the eight return buses meet at the least total length.

Port registers
--------------

The plan put the detector port's logic in the west region and the decoder port's in the east region. The
layout places the port registers by the timing that each side of them carries, and that placement is kept as a
decision of the floorplan:

* the decoder port's data registers stand at the east edge (out_data at x 1,979 to 2,113, write_data at
  x 2,005 to 2,235), because the decoder write bus and the decoder out path both have long port budgets;
* the decoder port's two QPP address generators stand in the west region beside half_iteration_control
  (x 10 to 521), close to the snapshot of f1 and f2 they load from;
* the detector port's write_data registers stand in the west part of the core (mean x 207), and its out_data
  registers stand in channel B beside the detector reorder buffer (x 873 to 1,786, y about 1,246).

The detector out path therefore carries up to 2.1 mm of wire from its register to the west pins, on a port path
with 5.8 ns in hand at the slow corner. Placing these registers at the west edge would move the same wire onto
the reorder-entry-to-output-register path, a clk_s to clk_det crossing that has one clk_s period and is
hold-critical at the fast corner. The port budgets are the outside's share of each period, so the chip gains
nothing from registers at the edge, and the block keeps the long wire where it has the most time.

.. list-table:: Port paths, sign-off parasitics of the layout of commit 7f272c8 (``make port-paths``)
   :header-rows: 1

   * - interface
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - pin to register, mean and largest (µm)
   * - detector in
     - 3.835
     - 0.195
     - 312, 1,803
   * - detector out
     - 5.778
     - 0.375
     - 1,502, 2,106
   * - decoder in
     - 7.374
     - 0.259
     - 357, 2,000
   * - decoder out
     - 12.120
     - 0.159
     - 455, 2,005
   * - phases out (det_phase, dec_phase)
     - 1.802
     - 0.249
     - 923, 1,140
   * - strobes in (div_sync, sector_start)
     - 0.830
     - 0.171
     - 911, 933
   * - strobes out (sector_done, sector_error)
     - 3.062
     - 0.320
     - 943, 993
   * - AHB in
     - 5.452
     - 0.140
     - 454, 670
   * - AHB out
     - 7.974
     - 0.383
     - 105, 236

The distance is the Manhattan length from the pin to the register at the other end of each port's worst path.
The session picks each budget's reference register before it reads the parasitics, so its slacks differ from
sign-off's by a few tens of picoseconds (0.830 ns against sign-off's 0.879 ns on div_sync).
The strobe inputs have the least margin, because their pins stand east of the clock pins while
half_iteration_control and clock_reset sit in the southwest.

Keep-out
--------

The 300 µm by 300 µm keep-out at the northeast corner (x 1,886.88 to 2,186.88, y 1,261.14 to 1,561.14) holds
the chip's process monitor. It has no rows and no cells, and it carries a placement blockage and routing
obstructions on Metal1 to Metal5. The TopMetal1 and TopMetal2 supply straps stop at its edges.

Pins
----

Pins keep their names, directions, layers, sides and order along each side from release 1.5, spread evenly
between the same end margins of the shorter edges. ``make compare-abstract`` holds the abstract to release 1.5's
digest in all of these, and doc/pin_map.rst gives every position.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 23 23

   * - edge
     - pins
     - count
     - span, release 1.6
     - span, release 1.5
   * - west
     - det_in_data and det_out_data (128), the two valid and two ready signals, det_phase
     - 133
     - y 39.9 to 1,521.2 on Metal3, pitch 11.2 µm
     - y 39.9 to 1,608.2, pitch 11.9 µm
   * - east
     - dec_in_data and dec_out_data (256), the two valid and two ready signals, dec_phase
     - 261
     - y 29.8 to 1,231.0 on Metal3 below the keep-out, pitch 4.62 µm
     - y 29.8 to 1,318.0, pitch 4.95 µm
   * - south
     - AHB-Lite (86), div_sync and the sector strobes (4), clocks and resets (5), scan (18)
     - 113
     - x 99.8 to 2,087.0 on Metal2, clk_s at x 1,113.6
     - x 99.8 to 2,205.6, clk_s at x 1,172.6
   * - north
     - none
     - 0
     -
     -

On the south edge the AHB-Lite pins and HRESETn run from x 99.8 to 1,033.4, the clock pins (HCLK, scan_clk,
clk_s) stand at x 1,073.3 to 1,113.6, and rst_n, div_sync, the sector strobes and the scan pins run from
x 1,153.4 east. The densest edge is the east one, with one pin per 4.62 µm, eleven Metal3 tracks.

Power grid
----------

The grid uses Metal1 rails along the rows, stripes on TopMetal1 and TopMetal2 (2.2 µm wide at a 75.6 µm
pitch), and Metal5 straps across each SRAM's Metal4 supply pins (VDD!, VDDARRAY! and VSS!): three pairs over
the VDD! band along the pin edge and two VDD straps over the array, which leaves most of Metal5 over each bank
to the channel buses. The block's supply pins are its TopMetal2 stripes. Static drop is at most 3% of the
supply on each rail (36 mV at 1.2 V). Sign-off measured 0.10% with ideal supplies at the TopMetal2 pins on
release 1.0's layout, and 0.093% at 115 MHz and 0.101% at 125 MHz on release 1.6's, with the same grid on
the smaller outline (20 VDD and 21 VSS stripes on TopMetal2).

Metal fill
----------

The block is handed over fill-complete, because the chip's fill treats it as a black box. The fill stage runs
after routing on the database, so that sign-off's routing trace sees it, and the GDS carries it in the top cell
on the kit's filler datatype (22). Fill lies in the core alone and follows these rules.

.. list-table:: Fill rules
   :header-rows: 1
   :widths: 28 72

   * - rule
     - reason
   * - Metal1 to Metal5: squares and rectangles of 1 to 5 µm (5 x 5, 3 x 3, 5 x 2, 2 x 5, 2 x 2, 5 x 1, 1 x 5,
       1 x 1 in that order), 0.6 µm apart
     - The kit allows 1 to 5 µm (MFil.a1, MFil.a2). Its rule values give 0.42 and 0.6 µm between fill shapes,
       and the larger is taken. The rectangles fill the gaps between wires that a square misses.
   * - TopMetal1 and TopMetal2: squares of 10, 8, 6 and 5 µm, 3 µm apart and 3 µm from other metal
     - The kit's TM1Fil and TM2Fil rules. The fill lies between the supply stripes.
   * - 0.42 µm from signal metal on Metal1 to Metal5
     - The kit's spacing from other metal (MFil.c). At 0.6 µm Metal2 stayed under 35% once the clock nets
       kept their clearance.
   * - 2 µm from clock wires, on the wire's layer and the layers above and below
     - With fill 0.6 µm from every wire, the derivative's clk_s insertion rose from 2.546 to 2.692 ns at slow
       (limit 2.7 ns) and its scan-input budget, which follows the tree, fell from +0.781 to +0.435 ns.
       With the clearance the insertion is 2.570 ns and the budget +0.562 ns.
   * - none in the keep-out, on any layer, and the layer's spacing from its edge
     - The process monitor brings its own layout, which may reach the keep-out's edges.
   * - none over an SRAM on the layers that it draws (Metal1 to Metal4)
     - The macro's obstruction covers its own metal. Metal5 and the top metals over the SRAMs are filled.
   * - none within 5 µm of a signal pin, and none between the core and the die edge
     - The abstract leaves a notch of one pitch round each pin. The clearance keeps the fill's spacing from a
       chip wire that fills the notch, and the core margin keeps fill at least 6.8 µm from every pin.
   * - none on TopMetal2 within 3 µm of the band that the abstract leaves open along each supply stripe
     - The chip's TopMetal2 straps of the same net run onto the stripes in those bands, up to their full
       height.

The filler cells and SRAMs leave Activ under the kit's global minimum of 35% (32.4% of the released die, 31.1%
of the derivative's). A decap cell holds more Activ than the filler cell of its width, so the fill stage puts
sg13g2_decap_4 in place of sg13g2_fill_4 and sg13g2_decap_8 with sg13g2_fill_1 in place of sg13g2_fill_8,
except where routed Metal1 lies within 0.2 µm of the cell, since a decap cell beside routed Metal1 breaks
M1.b. The GDS target then adds Activ filler (1/22) in the free space of the core, 0.42 µm from Activ, 1.1 µm
from Cont and GatPoly and 1 µm from NWell (AFil.c, AFil.c1, AFil.d), outside the keep-out, the SRAMs and 5 µm
round the pins, in squares of 3.4 µm and smaller rectangles. GatPoly is above its minimum of 15% without fill.
The resulting densities are in runs/fill.rst.

Clock root
----------

The clock pins stand in the middle of the south edge. Each root mux (clk_s or scan_clk into the core tree, HCLK
or scan_clk into the HCLK tree) drives only its tree's root buffer, and the flow moves it beside that buffer once
the tree is built. The ports' buffers then drive the long wires from the south edge, and the mux, whose output
is weak, drives a stub. Placed by its pins before the tree, the core mux stood 230 um from its root buffer and
500 um off the line from the clk_s port, and release 1.2's first layout had 2.687 ns of clk_s insertion at slow
against 2.471 ns with the move (runs/power_recovery.rst). The plan put the
clk_det gate in the detector region and the clk_dec gate in the decoder region. The flow places each divider
gate at the centre of its own sinks instead, as it would a tree buffer, because the divided trees then need
no extra levels to match clk_s: the clk_det gate at (741, 737) and the clk_dec gate at (1,332, 741) after
legalization, both at the south edge of channel A.

Each SRAM's clock pin leads its bank's flip-flops. Hold into the SRAM inputs binds at the fast corner, where
release 1.1's lead of 0.25 ns at slow was only 0.07 to 0.15 ns and left 573 hold buffers. From release 1.2 the
SRAM's clock pin has a buffer of its own on the free-running net of its tree, within 250 um, whose lead comes
nearest 0.35 ns at fast while it stays within 0.70 ns at slow, where the SRAM's input paths pay it in setup.
The buffer keeps the wire to the SRAM off the tapped net. After the tree's repair the leads come out at 0.03 to
0.32 ns at fast, six of eight above 0.2 ns, and 0.30 to 0.62 ns at slow (flow estimate).

.. list-table:: Clock figures, planned and as built (``make skew``, sign-off parasitics of commit 7f272c8)
   :header-rows: 1

   * - figure
     - planned
     - slow
     - typical
     - fast
   * - clk_s insertion (limit 2.7 ns)
     - about 2.0 ns
     - 2.644 ns
     - 1.687 ns
     - 1.135 ns
   * - clk_det, clk_dec insertion (limit 3.0 ns)
     - about 2.4 ns
     - 2.596, 2.628 ns
     - 1.627, 1.682 ns
     - 1.067, 1.127 ns
   * - HCLK insertion
     - about 0.9 ns
     - 0.906 ns
     -
     - 0.399 ns
   * - skew within clk_s, clk_det, clk_dec, HCLK (limit 0.6 ns)
     - at most 0.6 ns
     - 0.225, 0.110, 0.209, 0.024 ns
     -
     - 0.137, 0.049, 0.122, 0.020 ns
   * - crossing skew, clk_s to clk_det and to clk_dec (limit 0.6 ns)
     - at most 0.6 ns
     - 0.164, 0.215 ns
     -
     - 0.069, 0.129 ns
   * - SRAM clock pins against the earliest clk_s flip-flop
     - lead up to 0.4 ns
     - 2.131 to 2.328 ns against 2.419 ns
     -
     - 0.893 to 0.999 ns against 0.998 ns
   * - shift, skew between the HCLK and core sides (limit 0.6 ns)
     - within 0.6 ns
     - 0.536 ns
     - 0.358 ns
     - 0.234 ns

From release 1.6 the tree is built to a skew aim of 0.40 ns instead of 0.3 ns. The tree builder balances the
free branches against the latest branch behind a clock gate, and on the smaller outline the 0.3 ns aim padded
them with chains of single-load buffers, which put every clk_s arrival about 0.4 ns later (sign-off insertion
3.022 ns at slow). With 0.40 ns the layout of commit 85fc5eb has 2.495 ns of clk_s insertion and 0.312 ns of skew
at slow, clk_det and clk_dec 2.396 and 2.375 ns, and the crossing skews 0.167 and 0.282 ns (``make skew``).

The HCLK tree is about 0.9 ns deep against 2.5 ns for the core tree. In shift both carry scan_clk, so
scan_clk's input of the HCLK root mux carries two delay cells (sg13g2_dlygate4sd3_1), which bring the two trees
within 0.17 ns of each other by the flow's estimate after the tree and within 0.536 ns at sign-off's slow
corner. scan_clk's port buffer is a buf_16, and its nets to both muxes are kept from later repair, because a
buf_1 port buffer that repair buffered after the balancing left the trees 0.855 ns apart (runs/closure.rst).

The derivative's routed database passes through a clock repair before finishing
(flow/extrinsic_store_4x1024/clock_repair.tcl, from release 1.10; runs/clock_repair.rst). The tree builder gives
the one-load net from the clk_s port to the core mux a chain of buffers at points of its own grid, which on the
derivative took the edge about three times the direct distance. The stage moves the chain onto the line from the
port's buffer to the mux, the last buffer where that line meets the lower SRAM row's halo. It then adds buffers
ahead of the HCLK root mux's scan_clk input, one at a time, until the two sides of the scan clock lie within
0.45 ns of each other on the flow's extraction at both shift corners, since routing makes the core side's latest
sinks (staging entries whose flip-flops lie in two places) later than the placement estimates on which the delay
cells were balanced. With sign-off's parasitics the derivative has 2.607 ns of clk_s insertion at slow, and its
scan clock's two sides lie 0.436 ns apart in shift and capture (``make skew``).
Functional HCLK keeps its short tree.

Derivative
----------

The derivative (section Derivative with four 1024x64 SRAMs) keeps the 1.4:1 rectangle, the 300 µm by 300 µm
keep-out at the northeast corner, the core margins, the pin sides and the order of the pins along each edge, in
a die of at most 3,000,000 µm². Figures of the layout as built come from the layout of commit f382fe1
(runs/derivative.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - derivative
   * - core
     - 4,227 sites by 383 rows, the largest 1.4:1 core under the cap
     - 2,028.96 µm × 1,447.74 µm
   * - die
     - core plus the margins
     - 2,048.16 µm × 1,462.86 µm (2,996,171 µm²)
   * - core less the keep-out
     - the keep-out covers 290.4 µm × 292.44 µm of the core
     - 2,852,482 µm²
   * - utilization of the core less the keep-out
     - cells with spares and 1,055,785 µm² of SRAM
     - 59.5% (58.2% at global placement)

The four banks stand in two columns of two with one channel between the rows. The upper row is R0, its pins on
its bottom edge facing down, and the lower row is MX, its pins facing up into the same channel. Banks 0 and 1 form
the upper row and banks 2 and 3 the lower, with the even banks in the west column. Each row turns its back to the
south region or to the north edge, so the channel is the only place next to the banks' pins, and it is sized from
the cells that must stand there: the four tiles (about 66,000 µm² of named cells each after placement) and both
reorder buffers (about 100,000 µm²), about 430,000 µm² with their gates. At 370 µm, the height that the plan
derived at the placement density of 0.70, the staging FIFOs spilled into the south region, and at a density of
0.80 they still did. At 420 µm (423.32 µm once the rows snap) each tile stands in the channel under its bank's
pins, the read data registers beside A_DOUT, and the reorder entries of each bank in the channel's upper half
between its bank's tiles and the middle.

Two arrangements were placed and globally routed with a 370 µm channel (runs/derivative.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - quantity
     - banks up to the north edge
     - upper row below the keep-out
   * - east region
     - 299.84 µm beside the keep-out
     - 299.84 µm
   * - south region
     - 400.68 µm
     - 102.06 µm
   * - north strip
     - 3.74 µm
     - 302.36 µm
   * - demand, all layers (tracks)
     - 368,885
     - 331,340
   * - demand in the channel (tracks)
     - 118,474
     - 224,195
   * - channel Metal3 and Metal5, mean use
     - 20.1% and 32.2%
     - 49.5% and 58.0%
   * - tracks over capacity
     - 2
     - 1,303, of which 1,300 on edges without capacity
   * - slow setup and fast hold at global route, 8.695 ns
     - +0.602 and +0.125 ns
     - +0.710 and +0.100 ns

With the upper row below the keep-out the south region holds only 102 µm, so control and the AHB registers spread
beside the lower banks and into the channel, whose demand doubles, and the router's guides put 1,300 tracks on
edges without capacity. The banks therefore reach the north edge. The east column ends 9.44 µm west of the keep-out, so the east region is
299.84 µm wide over its whole height and holds the decoder port, and the west region of 140.16 µm the detector
port. With the channel at 420 µm the south region is 347.76 µm high and holds the AHB registers, control and
clock_reset.

The vertical wires between the south region and the channel pass beside the lower row. On the layout's global
route 136 of them cross the west region, 62 the column gap and 73 the east region at mid-height of the lower
row. The gap is 20.00 µm between the banks, the two macro halos of 8 µm and 4 µm between them, so it was not
narrowed further. A hard placement blockage keeps cells out of it, and its
Metal2 and Metal4 tracks are 98% used at mid-height. Whole-die demand on that global route is 333,991 tracks,
16.1% of the adjusted capacity, with 30 tracks over, 27 of them on edges without capacity.

The pins keep the released names, sides and order. The east edge carries its 261 pins from 30 µm to 30 µm below
the keep-out, a pitch of 4.24 µm (ten Metal3 tracks). The power grid keeps its layers, stripe widths and pitch,
and each SRAM its Metal5 straps (the 1024x64 has the same supply pins along its pin edge as the 512x64). Spare
cells keep the 350 µm rule, which gives 20 groups of nine cells (180 cells) on this outline.

Power
=====

Power is judged on the workload run (+test=workload) at the typical corner, with the activity that sign-off
records from the simulator, and with its [power] settings unchanged from release 1.1. Release 1.1 drew
27.65 mW. runs/power_breakdown.rst breaks it down: 13.41 mW in flip-flops, 5.27 mW in the clock tree, 3.84 mW in
the SRAMs, 2.75 mW in the buffers of timing-driven placement and the rest in logic, repair buffers and clock
gates. A free-running clk_s flip-flop draws 4.7 uW, one behind a clock gate 0.7 uW, and 1,220 free-running
registers (842 on clk_s, 378 on HCLK) kept their value on at least 90% of their clock edges, for 4.9 mW.

Release 1.2 is planned to cut at least 2.15 mW (to 25.5 mW), area to 965,000 um2 with spare cells, and placed
cells to 38,500 without fill and spares.

.. list-table:: Planned changes and their estimated cuts
   :header-rows: 1
   :widths: 30 40 15 15

   * - change
     - cause in the breakdown or the path report
     - power
     - cells, area
   * - clock gates over held registers
     - 766 clk_s and 354 HCLK flip-flops clocked while holding, at 3.9 uW and about 2.4 uW each above a gated
       one, less 5 uW a gate
     - 3.5 mW
     - mux feedback goes, about 1,400 cells and 11,000 um2 at synthesis
   * - clock tree below the new gates
     - the leaves behind a closed gate do not toggle
     - 0.2 mW
     -
   * - scan chains stitched by clock-tree leaf, lock-up latches where a chain changes clock or edge
     - 594 hold buffers on hops between leaves, hold +0.075 ns on such a hop
     - under 0.05 mW
     - 540 cells, 5,000 um2
   * - SRAM clock lead set at the fast corner
     - 573 hold buffers into SRAM inputs, whose hold binds at fast, where the lead was only 0.07 to 0.15 ns
     - under 0.05 mW
     - 400 cells, 4,000 um2
   * - tie cells shared under the fanout limit
     - 1,658 ties, each on one constant SRAM pin
     - none
     - 1,400 cells, 10,000 um2
   * - scan_en tree leaves of buf_1
     - 1,370 leaf buffers of buf_4 drive eight enables each in shift only
     - none
     - 10,000 um2
   * - downsizing where slack exceeds 1.0 ns
     - setup +0.825 ns at sign-off
     - small
     - small
   * - spare cells
     - none; they add
     - none
     - plus 384 cells, 5,000 um2 (counted apart)

The result of each change, with what did not work, is in runs/power_recovery.rst.

Clock gates
-----------

Gates are written in the RTL behind the clock_gate wrapper (sg13g2_slgcp_1) with test enable scan_en, so that
every gate is open in shift. Each enable is its registers' load condition and comes from registers of the
gate's own clock only. A gate whose registers a synchronized reset clears is also open while that reset is
asserted, which changes nothing in silicon and lets the two-state testbench apply the reset. The design
review's section on clock gating gives the checks.

.. list-table:: Clock gates of release 1.2 beyond those of release 1.1
   :header-rows: 1
   :widths: 26 30 34 10

   * - unit
     - gate
     - registers
     - flip-flops
   * - bank tile (each of 8)
     - u_detector_pointer_gate, u_decoder_pointer_gate
     - FIFO write and read pointers and counts
     - 9 and 9
   * - bank tile (each of 8)
     - u_detector_request_gate, u_decoder_request_gate
     - read request registers, decoder parity
     - 8 and 9
   * - bank tile (each of 8)
     - u_collision_gate
     - collision_count
     - 16
   * - half_iteration_control
     - u_pending_gate, u_slot_gate
     - pending codeword; slot codewords and engine parameters
     - 41, 129
   * - half_iteration_control
     - u_answer_gate, u_status_gate
     - DONE_COUNT and ERROR_COUNT; status holding register
     - 16, 160
   * - ahb_registers
     - u_read_gate, u_parameter_gate, u_commit_gate, u_check_gate
     - HRDATA; parameters; committed set; validity check
     - 32, 44, 45, 30
   * - ahb_registers
     - u_snapshot_gate, u_shadow_gate
     - snapshot holding register; shadow of the status
     - 43, 160

Spare cells
-----------

The block carries spare cells for metal-only ECOs. A group holds two inverters (inv_1), a buffer (buf_2), a
NAND2, a NOR2, an AOI21, an OAI21, a MUX2 and a scan flip-flop (sdfrbpq_1): the cells that a fix of one or two
gates in a control cone, a buffer on a long wire or for hold, a select and a pipeline or retiming register
need. Their 21 inputs are tied low through three shared tie cells, and the flip-flop's clock and reset are tied
too, so that it is no clock sink and stays in reset. A group is 12 cells and 156 um2.

A drive-1 cell at the slow corner is about 4.3 kOhm (9 to 10.6 kOhm on the slow edge of NOR2, AOI and OAI), and
a routed wire about 0.173 fF and 2.07 Ohm per um, so a spare d um away costs about 1.5 ps per um. Every point of
the rows is to lie within 350 um of a spare of each kind, about 0.5 ns of wire at the farthest point. The
groups stand on a grid laid for 320 um: lines of groups along the bands south, between and north of the SRAM
rows (8, 6, 6 and 4 groups) and one group beside each SRAM row in the west, middle and east columns (3, 2
and 3), which is 32 groups, 384 cells and 4,993 um2. Halving the reach would take four times the groups.

The spares are placed once the clock tree stands. Placed ahead of it, they lengthened clk_s by 0.14 ns and
brought 900 more hold buffers. Their logic gates and ties are under dont_touch, the flip-flops not, since the
tree builder stops on a dont_touch flip-flop. They are named spare_G_KIND_N, stay off the scan chains, and are
counted apart in the cell figures. The ECO stage finds the nearest unused spare of a kind by query
(nearest_spare), and unties it before it is wired in (release_spare). make spare-report lists them by place
and kind and fails when one is missing, moved or untied, or when a point of the rows lies beyond the reach.

Scan chains
-----------

The chains are stitched twice. After global placement they are stitched by location, as before, so that
placement sees realistic scan nets. Once the clock tree stands they are taken apart and stitched again leaf by
leaf: each tree is walked depth first from its root, a leaf's flip-flops in nearest-neighbour order and its
sibling leaves before its cousins, the HCLK tree's flip-flops first and the core tree's after them. The path is
cut into eight chains of 1,370 or 1,371 flip-flops, none ending on a synchronizer's first stage, and a lock-up
latch (sg13g2_dllrq_1) goes wherever a chain changes tree or clock edge, which happens once. About 86% of the
hops stay within one leaf. The scan wire grows from 228 to 360 mm, and the hold buffers on scan hops fall from
about 500 to a few tens.

Timing budgets
==============

The budgets are planned figures at the slow corner (1.08 V, 125 °C) unless stated, and are rechecked against the
routed design. The table gives them at 115 MHz. Those of the speed grade of 125 MHz, on the same layout, follow in
their own subsection.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - path
     - derivation
     - what remains
   * - SRAM read, A_CLK to the read data register
     - 8.695 ns period, less 0.26 ns uncertainty, 6.8 ns clock-to-output with 5% derate (6.4 to 6.7 ns
       without) and 0.3 ns setup. The SRAM clock lead of up to 0.4 ns adds to what remains.
     - about 1.3 ns for wire and skew, so the register abuts A_DOUT
   * - decoder write bus, clk_dec register at the east edge to a FIFO in the farthest bank (clk_s)
     - one clk_s period less 0.26 ns and up to 0.6 ns of clk_s to clk_dec skew
     - 7.8 ns for clock-to-output, the lane rotator, about 2.2 mm of wire and setup
   * - return bus, read data register to the far reorder buffer
     - one clk_s period less 0.26 ns and up to 0.6 ns of skew
     - 7.8 ns for about 2 mm of wire
   * - reorder entry to the port output register (clk_s to clk_det or clk_dec)
     - setup as above over a short wire. For hold at the fast corner the divided tree can be up to 0.6 ns late,
       against 0.18 ns clock-to-output and 0.05 ns uncertainty.
     - up to about 0.47 ns of delay cells on these paths
   * - SRAM inputs, hold
     - hold of up to 1.09 ns at slow (A_ADDR 0.92 to 1.00 ns, A_DIN 1.01 to 1.09 ns) and 0.42 ns at fast, plus
       0.05 ns uncertainty, against a flip-flop clock-to-output of 0.38 ns and 0.18 ns and a clock lead of
       0.4 ns and 0.19 ns
     - at least 0.36 ns of logic at slow and 0.10 ns at fast before each of the 608 inputs

The 608 SRAM inputs are 76 per bank (64 A_DIN, 9 A_ADDR, A_MEN, A_WEN and A_REN). Every one is therefore driven
through at least one mux level of the arbiter, never straight from a flip-flop, and the channels keep room for
about 1,000 delay cells. The port budgets are given with the ports in the interface specification.

Speed grade of 125 MHz
----------------------

From release 1.4 the block has two speed grades on one layout. The specification's grade runs clk_s at 115 MHz
(8.695 ns). The speed grade runs clk_s at 125 MHz (8.0 ns), and clk_det at 62.5 MHz (16.0 ns) and clk_dec at
31.25 MHz (32.0 ns) from the same dividers. HCLK (66 MHz, 15.15 ns) and scan_clk (25 MHz, 40 ns) are the same in
both grades, and so are the outline, the pins, the SRAMs and the spare cells.

The constraints take the clk_s period as their one variable, CLK_S_PERIOD in ns (8.695 or 8.0), and derive from
it the divided periods (two and four clk_s periods), the setup uncertainties and every port delay. Setup
uncertainty is 3% of each period rounded to 10 ps: 0.24, 0.48 and 0.96 ns on clk_s, clk_det and clk_dec at
125 MHz (0.26, 0.52 and 1.04 ns at 115 MHz), the clk_s figure between any two of the three, and 0.45 ns on HCLK.
Hold uncertainty is 0.05 ns everywhere. Each port delay keeps its share of its clock, which at 125 MHz gives
7.2 ns at the detector port, 17.6 ns at the decoder port, 3.6 ns on det_phase, div_sync and the sector strobes,
4.4 ns on dec_phase, 4.0 ns on the scan ports in func and 5.30 ns on AHB-Lite. The resets and the crossings
between HCLK and clk_s are bounded by one clk_s period, so they tighten with the grade. There is no multicycle
path, and the shift constraints do not depend on the grade. The flow builds the layout once at 8.0 ns, and
sign-off times it at each grade.

The budgets below are planned from release 1.0's worst path of each class at 8.695 ns (runs/worst_paths.rst).
A one-period path loses 0.675 ns from 8.695 to 8.0 ns: 0.695 ns of period, less the 0.02 ns by which the
uncertainty falls. Release 1.2's worst path was 0.20 ns worse than release 1.0's, so its worst one-period path
was expected at about 0.0 ns at 8.0 ns.

.. list-table:: Budgets of the speed grade, slow corner
   :header-rows: 1
   :widths: 24 24 52

   * - path
     - budget at 8.0 ns
     - derivation
   * - SRAM read, A_CLK to the read data register
     - about 0.66 ns for wire and skew
     - 8.0 ns less 0.24 ns uncertainty, less 6.8 ns clock-to-output with 5% derate, less 0.3 ns setup. The SRAM
       clock's lead adds to what remains. At 115 MHz the same path has about 1.3 ns.
   * - SRAM inputs, through the arbiter
     - about +0.3 ns before any change
     - release 1.0 had +0.97 ns at 8.695 ns (7.75 ns of arbiter cells, A_CLK 0.51 ns early), less 0.675 ns. The
       SRAM clock's lead is paid here in setup.
   * - decoder write bus, clk_dec launch to a clk_s staging entry
     - about 6.1 ns for cells and the 2.2 mm of wire to the far banks
     - one clk_s period: 8.0 ns less 0.24 ns, less the clk_dec tree's lateness at the launch flops (up to 0.6 ns),
       less the capture clock gate's earliness (1.02 ns in release 1.0)
   * - reorder entry (clk_s) to a port output register on clk_det or clk_dec
     - one clk_s period, 7.76 ns for clock-to-output, the select cells and setup
     - the output register captures at the next edge of its divided clock, one clk_s period after the launch. A
       capture tree that arrives late adds its lateness to setup and takes it from hold at the fast corner.
       Release 1.0 had 4.90 ns of select cells and +2.56 ns at 8.695 ns, about +1.9 ns at 8.0 ns.
   * - return buses, read data register to a reorder entry
     - about 6.9 ns for cells and about 2 mm of wire
     - one clk_s period: 8.0 ns less 0.24 ns, less the reorder entry gate's earliness (0.90 ns in release 1.0)
   * - strobes into the control (div_sync, sector_start)
     - 3.6 ns outside, 4.16 ns inside less clock latency
     - 45% of 8.0 ns outside, and inside 8.0 ns less the 0.24 ns uncertainty and the outside share. Release 1.0 had
       +0.88 ns with 4.52 ns inside at 8.695 ns. The inside share falls by 0.36 ns, so the same path would keep
       about +0.5 ns.
   * - reset release from the synchronizers
     - one clk_s period across the reset buffer tree
     - release 1.0 had 5.9 ns of tree and +1.88 ns at 8.695 ns, about +1.2 ns at 8.0 ns
   * - resets from the pins, and crossings between HCLK and clk_s
     - 8.0 ns, clock latency ignored
     - a bound of one clk_s period. Release 1.0's worst, HCLK to the core through 4.94 ns of buffers, had
       +3.41 ns at 8.695 ns, about +2.7 ns at 8.0 ns.

The same layout is signed off at 115 MHz with at least +0.50 ns of setup. A one-period path between registers
gains 0.675 ns from 8.0 to 8.695 ns, and a path on a divided clock more, so a path that meets the speed grade
meets that goal. A clk_s port path gains only its inside share of the 0.695 ns, less the 0.02 ns by which the
uncertainty grows: 0.36 ns on the strobes and det_phase, which keep 55% inside, and 0.29 ns on dec_phase, which
keeps 45%. Every clk_s port path (det_phase, dec_phase, div_sync, the sector strobes and the scan ports in func)
must therefore close with at least +0.21 ns at 8.0 ns. The paths within HCLK and at the AHB-Lite ports do not
depend on the grade and keep the same slack at both, so they need +0.50 ns at 8.0 ns as well.

Hold does not depend on the period, so both grades share one hold figure, with a goal of at least +0.100 ns at
the fast corner. A clock-tree change made for setup at 8.0 ns that moves a divided tree against clk_s is
therefore judged at fast hold as well as at slow setup. Moving clk_dec 0.26 ns earlier at slow, for instance,
would give the decoder write bus that much setup and use up its +0.113 ns of hold at fast (release 1.0).

The speed grade's power bound is 27.0 mW on the workload at the typical corner at 125 MHz. Nearly all of the
power scales with the clk_s frequency, so 27.0 mW at 125 MHz implies about 24.8 mW at 115 MHz, inside that
grade's 25.5 mW. Release 1.2 drew 22.29 mW at 115 MHz, about 24.2 mW scaled to 125 MHz. The one layout has one
cell area, so both grades take the speed grade's bound of 985,000 um2 with spare cells, which lies below release
1.0's 989,476 um2. Release 1.2's bound of 965,000 um2 was that release's recovery target and does not carry over.

.. list-table:: Goals of the two grades on the one layout
   :header-rows: 1
   :widths: 34 33 33

   * - goal
     - 115 MHz (sign-off level extrinsic_store)
     - 125 MHz (sign-off level extrinsic_store_125)
   * - setup, slow
     - at least +0.50 ns
     - met, clk_s port paths at least +0.21 ns
   * - hold, fast
     - at least +0.100 ns
     - at least +0.100 ns
   * - power on the workload, typical
     - at most 25.5 mW
     - at most 27.0 mW
   * - cell area with spare cells
     - at most 985,000 um2
     - at most 985,000 um2
   * - uncontended read latency
     - 3 clk_det and 2 clk_dec cycles
     - 3 clk_det and 2 clk_dec cycles
   * - LLRs per clk_s cycle per stream
     - 4
     - 4
   * - static IR drop per rail
     - 3%
     - 3%
   * - skew within each domain
     - 0.6 ns
     - 0.6 ns
   * - insertion delay
     - 2.7 ns on clk_s, 3.0 ns on clk_det and clk_dec
     - 2.7 ns on clk_s, 3.0 ns on clk_det and clk_dec

Scan capture
------------

Capture is timed at both grades with the same constraints, since scan_clk does not change with the grade.

.. list-table:: Capture budgets, scan_clk 40 ns, setup uncertainty 1.2 ns, hold uncertainty 0.05 ns
   :header-rows: 1
   :widths: 26 48 26

   * - path
     - derivation
     - what remains
   * - register to register, any domain
     - 40 ns less 1.2 ns and up to 0.6 ns of skew between the HCLK and core trees
     - over 38 ns, where func closes at 8.0 ns, so setup is not at risk
   * - HCLK register to the core and back, hold at fast
     - 0.18 ns clock-to-output against 0.05 ns uncertainty and 5% OCV on two whole trees of about 0.95 ns
       (0.095 ns), which share only the scan_clk port
     - about +0.035 ns with the trees in step, less the hold time, so these paths take delay cells
   * - scan_en to the SE pins and test enables
     - 20 ns outside, so 18.8 ns inside less the insertion delay of the scan_en tree to about 11,150 pins
     - over 12 ns; hold needs the scan_en tree later than the clock tree at each leaf by the SE hold time
   * - every other port
     - 20 ns outside and 0 ns minimum, against the mean scan_clk arrival
     - as in shift
   * - rst_n, HRESETn
     - half a scan_clk period, no removal check, as in shift, because the tester changes them only between
       patterns
     - over 12 ns

The tree balance between the HCLK and core roots stays as it is set for shift, because a shift of the HCLK root's
delay only moves the hold failure of the crossings to the other direction. The flow repairs hold in all three
modes at both corners. The SRAM inputs bind at slow (up to 1.05 ns of hold against 0.38 ns of clock-to-output and
0.4 ns of clock lead), so delay cells sized at fast alone would leave them about 0.11 ns short there.

The scan_en tree is built at global placement and planned again once the clock tree stands, because the tree
builder moves each clock gate beside its sinks, up to several hundred micrometres from the flip-flops that it
shared a leaf with. Its leaves take at most eight enables and never span a gap of more than 60 µm between two of
them, so the registers on the two sides of an SRAM never share a leaf. Its upper levels are sg13g2_buf_4 and
sg13g2_buf_16, and its leaves sg13g2_buf_1.

Derivative with four 1024x64 SRAMs
==================================

From release 1.7 the store has a derivative for a lower-cost read channel. It holds the messages in four
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs (784.48 µm by 336.46 µm each) in place of eight 512 by 64 SRAMs, and it
runs at the specification's grade of 115 MHz alone. The capacity is the same, 2 slots by 2 regions by 1,024
groups, and the macros cover 1,055,785 µm² against 1,200,819 µm². The released block keeps both grades and release
1.6's layout.

Levels and tops
---------------

The bank count and the bank depth are parameters of the core, ``extrinsic_store``, as NUM_BANKS (8 or 4) and
BANK_WORDS (512 or 1,024). Elaboration fails on any other pair. The SRAM wrapper sram_bank chooses the
macro by depth. Each level has its own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 24 16

   * - sign-off level
     - top module
     - NUM_BANKS, BANK_WORDS
     - SRAM
     - clk_s
   * - extrinsic_store
     - extrinsic_store
     - 8, 512
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 115 MHz
   * - extrinsic_store_125
     - extrinsic_store
     - 8, 512
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 125 MHz
   * - extrinsic_store_4x1024
     - extrinsic_store_4x1024
     - 4, 1,024
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 115 MHz

The defaults, 8 and 512, give the released block. Its synthesized netlist is release 1.6's, except that each
SRAM instance is now named bank[b].u_bank_tile.memory.depth_512.memory. The derivative's top,
``extrinsic_store_4x1024``, has exactly the released top's ports and holds the core, with NUM_BANKS 4 and
BANK_WORDS 1,024, as the instance u_store. Every internal name in the derivative's netlist therefore carries
the prefix u_store (u_store.bank[1].u_bank_tile.return_data, for example).

The derivative keeps the function, the ports, the register map, the clocks, the modes, the port budgets and the
read latencies of the released block. STAGE_DEPTH stays 6, because each tile takes twice the traffic of a
released tile, and the reorder buffers keep their 8 detector and 16 decoder entries, so that the buffered beats
still come out back to back after an engine stalls its out-stream. The fixed priority of the arbiter is
unchanged.

Banks and memory map
--------------------

Natural group g is stored in bank g mod 4, given by bits 1 to 0 of g. Each bank holds 1,024 words, so its word
address has 10 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - field
     - released block (9 address bits)
     - derivative (10 address bits)
   * - bank number
     - group bits 2 to 0
     - group bits 1 to 0
   * - slot
     - address bit 8
     - address bit 9
   * - region (0 detector-to-decoder, 1 decoder-to-detector)
     - address bit 7
     - address bit 8
   * - group
     - bits 9 to 3 in address bits 6 to 0
     - bits 9 to 2 in address bits 7 to 0

The ports send a request's word address as the slot and the group bits above the bank number (9 bits in the
derivative), and the bank tile inserts the region below the slot bit, as in the released block. Detector beat k
thus goes to bank k mod 4 at word {slot, k[9:2]}, and interleaved group i to bank π(i) mod 4 at word
{slot, π(i)[9:2]}. At N = 8,192 the four banks are full, since 2 slots times 2 regions times 1,024 groups
is 4,096 words, and a shorter codeword uses the first M/4 words of each slot and region in every bank.

Interleave with four banks
--------------------------

N is a multiple of 128, so M is a multiple of 16 and in particular of 8. For any i,

   π(i+4) - π(i) = 4·f1 + 8·f2·i + 16·f2,

which is a multiple of 4, and the reduction modulo M keeps it one because 4 divides M. π(i) mod 4 therefore
depends only on i mod 4. f1 is odd and f2 even, so π(0) = 0, π(2) = 2·f1 + 4·f2 ≡ 2, π(1) = f1 + f2 is odd and
π(3) = 3·f1 + 9·f2 ≡ π(1) + 2, all modulo 4. The four residues are 0, 2 and the two odd values, so π(i) mod 4 is a
permutation of 0 to 3, and it follows that:

* every four consecutive interleaved groups 4w to 4w+3, which are decoder beats 2w and 2w+1, visit each bank
  once,
* π(2j) is even and π(2j+1) odd, so the low half of a decoder beat lies in bank 0 or 2 and the high half in
  bank 1 or 3, on the same low and high buses as in the released block,
* the low halves of decoder beats j and j+1 are groups 2j and 2j+2, which differ by 2 modulo 4, so they lie in
  different banks, and so do the high halves. Two consecutive decoder beats therefore never share a bank,
* consecutive detector groups k and k+1 lie in different banks.

The space flag that a port checks for its next beat is therefore not made stale by the beat before it, as in
the released block. The commit check depends on M alone and is unchanged.

Arbitration and latencies
-------------------------

The detector reads and writes one group per clk_det cycle and visits the four banks in turn. The decoder moves
one beat per clk_dec cycle, and its low half alternates between banks 0 and 2 and its high half between banks 1
and 3. Each stream thus visits a given bank once in 8 clk_s cycles, and each bank sees one access of each of the
four streams every 8 clk_s cycles, which is half its capacity (the released bank sees two).

The priority stays detector read, decoder read, detector write, decoder write. A detector read is never delayed
and is granted at edge 2. A decoder read can lose one arbitration, to a detector read waiting in the same bank
in the same cycle, and it is then granted at the next edge, because the detector returns to that bank only
8 clk_s cycles later. Its entry is written at edge 5, in time for the output register at edge 8, so the
latencies of 3 clk_det cycles and 2 clk_dec cycles hold.

Writes wait more often than in the released block, since twice as many reads stand ahead of them in each bank.
The bank pipeline model, run again with four banks, fills one staging entry at most (two are needed) and shows
that no in-ready falls at the stated rate (section Bank pipeline, Four banks). Collisions are more frequent as well, and COLLISIONS_0 to
COLLISIONS_3 count them as before.

Reorder entries and credits
---------------------------

In the released block each bank writes only its own reorder entries, because the 8 outstanding detector beats
and each window of four decoder beats visit every bank once. With four banks that no longer holds. Detector
beats k and k+4 share a bank, and so do two beats of a window of four decoder beats, so two outstanding reads of
one stream can target one entry indexed by bank alone, and the later read overwrites a beat that has not been
delivered (finding D1 of the design review). With det_out_ready low at detector edges 4 to 9, beat 5 is written
into bank 1's entry at clk_s edge 14 while that entry still holds beat 1. At the register defaults (M = 1,024,
f1 = 31, f2 = 64) decoder beats 1 and 3 both read banks 2 and 1, and with dec_out_ready low at decoder edges 3
and 4 beat 3 overwrites beat 1's entries at clk_s edge 16. A workload without stalls does not show the fault.

Each entry is therefore indexed by its bank and a sequence tag. The read request carries the tag to the bank tile,
and the bank's return bus brings it back with the data in a tag field (return_parity) of 4 - log2(NUM_BANKS) bits.
Entry e takes the data of bank e mod NUM_BANKS alone, and in a buffer with more entries than banks only when the
returned tag equals e / NUM_BANKS, so the buffers still need no write crossbar. With four banks the tag field has
two bits and carries the detector's tag after a detector read (in bit 0) and the decoder's tag after a decoder
read, while return_detector and return_decoder say which buffer takes the data, as before. The detector's request
bus needs no tag field, because its tag is the lowest bit of the request's word address.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - released block, 8 banks
     - derivative, 4 banks
   * - detector entry of beat k
     - k mod 8, the bank
     - k mod 8, {tag, bank}
   * - detector tag
     - none
     - beat bit 2
   * - decoder window (NUM_BANKS/2 beats)
     - 4 beats
     - 2 beats
   * - decoder tag (window count mod 16/NUM_BANKS)
     - 1 bit, the window parity
     - 2 bits
   * - decoder entry of a half
     - {tag, bank}, 16 entries
     - {tag, bank}, 16 entries
   * - tag field of each return bus
     - 1 bit
     - 2 bits
   * - decoder windows in flight
     - 2
     - 4
   * - beats in flight on each port, at most
     - 8
     - 8

The credit rule is restated for these entries. A beat is issued only when the entry that it will use has been
consumed, that is, when the port's output register has loaded the beat that last held it. The ports implement
it as follows.

* The detector port keeps at most 8 beats issued and not yet loaded, so beat k+8, which reuses entry k mod 8, is
  issued only after beat k has been loaded. This is the released rule.
* The decoder port issues window w only while w is at most the window of its next beat to load plus
  16/NUM_BANKS - 1, that is, once window w - 16/NUM_BANKS, whose entries it reuses, has been consumed. Two
  windows of four beats are in flight with eight banks, and four windows of two beats with four banks.

With eight banks every width and index is the released block's. The detector has no tag, the decoder's tag is
the window parity and the return bus carries one tag bit.

The bank pipeline model, run with four banks and the ports' own credit rule with the engines stalling their
out-streams, shows that no entry is written while it holds an undelivered beat, and a copy with the released
indexing fails after 14 clk_s edges. On the derivative the testbench's reuse run stalls each out-stream until an
entry would otherwise be reused (section Testbench runs).

Registers
---------

The register map is unchanged. The derivative has banks 0 to 3 only. The collision counters of banks 4 to 7 are
constant zero, so COLLISIONS_4 to COLLISIONS_7 read 0, and banks 4 to 7 count as drained at the swap barrier.
Software written for the released block therefore runs on the derivative without change. The outcome of a write
to these registers is given in the interface specification.

Size
----

The staging FIFOs are about 7,000 of the released block's 10,964 registers, and the derivative has half of them.
The derivative was planned at about 18,000 cells at synthesis and about 700,000 µm² of cells after layout.
Synthesis at 8.695 ns gives 18,161 cells (16,908 without buffers and ties), 7,069 registers and 456,493 µm², and
the layout 641,113 µm² with spare cells by sign-off's size check (layout of commit f382fe1), 8% under the plan's
estimate, so the planned size stands. Sign-off's size setting is twice the plan, 36,000 cells.

SRAM read timing
----------------

The 1024x64 macro takes about 0.87 ns longer than the 512x64 from A_CLK to A_DOUT. The table reads both macros'
Liberty at the slow corner (1.08 V, 125 °C) at an A_CLK slew of 0.192 ns and a load of 5.1 fF, both index points
of their delay tables, and applies the 5% derate. Over the whole table the 1024x64's delay lies between 7.274
and 7.580 ns for a rising output and between 7.165 and 7.442 ns for a falling one (512x64: 6.417 to 6.725 ns
and 6.307 to 6.587 ns).

.. list-table:: SRAM read budget at 8.695 ns, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - released block, 512x64 (ns)
     - derivative, 1024x64 (ns)
   * - A_CLK to A_DOUT, rising output
     - 6.482
     - 7.350
   * - A_CLK to A_DOUT, falling output
     - 6.369
     - 7.237
   * - rising output with 5% derate
     - 6.806
     - 7.717
   * - falling output with 5% derate
     - 6.687
     - 7.599
   * - period less 0.26 ns setup uncertainty
     - 8.435
     - 8.435
   * - setup of the read data register
     - 0.3
     - 0.3
   * - left for wire and skew before the SRAM clock's lead, rising output
     - about 1.33
     - about 0.42
   * - the same, falling output
     - about 1.45
     - about 0.54

The setup allowance is that of the scan flip-flop sg13g2_sdfrbpq_1, which the read data register becomes when the
chains are inserted. The slow standard-cell Liberty gives it 0.32 ns for a rising and 0.34 ns for a falling D at
the first point of its table (0.0186 ns on both slews), and the plain sg13g2_dfrbpq_1 0.19 and 0.18 ns at the
same point. At the first point of the SRAM's table the derated access is 7.64 ns and about 0.5 ns remains.

The rising output is the slower edge and leaves about 0.42 ns, against about 1.3 ns in the released block. The
read data register therefore abuts A_DOUT, as in the released block. The SRAM's clock lead is set as in the
released block, by a buffer of its own aimed at 0.35 ns at the fast corner and kept within 0.70 ns at slow. It
adds to this budget and is paid in setup at the SRAM inputs.

The derivative has no 125 MHz grade. At 8.0 ns the same budget is 8.0 ns less 0.24 ns, 7.72 ns and 0.3 ns, about
0.26 ns short before the clock lead. Release 1.4's worst SRAM read path had +0.937 ns at 8.0 ns (6.795 ns of
derated macro delay, no wire, the SRAM clock 0.226 ns ahead of the register). With the derated access 0.90 to
0.91 ns longer, the same path would be near +0.03 to +0.04 ns at 8.0 ns and about +0.7 ns at 8.695 ns. The
derivative's flow therefore builds and repairs at 8.695 ns.

Every figure in this subsection rests on Liberty values alone and on release 1.4's path, and is an estimate until
the derivative's layout is timed with extracted parasitics.

Floorplan of the derivative
---------------------------

The derivative's floorplan is derived in the section Floorplan, subsection Derivative.

Verification plan
=================

The specification and the reference model come before the RTL. The self-checking top-level testbench is written
from this specification and the interface specification by someone other than the RTL's author. It runs on the
RTL and on the netlists, and each run is selected with +test=NAME. Every run and check below has been made,
and their results are given at the end of this section.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - stimulus
     - checks
   * - workload
     - two codewords in flight at full rate with no engine stalls, at N = 8,192 and other lengths, several
       iterations
     - all data against the reference model. Prints the three figures defined in the interface specification
       and writes the activity for power.
   * - phase
     - div_sync in phase and at each other value of cnt, while idle, during a snapshot, in mid-traffic, and with
       dec_out stalled so that the decoder reorder buffer is full, followed by a new codeword. Then a phase fault
       at each clk_s offset from a start's edge to 8 HCLK cycles plus 8 clk_s cycles after it, with a codeword
       in flight.
     - det_phase and dec_phase against the divided clocks, phase-fault answers and status, and that the next
       codeword receives only its own data. After every phase fault the four port flags stay low from the div_sync
       edge to the eighth clk_s edge after it. The offsets must give both outcomes, a start dropped with the
       codeword in flight and one entering after the hold.
   * - phase_counts (run after phase, in the run +test=phase +then=phase_counts)
     - N = 2,048 with 2 iterations, both engines at full rate with the detector's first in-beat at edge 7, then a
       phase fault after 100 detector in-beats
     - COLLISIONS_b nonzero before the fault and not lower after it
   * - resets
     - rst_n alone, HRESETn alone and both, at their minimum lengths, from a random start state, in mid-traffic
       and in each cycle of each handshake between HCLK and clk_s. A sector after rst_n without rewriting the
       registers. An AHB access and a sector_start in the first cycles after each reset. rst_n once the decoder
       has finished its half-iteration while det_in stalls hold the detector's back. HRESETn during the check
       of a COMMIT and just before a COMMIT taken in the first HCLK cycle after release, and rst_n just before
       and just after a COMMIT. Test mode entered and left inside both resets, with scan_clk running and rst_n
       released for a while in test mode.
     - the effects of each reset, no transfer accepted during reset, one answer per taken start, phase outputs
       through rst_n, the first AHB transfer after HRESETn, sector_start taken from the 8th clk_s edge, the
       iterations that a codeword runs after a COMMIT next to a reset, power-up state after test mode
   * - reset_crossing (run after resets, in the run +test=resets +then=reset_crossing)
     - HRESETn alone at random offsets from three clk_s rises before a snapshot's acknowledge edge to one after,
       and around a CLEAR's clearing edge; rst_n alone at eight places around CORE_STATUS and COLLISIONS reads
     - one answer per start, on its own snapshot or refused with configuration missing, an acknowledge or CLEAR
       taken at the first or second clk_s edge after HRESETn still acting, a CLEAR cut by HRESETn clearing every
       count or none, a read meeting rst_n returning the old value or 0. Built with STORE_CORE (make
       reset-crossing-sim), also that each handshake's copy of the other reset changes only at an edge of its
       own clock
   * - admission
     - sector_start in every phase of zero, one and two codewords in flight, with a start pending, and next to a
       swap
     - the entry rule, one answer per start, answer order and LAST_REFUSAL
   * - config
     - valid and invalid sets for all 57 legal lengths and for illegal ones, parameter writes with and without
       commit around sector_start, a commit during the check and next to a snapshot, and a start at each clk_s
       edge from the 8th to the 16th after rst_n rises against a COMMIT of another set that ends just before it
     - CONFIG_STATUS, refusals, and the set that each codeword runs with
   * - stalls
     - random stalls on all four streams, one engine idle
     - data, back-to-back delivery after a stall, the in-ready rule, ready and valid low for an engine without a
       codeword
   * - ahb (run after priority, from a new power-up, in the run +test=priority +then=ahb)
     - every register and access type, illegal accesses, IDLE and BUSY, HREADY low, a read right after a write,
       CLEAR, accesses during rst_n
     - responses, wait states, reset values, status freshness and counters
   * - small
     - N = 1,024 and other short codewords, iterations 1 and 15, several f1, f2, r0 and r1 including r(i) = 1
     - data and lane order against the reference model, many swaps
   * - priority
     - two codewords at N = 1,024, the second entering at the swap at which the first passes to the decoder, with
       both in-streams held until the out-streams are done and det_out held for six edges
     - the decoder's first read meeting a detector read in bank 5, read latency of both ports, data and order,
       COLLISIONS_b of every bank against a replay of the arbiter
   * - counters
     - answers of both kinds around CLEAR and rst_n, 255 answers and more, an answer at the clearing edge; in
       release 1.3 also CLEAR after each refusal cause and a phase fault, and a refusal one cycle before, at and
       after the clearing edge
     - DONE_COUNT and ERROR_COUNT against the bench's count model, saturation at 255; in release 1.3
       LAST_REFUSAL after CLEAR and its age in the status shadow
   * - collisions
     - sustained traffic at N = 8,192 with fifteen iterations and a start always pending, paced so that a
       detector read, a decoder read, a detector write and a decoder write meet in one even bank at every
       decoder edge; CLEAR and rst_n in mid-traffic; then three codewords paced on the odd banks
     - every out-beat and answer, each even bank's COLLISIONS_b rising to 0xFFFF and holding there, restart
       from 0 after CLEAR and rst_n, the alignment of the booked reads (at least 90% of decoder edges)
   * - reuse (derivative only, run after small in the run +test=small +then=reuse)
     - det_out_ready and dec_out_ready held low at engine edges until, with the released indexing, a reorder entry
       would be written again before its beat is delivered; then scan_clk held low in test mode after HRESETn
       and an AHB read
     - every delivered beat in order against the reference model, det_out_valid and dec_out_valid held until the
       last beat; HREADYOUT, HRESP and HRDATA at their reset values. Fails on an RTL copy with the released
       indexing (the reorder buffer's no_overwrite assertion in the first stall window)

The testbench takes its top and bank count from the level's include folder (tb/store_top.svh for the released
levels, tb/four_banks for the derivative). With four banks the priority run meets detector beat 11 and decoder
beat 4 in bank 3 = (f1 + f2) mod 4 (N = 1,024, f1 = 35, f2 = 40, det_out_ready low at detector edges 5 to 10 and
13), expects COLLISIONS_3 = 1 and the others 0 from the reference model run with four banks, and the collisions
run paces the two even banks. Every read of the collision counters checks COLLISIONS_4 to COLLISIONS_7 at 0 on
the derivative.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - what it shows
   * - four-state reset simulation
     - no control output is unknown after both resets with div_sync applied
   * - scan shift simulation
     - every chain shifts from scan_in to scan_out
   * - floorplan check script (CI)
     - utilization, keep-out, pin sides, macro orientation, chains and routing layers of the placed design
   * - trial placement
     - timing within about 5% of the clk_s period (0.43 ns) at the slow corner, with scan flip-flops, clock
       gates, OCV and uncertainty, and global-route overflow, before the full flow starts
   * - hold into the SRAM pins after the clock tree
     - SRAM input hold at slow and fast
   * - skew script in shift mode
     - skew between the core and HCLK trees at chain crossings
   * - Murphi models (make model, outside CI)
     - ownership, data, order and deadlock of the swap and read protocols
   * - sign-off
     - testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in both modes at
       slow and fast, electrical checks, IR drop, DRC and LVS

Results
-------

The results below come from the whole sign-off run of the layout of commit 7f272c8 and from the project's own
checks on its parasitics (runs/closure.rst, runs/clock_skew.rst, runs/crossing_report.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - testbench runs on the RTL and on the netlists
     - all eleven runs pass. 4.0 LLRs per clk_s cycle, detector read latency 3 clk_det cycles, decoder read
       latency 2 clk_dec cycles
   * - setup and hold, both modes, slow and fast
     - setup +0.879 ns (func, slow), hold +0.075 ns (a scan chain hop, fast), both modes
   * - coverage
     - 99.4% of lines and 99.0% of branches
   * - mutants
     - 26 of 30, and 20 of 20 in control logic
   * - equivalence, crossings, timing, electrical checks, layout, DRC, LVS, IR drop
     - SIGNOFF PASS
   * - four-state reset simulation
     - pass
   * - scan shift simulation
     - pass, eight chains, 10,964 flip-flops
   * - skew and insertion (make skew)
     - met in both modes at slow, typical and fast (see Clock root)
   * - crossing groups (make crossing-report)
     - met at slow and fast
   * - floorplan check script
     - pass, utilization 60.0%, no cell or wire in the keep-out
   * - trial placement
     - WNS +1.246 ns at the slow corner, global-route overflow of 2 tracks (runs/trial_placement.rst)
   * - Murphi models
     - no error (see Protocol models)

Mutants
-------

In release 1.1 the testbench catches 26 of the thirty mutants drawn over all modules (the bar is 26), and all
twenty drawn in control logic. The four survivors are explained, not tested away.

* The lost reset of decoder_done_seen in half_iteration_control. The flag is refreshed at the first clk_dec
  edge after reset, and nothing reads it before a codeword can enter, eight clk_s edges after rst_n rises.
* A staging entry's clock-gate enable stuck at 1, and a write-pointer bit stuck at 0 in the entry select. Both
  change an entry only while it waits more than two cycles or while two entries are full, which the bank
  pipeline model shows never happens at the stated rate.
* The scan_mode select of the release stage's clear in reset_synchronizer stuck at 0. It differs only while
  scan_mode is 1 and a 0 is shifted through stage2, which the RTL testbench cannot do (the chains exist only in
  the netlist); the scan shift simulation covers it there.

The clock gates of release 1.2 change the text of the gated registers' blocks, and so the draw. Of its thirty
mutants the testbench of release 1.2 catches 25, against the bar of 26, with twenty of twenty in control logic.
Its collisions run lines the four streams up so that a detector read, a decoder read, a detector write and a
decoder write meet in one even bank at every decoder edge, three collision cycles in sixteen, until every even
bank's counter reaches 0xFFFF. That run catches mutant 24 (the counter wraps instead of holding) and mutant 9 (a
staging entry's gate enable stuck at 1, which corrupts the entry while its write waits two cycles behind two
reads). One mutant is proved equivalent by sign-off. Five survive, and none of them changes what the ports can
show under this specification:

* 1, the lost reset of decoder_done_seen in half_iteration_control. The core reset is released at a both-rise
  edge, and the flag is reloaded from the decoder port, still idle, at the clk_dec edge one cycle later. Only the
  swap states read it, and nothing leaves SWAP_IDLE before a codeword enters, at least eight clk_s edges after
  rst_n rises. Holding off that clk_dec edge with div_sync is a phase fault as soon as a codeword is pending.
* 6, the scan_mode select of the release stage's clear in reset_synchronizer stuck at 0. With scan_mode at 1 the
  stage's output is bypassed, so it differs only for a few cycles after rst_n rises in test mode, and only if
  scan_mode then falls with rst_n high. The interface specification allows scan_mode to change only while both
  resets are low, and then both versions hold the stage cleared.
* 16, bit 2 of a bank's decoder FIFO read pointer inverted at the register's output. The pointer's gate opens
  on a push or a write grant, and each push without a grant reloads the inverted bit, so the pointer is right
  whenever exactly one write waits. It reads a wrong entry only when two decoder writes wait in one bank at
  once. The bank of a decoder half steps by 2 f1 modulo 8 from beat to beat, so each bank receives a decoder
  push once in sixteen clk_s cycles, and the pipeline model shows that no staging FIFO holds more than one
  entry at the stated rate.
* 18, bit 2 of a bank's detector write pointer stuck at 0 in the select of entry 0. The push at pointer 4 also
  writes entry 0, which matters only while entry 0 still waits, that is with four detector writes staged in one
  bank. The same bound of one entry excludes it.
* 23, committed_iterations never reset. Every reader is qualified by COMMITTED, directly or through the
  snapshot, and COMMITTED is cleared by the same bus reset and set only by the COMMIT write that reloads the
  register.

Three attempts were made on these survivors before this was concluded, each from the specification and each
kept in the testbench. Their results are in runs/mutants.rst.

* Resets (1 and 23), in the resets run. rst_n alone after the decoder has finished its half-iteration and while
  the detector's is held back, at each clk_s of a clk_dec cycle, with the next start at the eighth edge after
  release. HRESETn during the check of a COMMIT, after which a start is refused and a COMMIT of the defaults
  runs a codeword with four iterations. HRESETn just before a COMMIT taken in the first HCLK cycle after
  release, and rst_n just before and just after a COMMIT, each followed by a codeword whose iterations are
  counted. No survivor is caught.
* Test mode (6), in the resets run. The interface specification now says when scan_mode may change (Resets at
  the ports). The run enters test mode inside both resets, runs scan_clk with scan_en high and low, releases
  both resets in test mode for a while, asserts them again, leaves test mode and checks the power-up state and a
  codeword pair. No survivor is caught.
* Bank pressure (16 and 18). The collisions run adds three codewords paced on the odd banks (the high halves of
  the decoder beats), where mutant 16 lies, while the even-bank traffic covers bank 2 of mutant 18. The
  reference model searches the staging depth of every legal N, with a valid set for each class of f1 modulo 4
  and eight decoder offsets, and finds one entry at most (880 half-iterations). No survivor is caught.

Sign-off's proofs left mutants 1, 16 and 23 undecided. Its proof command was the same with patience = 4 (a CPU
limit of 20 s and eight frames for the bounded part), so patience was not raised. The proofs of 6 and 18 found
differences from a start of zeros with free values at their cut points. That shows that the two mutants are not
equivalent in general, not that the ports can show them under this specification.

Release 1.3 draws from its patched RTL with the same rules. The testbench catches 25 of 30 again, with twenty
of twenty in control logic. Mutants 1, 6, 16 and 18 survive as above. Mutant 23 is proved equivalent in that
draw, within the proof's time limit, and the mutant that replaces it survives:

* 31, the lost reset of bank 4's detector_count. rst_n and a phase fault's phase_hold both last at least eight
  clk_s cycles. The pointers are held at 0 during that time, while the unreset count drains at one write grant
  a cycle from at most seven. The drained writes land in words that the specification leaves undefined until
  they are written, and the count is 0 again before a codeword can enter.

A fourth attempt was written for it, in the resets run. A minimum-length rst_n, and a phase fault, is placed at
each of sixteen consecutive clk_s offsets into the detector's in-stream, so that every bank's staging FIFO is
cut while a write waits, and the next codeword checks every word it reads. It passes on both releases and does
not catch mutant 31.

The handshake resets of release 1.9 change the draw again. The testbench catches 24 of 30, with twenty of twenty
in control logic. Mutants 1, 16 and 18 survive as above, 7 is the old 6, and 23 is the lost reset of
committed_iterations above. One is new:

* 6, the lost reset of the middle stage of the core's status request synchronizer. Either reset also sets the bus
  side's status request to 1, so a stale 1 in that stage only lets the core answer the first request after the
  reset one clk_s edge earlier, with the values of that cycle, which the shadow's bound on age allows. The shadow
  reads 0 until that refresh either way.

The derivative's bench catches 27 of 30 of its own draw and 19 of 20 in control logic (runs/mutants.rst).

Reference model
---------------

The reference model (model/reference.py) holds the interleave, the lane rotation, the memory map, the
validity rule with its status bits, and the admission and swap rules, and it schedules one bank's staging
FIFOs at the stated rate. Its self-check compares the validity rule with a search for a repeated value of π
over every legal N. model/make_vectors.py writes, from the model, the permutation and rotation tables and
sample expected beats of each parameter set that the testbench uses, into tests/cases. Before it uses a set,
the testbench compares its own π, rotation, expected beats, validity rule and half-iteration schedule with
those files, and it then predicts every det_out and dec_out beat itself.

Protocol models
===============

The ordering rules of the store are checked in two Murphi models. The first follows the messages of the sector and swap protocol between the sequencer, half_iteration_control, the two engine ports, the bank tiles and the AHB side. The second follows one bank tile's pipeline clk_s edge by clk_s edge. Both are checked by rumur. ``make model`` generates each verifier, compiles it with ``-O2 -mcx16``, runs it with two threads and fails when either model reports an error. The models are not part of CI.

Sector and swap protocol
------------------------

The model (model/sector_protocol.m) has two slots, one pending start and four codeword identities, which is the smallest size at which a start can meet two codewords in flight, a pending codeword and a refusal at once. A codeword runs one or two iterations, as its snapshot says. Each engine moves one in-beat and one out-beat per half-iteration, and each in-beat passes through the write bus and a staging entry before it reaches the bank. The environment may at any step take a start, commit a valid or an invalid set, raise a realigning div_sync, assert HRESETn or assert rst_n. A reset pin clears its own side at once (rst_n the core and every start, HRESETn the committed set and the check), and its copies that clear the handshakes on each side are asserted and released in steps of their own. Between the pin and a copy the handshakes run on, and an HRESETn that cuts a snapshot load may leave the holding register partly loaded, with or without the acknowledge toggling. A toggle that a reset moved, or that one side made after the pin fell, reaches the other side only after that side's copy of the reset is asserted, which is what the three-stage synchronizers give. The pin rises only once both its copies are asserted.

Go and done are modelled as messages that the receiver takes one at a time. A go that a busy port receives, a done or done low that control does not wait for, and a second message sent before the first one is taken are errors. The snapshot request and acknowledge are toggles, and each is copied into the other domain in one step. Control takes the acknowledge on its toggle. A sector_done is given at the moment the model decides it, and each start carries an identity so that a second answer, or an answer to nothing, is caught.

The model checks the following.

* No codeword holds two slots, and a slot never holds two codewords.
* A pending codeword enters only an empty detector slot, at the first swap after which the detector's slot is empty, or at once when nothing is in flight.
* Each engine port sees a codeword in detector and decoder half-iterations by turns, starting with the detector, and the codeword leaves after exactly its snapshot's number of pairs. The first-pass flag is set only on its first detector half-iteration.
* Every read returns the messages that the other engine wrote for the same codeword in the half-iteration before, and no region is read in a half-iteration that writes it.
* Control never takes a snapshot from a partly loaded holding register, nor on a toggle that no request caused.
* From every reachable state, with no further start, commit, reset or phase fault, every start is answered and the store comes back to idle. This liveness property is also the deadlock check, since the environment can always act and no state is ever stuck.

The model's writer had to decide these points, and the RTL follows them.

* A port raises done only after its last in-beat's write has entered the staging FIFO, so that the barrier's drained flags cover every write of the half-iteration.
* Control drops go and waits for done to fall before it raises go for the next half-iteration.
* A reset clears both snapshot toggles to equal values without an acknowledge. Control therefore abandons a snapshot in progress when its copy of HRESETn is asserted, and takes an acknowledge given before HRESETn fell only until then. Both halves of the handshake are reset by either reset.
* A start is taken only after the core side's copy of rst_n is released. In the RTL this follows from the eighth clk_s edge after rst_n rises coming after that copy's release at the second.
* A pending codeword does not enter while phase_hold is asserted. It enters at once when phase_hold is released. Entering during phase_hold was checked too and is also safe, because go is a level that the port samples when its reset ends.

The model leaves out the time between events. It has no clk_s cycle, so the rule that at most one answer goes out per cycle with success first, the wait of eight clk_s edges after rst_n, the length of phase_hold, the synchronizer delays and the time that control samples done before it trusts the drained flags are left to the testbench. The status and clear handshakes, the collision counters and LAST_REFUSAL are not modelled.

Bank pipeline
-------------

The model (model/bank_pipeline.m) is bank 0 of one half-iteration in steady state, with STAGE_DEPTH set to 2, the fewest entries at which a second staged write is seen instead of an overflow. Each rule is one clk_s edge, with clk_det edges after cnt values 1 and 3 and clk_dec edges after cnt value 3. It contains the request buses of both ports, the two one-entry read request registers, the two staging FIFOs, the fixed-priority arbiter, the SRAM read, the read data register, the detector's reorder entry for this bank, the decoder's two reorder entries for this bank (window parity 0 and 1), the consume registers and the in-ready registers with their space check.

The detector reads and writes groups in bank order, one per clk_det edge, so this bank sees each of its streams once in 16 clk_s cycles. The decoder moves one beat per clk_dec edge, and this bank takes the low half of one beat in each window of four beats. The place of that beat may differ from window to window and between the read and the write stream. The read streams may stop at any engine edge and a port may take a full entry at any engine edge, which covers every stall of an out-stream. The write streams run at the full rate and stop only when the store lowers in-ready. The start offsets of the streams are all enumerated. Data is reduced to sequence numbers (one bit for each detector stream and the decoder write stream, the window count modulo 4 for decoder reads).

The model checks the following.

* A read request register is never loaded while it is full.
* The detector's data is written into its reorder entry at edge 4, so the port takes it at edge 6. Uncontended decoder data is written at edge 4, and the port takes it at edge 8. With contention, decoder data is written by edge 7, before the decoder's output edge.
* No reorder entry is written while full, and no staging FIFO overflows.
* Beats leave the reorder entries and writes reach the SRAM in the order that they were issued.
* No staging FIFO holds more than one entry, and in-ready never falls.
* A decoder read waits at most one edge for its grant, a detector write at most two and a decoder write at most three. These bounds stand for freedom from deadlock, together with the checker's own deadlock search. A liveness property over the whole state space would have taken more than an hour to prove and was dropped.

The model's writer had to decide these points.

* In-ready for the next beat is registered at an engine edge from the FIFO count before that edge, so it does not count the beat taken at that same edge.
* The request and write buses hold their value for a whole engine cycle, and the bank tile takes them only in the detector_begin or decoder_begin cycle. A consume is applied in the begin cycle after the engine edge.
* A read for the next beat of this bank is issued at the earliest on the engine edge after the previous beat of this bank was taken. The decoder's window rule is reduced to this bank's entry of window w-2, which allows more than the port does.

The model leaves out the other seven banks (their reorder entries are assumed to fill as this bank's do), the SRAM contents, addresses and lane rotation, the collision counter, resets and phase_hold.

Findings
--------

The plan's claim holds. At the stated rate no staging FIFO holds more than one entry, even when the bank order changes from window to window. The waits found are one edge for a decoder read (data in its reorder entry by edge 5, two edges ahead of need), two edges for a detector write and three for a decoder write. The detector read is always granted at edge 2.

STAGE_DEPTH sets the cost of the tile but not its speed. With a bank order that may change between windows, one entry lets dec_in_ready fall when this bank is hit by the third beat of one window and the first beat of the next, but nothing overflows. Two entries keep in-ready high. The quadratic permutation gives the same bank order in every window, because π(i+8) ≡ π(i) mod 8, and with that order one entry already keeps in-ready high (checked once, 3,174,496 states in 60 s). Entries beyond the second are never used at the stated rate.

The protocol model found no fault in the rules as written. Each rule that the decisions above rely on was also removed from a copy of the models, and the checker then reports the failures in the table, each of which is a testbench case.

.. list-table:: Rules removed from a copy of the models
   :header-rows: 1

   * - rule removed
     - checker's report (steps in the trace)
     - testbench case
   * - the barrier waits for the drained flags
     - decoder reads a region that holds no message (25)
     - every decoder out-beat carries what the detector wrote in the half-iteration before, including the detector's last in-beat when it was taken in the last cycle of the half-iteration and its bank was busy with reads
   * - done waits for the last write to be staged
     - as above (24)
     - as above
   * - a pending codeword enters at the first swap after which the detector's slot is empty
     - the new codeword's first half-iteration is a decoder half-iteration (42)
     - sector_start while a codeword with one iteration is alone in its decoder half-iteration. The new codeword starts with a detector half-iteration carrying zero LLRs, and each start is answered once.
   * - control waits for done to fall before raising go
     - done low that control does not expect (29)
     - two codewords in flight with two iterations each. Every half-iteration moves exactly M detector beats and M/2 decoder beats in each direction.
   * - the snapshot handshake is reset from both sides
     - a start completes with a stale holding register (13)
     - rst_n alone after sector_start and before the snapshot acknowledge reaches clk_s, then a commit of a different set and another start. The first start gets no answer and the second runs with the new set.
   * - the detector read has the top priority
     - detector data reaches its entry after edge 4 (10)
     - both engines start a half-iteration at one swap, and detector beat 5 and the high half of decoder beat 0 read bank 5 in the same clk_s cycle (+test=priority). det_out_valid rises 3 clk_det cycles and dec_out_valid 2 clk_dec cycles after edge 0, and COLLISIONS_5 reads 1.
   * - the bank tile takes a read request only in the begin cycle
     - detector reorder entry written while full (8)
     - every det_out beat is checked against the expected data, in order
   * - at most eight detector reads outstanding
     - detector reorder entry written while full (23)
     - det_out_ready low for more than eight beats, then high. The buffered beats come out back to back, in order and correct.
   * - decoder window w waits for window w-2 to be delivered
     - decoder reorder entry written while full (41)
     - dec_out_ready low for more than two windows, then high, with the same checks on the decoder port
   * - STAGE_DEPTH of 2 (set to 1)
     - in-ready falls (21)
     - the sustained workload measures 4.0 LLRs per clk_s cycle with det_in_ready and dec_in_ready never low

The cases stand in the testbench's runs: the data checks of the first two rows and the sustained rate of the
last in +test=workload and every other run, the entry case in +test=admission, the two-iteration swaps in
+test=workload, the snapshot reset in +test=resets, the out-stream stalls in +test=stalls (stalls of 150 to 350
clk_s cycles on each stream), and the priority case in +test=priority. Read contention elsewhere is seen in the
collision counters of +test=ahb, and the decoder latency figure of +test=workload stays at 2 clk_dec cycles.

The priority case is built in the nearest form that the ports can reach. The detector port reaches edge 0 at the
first clk_det edge after its go, and the decoder port two clk_dec cycles after the first clk_dec edge that sees
its go, while it reduces f1 and f2. When the decoder had a codeword in the half-iteration before, its done falls
last, go rises two clk_s cycles after a clk_dec edge, and the decoder's edge 0 comes four clk_det edges after the
detector's. Decoder beat 0 then reads bank 0 and an odd bank while the detector reads bank 4. The decoder's edge
0 comes five clk_det edges after the detector's only when go rises at a clk_dec edge, which can happen at the swap
at which a codeword that ran alone passes to the decoder and a second codeword enters the detector. If f1 + f2 is
5 modulo 8, the high half of decoder beat 0 (interleaved group 1) then reads bank 5 in the same clk_s cycle as
detector beat 5, and the decoder read loses one arbitration.

+test=priority arranges this meeting with N = 1,024, f1 = 35, f2 = 42, r0 = 5, r1 = 3 and one iteration. The
first codeword runs alone, and when its detector edge 0 is not a clk_dec edge, a det_out stall of one beat delays
the end of its half-iteration by one clk_det cycle, so that the swap's go rises at a clk_dec edge. A second start
enters the detector at that swap. The engines then hold their in-beats until every out-beat of the half-iteration
has moved, and move the detector's in-beats before the decoder's, so that no write waits beside another request.
det_out_ready is low at detector edges 4 to 9, which leaves eight detector reads outstanding after beat 8 and
pauses the detector's reads for two edges. Without this pause the reads would meet again at every second decoder
beat. The meeting is therefore the only cycle of the run in which a bank has two requests waiting. The detector's
codeword is in its first pass, so det_out carries zero LLRs in that half-iteration.

The testbench infers the meeting from the ports and does not look inside the store. It books each port's reads
from its edge 0 by the port's issue rule, with the banks of the model's permutation, and each write from the
in-beat that moved. The run requires the decoder's edge 0 five clk_det edges after the detector's, the reads of
detector beat 5 and decoder beat 0 waiting in bank 5 in one clk_s cycle, and COLLISIONS_b, read over AHB, equal
in every bank to a replay of the fixed-priority arbiter on the booked requests, which is 1 in bank 5 and 0
elsewhere. It also requires det_out_valid to rise 3 clk_det cycles and dec_out_valid exactly 2 clk_dec cycles
after edge 0, dec_out_valid to stay high until the last beat, and every det_out and dec_out beat to carry the
expected data in order.

Four banks
----------

The bank count is a constant of the model (NUM_BANKS), and ``make model`` runs it with 8 and with 4 banks. With 4
banks the model is bank 0 of the derivative, which sees each of the four streams once in 8 clk_s cycles. Detector
beats k and k+4 both read this bank, and the bank takes the low half of one beat in each decoder window of two
beats. Its reorder entries are indexed by bank and tag, two for the detector (tags 0 and 1) and four for the
decoder (tags 0 to 3), and the tag travels with the read request and comes back on the return bus. The ports are
modelled with their own credit counters rather than with this bank's entries. The detector issues a read at every
clk_det edge at which fewer than 8 beats are issued and not loaded. The decoder issues the next beat of window w at
every clk_dec edge at which w is at most the load window plus 3. Each port loads its beats in order, at most one
per engine edge, and may stall its out-stream at any engine edge.

The four-bank run keeps every check and bound of the eight-bank run and adds one at the ports: when the beat that a
port loads next lies in this bank and the data of every bank has had time to return (3 clk_det cycles after a
detector read was issued, 2 clk_dec cycles after a decoder read), this bank's entry must be full. The check that
finding D1 of the design review asks for is that no reorder entry is written while it holds a beat that the port
has not loaded, and that no entry is written in the cycle in which its consume is applied.

The model's writer had to decide these points.

* The other three banks are not modelled. A port takes their part of a beat as present 3 clk_det or 2 clk_dec
  cycles after issue, which is the latest time that the model allows for this bank's part.
* The ports issue at every engine edge that their credit allows, as the RTL does, so the read streams pause only
  when an out-stream stall has used up the credit. Read streams that may also pause at will, as in the eight-bank
  run, gave more than 58 million states with one more bit of sequence number, and that search was stopped
  unfinished after 11 minutes on four threads.
* The beat of each decoder window that holds this bank's half is chosen freely, and separately for reads and
  writes, which covers more than the permutation gives.
* Sequence numbers are no wider than the tags. A beat left over from the previous use of a tag would then be
  reported as an entry written while full rather than as a beat out of order. With one more bit the run also passed
  but took 308 s on four threads (34,808,656 states), which is past the five-minute limit.

The four-bank run leaves out the other banks, the start and end of a half-iteration (the streams begin together
from empty pipelines, at every offset of the detector's streams, and never run out of beats), the SRAM contents,
addresses and lane rotation, the collision counter, resets and phase_hold.

No reorder entry is written while full, so the tags remove the fault of finding D1. In-ready never falls, no
staging FIFO holds more than one entry, and the waits are those of the eight-bank run: the detector read is granted
at edge 2, a decoder read waits at most one edge (entry written by edge 5, output register at edge 8), a detector
write at most two edges and a decoder write at most three. Each bound is reached, because a copy with any one of
them lowered by one fails within 12 clk_s edges. The model needs two staging entries although it fills only one.
With one entry, dec_in_ready falls even when this bank's half is in the same beat of every window, as the
permutation gives. A decoder write that loses to both reads is granted only at the clk_dec edge that registers in-
ready for this bank's next half, and the space flag still counts it. STAGE_DEPTH of 6 covers this.

A copy with the released block's indexing (detector entries by bank alone, decoder entries by bank and window
parity) is rejected with "detector reorder entry written while full" after 14 clk_s edges. The detector issues
beats 0 to 4 at consecutive clk_det edges while det_out_ready is low, and beat 4 reaches the bank's single entry at
its edge 4 while beat 0 is still undelivered. A copy in which only the decoder's entries follow the released
indexing is rejected with "decoder reorder entry written while full" after 24 edges. The decoder issues windows 0
to 2 at consecutive clk_dec edges while dec_out_ready is low, and this bank's half of window 2 (beat 4) is written
into the entry that still holds its half of window 0 (beat 1). Both traces are cases of the derivative's stalled-
out-stream test. ``make model-released-indexing`` builds the two copies, and a copy of the sector protocol model
in which a toggle may reach the other side before that side's copy of the reset (as with two-stage
synchronizers), and passes only when each stops on its own fault. The sector protocol copy runs on one thread, so
that its search is breadth first and stops on the corrupted holding register, which it reaches after 11 steps
(start, request at HCLK, HRESETn cutting the load while the acknowledge toggles, acknowledge at clk_s).

Results
-------

.. list-table:: Model checking results (rumur 2025.02.02, two threads)
   :header-rows: 1

   * - model
     - banks
     - states
     - rules fired
     - check time
     - result
   * - sector_protocol
     -
     - 2,273,618
     - 17,716,496
     - 115 s
     - no error
   * - bank_pipeline
     - 8
     - 5,750,800
     - 20,056,600
     - 100 s
     - no error
   * - bank_pipeline
     - 4
     - 8,798,536
     - 20,513,208
     - 154 s
     - no error
   * - released indexing
     - 4
     - 5,294
     - 6,358
     - 1 s
     - detector reorder entry written while full (14 edges)
   * - decoder entries by window parity
     - 4
     - 109,984
     - 159,792
     - 2 s
     - decoder reorder entry written while full (24 edges)
   * - sector_protocol without the reset ordering
     -
     - 1,004
     - 5,359
     - 1 s
     - snapshot taken from a corrupted holding register (11 steps)

``make model`` takes about 4 minutes 50 seconds, code generation and compilation included.
