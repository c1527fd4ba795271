=============
Design review
=============

The plan was reviewed twice, each time by reviewers who had no part in it and who worked concrete
cases through it. Every case that held is listed below with its fix in the Extrinsic-information store
specification and the test or run that covers it. Testbench runs are named by their +test argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - One codeword is in its decoder half-iteration when a start for a second arrives. Admitting the second
       at the detector's next half-iteration puts it, two swaps later, into the slot that the first still
       needs.
     - high
     - A pending codeword enters only at a swap after which the detector's slot is empty, or at once with
       nothing in flight.
     - +test=admission, Murphi message model
   * - O2
     - N = 6,144 (M = 768), f1 = 31, f2 = 64 passes an odd and even test, but 3 divides M and not f2. π then
       reaches 512 of the 768 groups, and the rest are read stale without a flag.
     - medium
     - The commit check tests every odd prime up to 61, and a start on an invalid set is refused with an
       error.
     - +test=config, and the reference model's self-check over every legal length
   * - L1
     - With both slots held, a start finds no slot, and a start on a refused configuration gets no answer. The
       sequencer waits forever for sector_done.
     - high
     - One start is kept pending. Every taken start gets exactly one answer, with sector_error for a refusal
       or a drop. Only rst_n ends codewords without an answer.
     - +test=admission, Murphi message model
   * - L2
     - rst_n alone loses the core's copy of the configuration while the registers still read back the old
       length, so the next codeword runs on reset values with no flag.
     - high
     - The committed set on HCLK is the only copy, and the core takes a snapshot of it at each start.
     - +test=resets
   * - L3
     - Going from N = 8,192 (f1 31, f2 64) to N = 1,152 (f1 5, f2 12) takes several writes. A start between
       them runs M = 144 with f1 31 and f2 64, which reaches only 64 groups.
     - high
     - Parameters take effect only through COMMIT, which copies all of them at one edge.
     - +test=config
   * - L4
     - If rst_n clears the phase counter, a reset of the block alone restarts its dividers out of phase with
       the neighbors. If nothing resets it, the divided clocks stay unknown in a four-state simulation.
     - medium
     - The counter is loaded only by div_sync, which is issued at least once during every rst_n.
     - +test=resets, +test=phase, four-state reset simulation
   * - L5
     - An out-of-phase div_sync in mid-half-iteration makes an 8.695 ns clk_det cycle on paths timed at
       17.39 ns. A beat or credit counter can go wrong and hold the swap until reset.
     - medium
     - Such a div_sync with a codeword in flight or pending is a phase fault. The datapath is held in reset from
       that edge and every outstanding codeword is answered with an error.
     - +test=phase
   * - B1
     - With the upper bank row at the north edge, channel B runs into the keep-out and leaves a 141 µm window
       for about 430 wires to the decoder region, and no wire can change rows over an SRAM.
     - medium
     - The upper rows are lowered so that channel B lies wholly below the keep-out, with the even banks on
       channel A and the odd banks on channel B.
     - floorplan check script in CI, global-route overflow at trial placement
   * - B2
     - SRAM input hold is 1.01 to 1.09 ns on A_DIN at slow and 0.38 to 0.42 ns at fast, and the clock lead is
       only 0.19 ns at fast. A flip-flop driving A_DIN directly misses hold by 0.3 to 0.4 ns on 608 inputs.
     - medium
     - Every SRAM input passes through at least one arbiter mux level, and the channels keep room for about
       1,000 delay cells.
     - hold reports into the SRAM pins after the clock tree, at slow and fast
   * - B3
     - In shift, scan_clk reaches the core through about 2.0 ns of tree and the AHB registers through about
       0.9 ns, so chain crossings between them see 1.0 to 1.2 ns of skew against the 0.6 ns limit.
     - medium
     - scan_clk's input of the HCLK root mux carries delay to bring the trees within 0.6 ns, and functional
       HCLK keeps its short tree.
     - skew script in shift mode
   * - S1
     - HRESETn during a configuration snapshot resets both halves of the handshake, so the acknowledge never
       comes. The start is never answered and every later start is refused as already pending until rst_n.
       A start while HRESETn is low meets the same dead handshake.
     - high
     - A start whose snapshot is cut by HRESETn, or that arrives while the bus side is in reset, is refused
       with configuration missing.
     - +test=config
   * - S2
     - dec_out is stalled so that the decoder reorder buffer is full when a phase fault comes. The reorder
       buffers are not in the fault's reset, so up to eight beats of the dropped codeword go out as the start
       of the next one.
     - medium
     - Both reorder buffers, with any returning reads, are held in the phase-fault reset.
     - +test=phase
   * - S3
     - With r(i) = 1 the rotation can be read as natural lane 0 in decoder lane 1 or in decoder lane 7. Block
       tests pass with either reading, and a decoder built to the other one fails for every r(i) other than
       0 and 4.
     - high
     - Decoder lane k of interleaved group i carries natural lane (k + r(i)) mod 8 for reads and writes, with
       a worked example.
     - +test=small, +test=workload, reference model
   * - S4
     - An AHB address phase in the first cycle after HRESETn rises meets an address register still in reset,
       so the master sees a write complete that never happened. A sector_start soon after rst_n rises
       vanishes and its sender waits forever.
     - high
     - The address-phase register has no reset and the data phase waits with HREADYOUT low until the internal
       reset ends. sector_start is always taken from the 8th clk_s edge after rst_n rises.
     - +test=resets, +test=ahb

