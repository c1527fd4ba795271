Release 1.10: the derivative's clock tree repaired on its routed database
=========================================================================

Release 1.10 repairs the derivative's clock tree, which missed two of the project's clock targets in release 1.9.
The released block (extrinsic_store and extrinsic_store_125) is not changed: its layout, netlist and figures are
release 1.9's.

The miss
--------

``make skew`` on the derivative's release 1.9 layout (sign-off's parasitics of the record run at commit 2d8ccfd)
failed at the slow corner on two figures: clk_s insertion 2.796 ns against 2.7 ns (2.820 ns with fill), and the
scan clock's bus side against its core side, in shift and capture, 0.631 ns against 0.6 ns. Release 1.8's layout
had 2.546 and 0.160 ns.

Causes
------

Both were read from the routed database with sign-off's parasitics.

* The net from the clk_s port to the core clock mux has one load, the mux. The tree builder gave it three
  buffers and placed them at points of its own grid, at (987, 8), (1,474, 321) and (1,733, 771) um, while the mux
  stands at (973, 711) um, beside the root buffer of the core tree. The edge ran about 2,300 um to the mux,
  against about 720 um on the line, and left the mux's output at 0.863 ns at slow. Every clk_s sink, and every
  sink of the divided clocks, paid for it.
* The latest clk_s sinks are the flip-flops of staging and reorder entries behind their clock gates. The
  flip-flops of one entry lie in two places about 400 um apart (bank 2's decoder entry 3 at y = 238 to 336 um
  and 711 to 790 um), so the tree under the gate has four levels and a long wire; bank 2's decoder entries 3 and
  5 were the latest sinks, at 2.796 and 2.752 ns.
* In shift both trees carry scan_clk. The flow's clock stage puts delay cells ahead of the HCLK root mux until
  the mean latencies of the two sides meet on placement estimates. Routed, the core side came out later than
  the estimate, its latest sinks (the gated entries above) latest of all, and the bus side, at 1.953 to 2.001 ns,
  sat below the core side's whole range of 2.102 to 2.584 ns.

The repair
----------

A new stage between detailed routing and finishing, on the derivative alone (flow/extrinsic_store_4x1024/
clock_repair.tcl, database 5_3_clock_repair; finishing starts from it):

1. The chain's first buffer stays beside the clk_s port. The other two go onto the line from it to the core mux,
   the last where that line meets the lower SRAM row's halo, the middle one halfway: clkbuf_1_0__f_clk_s from
   (1,473.6, 321.3) to (983.5, 177.7) um and clkbuf_leaf_0_clk_s from (1,733.3, 771.1) to (986.4, 336.4) um
   after legalization.
2. Buffers (sg13g2_buf_2) go ahead of the HCLK root mux's scan_clk input one at a time, until the two sides of
   the scan clock lie within 0.45 ns of each other on the flow's extraction at both shift corners, or one more
   brings them no closer. func does not select that input. Two were added.
3. The touched nets are routed again incrementally, and the route stage's repair of the last misses runs on the
   extracted wires. It found nothing to repair.

The edits lie on clock nets alone. Against release 1.9's routed DEF, the two chain buffers are the only cells
that moved, and the three nets of the chain and the net ahead of the HCLK root mux's scan input the only nets
whose wires changed, beside the two new nets; the function is release 1.9's. A clean clone of commit 2580981 rebuilt the derivative from synthesis to the same final DEF
(equal SHA-256). With the new finishing script, the released block's finishing and fill stages, run again on its
release 1.9 routed database, gave the same 6_finish.def and final.def as release 1.9.

Tries that were not kept
~~~~~~~~~~~~~~~~~~~~~~~~

* The layout tool's own repair of a routed tree, asked for 0.30 ns of skew, made the latest clk_s sink later
  (3.10 ns at slow on the flow's extraction, from 2.68 ns), since it evened the tree out by delaying the early
  branches. Not used.
* One delay cell (sg13g2_dlygate4sd1_1) in the place of the two buffers put the bus side 0.39 ns later at slow
  and 0.16 ns at fast, and the sides 0.31 ns apart on the flow's extraction, but it took hold slack from the
  paths from the core side into the bus side in shift and capture (the status holding register's inputs and a
  scan hop), and the repair added 174 hold buffers. The two buffers, 0.19 ns at slow and 0.08 ns at fast, needed
  none.

Flow figures
------------

The stage's report (build/extrinsic_store_4x1024/flow/reports/5_3_clock_repair.txt), on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (release 1.9)
     - after the repair
   * - clk_s sinks at slow (ns)
     - 2.238 to 2.684
     - 2.064 to 2.511
   * - clk_det, clk_dec latest sink at slow (ns)
     - 2.384, 2.434
     - 2.210, 2.258
   * - scan clock at slow: core side, bus side, apart (ns)
     - 2.035 to 2.481, 1.926 to 1.981, 0.555
     - 2.034 to 2.480, 2.122 to 2.176, 0.359
   * - scan clock at fast: core side, bus side, apart (ns)
     - 0.977 to 1.312, 0.822 to 0.851, 0.491
     - 0.976 to 1.312, 0.907 to 0.935, 0.405
   * - setup WNS func slow, hold WNS every mode at fast (ns)
     - +0.806, +0.127
     - +0.801, +0.127

Sign-off
--------

The derivative's whole run with --record at commit 2580981 (runs/signoff.csv) gave SIGNOFF PASS with 30 checks
passed, and its own checks ran on that run's parasitics (``make grade-checks``, ``make layout-checks`` and ``make
fill-checks DESIGN=extrinsic_store_4x1024``).

