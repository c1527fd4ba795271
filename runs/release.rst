Releases
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - release
     - commit
     - what changed
     - rebuild and sign off there
   * - 1.0
     - 1a95ca9
     - the design as frozen: RTL at c1a284a, layout built by the flow at 7f272c8
     - ``git checkout 1a95ca9; make signoff``
   * - 1.1
     - 76d6e81
     - DONE_COUNT and ERROR_COUNT saturate at 255 and are cleared by CLEAR, made as an ECO on release 1.0's database
     - ``git checkout 76d6e81; make signoff`` (release 1.0, then the ECO and its sign-off)
   * - 1.2 (candidate, not signed off: mutants)
     - aa6c029 (layout built at b32d235, unchanged since candidate 813ee50)
     - a new base layout with release 1.1's function: clock gates over held registers, scan chains by clock-tree leaf, shared ties, the SRAM clock lead set at fast, spare cells
     - ``git checkout 2d0d3bd; make signoff-level``
   * - 1.3 (candidate, not signed off: mutants)
     - a4fefbd (the ECO on release 1.2's layout; later commits to 2d0d3bd change documents only)
     - CLEAR also clears LAST_REFUSAL, as a metal-only ECO on release 1.2's database (two spare multiplexers, Metal1 to Metal3)
     - ``git checkout 2d0d3bd; make signoff`` (release 1.2, then the ECO and its sign-off)
   * - 1.4 (candidate, not signed off: mutants)
     - 7f2d916 (layout built at 755716c and unchanged to b1ff345)
     - the speed grade: a new base layout closed at 125 MHz with release 1.3's function, signed off at 115 and 125 MHz; same outline, pins, SRAMs and spare cells
     - ``git checkout b1ff345; make signoff``
   * - 1.5 (candidate, not signed off: mutants)
     - 09bba17 (layout built at 2f388b8; later commits change documents only)
     - scan capture timed as a third mode at both grades, scan_en timed; the scan_en tree planned again after the clock tree, hold repaired in all three modes, the hand-off views within their bounds; same function, outline, pins, SRAMs and spare cells
     - ``git checkout 140b157; make signoff``
   * - 1.6 (candidate, not signed off: mutants)
     - d1b13fd (layout built at 85fc5eb; later commits change documents only)
     - the same block in an outline 10% smaller (die 3,414,026 um2): west region 159.84 um, column gap 140.48 um, channels 186.66 um, placement density 0.70, clock tree aimed at 0.40 ns of skew; same function, constraints, pins and their order, SRAMs, modes and grades
     - ``git checkout d1b13fd; make signoff``
   * - 1.7 (released block: candidate, not signed off: mutants; derivative: signed off)
     - 1b4de38 (layouts built at f382fe1; later commits change documents and own checks only)
     - the derivative extrinsic_store_4x1024 with four 1024x64 SRAMs at 115 MHz; the core parameterized by bank count and depth, reorder entries tagged; the released block's netlist and layout unchanged apart from the SRAM instance names, and signed off again
     - ``make signoff`` on main (both layouts, then all three levels)
   * - 1.8 (released block: candidate, not signed off: mutants; derivative: signed off)
     - 815c7f3 (layouts built at 1a62601; later commits change documents only)
     - both layouts fill-complete: metal fill on Metal1 to TopMetal2, decap cells in most filler places and Activ filler, the kit's density rules in every level's DRC, timing and power with the fill from the project's own extraction; netlists, placement and routing unchanged
     - ``make signoff`` on main (both layouts, then all three levels)
   * - 1.9 (released block: candidate, not signed off: mutants; derivative: signed off)
     - c8ac127 (layouts built from the sources of 0d7ab02; record runs at 2d8ccfd, function groups at 2999a37; later commits change documents and pictures only)
     - the handshakes between HCLK and clk_s cleared by copies of both resets asserted at a clock edge, three-stage toggle synchronizers, the status holding register without reset; collision counters kept by a phase fault; both layouts built again from synthesis
     - ``make signoff`` on main (both layouts, then all three levels), two levels at a time on a 47 GB machine
   * - 1.10 (released block: release 1.9's, candidate, not signed off: mutants; derivative: signed off)
     - 659932c (derivative's layout built at 2580981; later commits change documents only)
     - the derivative's clock tree repaired on its routed database: the clk_s port's buffer chain moved onto the line to the core mux, two buffers ahead of the HCLK root mux's scan_clk input; the released block unchanged
     - ``make signoff`` on main; the derivative alone: ``make signoff-design DESIGN=extrinsic_store_4x1024``

Main holds release 1.3's function in rtl/ and tb/ (release 1.3's patches folded in), with no ECO level, and the
derivative beside it: ``make TARGET DESIGN=extrinsic_store_4x1024`` builds and checks the derivative in
build/extrinsic_store_4x1024, with its settings in flow/extrinsic_store_4x1024 and its sign-off configuration
signoff/extrinsic_store_4x1024.toml. Its layout is closed at 8.695 ns, and it has no speed grade. Releases 1.2 and
1.3 are rebuilt and signed off from commit 2d0d3bd, and release 1.4 from commit b1ff345, as the table says. The
modes are func, shift and capture (the capture cycle between two shifts, from release 1.5), each with its own SDC
in constraints/. The constraints take the clk_s period as their one variable (CLK_S_PERIOD), from which the divided
periods, the uncertainties and every port delay are derived. The flow builds the layout once at 8.0 ns. Sign-off,
the own checks and the grade's views take ``GRADE=125`` (default) or ``GRADE=115``, with the configurations
signoff/extrinsic_store_125.toml and signoff/extrinsic_store.toml. runs/speed_grade.rst records how the layout was
closed at 125 MHz.

Release 1.10
============

Release 1.10 repairs the derivative's clock tree on its routed database (clock_repair.rst): the buffers of the
one-load net from the clk_s port to the core mux go onto the line between them, and two buffers go ahead of the
HCLK root mux's scan_clk input. The derivative's layout was built at commit 2580981 from release 1.9's routed
database, which the flow rebuilds unchanged; the released block's layout, netlist, views and figures are release
1.9's.

.. list-table:: Sign-off runs of release 1.10, extrinsic_store_4x1024 (115 MHz)
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - whole, --record at 2580981
     - SIGNOFF PASS, 30 passed
   * - ``make signoff-design DESIGN=extrinsic_store_4x1024`` in a clean clone of 2580981
     - the same final DEF from synthesis (equal SHA-256); SIGNOFF PASS, 31 passed, record included; own checks
       passed but handoff-timing (func at typical 6.0 ps against 5 ps) and power-breakdown (no kind for the
       repair's buffers), both mended at 134d159 and 659932c
   * - --release at 73a1a89
     - SIGNOFF PASS, 31 passed, record included
   * - ``make signoff-design DESIGN=extrinsic_store_4x1024`` in a clean clone of 659932c
     - the same final DEF again; SIGNOFF PASS, 31 passed, record included (DRC 1,975 s); every own check passed
       (layout-checks and grade-checks, make skew and handoff-timing among them)

On the build of the record run every own check passed after the two mends (``make grade-checks``, ``make
layout-checks`` and ``make fill-checks``), make skew among them. ``make signoff``, which runs the three levels at
once, does not fit the machine's 47 GB; the derivative was rebuilt and signed off alone from a clean clone
(``make signoff-design``, the derivative's part of ``make signoff``), and the released levels were not run again,
since nothing of theirs changed.

Release 1.9
===========

Release 1.9 mends two faults of the shared RTL (reset_mend.rst): a reset applied alone could meet a handshake
between HCLK and clk_s, and a phase fault cleared the collision counters. Both layouts were built again from
synthesis with the flow unchanged, from the sources of commit 0d7ab02 (RTL and constraints as committed there).

.. list-table:: Sign-off runs of release 1.9
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - extrinsic_store (115 MHz)
     - extrinsic_store_125 (125 MHz)
     - extrinsic_store_4x1024 (115 MHz)
   * - whole, --record at 2d8ccfd
     - SIGNOFF OPEN (mutants, 24 of 30), 29 passed
     - SIGNOFF OPEN (mutants, 23 of 30), 29 passed
     - SIGNOFF PASS, 30 passed
   * - function groups, --record at 2999a37
     - mutants open alone (24 of 30), 6 passed
     - mutants open alone (24 of 30), 6 passed
     - 7 passed
   * - --release at 49ad374
     - SIGNOFF FAIL on mutants alone (24 of 30), 30 passed, record included
     - not run
     - SIGNOFF PASS, 31 passed, record included

The whole runs of extrinsic_store and the derivative went side by side, and extrinsic_store_125's after them. At
2999a37 the config run gained points that catch mutant 22 at 8.0 ns, so the function groups (lock, design, bench,
coverage, mutants, gate-level simulation, faults) were run again with --record at every level. On the same build
every own check passed at every level (views, reset-sim, reset-crossing-sim, crossing-report, handoff-timing,
compare-arcs, port-paths, path-classes, power-breakdown, scan-sim, spare-report, cell-kinds, metal-density,
compare-abstract, utilization) but make skew on the derivative, which misses its clk_s insertion and the skew
between the scan clock's two sides (reset_mend.rst). make fill-checks gave the same result.

Release 1.8
===========

Release 1.8 makes both layouts fill-complete (fill.rst): metal fill on Metal1 to TopMetal2, decap cells in place
of most filler cells of widths 4 and 8, and Activ filler in the GDS. Every level's sign-off configuration runs the
kit's density rules in its DRC. The netlists, placement and routing are release 1.7's. The layouts were built at
commit 1a62601, and the whole sign-off runs with --record of every level ran at commit 815c7f3.

.. list-table:: Whole sign-off runs of release 1.8
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - extrinsic_store (115 MHz)
     - extrinsic_store_125 (125 MHz)
     - extrinsic_store_4x1024 (115 MHz)
   * - --record at 815c7f3
     - ended by the out-of-memory killer after 25 checks had passed; the gate-level collisions run had given no
       verdict within 20 minutes
     - SIGNOFF OPEN (mutants), 28 passed
     - SIGNOFF PASS, 29 passed
   * - --release at e2c89ae (patience 2)
     - not run, for lack of time once the out-of-memory kills had been run again
     - SIGNOFF FAIL on mutants alone (25 of 30 caught, mutant 1 among the survivors), 29 passed
     - SIGNOFF PASS, 30 passed (at 815c7f3)
   * - ``make signoff`` in a clean clone of 815c7f3
     - ended by the out-of-memory killer; run again in the clone at e2c89ae: SIGNOFF OPEN (mutants), 29 passed
     - SIGNOFF FAIL on mutants alone, 29 passed: mutant 1's config run hung under the load, which counts it as
       caught, so nothing failed under the pending row
     - SIGNOFF PASS, 30 passed, every own check passed
   * - DRC with the density rules
     - 3,498 s (clone)
     - 4,560 s (record), 3,903 s (clone)
     - 3,129 s (record), 3,051 s (clone), 2,004 s (--release, without the extra rules); release 1.7's record run
       took 1,599 s

In the clone, the layout checks of both layouts and every grade check of extrinsic_store_125 and the derivative
passed in ``make signoff``. The grade checks of extrinsic_store failed there, since its run had been ended, and
``make grade-checks GRADE=115`` after the rerun passed every check (views, reset-sim, skew, crossing-report,
handoff-timing, compare-arcs, port-paths, path-classes, power-breakdown).

The runs went three and four side by side with a clean-clone build, which took the 47 GB of memory. The
out-of-memory killer ended two whole runs, and under that load one gate-level run and one mutant run missed
their time limits. Commit e2c89ae sets patience 2 at every level. Mutant 1 survived in the record run, as in
every release since 1.3, so the pending rows stay.

Sign-off's extraction reads no fill, and the decap cells carry no signal, so sign-off's timing figures are release
1.7's. Power rises by the decap cells' leakage, 0.05 mW on each layout. Timing and power with the fill come from
the project's own extraction (fill.rst).

Unchanged design
----------------

The final netlists (written from the databases) equal release 1.7's apart from the filler and decap cells. The
final DEFs equal release 1.7's in every section apart from FILLS and the filler and decap components, and the
38,010 and 26,275 other components are placed as before. ``make compare-gds`` against release 1.7's GDS reports
the fill records on the eight filler layers and the filler cells that the decap cells replaced (67,003 removed and
126,118 added on the released block), and nothing else. In the clean clone, ``make compare-abstract`` found the released
block's abstract equal to release 1.6's digest (size, 509 pins, 578 obstruction shapes), and the derivative's 507
signal pins in release 1.6's names, directions, layers, sides and order.

Release 1.7
===========

Release 1.7 adds the derivative ``extrinsic_store_4x1024`` (derivative.rst) beside the released block, whose
netlist and layout are release 1.6's apart from the eight SRAM instance names. The layouts are those of commit
f382fe1, and the whole sign-off runs with --record of every level ran at commit 0550c25 (records at commit
1b4de38): the derivative gave SIGNOFF PASS with 29 checks passed, and both released levels SIGNOFF OPEN with
mutants alone and release 1.6's figures.

Released block
--------------

``make equivalence-base`` proves the synthesized netlist of commit 0550c25 equal to release 1.6's RTL (commit
3c13b1a), with the eight SRAMs compared at their pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ... boxes, compared
    at their pins alone: 8

The netlist differs from release 1.6's only in the eight SRAM instance names, and the final DEF, after those
names are mapped back, is byte-equal to release 1.6's. The GDS holds the same records apart from the eight
placements that carry the names. Because the DEF is not release 1.6's, both released levels were signed off
again on it.

Own checks
----------

On the working build, on the parasitics of the runs with --record, every own check passed at every level: for
the released block at 125 MHz and at 115 MHz the same figures as release 1.6 (skew 45 figures, crossing report 20,
handoff-timing 36, compare-arcs 8,688 arcs, port-paths 47, path-classes 606, check-views-sdc within 1 ps in every
mode and corner), scan-sim, utilization 66.4%, spare-report (28 groups, 341.3 µm), cell-kinds, metal-density and
``make compare-abstract``, which now holds the released abstract exactly to release 1.6's digest::

    compare-abstract: PASS, size, 509 pins (548 shapes) and 578 obstruction shapes equal those of doc/abstract_release_1.6.txt

and for the derivative::

    scan-sim: PASS, 8 chains shift 1784 bits each through 7069 scan flip-flops in all
    utilization: build/extrinsic_store_4x1024/flow/final.def: utilization 59.5%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 20 groups of 9 cells, every row point within 338.3 um of each kind (limit 350 um)
    compare-abstract: PASS, 507 signal pins keep the names, directions, uses, layers, sides and order along each side of doc/abstract_release_1.6.txt, and 2 supply pins their kind and layers
    check-views-sdc: func at slow, worst setup and hold 0.7696 0.3956 from the project's constraints, 0.7696 0.3956 from the hand-off's: equal within 1 ps
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset, clk_s period 8.695 ns
    skew: PASS, 45 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    handoff-timing: PASS, 36 figures within their limits
    compare-arcs: PASS, 8688 arcs of 9 views within 10 ps optimistic and 50 ps pessimistic
    port-paths: PASS, 47 figures reported
    path-classes: PASS, 606 figures reported

The first run of the derivative's own checks found four faults of the checks themselves, all fixed before these
runs: reset-sim and scan-sim built the eight-bank top (the benches named extrinsic_store), the simulator needed
both SRAM models, path-classes and skew took one instance of the HCLK root mux where the tree builder had made
five, and cell-kinds and power-breakdown had no kind for the tree builder's copies and their buffers. The
derivative's floorplan check was seen to fail on settings that call the arrangement below_keepout ("the upper
row reaches the keep-out"), on a channel of 370 µm ("channel 423.32 um, planned 370.00") and on a die-area limit
of 2,990,000 µm².

Release runs
------------

``signoff run CONFIG --release`` at commit d148928 on the working build::

    SIGNOFF PASS extrinsic_store_4x1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The derivative is signed off. The released block fails on its mutants alone, 25 of 30 against 26, as in release
1.6.

Clean clone
-----------

From a clean clone of commit 3da5084 with build/ an empty link, ``make signoff`` built both layouts and signed
off all three levels, the two designs side by side, in about 90 minutes with the --release runs beside it. Each
final DEF is byte-equal to the working build's, each GDS holds the same records apart from its dates
(6,418,869 records for the released block, 4,301,799 for the derivative), the routed pictures are the committed
ones, and make ended with exit 0::

    SIGNOFF PASS extrinsic_store_4x1024: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN extrinsic_store_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check of both layouts and of every grade passed there, with the working build's figures (scan-sim,
utilization, spare-report, cell-kinds, metal-density, compare-abstract; check-abstract, check-views-sdc,
reset-sim, skew, crossing-report, handoff-timing, compare-arcs, port-paths, path-classes and power-breakdown at
each grade). The first clean clone, of commit d148928, stopped in the derivative's synthesis: the recursive make
for the derivative took the released RTL list from the environment. Commit 449744b sets the list in the
makefile, and the run above is the second.

Release 1.6
===========

Release 1.6 is release 1.5's block in an outline 10% smaller (die 3,414,026 µm², outline.rst). The layout is that
of commit 85fc5eb, and the whole sign-off runs with --record of both levels gave SIGNOFF OPEN with mutants alone
(records at commit d1b13fd), with every goal met, the die-area goal of 3,420,000 µm² included. It is not signed
off: the mutant draw catches 25 of 30 at both levels against the bar of 26.

Own checks
----------

On the working build at commit d1b13fd, on the parasitics of those runs, every own check passed at both grades::

    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    utilization: build/flow/final.def: utilization 66.4%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 28 groups of 9 cells, every row point within 341.3 um of each kind (limit 350 um)
    cell-kinds: PASS, 47 figures reported
    compare-abstract: PASS, 507 signal pins keep the names, directions, uses, layers, sides and order along each side of doc/abstract_release_1.5.txt, and 2 supply pins their kind and layers
    at each grade (125 MHz, then 115 MHz):
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    check-views-sdc: func at slow, worst setup and hold 0.8772 0.4102 from the project's constraints, 0.8772 0.4102 from the hand-off's: equal within 1 ps
    (and equal within 1 ps in func, shift and capture at slow and fast at both grades)
    reset-sim: PASS, all 10 control outputs known in 151 samples after reset, clk_s period 8.000 ns
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset, clk_s period 8.695 ns
    skew: PASS, 45 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    handoff-timing: PASS, 36 figures within their limits
    compare-arcs: PASS, 8688 arcs of 9 views within 10 ps optimistic and 50 ps pessimistic
    port-paths: PASS, 47 figures reported
    path-classes: PASS, 606 figures reported

power-breakdown wrote its tables at both grades (24.645 mW at 125 MHz and 22.777 mW at 115 MHz). The grade checks
first ran while the sign-off runs were still in their DRC, and handoff-timing failed then on the runs' missing
report.json ("9 inputs unread"). It was run again at each grade once the runs had ended, and passed.
``make compare-abstract ABSTRACT_MATCH=exact BASE_ABSTRACT_DIGEST=doc/abstract_release_1.6.txt`` passes on the
layout's abstract. The check of the pin order was seen to fail on a copy of release 1.5's abstract with det_phase
moved to the north edge, and on one with HADDR[0] and HADDR[1] swapped; the floorplan check on a DEF with two west
pins swapped, with HCLK and HRESETn swapped, and on settings with the die-area limit below the die; region-demand
on a database without global routes.

Clean clone
-----------

From a clean clone of commit 2aa973a with build/ an empty link, ``make signoff`` built the layout once from
synthesis to GDS and signed it off at both grades side by side, in 92 minutes. The final DEF is byte for byte that
of the working build, and ``make compare-gds`` against the clone's GDS passed (6,418,869 records equal apart from
dates). Both levels ended, with the record check passing 19 of 19 figures::

    SIGNOFF OPEN extrinsic_store_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check of the layout and of both grades passed there, with the figures of the working build above
(utilization 66.4%, 28 spare groups within 341.3 um, skew, crossing-report, handoff-timing and compare-arcs at
both grades, check-views-sdc equal within 1 ps in every mode and corner).

Release runs
------------

``signoff run --release`` on both configurations at commit d1b13fd (working build, layout of commit 85fc5eb)::

    SIGNOFF FAIL extrinsic_store_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Mutants is the only failed check at both, as in releases 1.2 to 1.5.

The first layout of the same floorplan (commit 6b8b012, records at commit b469bfa) also ended SIGNOFF OPEN with
mutants alone, but failed skew (clk_s insertion 3.022 ns against 2.7 ns) and compare-arcs (12.7 ps optimistic).
Both were fixed at their cause before the layout above (outline.rst).

Release 1.5
===========

Release 1.5 adds the capture mode at both grades on a layout with release 1.4's function, outline, pins, SRAMs and
spare cells (capture.rst). The layout is that of commit 2f388b8, and the whole sign-off runs with --record of both
levels gave SIGNOFF OPEN with mutants alone (records at commit 09bba17). It is not signed off: the mutant draw
catches 25 of 30 at both levels against the bar of 26.

Own checks
----------

On the working build at commit 09bba17, on the parasitics of those runs, every own check passed at both grades::

    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    utilization: build/flow/final.def: utilization 59.4%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 32 groups of 9 cells, every row point within 325.5 um of each kind (limit 350 um)
    cell-kinds: PASS, 47 figures reported
    compare-abstract: PASS, size, 509 pins (550 shapes) and 579 obstruction shapes equal those of doc/abstract_release_1.2.txt
    at each grade (125 MHz, then 115 MHz):
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    check-views-sdc: capture at slow, worst setup and hold 11.9837 0.4180 from the project's constraints, 11.9836 0.4180 from the hand-off's: equal within 1 ps
    (and equal within 1 ps in func, shift and capture at slow and fast at both grades)
    reset-sim: PASS, all 10 control outputs known in 151 samples after reset, clk_s period 8.000 ns
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset, clk_s period 8.695 ns
    skew: PASS, 45 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    handoff-timing: PASS, 36 figures within their limits
    compare-arcs: PASS, 8688 arcs of 9 views within 10 ps optimistic and 50 ps pessimistic
    port-paths: PASS, 47 figures reported
    path-classes: PASS, 606 figures reported

power-breakdown wrote its tables at both grades (24.034 mW at 125 MHz and 22.220 mW at 115 MHz).

Clean clone
-----------

From a clean clone of commit 09bba17 with build/ an empty link, ``make signoff`` built the layout once from
synthesis to GDS and signed it off at both grades side by side. The final DEF is byte for byte that of the working
build, and ``make compare-gds`` against the clone's GDS passed (6,558,229 records equal apart from dates). Both
levels ended, with the record check passing 19 of 19 figures::

    SIGNOFF OPEN extrinsic_store_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The checks of the layout then passed on the clone::

    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    utilization: build/flow/final.def: utilization 59.4%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 32 groups of 9 cells, every row point within 325.5 um of each kind (limit 350 um)
    cell-kinds: PASS, 47 figures reported
    compare-abstract: PASS, size, 509 pins (550 shapes) and 579 obstruction shapes equal those of doc/abstract_release_1.2.txt

Every check of each grade then passed on the clone at 125 MHz and at 115 MHz: check-views-sdc equal within 1 ps
in all three modes at both corners, reset-sim, skew (45 figures), crossing-report (20), handoff-timing (36),
compare-arcs (8,688 arcs of 9 views), port-paths, path-classes (606 figures) and power-breakdown (24.034 and
22.220 mW). The log of make shows no failed target.

Release runs
------------

``signoff run --release`` on both configurations at commit 09bba17 (working build, layout of commit 2f388b8)::

    SIGNOFF FAIL extrinsic_store_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Mutants is the only failed check at both, as in releases 1.2 to 1.4.

Release 1.4
===========

Release 1.4 is the speed grade: a new base layout with release 1.3's function, closed at 125 MHz and signed off
on the same DEF and GDS at 115 MHz (level extrinsic_store) and at 125 MHz (level extrinsic_store_125)
(speed_grade.rst). It is not signed off: the mutant draw catches 25 of 30 at both levels against the bar of 26,
and every other sign-off check passes.

Clean clone
-----------

From a clean clone of commit 99fd110 with build/ an empty link, ``make signoff`` built the layout once from
synthesis to GDS and signed it off at both grades side by side. The final DEF is byte for byte that of the working
build, and ``make compare-gds`` against the working build's GDS passed (6,649,121 records equal apart from dates).
Both levels ended::

    SIGNOFF OPEN extrinsic_store_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The record check passed at both (19 of 19 figures within 2% of runs/signoff.csv). The checks of the layout and of
each grade then gave the lines below. power-breakdown stopped at both grades on a cell name that its classifier
did not know (wire17695, a buffer that the routed repair adds on a long net); commit 7f2d916 counts such cells as
electrical repair, and with the clone brought to that commit ``make power-breakdown`` passed at both grades
(24.482 mW at 125 MHz and 22.628 mW at 115 MHz over 153,524 instances). make exited 1, for that stop and for the
two misses of the hand-off views that README lists::

    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    utilization: build/flow/final.def: utilization 59.6%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 32 groups of 9 cells, every row point within 325.5 um of each kind (limit 350 um)
    cell-kinds: PASS, 47 figures reported
    compare-abstract: PASS, size, 509 pins (550 shapes) and 579 obstruction shapes equal those of doc/abstract_release_1.2.txt
    at each grade (125 MHz, then 115 MHz):
    check-views-sdc: shift at slow, worst setup and hold 11.6734 0.3701 from the project's constraints, 11.6747 0.3701 from the hand-off's: DIFFERENT
    reset-sim: PASS, all 10 control outputs known in 151 samples after reset, clk_s period 8.000 ns
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset, clk_s period 8.695 ns
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    handoff-timing: PASS, 24 figures within their limits
    deviation: shift slow: setup of rst_n against scan_clk: view 5.3375 ns, flat 5.3514 ns, optimistic by 13.9 ps
    compare-arcs: FAIL, 1 deviations in 5790 arcs
    port-paths: PASS, 47 figures reported
    path-classes: PASS, 208 figures reported
    error: no kind for wire17695 (sg13g2_buf_16)

Release runs
------------

``signoff run --release`` on both configurations at commit 7f2d916::

    SIGNOFF FAIL extrinsic_store_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Mutants is the only failed check at both, as in releases 1.2 and 1.3.

Release 1.3
===========

Release 1.3 is release 1.2's layout with a metal-only ECO that makes CLEAR clear LAST_REFUSAL
(eco_refusal_clear.rst). It is not signed off: its mutant draw catches 25 of 30 against the bar of 26, and every
other check passes.

Clean clone
-----------

From a clean clone of commit 58b9479 with build/ an empty link, ``make signoff`` rebuilt release 1.2 from
synthesis to GDS. The final DEF is byte for byte that of the working build, and ``make compare-gds`` against the
working build's GDS passed (6,670,809 records equal apart from dates). Release 1.2's level ended::

    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, every row point within 327.8 um of each kind (limit 350 um)
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, the pin map of build/flow/views/extrinsic_store.lef equals doc/pin_map.rst

The ECO level then rebuilt release 1.3 on that database and its sign-off passed every check but two. Mutants
stayed open, and record failed, because runs/signoff.csv still held release 1.1's ECO figures at that commit
(power 27.653 against 22.289 mW, cell area 989,871 against 962,245 um2). The next commit recorded release
1.3's. The hand-off parasitics then refused the ECO's DEF, because the splice had put the two new nets at the
end of the NETS section, where sign-off's export of the layout keeps the database's order. Commit a4fefbd writes
the DEF again in that order. It now equals sign-off's export byte for byte and differs from the earlier DEF only
in the place of those two nets. The clone was brought to a4fefbd and ``make ECO=1 signoff-level`` repeated
which ended ``SIGNOFF OPEN extrinsic_store_eco (not signed off): 30 passed; open: mutants``, record included. Every
own check, view check and report of that level passed there too, with the same lines as below, and make exited 0.

Own checks of the ECO layout at commit a4fefbd, on the parasitics of the whole run with --record::

    check-abstract: PASS (build/eco/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    check-views-sdc: func at slow, worst setup and hold 0.7603 0.4199 from the project's constraints, 0.7606 0.4199 from the hand-off's: equal within 1 ps
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    utilization: build/eco/flow/final.def: utilization 59.3%, 0 nets wired in the keep-out, 0 failures
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, 2 in use as listed, every row point within 591.7 um of each kind left
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, size, 509 pins (550 shapes) and 579 obstruction shapes equal those of build/flow/views/extrinsic_store.lef
    touched-paths: PASS, 12 figures within their limits
    compare-gds: PASS, no base layer, cell or cell placement changed; changed layers: Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing
    refusal-clear-on-1.2: PASS, every changed case fails on release 1.2 and the cases at and after the clearing edge pass

The scan shift runs through all 10,964 scan flip-flops of the eight chains, with the spares still off them.
The hand-off views of release 1.3 are the GDS, the abstract, Liberty of both modes at three corners, the
netlists, the SPEF of three corners, the SDC of both modes and the crossing report, in build/eco/flow/views.

Release runs
------------

``signoff run --release`` on both configurations, at commit ecadd86 (records of release 1.3 included)::

    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL extrinsic_store_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

In both, drc, lvs, goals and record passed, and only mutants failed (25 of 30 each). Release 1.3's run read the
ECO DEF from before commit a4fefbd, so it was repeated at a4fefbd on the DEF in the database's order, with the
same verdict (30 passed, mutants failed).

Release 1.2
===========

Release 1.2 is not signed off. Its layout is the one built at commit b32d235, and the whole sign-off run with
--record on it gave SIGNOFF OPEN, mutants open (power_recovery.rst).

Testbench with the collisions run (commit aa6c029)
--------------------------------------------------

Commit aa6c029 moves the collisions run into the testbench and adds three attempts at the surviving mutants
(mutants.rst). No RTL, constraint or flow file changed. The whole sign-off run with --record on the layout in
place gave the same figures as before, so runs/signoff.csv is unchanged::

    OPEN  mutants      1 of 2 items passed, 2377 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 2474 s
    SIGNOFF OPEN extrinsic_store (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults, record

From a clean clone of commit aa6c029 with build/ an empty link, ``make signoff`` rebuilt the flow from
synthesis to GDS, ran the whole sign-off, built the views and ran every own check and report, in 50 minutes,
ending with exit 0. Its final DEF is byte for byte the candidate's, and its GDS equals the candidate's record by
record apart from the dates in the library and cell headers (``make compare-gds``, 6,670,809 records)::

    OPEN  mutants      1 of 2 items passed, 633 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2249 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, every row point within 327.8 um of each kind (limit 350 um)
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, the pin map of build/flow/views/extrinsic_store.lef equals doc/pin_map.rst

``signoff run signoff/extrinsic_store.toml --release`` on the same clone then failed on the mutants alone. The
testbench alone now catches 25 of 30, where the release bar is 26::

    FAIL  mutants      1 of 2 items passed, 496 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 513 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 802 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.6225e+05 power_mw=22.289 setup_slack_ns=0.67541 hold_slack_ns=0.13873 ...
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
    levels, faults

Every other check of the release passed, the record included.

Candidate (commit 813ee50)
--------------------------

From a clean clone of commit 813ee50 with build/ an empty link, ``make signoff`` rebuilt the flow from synthesis
to GDS, with a final DEF byte for byte that of the recorded run, ran the whole sign-off, built the views and ran
every own check and report. It took 43 minutes and ended with exit 0, since an open verdict exits 0::

    OPEN  mutants      1 of 2 items passed, 255 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, every row point within 327.8 um of each kind (limit 350 um)
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, the pin map of build/flow/views/extrinsic_store.lef equals doc/pin_map.rst

``signoff run signoff/extrinsic_store.toml --release`` on the same clone then failed on the mutants alone, as it
must: a release counts the locked testbench without the directed bench, and allows nothing open::

    FAIL  mutants      1 of 2 items passed, 260 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 570 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.6225e+05 power_mw=22.289 setup_slack_ns=0.67541 hold_slack_ns=0.13873 ...
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
    levels, faults

Every other check of the release passed, the record included. The release run leaves out the DRC deck's extra
rules, and the whole runs on the same layout ran them and passed.

Releases 1.1 and 1.0
====================

Release 1.1
-----------

Release 1.1 is commit 76d6e81, the ECO of the answer counters on release 1.0's database (eco_counters.rst). From
a clean clone of that commit with build/ an empty link, ``make signoff`` rebuilt release 1.0 from synthesis to
GDS, ran its whole sign-off, views, own checks and reports, then applied the ECO and did the same for release
1.1. Both final DEFs were byte for byte those of the runs recorded before (release 1.0 that of commit 7f272c8,
release 1.1 that of commit 84f04b3). It ended with exit 0::

    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    touched-paths: PASS, 64 figures within their limits
    ...
    SIGNOFF PASS extrinsic_store_eco: 31 passed; not applicable: rebuilt, levels, faults
    check-abstract: PASS (build/eco/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 28 figures within their limits
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    touched-paths: PASS, 64 figures within their limits
    compare-abstract: PASS, build/eco/flow/views/extrinsic_store.lef equals build/flow/views/extrinsic_store.lef byte for byte
    eco-removed: PASS, the 32 removed cells are the 32 listed

``signoff run signoff/extrinsic_store_eco.toml --release`` on the same clone passed with nothing open::

    PASS  frozen       7 of 7 items passed, 194 s
            note: placement: frozen.except allows 32 changes
    PASS  drc          3 of 3 items passed, 549 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.8987e+05 power_mw=27.653 setup_slack_ns=0.82546 hold_slack_ns=0.074597 ...
    SIGNOFF PASS extrinsic_store_eco: 31 passed; not applicable: rebuilt, levels, faults

As for release 1.0, the release run leaves out the DRC deck's extra rules, and the whole run with --record on
the same layout ran them and passed (eco_counters.rst). Commits after 76d6e81 change only documents, the cell
kinds report (which now counts the ECO's cells apart) and this record. The whole ``make signoff`` took about 80
minutes, most of it in the two DRC runs.

Release 1.0
-----------

Release 1.0 is commit 1a95ca9. From a clean clone with build/ an empty link, ``make signoff``
rebuilt the flow from synthesis to GDS (a layout identical to that of commit 7f272c8, the same final DEF), ran
the whole sign-off, built the views and ran every own check and report. It ended with exit 0::

    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 28 figures within their limits
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic

``signoff run signoff/extrinsic_store.toml --release`` then passed with nothing open::

    PASS  drc          3 of 3 items passed, 411 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.8788 hold_slack_ns=0.074598 power_mw=27.646 ...
    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules, as the sign-off command does for a release of over
10,000 cells. The whole run with --record on the same layout ran them and passed (closure.rst).