The protocol models add the rules that are listed, with the testbench case of each, under Protocol models in
the specification. The model's trace for the detector read's top priority starts both engines' first reads at
the same edge, which the ports never do. Its nearest reachable case, in which the decoder's first read of a
half-iteration meets detector beat 5 in bank 5 and loses that arbitration while both ports keep their latency,
is covered by +test=priority.

Clock gating of held registers
------------------------------

Release 1.2 places 50 clock gates (clock_gate, test enable scan_en) in front of registers that the workload
clocks while their data holds: 40 in the bank tiles, 4 in half_iteration_control and 6 in ahb_registers. The
review read every enable against the load condition of its registers in the ungated RTL of release 1.1, and
traced the fan-in of every enable in the flattened block to its registers and ports. It was done by reading,
before the change was taken, and its findings were fixed in the RTL ahead of the layout of release 1.2.

Every enable is exactly the load condition of its registers, or a superset of it whose extra cycles load the
present value. Gates that serve registers cleared by a synchronized reset also open while that reset is
asserted. The registers of u_slot_gate (the engine parameters) rest on one invariant: detector_groups equals
the groups of slot_codeword under detector_slot, and decoder_groups, decoder_f1, decoder_f2, decoder_r0 and
decoder_r1 equal the fields of slot_codeword under the other slot. It holds at reset, because core_reset_n
clears both sides, and it is kept because slot_codeword and detector_slot change only in the swap branch taken
with both done flags low, or when a codeword enters, and the gate is open in both. Scan shift can leave any
state, so the invariant holds again only after rst_n, which every functional start after a scan test has anyway.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - snapshot_committed and snapshot_valid come from the holding register on HCLK and entered the enables of
       u_pending_gate (through snapshot_accepted) and u_answer_gate (through snapshot_missing and
       snapshot_invalid). Only the AND with snapshot_arrived kept a change of the holding register out of the
       clk_s latch. Had synthesis restructured that logic, a hazard could have reached the latch as it closed
       and given a runt pulse on 41 or 28 flip-flops.
     - should fix
     - Fixed: u_pending_gate opens on snapshot_arrived, and the accept condition stays inside the always
       block. The enables come from clk_s registers only.
     - enable fan-in trace on the flattened block, make gating-equivalence
   * - G2
     - The enable of u_answer_gate contained the ports sector_start (start refusals) and div_sync (phase fault
       through div_realign). Their input budget counts from the mean register arrival, and the gate's clock pin
       is ahead of that mean, so the path into the latch had less time than the ungated registers had.
     - should fix
     - Fixed: u_answer_gate serves only done_count and error_count, on clear_apply, codeword_leaves and
       answer_error, all from registers. error_backlog, last_refusal and phase_error (12 flip-flops) stay on the
       free-running clock.
     - enable fan-in trace, make gating-equivalence, sign-off slack
   * - G3
     - The enables of u_commit_gate and u_check_gate contained the port HWDATA[0] through commit_write. The
       HCLK budget leaves about 9.8 ns, so timing was not at risk, but a port drove a clock enable.
     - note
     - Fixed: both gates open on a write to register 0 (commit_select), the HWDATA[0] condition stays inside,
       and the check block has its else if (check_busy) branch back.
     - make gating-equivalence
   * - G4
     - The reset terms are redundant in silicon, since every register behind a gate with a reset term has an
       asynchronous reset (the two holding registers of the crossings have neither). The core and bus
       resets assert asynchronously to the gate's clock, so the latch can resolve late, but the gated
       registers are held by the same reset at that time. Every release is made by a register on the gate's
       own clock. In scan mode the synchronizers are bypassed and the enables see rst_n and HRESETn, which is
       harmless in shift (test enable open) and in capture (the reset holds the registers).
     - note
     - None. The terms serve the two-state simulation only.
     - make gating-equivalence, with resets free after the first step
   * - G5
     - The status loop runs continuously, so u_shadow_gate opens about once in six HCLK cycles and
       u_status_gate about once in ten clk_s cycles. The pointer and request gates of the bank tiles open for
       2 of 16 clk_s cycles in a half-iteration and serve only 8 or 9 flip-flops each.
     - note
     - None. The enable duties are in runs/power_recovery.rst.
     - power breakdown of the workload run