.. list-table:: Release 1.9 against release 1.10 on the derivative (func, slow for setup, fast for hold; power at
   typical on the workload)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.9
     - release 1.10
   * - clk_s insertion at slow (``make skew``; limit 2.7 ns)
     - 2.796 ns, missed; 2.820 ns with fill
     - 2.607 ns; 2.620 ns with fill
   * - scan clock, bus side against core side, shift and capture at slow (limit 0.6 ns)
     - 0.631 ns, missed
     - 0.436 ns; 0.437 ns with fill (0.352 ns at fast)
   * - clk_det and clk_dec insertion at slow (limit 3.0 ns)
     - 2.468 and 2.515 ns
     - 2.279 and 2.323 ns
   * - clk_s skew, crossing skews to clk_det and clk_dec at slow (limit 0.6 ns)
     - 0.482, 0.328, 0.385 ns
     - 0.483, 0.328, 0.385 ns
   * - setup WNS func
     - +0.796 ns (SRAM read); +0.764 ns with fill
     - +0.791 ns (SRAM read); +0.784 ns with fill (strobe inputs)
   * - setup WNS shift and capture
     - +13.030 ns
     - +13.019 ns
   * - hold WNS, every mode at fast
     - +0.124 ns
     - +0.124 ns (lock-up latch); +0.125 ns with fill
   * - hold into the SRAM inputs at fast
     - +0.153 ns
     - +0.153 ns; +0.163 ns with fill
   * - capture hold at fast, HCLK to the core and the core to HCLK
     - +0.316 and +0.362 ns
     - +0.394 and +0.274 ns; +0.379 and +0.287 ns with fill
   * - hold buffers on scan-chain hops (limit 60)
     - 30
     - 30
   * - power
     - 22.14 mW; 22.42 mW with fill
     - 22.11 mW; 22.39 mW with fill
   * - cell area
     - 646,855 µm²
     - 646,874 µm² (two sg13g2_buf_2)
   * - static IR drop, VDD and VSS
     - 0.093% and 0.084%
     - 0.093% and 0.084%
   * - mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - DRC with the density rules, LVS, antennas
     - clean
     - clean (DRC 2,259 s)
   * - hand-off SDC against the project's; Liberty arcs against flat timing
     - 0.1 ps; 1.6 ps
     - 0.1 ps; 1.5 ps optimistic at most

The core side of the scan clock now runs from 2.100 to 2.583 ns at slow and its bus side sits inside that range.
Moving the clk_s chain made every func sink about 0.19 ns earlier and left the trees below the mux as they were,
so the skews within and between clk_s and the divided clocks are release 1.9's. The capture hold from the core
into HCLK fell by 88 ps with the later bus side and stays 0.174 ns above the bound.

Every other own check passed on the new layout: check-views-sdc, handoff-timing (func at typical 1.6 ps from
sign-off, bound 5 ps), compare-arcs, reset-sim, reset-crossing-sim, crossing-report, port-paths, path-classes,
power-breakdown, scan-sim (eight chains of 1,786 bits through 7,079 scan flip-flops), spare-report (20 groups,
farthest 338.3 µm), cell-kinds, metal-density (Activ 35.8% over the die, the closest to its bound),
compare-abstract and utilization (59.7%). On the first pass handoff-timing failed at typical (6.0 ps against 5 ps)
and power-breakdown stopped on the repair's buffers, which it had no kind for; both were mended (hand-off SDC:
reference registers within 20 ps of sign-off's; the breakdown's shift clock delay cells include the repair's),
and ``make grade-checks`` passed again. The released block's picks of reference registers are unchanged under
the new rule (its release 1.9 references at both grades and in all three modes, run again in a scratch folder).

``make skew`` on release 1.9's derivative layout failed on both figures (above); on this layout it passes with 45
figures within their limits, also with fill.

The last lines of the sign-off runs of release 1.10 (runs/release.rst lists them)::

    SIGNOFF PASS extrinsic_store_4x1024: 30 passed; not applicable: frozen, rebuilt, levels, record    (--record, 2580981)
    SIGNOFF PASS extrinsic_store_4x1024: 31 passed; not applicable: frozen, rebuilt, levels            (clean clone of 2580981)
    SIGNOFF PASS extrinsic_store_4x1024: 31 passed; not applicable: frozen, rebuilt, levels            (--release, 73a1a89)
    SIGNOFF PASS extrinsic_store_4x1024: 31 passed; not applicable: frozen, rebuilt, levels            (clean clone of 659932c)

and of ``make skew DESIGN=extrinsic_store_4x1024`` on the record run's parasitics::

    func slow clk_s insertion                                               2.607      2.7  met
    func slow clk_s skew                                                    0.483      0.6  met
    shift slow scan_clk skew between the bus and core sides                 0.436      0.6  met
    capture slow scan_clk skew between the bus and core sides               0.436      0.6  met
    skew: PASS, 45 figures within their limits

What was not checked
--------------------

* The clock repair was judged on the flow's extraction and then on sign-off's; no other corner than slow,
  typical and fast was timed.
* The aim of 0.45 ns for the scan clock's sides rests on this database's gap of 0.08 ns between the flow's
  extraction and sign-off's; another layout may need another aim.
* The stage reads clock latencies with a copy of the clock stage's reader (the duplicates tool pairs the two).
  Moving it into the shared library would change the stage scripts of the released block's layout, which this
  release leaves as they are.
* The chain's buffers are placed on a line by the script, not by the tree builder; a new layout of the derivative
  runs the same stage after routing, and the stage stops if the chain is not a run of one-load buffers.
