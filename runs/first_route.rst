First route and the first whole sign-off run
=============================================

The clock-gated RTL at STAGE_DEPTH 6 (commit 933d0fd) went through clock tree, routing and finishing on the
outline re-derived from its synthesis (die 2,305.44 x 1,648.08 um, core 2,286.24 x 1,632.96 um).

Global route
------------

The first global route overflowed by 1,076 tracks, all vertical, in the 100 um gap between the SRAM columns
beside the middle pair, where every wire between channels A and B must cross. The placer had filled that
stretch of the gap with cells. A soft placement blockage over it (floorplan.tcl) left its vertical tracks to
the wires, and the next global route had no overflow that the router could not resolve. Detailed routing then
ended with 0 violations, and 0 antenna violations after 230 jumpers and one diode.

Clock tree
----------

================================================  ===============  ===============  ======
figure                                            slow             fast             limit
================================================  ===============  ===============  ======
clk_s insertion                                   1.97 to 2.31 ns  0.88 to 1.08 ns  2.7 ns
clk_s spread at the registers                     0.34 ns          0.20 ns          0.6 ns
clk_det, clk_dec insertion (latest)               2.31, 2.30 ns    1.11, 1.03 ns    3.0 ns
largest skew at the crossing flip-flops           0.10 ns          0.12 ns          0.6 ns
SRAM A_CLK lead over its bank's registers         0.22 to 0.30 ns  0.09 to 0.14 ns  0.4 ns
shift, HCLK tree against core tree                0.49 ns          0.23 ns          0.6 ns
================================================  ===============  ===============  ======

Two delay cells ahead of the scan_clk input of the HCLK root mux brought the shift trees within 0.49 ns. The
worst hold into an SRAM input after the tree was 0.143 ns at slow and 0.100 ns at fast.

Whole sign-off run
------------------

The first whole run on this layout (make signoff) passed lock, design, bench, coverage, mutants, size,
placement, macros, grid, antenna, routing, lvs, corners, slack, clocks, sdc, constrained and exceptions, and
found four faults of the layout:

- parasitics: 1,589 of 40,854 loaded nets had no or partial parasitics. The scan_en tree's buffers and the
  scan_clk delay cells had the names of their own nets, which a SPEF reader cannot tell apart.
- equiv, rtl, structure, crossings, gatesim, power and ir could not run: flattening the final netlist stopped
  at ``Cannot add cell \bus_scan_clock_delay_0 because a signal with the same name was already created``.
- electrical: "1 ports meet logic with no buffer or pad between: HRESETn". Setup repair at placement had split
  the HRESETn net and left the five raw-reset AHB response flops on the pin.
- drc: 1,552 markers of NW.b1 (p-well width between n-wells of different nets under 1.8 um) on the 1.44 um
  strip between the back-to-back middle SRAM pairs. The other tables (front, back and five of six extra tables)
  were clean; the sixth was stopped unfinished after 27 minutes when the layout was rebuilt.

Fixes: instances and nets of the scan_en tree and the delay cells now have different names; every repair step
ends by buffering any input port whose net reaches more than buffers; the middle SRAM pairs stand one row
apart (5.22 um). The project's scan shift simulation on this layout also found chain 3 broken by the core
reset's release stage, which stage2 cleared during shift (fixed in the RTL, commit c1a284a).

=====================  ==========  ==========
after routing          this run    next run
=====================  ==========  ==========
setup WNS, func slow   +1.127 ns   +0.804 ns
hold WNS, func fast    +0.053 ns   +0.063 ns
router violations      0           0
NW.b1 markers          1,552       see signoff_run.rst
=====================  ==========  ==========
