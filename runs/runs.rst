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
   * - release 1.2 trial: gated RTL before the review, shared ties, SRAM lead at fast, scan by leaf; sign-off slack only
     - uncommitted on b44e2fa
     - GDS, sign-off slack
     - +0.356 / 0
     - +0.103
     - 0
     - not run
     - not summed; 36,344 cells
     - power_recovery.rst
   * - release 1.2 trial: spares placed before the tree, 0.4 ns setup margin; sign-off slack only
     - uncommitted on 877483f
     - GDS, sign-off slack
     - +0.662 / 0
     - +0.129
     - 0
     - not run
     - 967,678 (own count)
     - power_recovery.rst
   * - release 1.2 trial: power recovery above 0.7 ns
     - uncommitted on 877483f
     - GDS, sign-off slack
     - +0.537 / 0
     - +0.133
     - 0
     - not run
     - not summed; 37,603 cells
     - power_recovery.rst
   * - release 1.2, first whole sign-off run (stopped in DRC)
     - 74938bb
     - sign-off: electrical FAIL (a lock-up latch's leaf at fanout 9, scan_mode slew)
     - met
     - met
     - 0
     - stopped
     - 963,000 (own count)
     - power_recovery.rst
   * - release 1.2, whole sign-off run with --record
     - 4859040
     - sign-off, SIGNOFF OPEN (mutants); goals met; own checks pass but compare-arcs
     - +0.609 / 0
     - +0.137
     - 0
     - 0
     - 963,285
     - power_recovery.rst, power_breakdown.rst
   * - release 1.2 trial: clock muxes beside their root buffers
     - b32d235
     - GDS, sign-off slack, make skew and compare-arcs on its parasitics
     - +0.675 / 0
     - +0.139
     - 0
     - not run
     - 962,245
     - power_recovery.rst
   * - release 1.2, whole sign-off run with --record
     - b32d235
     - sign-off, SIGNOFF OPEN (mutants 23 of 30, without the directed bench); goals met; every own check passes
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - power_recovery.rst
   * - directed bench (bench, coverage and mutants only)
     - 93a1a42
     - sign-off --only bench,coverage,mutants: mutants 25 of 30, coverage lines 99.5%, branches 99.0%
     -
     -
     -
     -
     -
     - doc/plan.rst, Mutants
   * - release 1.2, clean-clone make signoff and --release
     - 813ee50
     - make signoff: SIGNOFF OPEN (mutants 25 of 30), every own check passes; --release: SIGNOFF FAIL (mutants 23 of 30 with the testbench alone)
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - release.rst
   * - gating equivalence, unbounded proof against release 1.1's RTL
     - d1e49b5
     - make gating-equivalence: 3 of 3 modules equal with no bound; 3 copies with an enable term dropped fail
     -
     -
     -
     -
     -
     - doc/design_review.rst, Clock gating of held registers
   * - testbench with the collisions run and three attempts at the survivors, whole sign-off run with --record
     - aa6c029
     - sign-off, SIGNOFF OPEN (mutants 25 of 30 by the testbench alone); figures unchanged
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - mutants.rst
   * - release 1.2, clean-clone make signoff and --release
     - aa6c029
     - make signoff: SIGNOFF OPEN (mutants 25 of 30), same DEF, GDS equal apart from dates, every own check passes; --release: SIGNOFF FAIL (mutants 25 of 30)
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - release.rst
   * - release 1.3, metal-only ECO (two mux2 spares, 7 nets routed on Metal2 and Metal3 with every other net held)
     - d024703
     - ECO stage: router 0 violations, antennas 0; sign-off --only logic,timing and layout,decks all pass, frozen 15 of 15
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - eco_refusal_clear.rst
   * - release 1.3, whole sign-off run with --record
     - 58b9479
     - sign-off, SIGNOFF OPEN (29 passed, mutants 25 of 30 on the patched RTL's draw); 0 cells added, removed, moved or resized, 7 nets rerouted
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - eco_refusal_clear.rst
   * - releases 1.2 and 1.3, clean-clone make signoff and --release
     - 58b9479, a4fefbd
     - release 1.2 rebuilt (same DEF, GDS equal apart from dates), SIGNOFF OPEN (mutants); --release of both: SIGNOFF FAIL on mutants alone (25 of 30 each)
     - +0.675 / 0
     - +0.139
     - 0
     - 0
     - 962,245
     - release.rst
   * - release 1.3's routed database timed with the 125 MHz constraints (make path-classes, its sign-off parasitics)
     - 441dd2b
     - timing only; every class met, worst SRAM inputs
     - +0.092 / 0 (own check)
     - +0.139
     - 0
     - 0
     - 962,245
     - speed_grade.rst
   * - first layout at 8.0 ns, the flow's settings of release 1.2 (sign-off --only slack,electrical,clocks)
     - 441dd2b
     - routed; worst path an SRAM input that the flow read at +0.714 ns
     - +0.048 / 0 at 125 MHz, +0.723 at 115 MHz
     - +0.131
     - 0
     - 0
     - not measured
     - speed_grade.rst
   * - release 1.4: the flow reads wires as sign-off (capacitance by corner, vias at the LEF's resistance); whole sign-off of both levels with --record
     - 755716c (records at f461640)
     - routed, SIGNOFF OPEN at 115 MHz, SIGNOFF FAIL on mutants alone at 125 MHz (before its pending row); 28 passed each
     - +0.510 / 0 at 125 MHz, +0.858 / 0 at 115 MHz
     - +0.122
     - 0
     - 0
     - 974,431
     - speed_grade.rst
   * - release 1.4, clean-clone make signoff and --release of both levels
     - 99fd110, 7f2d916
     - layout rebuilt (same DEF, GDS equal apart from dates), SIGNOFF OPEN (mutants) at both levels with record; --release of both: SIGNOFF FAIL on mutants alone (25 of 30 each)
     - +0.510 / 0 at 125 MHz, +0.858 / 0 at 115 MHz
     - +0.122
     - 0
     - 0
     - 974,431
     - release.rst
   * - capture on release 1.4's database: capture constraints with its sign-off parasitics, both levels
     - abbfb61
     - routed (release 1.4's layout); --only slack, electrical and the constraint groups: slack met in capture, electrical FAIL (five scan_en leaf buffers over 300 fF in capture, worst 378 fF)
     - +0.510 / 0 at 125 MHz, +11.344 in capture
     - +0.122
     - 0
     - 0
     - 974,431
     - capture.rst
   * - scan_en tree planned again after the clock tree, leaf gap of 60 um on both test controls
     - working tree before cd7d573
     - routed; --only timing groups: capacitance met, slew FAIL (4 pins, 2.523 against 2.507 ns at slow, a 584 um functional net)
     - +0.492 / 0 at 125 MHz, +0.839 / 0 at 115 MHz
     - +0.138
     - 0
     - not run
     - not read
     - capture.rst
   * - and 10% of the slew and load limits kept in hand by repair
     - cd7d573
     - routed; --only timing groups passed; whole runs of both levels, stopped for the next layout before they ended: antenna FAIL (scan_mode port net, ratio 260 on Metal5), every other finished check passed but mutants
     - +0.503 / 0 at 125 MHz, +0.851 / 0 at 115 MHz
     - +0.141
     - 0
     - not read
     - not read
     - capture.rst
   * - release 1.5: the leaf gap on scan_en alone, whole runs with --record of both levels
     - 2f388b8 (recorded at 09bba17)
     - SIGNOFF OPEN (mutants) at both levels, 28 checks passed, every goal met
     - +0.603 / 0 at 125 MHz, +0.963 / 0 at 115 MHz
     - +0.144
     - 0
     - 0
     - 967,217
     - capture.rst
   * - release 1.6 trial T1: the plan's split (west 200.16 µm, gap 100.16 µm, channels 186.66 µm), density 0.60
     - 6b8b012 with the plan's widths and density
     - global route, stopped (setup missed)
     - -0.60 / -0.60 (flow, global routes, 8.0 ns)
     - +0.08 (flow)
     - 1,789 edges, 2,965 tracks
     - not routed
     - 984,775 (global route, flow)
     - outline.rst
   * - release 1.6 trials T2 to T7: density 0.70, the gap widened from the west region, channel B from the south region
     - 6b8b012 with the trial's settings
     - global route
     - from -1.00 to +0.27 (flow, global routes)
     - +0.10 (flow)
     - from 3 to 1,565 edges after repair
     - not routed
     - not read
     - outline.rst
   * - release 1.6 first layout T8: west 159.84 µm, gap 140.48 µm, density 0.70, whole runs with --record; skew (clk_s insertion 3.022 ns) and compare-arcs (12.7 ps) failed
     - 6b8b012 (recorded at b469bfa)
     - SIGNOFF OPEN (mutants) at both levels, 28 checks passed, every goal met, die 3,414,026 µm²
     - +0.269 / 0 at 125 MHz, +0.617 / 0 at 115 MHz
     - +0.139
     - 8 edges, 8 tracks (after repair)
     - 0
     - 975,643
     - outline.rst
   * - release 1.6 layout: T8 with the clock tree aimed at 0.40 ns and the view fix, whole runs with --record of both levels
     - 85fc5eb (recorded at d1b13fd)
     - SIGNOFF OPEN (mutants) at both levels, 28 checks passed, every goal met, every own check passed
     - +0.429 / 0 at 125 MHz, +0.777 / 0 at 115 MHz
     - +0.143
     - 2 edges, 2 tracks (after repair)
     - 0
     - 969,040
     - outline.rst
   * - derivative trial A: banks to the north edge, channel 370 µm, density 0.70
     - e562d61
     - global route
     - +0.602 / 0 at 8.695 ns (flow)
     - +0.125
     - 2 tracks (make region-demand)
     - 
     - 
     - derivative.rst
   * - derivative trial B: upper row below the keep-out, channel 370 µm
     - e562d61
     - global route
     - +0.710 / 0 (flow)
     - +0.100
     - 1,303 tracks, 1,300 on edges without capacity
     - 
     - 
     - derivative.rst
   * - derivative trial A3: A at density 0.80
     - e562d61
     - placement (tiles split between channel and south region)
     - 
     - 
     - 
     - 
     - 
     - derivative.rst
   * - derivative trial A2: A with a 420 µm channel
     - e562d61
     - global route
     - +0.705 / 0 (flow)
     - +0.101
     - 33 tracks
     - 
     - 
     - derivative.rst
   * - derivative, first routed layout of A2
     - e562d61
     - routed (flow)
     - +0.789 / 0 (flow)
     - +0.083; capture -0.591 at slow
     - 
     - 0
     - 
     - derivative.rst
   * - derivative extrinsic_store_4x1024, whole run with --record
     - f382fe1 (recorded at 1b4de38)
     - SIGNOFF PASS, 29 checks passed, every goal met, every own check passed; --release SIGNOFF PASS
     - +0.770 / 0 at 115 MHz
     - +0.131
     - 30 tracks (make region-demand, 27 on edges without capacity)
     - 0
     - 641,113
     - derivative.rst
   * - released block on the parameterized RTL (release 1.6's DEF apart from the SRAM names), whole runs with --record
     - f382fe1 (recorded at 1b4de38)
     - SIGNOFF OPEN (mutants) at both levels, 28 checks passed, release 1.6's figures; --release fails on mutants alone
     - +0.429 / 0 at 125 MHz, +0.777 / 0 at 115 MHz
     - +0.143
     - as release 1.6
     - 0
     - 969,040
     - release.rst
   * - fill 1: 0.6 µm from all metal, squares, grounded-fill timing of the derivative
     - 0cbc51f
     - fill stage, own extraction
     - +0.435 / 0 with fill (flow); clk_s insertion 2.692 ns
     - +0.132 with fill (flow)
     - 
     - not run
     - 641,113
     - fill.rst
   * - fill 2: 2 µm from clock wires
     - 9105fbd
     - fill stage, own extraction
     - +0.602 / 0 with fill (flow); released Metal2 34.9%
     - +0.132 with fill (flow)
     - 
     - not run
     - 641,113
     - fill.rst
   * - fill 3: kit's 0.42 µm from signal metal, rectangles, decap cells and Activ filler
     - 1a62601
     - GDS, own extraction
     - +0.562 / 0 (derivative), +0.709 / 0 (released, 115 MHz), +0.361 / 0 (125 MHz), all with fill (flow)
     - +0.132 and +0.144 with fill (flow)
     - 
     - 0 with the density rules
     - 641,113 and 969,040
     - fill.rst
   * - release 1.8, whole runs with --record
     - 1a62601 (runs at 815c7f3)
     - sign-off
     - +0.777 / 0 (115 MHz), +0.429 / 0 (125 MHz), +0.770 / 0 (derivative), all without the fill
     - +0.131 and +0.143
     - 
     - 0 with the density rules
     - 641,113 and 969,040
     - release.rst
   * - reset mend, first layouts (collision_clear still on the handshake reset)
     - working tree before 0d7ab02
     - GDS, flow only
     - +0.647 / 0 at 8.0 ns (released), +0.841 / 0 (derivative) (flow)
     - +0.138 and +0.142 (flow)
     - 0
     - not run
     - not measured
     - reset_mend.rst
   * - release 1.9, whole runs with --record
     - 0d7ab02 (runs at 2d8ccfd)
     - sign-off
     - +0.819 / 0 (115 MHz), +0.472 / 0 (125 MHz), +0.796 / 0 (derivative), all without the fill
     - +0.124 and +0.128
     - 
     - 0 with the density rules
     - 646,855 and 978,589
     - release.rst
   * - derivative clock repair, the layout tool's repair of the routed tree at 0.30 ns of skew
     - working tree before 2580981
     - routed ECO, flow only
     - +0.69 / 0 (flow); latest clk_s sink 3.10 ns at slow, from 2.68 ns (flow)
     - +0.05 (flow)
     - 
     - not run
     - not measured
     - clock_repair.rst
   * - derivative clock repair, chain moved and one delay cell of 0.39 ns at slow ahead of the bus root mux
     - working tree before 2580981
     - routed ECO, flow only
     - +0.80 / 0 (flow); clk_s insertion 2.511 ns, scan clock sides 0.309 and 0.339 ns apart (flow)
     - +0.127 after 174 hold buffers (flow)
     - 0
     - not run
     - not measured
     - clock_repair.rst
   * - release 1.10, derivative's clock repair (chain moved, two buffers), whole run with --record
     - 2580981 (run at 2580981)
     - sign-off
     - +0.791 / 0 (derivative), without the fill
     - +0.124
     - 
     - 0 with the density rules
     - 646,874
     - clock_repair.rst