make gating-equivalence proves the gated RTL of bank_tile, half_iteration_control and ahb_registers equal to
the ungated RTL of release 1.1 (commit b44e2fa) with no bound. The equivalence checker compares the two versions
of a module as sequential designs from a reset, without pairing their registers one to one. Both versions see
the same inputs, every reset is asserted in the first cycle and is free after it, scan_en is held at 0, and
registers without a reset start equal in both. Every output is compared in every later cycle. For bank_tile the
SRAM macro is a box whose pins are compared in every cycle and whose read word is a free value shared by both
versions. The block's own assertions are not taken as assumptions, so the result holds for every input
sequence. The checker finds the invariant of the engine parameters in half_iteration_control by itself.

The proof takes what a reset's release does at a clock edge as settled. Without that, every module fails on a
trace in which a reset is released at the edge itself, because the gates in front of reset registers are also
open during reset (finding G4). The reset synchronizers release after the edge, and the recovery and removal
checks of sign-off cover it. A proof by register correspondence, with each gate's enable as its registers'
load condition, was tried first and ended undecided on all three modules, on the reset terms of the enables
and on the engine-parameter invariant, so it is not used.

GATING_DROP=GATE:TERM checks a copy of the gate's module in which that term is removed from the enable, and
the check must then fail.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - module and RTL
     - result
     - note
   * - bank_tile, as released
     - PASS, 0.7 s
     - no bound
   * - half_iteration_control, as released
     - PASS, 4.0 s
     - no bound
   * - ahb_registers, as released
     - PASS, 0.9 s
     - no bound
   * - bank_tile, u_collision_gate without collision_clear
     - FAIL, 1.4 s
     - collision_count[0] differs
   * - half_iteration_control, u_slot_gate without codeword_enters
     - FAIL, 1.0 s
     - detector_groups[10] differs
   * - ahb_registers, u_check_gate without check_busy
     - FAIL, 16.1 s
     - snapshot_acknowledge differs

The twelve runs of the testbench pass on the gated RTL.

Speed grade of 125 MHz
----------------------

