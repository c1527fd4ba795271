Power and area recovery, release 1.2
====================================

Release 1.2 is a new base layout with the function of release 1.1. Its figures come from the whole sign-off run
with --record on the layout built at commit b32d235, and its own checks from that run's parasitics. Power is
measured as in release 1.1: the workload run, the same window and the same [power] settings, at typical. The
breakdown is ``make power-breakdown`` on each release's sign-off run (runs/power_breakdown.rst for release 1.1).

Result
------

.. table:: Workload power by kind, typical corner

   ===========================  ================  ================  ======
   kind                         release 1.1 (mW)  release 1.2 (mW)  change
   ===========================  ================  ================  ======
   flip-flops                             13.410             9.441  -3.969
   clock tree buffers                      5.267             3.946  -1.321
   SRAMs                                   3.835             3.834  -0.001
   placement repair buffers                2.745             2.796  +0.051
   logic from synthesis                    1.160             1.152  -0.008
   setup repair cells                      0.407             0.234  -0.173
   clock gates                             0.262             0.370  +0.108
   electrical repair buffers               0.256             0.251  -0.005
   port buffers                            0.175             0.176  +0.001
   hold buffers                            0.130             0.089  -0.041
   tie cells                               0.000             0.000  +0.000
   scan_en and scan_mode trees             0.001             0.000  -0.001
   spare cells                             0.000             0.000  +0.000
   total                                  27.653            22.289  -5.364
   ===========================  ================  ================  ======

.. list-table:: Flip-flop power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - bank tiles
     - 7.786
     - 6.214
   * - half_iteration_control
     - 1.881
     - 0.344
   * - AHB registers
     - 1.050
     - 0.179
   * - decoder port and reorder buffer
     - 1.505
     - 1.483
   * - detector port and reorder buffer
     - 1.001
     - 1.018
   * - clocks and resets
     - 0.188
     - 0.203

Free-running flip-flops fell from 934 to 180 on clk_s and from 381 to 26 on HCLK. Those clocked while their
data holds fell from 842 (3.84 mW) to 104 (0.50 mW) on clk_s and from 378 (1.05 mW) to 23 (0.07 mW) on HCLK. The
new gates' enable duties on the workload: collision counters 0.022, FIFO pointers 0.103, read requests 0.051,
slot, pending and answer gates 0.001 to 0.002, status 0.145, AHB shadow 0.251, the other AHB gates 0.001 to
0.023.

Most of the cut is in the clock. The 50 new clock gates stop the clock of 1,100 flip-flops that held their data
(flip-flops -3.97 mW), and the tree's leaves behind a closed gate stop with them (clock tree buffers
-1.32 mW). The gates themselves add 0.11 mW. The other kinds moved by less than 0.11 mW each.

.. list-table:: Cells and area by kind (make cell-kinds; release 1.1 on its ECO layout)
   :header-rows: 1

   * - kind
     - release 1.1 cells
     - release 1.2 cells
     - release 1.1 area (um2)
     - release 1.2 area (um2)
   * - from synthesis (flip-flops, gates, logic)
     - 24,833
     - 23,977
     - 836,471
     - 830,366
   * - tie cells
     - 1,658
     - 243
     - 12,033
     - 1,764
   * - hold buffers
     - 1,312
     - 831
     - 13,113
     - 8,620
   * - clock tree buffers (with the SRAM clock buffers)
     - 2,061
     - 2,150
     - 42,531
     - 42,501
   * - scan_en and scan_mode trees
     - 1,588
     - 1,596
     - 23,821
     - 13,828
   * - placement, electrical and setup repair
     - 8,069
     - 8,016
     - 56,575
     - 56,007
   * - port buffers, lock-up latch, delay cells, antenna diodes, ECO cells
     - 598
     - 502
     - 5,327
     - 4,168
   * - spare cells (counted apart)
     -
     - 384
     -
     - 4,993
   * - all without fill and SRAMs
     - 40,119
     - 37,315 and 384 spares
     - 989,871
     - 962,245

Changes
-------

