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