The plan of the speed grade (clk_s at 125 MHz on the same layout, signed off at both grades) and its limits were
read by one reviewer who had no part in them, for faults against the budgets. Its findings carry their own ids,
S1 to S5, and are listed with the fix and the run that covers each. The runs are those of release 1.4
(runs/speed_grade.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One layout serves both grades and so has one cell area. With release 1.2's 965,000 um2 at 115 MHz and
       1,000,000 um2 at 125 MHz, a closure that spends 12,000 um2 on repair passes the speed grade and fails the
       specification's grade.
     - high
     - Both levels take the speed grade's bound of 985,000 um2, below release 1.0's 989,476 um2, with the
       reason written beside the 115 MHz goal.
     - goal cell_area_um2 of both sign-off levels: 974,431 um2 at both levels, against 985,000 (runs/speed_grade.rst)
   * - S2
     - Hold does not depend on the period, yet only the 115 MHz level asked +0.100 ns. A clk_s port path gains
       only its inside share at 115 MHz (0.29 ns on dec_phase), so +0.15 ns at 8.0 ns gives +0.44 ns at
       115 MHz against the goal of +0.50 ns.
     - medium
     - Both levels ask hold of at least +0.100 ns. Every clk_s port path closes with at least +0.21 ns at
       8.0 ns.
     - goal hold_slack_ns of both levels: +0.122 ns at both levels. make path-classes at 125 MHz, port classes: scan
       inputs +0.510 ns, strobes inputs +0.621 ns, dec_phase +1.151 ns
   * - S3
     - The budget table at 8.0 ns quoted release 1.0's class figures as if they were release 1.2's, whose worst
       path is 0.20 ns worse, so its worst one-period path starts at about 0.0 ns, not +0.3 ns.
     - medium
     - The plan names release 1.0's figures and the 0.0 ns start, and every class was measured on release
       1.3's routed database at 125 MHz before the new layout.
     - make path-classes on release 1.3's database with the 125 MHz constraints and its sign-off parasitics:
       every class met, the worst being the SRAM inputs at +0.092 ns (runs/speed_grade.rst)
   * - S4
     - The crossing row counted the divided tree's lateness at the capture flops, but the decoder write bus
       launches on clk_dec and captures on clk_s through a clock gate about 1 ns early, so its budget is about
       6.1 ns. Moving clk_dec 0.26 ns earlier at slow to help it uses up its +0.113 ns of hold at fast.
     - medium
     - The budgets are split by direction with the capture gates' earliness counted, and a tree change is judged
       at fast hold too.
     - make crossing-report at 125 MHz at both corners: every group met, worst setup +1.968 ns (clk_s to clk_det) and
       hold +0.175 ns (clk_dec to clk_s). No tree change was needed (runs/speed_grade.rst)
   * - S5
     - Sign-off holds each clock to the least of its own and its inter-clock uncertainty, so the bars of clk_det
       and clk_dec are the inter-clock 0.24 ns, and their own 0.48 and 0.96 ns are not held by the limits.
     - low
     - The constraints derive every uncertainty from the clk_s period, and the hand-off SDC of each grade is read
       for the figures of each clock.
     - reading of both grades' hand-off SDC: in each grade's func SDC clk_s, clk_det and clk_dec carry 0.24, 0.48 and
       0.96 ns (125 MHz) or 0.26, 0.52 and 1.04 ns (115 MHz) of setup uncertainty, HCLK 0.45 ns, every pair of the
       three core clocks the clk_s figure, and every clock 0.05 ns of hold

Scan capture timing
-------------------

The plan of release 1.5, which times the capture cycle between two shifts as a third mode at both grades, was
read by one reviewer who had no part in it, working mode changes, corners and budgets through it. Its findings
carry the ids C1 to C3. The runs are those of release 1.5 (runs/capture.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - In capture an HCLK register drives the first flip-flop of a clk_s synchronizer, and the acknowledge and
       status paths run back. The two trees share only the scan_clk port, so 5% OCV applies to each whole tree:
       at fast 0.18 ns of clock-to-output against 0.095 ns of OCV and 0.05 ns of uncertainty leaves about
       +0.035 ns less the hold time with the trees in step, and less at release 1.4's offset. Moving the HCLK
       root's delay moves the failure to the other direction.
     - high
     - The tree balance stays. The crossings take hold delay cells, sized at fast and checked at slow; in func
       they are bounded by one clk_s period with no hold check.
     - make path-classes in capture before and after (runs/capture.rst): HCLK to the core +0.210 and +0.213 ns at
       fast, +0.631 and +0.639 ns at slow; the core to HCLK +0.172 and +0.173 ns at fast, +0.485 and +0.504 ns at
       slow. Release 1.4 already met them, because shift timed the same D pins. 54 and 179 hold buffers, func
       setup +3.848 and +7.022 ns. make crossing-report after: every group met at both corners
   * - C2
     - The plan had the flow repair hold at fast alone. The SRAM inputs' hold binds at slow (1.05 ns against
       0.38 ns of clock-to-output and 0.4 ns of lead), and delay cells sized for 0.10 ns at fast give about
       0.21 ns at slow, about 0.11 ns short.
     - high
     - The flow repairs hold in all three modes at both corners (scenes slow, fast, shift_slow, shift_fast,
       capture_slow and capture_fast in every timing session).
     - sign-off slack, hold in every mode at slow and fast: +0.144 ns at fast and +0.418 ns at slow in func, shift and capture, at both levels. make path-classes, SRAM inputs in func:
       +0.164 ns at fast and +0.435 ns at slow
   * - C3
     - The requirements list scan_clk for shift alone and name two modes. The plan did not say that the root muxes
       select on scan_mode alone, nor that the locked scan_clk entry covers capture.
     - low
     - The plan states both, and the locked limits of both grades bind scan_clk in shift and capture.
     - signoff lock passes; sign-off sdc passes with the capture constraints at both levels, and make
       check-views-sdc finds the hand-off capture SDC within 0.1 ps of the project's at both corners

Smaller outline
---------------

The plan of release 1.6, which places the same block in an outline 10% smaller, was read by one reviewer who had
no part in it, recomputing its area, track, pin, spare and timing figures against release 1.5's records. Its
findings carry the ids O1 to O4. The runs are those of release 1.6 (runs/outline.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The plan narrowed the column gap from 100.16 to 85 µm (177 tracks on each of Metal2 and Metal4). The gap is
       the one region that has overflowed, and the four even banks' return buses alone put 268 wires across it.
     - high
     - The gap is never narrowed, and the region widths are set from the demand counted on release 1.5's global
       route, the west region's vertical wires included. Where a region overflows, it takes width from its
       partner.
     - make region-demand on release 1.5's global route: the gap beside the middle pair at 95% (Metal2) and
       114% (Metal4) of the adjusted capacity, 322 vertical wires there and 372 in the west region at
       mid-height. With the gap at 100.16 µm and the west region at 200.16 µm the gap beside the middle pair
       overflowed by 2,913 tracks at a placement density of 0.60, and the router still counted 2,774 tracks over,
       nearly all in the gap, at 0.70. The gap took 40.32 µm from the west region (140.48 and
       159.84 µm). On the layout's global route the router counts 2 edges over by one track, none beyond the free
       tracks, and make region-demand 1 and 6 tracks over on Metal2 and Metal4 in the gap beside the middle pair
   * - O2
     - The largest core under the cap at 1.4:1 is 4,516 sites by 409 rows (die 3,414,026 µm²), and one more row
       gives 3,425,297 µm². The plan let the outline grow where no region had room, and the locked goal still
       read 3,800,000 µm².
     - high
     - The outline is fixed at that size. The west region trades only with the gap and the south region only
       with the channels. The locked die-area goal is 3,420,000 µm² at both levels.
     - sign-off goals at both levels: die 3,414,026 µm², passed. The floorplan check in CI fails on a die over
       die_area_limit and on a pin out of order
   * - O3
     - The plan claimed that every decoder write and return bus gets about 120 µm shorter. Most of the width
       comes out of the west region, which neither bus crosses.
     - low
     - The plan claims no timing gain and names the denser channels and the south region as the risk.
     - make global-route-parasitics, func at 8.0 ns: clk_s setup +0.326 ns against release 1.5's +0.537 ns at
       the same stage, clk_det +2.092 against +2.742 ns. Sign-off setup +0.429 ns at 125 MHz and +0.777 ns at
       115 MHz (release 1.5: +0.603 and +0.963 ns)
   * - O4
     - The same band spacing on the smaller outline gives 28 spare groups, not 32, because no row is left
       beside the top east bank.
     - low
     - The 350 µm rule stays and the group count follows it.
     - make spare-report: 28 groups of 9 cells (336 cells), every row point within 341.3 µm of each kind

Derivative with four 1024x64 SRAMs
----------------------------------

The plan of release 1.7's derivative, which holds the messages in four 1024x64 SRAMs, was read by one reviewer who
had no part in it, working operation, stalls, register defaults and budgets through it against the released
block's records. Its findings carry the ids D1 to D3. The runs are those of release 1.7 (runs/derivative.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The reorder entries stayed indexed by bank. With four banks detector beats k and k+4 share a bank while the
       port keeps 8 reads outstanding, so with det_out_ready low at detector edges 4 to 9 beat 5 overwrites beat 1
       in bank 1's entry. At the register defaults decoder beats 1 and 3 of one window share banks 2 and 1, and
       with dec_out_ready low at decoder edges 3 and 4 beat 3 overwrites beat 1. The workload without stalls
       passes.
     - high
     - Entries are indexed by bank and a sequence tag that the request carries and the return bus brings back:
       the detector beat's bit 2, and the decoder's window count modulo 16/NUM_BANKS with windows of NUM_BANKS/2
       beats. Capacity stays 8 and 16 entries, and window w issues only once window w - 16/NUM_BANKS has been
       consumed. With eight banks every width and index is the released block's.
     - make model: the bank pipeline at four banks with the ports' credit counters and stalled out-streams, 8,798,536
       states, no entry written while it holds an undelivered beat; the released indexing fails after 14 clk_s
       edges (make model-released-indexing). +test=small +then=reuse on the derivative stalls each out-stream
       until an entry would be reused, and fails on an RTL copy with the released indexing
   * - D2
     - A channel of about 200 µm holds about 410,000 µm², less than the four tiles and both reorder buffers need
       with their gates, and each bank row turns its back to the south region or the north strip.
     - high
     - The channel is sized from its cells, and both arrangements are globally routed before one is kept, with
       the vertical wires between the south region and the channel counted.
     - make region-demand on both arrangements: below the keep-out the channel's demand doubled and 1,303 tracks
       were over, with the banks at the north edge 2. At 370 µm the staging FIFOs spilled into the south region,
       and at 420 µm (423.32 µm) every tile stands in the channel under its bank; 136, 62 and 73 vertical wires in
       the west region, gap and east region
   * - D3
     - The released priority case meets detector beat 5 and decoder beat 0 in bank 5 and expects COLLISIONS_5 = 1.
       With four banks its parameters put the meeting in bank 1, and a second meeting in bank 3 comes before the
       pause.
     - low
     - The case is derived again for four banks, meeting in bank (f1 + f2) mod 4 with a pause that keeps the
       meeting the only one, and its counts come from the model with the top's bank count. The released case is
       unchanged.
     - +test=priority +then=ahb on both levels. On the derivative N = 1,024, f1 = 35, f2 = 40, det_out_ready low
       at detector edges 5 to 10 and 13: detector beat 11 and decoder beat 4 meet in bank 3 and COLLISIONS_3 reads
       1, the others 0. With f1 + f2 of 1 modulo 4 detector beats 5 and 7 meet decoder beats 0 and 1 before any
       pause can come, so the meeting is not at decoder beat 0
