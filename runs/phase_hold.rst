Phase hold length
=================

A phase fault holds the ports, the bank tiles and the reorder buffers in reset from its div_sync edge, and
half_iteration_control releases them at an edge where both divided clocks rise, at least 8 clk_s cycles later
(specification, Phase faults). Up to commit c2e5ed4 the testbench did not measure that hold. A hold that ended
at the first both-rise edge after the fault (``hold_count == 3'd7`` in place of ``!= 3'd7``) passed all twelve
runs. The bench accepted a codeword's entry at any time after a fault, and no start's snapshot ended inside a
hold, so nothing could enter early and the shorter hold showed at no port.

Checks
------

Commit 9adfb7f adds two checks to the bench.

* In every run, det_in_ready, det_out_valid, dec_in_ready and dec_out_valid must be low from each phase fault's
  div_sync edge to the eighth clk_s edge after it.
* The phase run places a phase fault at each clk_s offset from a start's edge to 8 HCLK cycles plus 8 clk_s
  cycles after it, which is the latest end of a snapshot with no check running, with a codeword in flight. A
  start whose snapshot is complete at the fault is dropped with the codeword in flight. One still taking its
  snapshot enters after the release. The run fails unless both outcomes occur, and it prints the earliest
  detector edge 0 after a fault.

sign-off's faults check plants the short hold (tests/faults/phase_hold_released_early.patch) and expects the
phase run to fail.

Results
-------

The figures come from ``signoff run --only faults`` of each level at commit 9adfb7f. The clean column is the
faults check's own bench run with no fault, which CI's function groups repeat from a clean clone of 9adfb7f with
the same figures.

.. list-table::
   :header-rows: 1

   * - level
     - offsets
     - clean: dropped, entered, earliest edge 0
     - with the short hold
   * - extrinsic_store (8.695 ns)
     - 23
     - 15, 8, 11 clk_s cycles after the div_sync edge
     - BENCH FAIL 7 errors, earliest edge 0 after 3 cycles
   * - extrinsic_store_125 (8.0 ns)
     - 25
     - 17, 8, 11 cycles
     - BENCH FAIL 7 errors, earliest edge 0 after 3 cycles
   * - extrinsic_store_4x1024 (8.695 ns)
     - 23
     - 15, 8, 11 cycles
     - BENCH FAIL 7 errors, earliest edge 0 after 3 cycles

With the short hold, six errors are the port check's, where a snapshot ends 1 to 6 cycles after the fault::

    BENCH ERROR 90899288 ps, clk_s cycle 10453: port flags 1000 (det_in_ready det_out_valid dec_in_ready
    dec_out_valid) 7 clk_s cycles after a phase fault's div_sync edge, inside its hold of at least 8

The others come at 7, 5, 5, 3 and 3 cycles, and the seventh error is the entry 3 cycles after the edge.

The check that both outcomes occur was seen to fail in the simulator on a copy of the bench with offsets 0 to 3
alone: "the fault offsets did not reach both sides of the snapshot's end (0 dropped, 4 entered)". That copy was
not committed.

The phase run grew from 7,665 to 25,780 clk_s cycles at 8.695 ns. The twelve runs take 24.9 s of simulation at
8.695 ns and 21.1 s at 8.0 ns, under sign-off's 40 s. The mutant draws and catches stay as they were: 24 of 30 at
the released levels and 27 of 30 on the derivative, and 20 and 19 of 20 in control logic (CI from a clean clone
of 9adfb7f, 12 of 12 steps passed).

Not checked
-----------

Each offset is run at the bench's fixed clock periods alone, so the snapshot ends at one phase of HCLK against
clk_s per offset. The hold's length shows at the ports only where a start's snapshot ends inside it. The check
does not show which both-rise edge releases the hold, only that no port flag rises before the eighth edge.
