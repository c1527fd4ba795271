Mutants of release 1.2
======================

Release 1.2's clock gates changed the draw of thirty mutants. At commit 813ee50 the testbench caught 23 of
them against the bar of 26, and a second bench of the same top caught 24 and 9 as well, which a release does
not count. The second bench's collision run is now a run of the testbench (+test=collisions), and that bench is
removed. The testbench alone catches 25 of 30, with 20 of 20 in control logic, so the bar is still missed by one.

Sign-off run ``--only lock,design,bench,coverage,mutants`` on the testbench of this change::

    PASS  coverage     3 of 3 items passed, 40 s
    OPEN  mutants      1 of 2 items passed, 188 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: ... bench_max_cycles=384586 ... lines_percent=99.45 branches_percent=98.99 ...

Every one of its twelve runs passes on the RTL, and the gate-level runs (synthesis and final netlists, four
starts each) pass as well. The collisions run takes about 5 s in the simulator and 3.34 ms of simulated time.

Runs
----

The testbench was limited to twelve runs and every run to a 2 ms watchdog, and the collision counters need
65,535 collision cycles in one bank at three in sixteen clk_s cycles, 3.04 ms at the stated clock. The
collisions run therefore has a watchdog of its own, 4 ms, and the other runs keep theirs. To stay at twelve
runs, the two shortest, priority and ahb, now run one after the other in one simulation, +test=priority
+then=ahb, with a new power-up between them. Every check of both is kept. A run that toggles scan_clk also made
its period a stated figure of design.json (40 ns).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 1
     - decoder_done_seen never reset
     - reloaded from the idle decoder port one cycle after the core reset is released, and read only in
       states that need a codeword to have entered. Not caught by attempt 1.
   * - 6
     - scan_mode select of the core reset synchronizer's release clear stuck at 0
     - differs only when scan_mode falls with rst_n high within a few cycles of rst_n rising in test mode,
       which the interface specification now excludes. Not caught by attempt 2.
   * - 16
     - bit 2 of bank 1's decoder FIFO read pointer inverted at the output
     - wrong only with two decoder writes waiting in one bank. Not caught by attempt 3.
   * - 18
     - bit 2 of bank 2's detector write pointer stuck at 0 in entry 0's select
     - wrong only with four detector writes waiting in one bank. Not caught by attempt 3.
   * - 23
     - committed_iterations never reset
     - every reader is qualified by COMMITTED, which the same reset clears. Not caught by attempt 1.

The arguments are in doc/plan.rst, section Mutants.

Attempts
--------

Each attempt was written from the specification, run against the five survivors alone in the simulator and
then in the sign-off run above. Each stays in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - attempt
     - cases
     - caught
   * - 1, resets (resets run)
     - rst_n once the decoder has finished its half-iteration and the detector's is held back, at four
       offsets; HRESETn during the check of a COMMIT, then a COMMIT of the defaults; HRESETn just before a
       COMMIT in the first HCLK cycle after release; rst_n just before and just after a COMMIT. The
       iterations of the next codeword are counted each time.
     - none of the survivors
   * - 2, test mode (resets run)
     - test mode entered and left inside both resets, scan_clk running with scan_en high and low, both
       resets released in test mode and asserted again; then the power-up state and a codeword pair
     - none of the survivors
   * - 3, bank pressure (collisions run, reference model)
     - three codewords paced on the odd banks after the even-bank traffic; the model's search of the
       staging depth over every legal N, both classes of f1 modulo 4 and eight decoder offsets (880
       half-iterations, deepest FIFO 1)
     - none of the survivors

The new checks were each seen to fail. The collisions run fails on mutants 9 and 24 (a dec_out beat of the
staged entry, and COLLISIONS_6 falling from 65,277 to 165). The odd-bank alignment check failed at seven of the
eight detector hold offsets tried while it was written, and passes at the one the bench now derives from π(1).
On the final netlist the first version of attempt 2 failed: in test mode with rst_n high the bench still
judged the answers, which test mode leaves undefined, and the bench now stops judging the ports while scan_mode
is high.

Proofs
------

All five survivors were simulated through every run of the testbench and passed them all. Sign-off's proofs
left mutants 1, 16 and 23 undecided and found differences for 6 and 18 with free values at their cut points. A trial with patience = 4 gave the same proof commands (a CPU limit of 20 s, eight frames for
the bounded part) and the same verdicts, so patience was not raised.

Counts
------

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - release 1.1 (its own draw)
     - 26 of 30
     - 20 of 20
   * - release 1.2 at 813ee50, testbench alone
     - 23 of 30
     - 20 of 20
   * - release 1.2 at 813ee50, with the second bench
     - 25 of 30
     - 20 of 20
   * - release 1.2, testbench with the collisions run and the three attempts
     - 25 of 30
     - 20 of 20

The row stays in tb/pending, and release 1.2 is not signed off.

Release 1.3
-----------

The draw on release 1.3's patched RTL (sign-off run ``--only lock,design,bench,coverage,mutants`` on
signoff/extrinsic_store_eco.toml, three times with the same result)::

    PASS  bench        17 of 17 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 26 s
    FAIL  mutants      1 of 2 items passed, 140 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 31 (all): .../rtl/bank_tile.sv:169: bank[4].u_bank_tile.detector_count is never reset

