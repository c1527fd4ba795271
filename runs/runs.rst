Runs
====

Every run that decided something, in order. WNS and hold are at the slow and the fast corner in mode func;
placement rows give ideal-clock figures, routed rows the sign-off command's, or the flow's own extracted figures
where the run was stopped before its report (marked flow). Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (µm²)
     - record
   * - trial placement, STAGE_DEPTH 4, no clock gates
     - 62e1570
     - placement
     - +1.246 / 0
     - -0.130 (estimate, before the tree)
     - 2 tracks
     - not run
     - 863,019
     - trial_placement.rst
   * - sizing, STAGE_DEPTH 3 to 6, with and without clock gates
     - adf56d3
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - 696,305 at depth 6 (synthesis)
     - synthesis_sizing.rst
   * - first route, first whole sign-off run
     - 0168a7d
     - GDS, sign-off
     - +1.127 / 0
     - +0.053
     - 1,076 tracks, then 0 with the gap blockage
     - router 0; KLayout 1,552 NW.b1
     - see record
     - first_route.rst
   * - whole sign-off run, middle SRAM gap
     - 04b5c2a
     - GDS, sign-off (stopped in DRC)
     - +0.804 / 0 (flow)
     - +0.063 (flow)
     - 0
     - router 0
     - not read
     - signoff_run.rst
   * - whole sign-off run, scan_en tree and port buffer names
     - 7191a5b
     - GDS, sign-off (stopped in DRC)
     - +0.797 / 0 (flow)
     - +0.058 (flow)
     - 0
     - router 0
     - not read
     - signoff_run.rst
   * - whole sign-off run, chains end on the core tree
     - fad8cbb
     - sign-off, FAIL on record only
     - +0.288 / 0
     - +0.047
     - 0
     - 0
     - 987,625
     - signoff_run.rst
   * - whole sign-off run with --record, stronger clock tree
     - e4db567
     - sign-off, SIGNOFF PASS
     - +0.231 / 0
     - +0.040
     - 0
     - 0
     - 986,716
     - signoff_run.rst
   * - placement repair left to the stage after placement (not committed)
     - e4db567 with one flag
     - detailed route
     - +0.423 / 0 (flow)
     - +0.079 (flow)
     - 0
     - router 0
     - 1,063,233
     - closure.rst
   * - rows short of the keep-out
     - a9705d9
     - sign-off timing, clock and layout groups
     - +0.596 / 0
     - +0.013
     - 0
     - router 0
     - not read
     - closure.rst
   * - SRAM input hold margin, whole sign-off run with --record
     - 00d0387
     - sign-off, SIGNOFF PASS; own skew check missed (0.855 ns in shift)
     - +0.293 / 0
     - +0.041
     - 0
     - 0
     - 992,550
     - closure.rst
   * - shift clock driver, whole sign-off run with --record
     - 7f272c8
     - sign-off, SIGNOFF PASS; every own check passes
     - +0.879 / 0
     - +0.075
     - 0
     - 0
     - 989,476
     - closure.rst, worst_paths.rst
   * - release 1.1, ECO of the answer counters, whole sign-off run with --record
     - 84f04b3
     - sign-off, SIGNOFF PASS; every own check passes
     - +0.825 / 0
     - +0.075
     - 0
     - 0
     - 989,871
     - eco_counters.rst