.. list-table:: Each change and what it gained, measured on the layouts of the run table
   :header-rows: 1
   :widths: 28 42 30

   * - change
     - result
     - kept
   * - clock gates over held registers (50 gates in rtl/, reviewed in doc/design_review.rst)
     - power -5.3 mW with the tree's share; synthesis 27,059 to 25,798 cells and 696,819 to 686,836 um2 (the
       feedback muxes go)
     - yes
   * - scan chains restitched by clock-tree leaf after the tree
     - hold buffers on scan hops 504 to 2 (same placement), scan wire 228 to 360 mm
     - yes
   * - SRAM clock lead set at fast, behind a buffer of its own
     - hold buffers into the SRAM inputs 573 to about 90 on the first layout with it; tapping the net without a
       buffer lengthened clk_s by 44 ps, the buffer took that back
     - yes
   * - ties shared under the fanout limit, under dont_touch
     - 1,658 to 243 ties, 10,300 um2; without dont_touch the repair on global routes split them again
     - yes
   * - scan_en leaves of buf_1 (scan_mode's stay buf_4)
     - 10,000 um2; buf_1 leaves on scan_mode broke the slew limit on nine pins
     - yes, for scan_en
   * - downsizing by power recovery
     - above 0.7 ns of slack: -0.4% area, but setup at sign-off fell to +0.356 ns (a NAND3 on 440 um of wire
       that the flow's extraction reads 0.6 ns faster) and +0.537 ns with a 0.4 ns setup margin; a design-wide
       slew limit of 0.75 ns to guard such wires added about 2,000 cells. Recovery stays above 1.0 ns, where it
       changes little.
     - no
   * - spares placed before the tree
     - clk_s 0.14 ns longer and 900 more hold buffers; placed after the tree, neither
     - after the tree
   * - hold on extracted wires (repair_routed_timing at 0.11 ns, data inputs 20 ps further)
     - hold at sign-off from +0.0986 to +0.141 ns with 190 buffers; at 0.125 and 0.13 ns for all ends it cost
       690 to 780 buffers
     - yes
   * - clock muxes moved beside their trees' root buffers once the tree is built
     - clk_s insertion at slow on sign-off's parasitics 2.687 to 2.471 ns, setup +0.609 to +0.675 ns, power
       -0.08 mW, 1,040 um2 less, on otherwise the same flow
     - yes
   * - shift balancing of the two trees from whichever root is early, longest delay cells first
     - skew between the HCLK and core trees in shift from 0.892 (own check failed) to 0.402 ns
     - yes

What failed on the way
----------------------

- With the gates in place the HCLK tree is 1.2 ns deep instead of 0.9 ns, so the shift-mode balancing, which
  delayed only the HCLK root, left the two trees 0.892 ns apart and the own skew check failed. It now tries the
  longer and then the shorter delay cells on either root.
- Restitching after the tree hung a lock-up latch on a leaf that already drove eight clock pins. Sign-off failed
  electrical on it (fanout 9); the latch now takes a sibling leaf.
- A first run of the gated RTL, before the review's fixes, met every target but setup (+0.356 ns).
- clk_s insertion stayed above the target of 2.60 ns through five attempts on the tree itself: a non-default
  rule on the upper levels (no change), a buf_16 root (+0.15 ns), a leaf slew of 0.15 ns (+0.25 ns), a skew
  bound of 0.2 ns (-0.03 ns at the flow's estimate for 0.3 ns of setup) and the SRAM clock buffers (-0.044 ns,
  kept). The layout of commit 4859040 came out at 2.687 ns. Tracing its latest clock path showed 0.34 ns in the
  core mux, which drove a 230 um wire to the root buffer from a place 500 um off the line from the port. Moving
  the muxes beside their root buffers gave 2.471 ns.
- On the layout of commit 4859040, compare-arcs failed on the shift views' setup of rst_n against scan_clk,
  54.5 ps (slow) and 32.6 ps (typical) optimistic against flat timing, on a path through about 40 buffers of
  the rst_n net and the core reset tree with 9.4 ns of slack. On the layout of commit b32d235 every arc is
  within bounds (6.6 ps at most optimistic). The cause of the earlier deviation was not found.

Sign-off
--------

The whole run with --record on the layout of commit b32d235::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  lvs          10 of 10 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  goals        8 of 8 items passed
    figures: ... cell_area_um2=9.6225e+05 power_mw=22.289 setup_slack_ns=0.67541 hold_slack_ns=0.13873 ...
    SIGNOFF OPEN extrinsic_store (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults, record

That run's configuration had no directed bench yet. With it (runs/release.rst), 25 of 30 mutants are caught.

Own checks on that run's parasitics pass: scan-sim (8 chains of 1,370 or 1,371 flip-flops), reset-sim, skew
(clk_s insertion 2.471 ns at slow, skew between the HCLK and core trees in shift 0.217 ns), utilization (59.3%),
crossing-report and spare-report (every row point within 327.8 um of each spare kind). compare-arcs passes.
path-classes counts 33 hold buffers on scan-chain hops (worst hop +0.143 ns at fast), cell-kinds 37,315 cells
without fill, SRAMs and spares.