Survivors 1, 6, 16 and 18 are release 1.2's. Mutant 23 (committed_iterations never reset) was proved
equivalent this time, within the proof's time limit, and its replacement, mutant 31, survives. A fourth attempt,
in the resets run, places a minimum-length rst_n, and a phase fault, at each of sixteen consecutive clk_s offsets
into the detector's in-stream and runs the next codeword with every word checked. It passes on both releases
and catches none of the survivors, since the count drains during the eight or more cycles of either hold while
the pointers are held at 0 (doc/plan.rst, Mutants). The row extrinsic_store_eco:mutants stays in tb/pending.

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - release 1.3, its own draw, with the fourth attempt
     - 25 of 30
     - 20 of 20

Release 1.4
-----------

Release 1.4 folds release 1.3's patches into rtl/ and tb/ and changes no RTL for timing, so its draw is release
1.3's. The whole sign-off runs of both levels (commit f461640's records) drew the same 30 mutants and caught the
same 25, once with the bench at 8.695 ns and once at 8.0 ns::

    extrinsic_store      mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    extrinsic_store_125  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivors 1, 6, 16, 18 and 31 stand at both levels, and mutants 17 and 23 were proved equivalent. The testbench
is locked in this release, so no new attempt was made. tb/pending holds a row for each level.

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - release 1.4, 115 MHz and 125 MHz
     - 25 of 30
     - 20 of 20

Release 1.5
-----------

Release 1.5 changes no RTL and no testbench, so its draw is again release 1.3's. The whole sign-off runs with
--record of both levels (commit 09bba17's records) caught 25 of 30 at 8.695 ns and at 8.0 ns, with survivors 1,
6, 16, 18 and 31 and mutants 17 and 23 proved equivalent. The rows of tb/pending stand unchanged.

Release 1.6
-----------

Release 1.6 changes no RTL and no testbench either. The whole sign-off runs with --record of both levels (commit
d1b13fd's records) caught 25 of 30 at 8.695 ns and at 8.0 ns, with the same survivors and the same two mutants
proved equivalent. The rows of tb/pending stand unchanged.

Release 1.7
-----------

Release 1.7 parameterizes the core by bank count and depth. The draw comes from each expression's own text, and
the first parameterized reorder buffer moved one mutant of the released draw (mutant 5, an entry_write stuck at 1,
became a stuck return_parity in the rewritten expression). The buffer keeps the released expression for eight
banks in a generate branch of its own, and with that the released draw is release 1.6's mutant for mutant: the
whole runs with --record at commit 0550c25 caught 25 of 30 at both grades with survivors 1, 6, 16, 18 and 31 and
mutants 17 and 23 proved equivalent, and only line numbers and the run that catches first (which varies between
runs of one design, as the runs go side by side) differ from release 1.6's mutants.csv. The released bench's runs
give the same logs apart from wall time, and the rows of tb/pending stand unchanged.

The derivative's draw is its own, since the core's names carry u_store and its generate branches differ. Its
bench caught 25 of 30 before its last change. Mutant 5 (the HCLK root mux select stuck at 0 in test mode) was then caught
by a check added to the reuse run: scan_clk held low in test mode after HRESETn, and an AHB read on HCLK must
leave HREADYOUT, HRESP and HRDATA at their reset values. The whole run with --record catches 26 of 30 (mutants 3
and 25 proved equivalent) and 19 of 20 in control logic, both bars met.

.. list-table:: Survivors of the derivative
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 12
     - bank 0's decoder_count - 1, bit 1 stuck at 0
     - matters only with three decoder writes staged in one bank; the four-bank pipeline model shows at most one
   * - 15
     - next_even_bank takes write_even_next[0] as 0 without a transfer
     - reads the wrong space flag only while a staging FIFO is full, which never happens at the stated rate
   * - 24
     - write_even_step bit 0 forced to 1 at a transfer
     - the step is odd for every accepted parameter set (f1 odd, M/2 even), so nothing changes
   * - 30
     - bit 3 of the sum in even_start's reduction stuck at 0
     - leaves a value congruent modulo M/2 that the next addition reduces again; the step_wrap case (N 1,152,
       f1 13, f2 30) drives that edge and passes
   * - 106 (control)
     - the core reset's bus-side synchronizer stage 2 stuck at 1
     - not analysed further, since the control bar is met

Release 1.9
-----------

The three-stage synchronizers and the handshake resets of release 1.9 move the draw of both designs. With the
bench of commit 2999a37 the released block's bench catches 24 of 30 at both grades (mutant 17 proved equivalent) and 20 of
20 in control logic (99, 100 and 101 proved equivalent), against the bar of 26. Its survivors are 1, 6, 7, 16, 18
and 23; doc/plan.rst, section Mutants, gives the answer to each, and 6 (the middle stage of the status request
synchronizer never reset) is the one new to the draw. In the record runs at commit 2d8ccfd mutant 22 (snapshot_request
inverted where its flip-flop drives it) also survived at 8.0 ns, where the bench's config run let the unrequested
snapshot that it causes after a reset pass unnoticed. The config run then gained a start right after rst_n
against a COMMIT that ends just before it, which catches mutant 22 at both grades. The derivative's bench catches
27 of 30 (12 and 27 proved equivalent) and 19 of 20 in control logic, both bars met.

.. list-table:: Survivors of the derivative in release 1.9
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 13
     - bank 0's decoder_count - 1, bit 1 stuck at 0
     - as release 1.7's mutant 12
   * - 16
     - next_even_bank takes write_even[0] as 0 without a transfer
     - the same line as release 1.7's mutant 15: a wrong space flag matters only while a staging FIFO is full
   * - 25
     - write_even_step bit 0 forced to 1 at a transfer
     - as release 1.7's mutant 24
   * - 109 (control)
     - bank 1's detector_push stuck at 1 in the select of entry e
     - not analysed further, since the control bar is met

