Power and area recovery, release 1.2
====================================

Release 1.2 is a new base layout with the function of release 1.1. Its figures come from the whole sign-off run
with --record on the layout built at commit 4859040, and its own checks from that run's parasitics. Power is
measured as in release 1.1: the workload run, the same window and the same [power] settings, at typical. The
breakdown is ``make power-breakdown`` on each release's sign-off run (runs/power_breakdown.rst for release 1.1).

Result
------

.. table:: Workload power by kind, typical corner

   ===========================  ================  ================  ======
   kind                         release 1.1 (mW)  release 1.2 (mW)  change
   ===========================  ================  ================  ======
   flip-flops                             13.410             9.440  -3.970
   clock tree buffers                      5.267             3.970  -1.297
   SRAMs                                   3.835             3.834  -0.001
   placement repair buffers                2.745             2.760  +0.015
   logic from synthesis                    1.160             1.174  +0.014
   setup repair cells                      0.407             0.298  -0.109
   clock gates                             0.262             0.370  +0.108
   electrical repair buffers               0.256             0.252  -0.003
   port buffers                            0.175             0.184  +0.009
   hold buffers                            0.130             0.088  -0.042
   tie cells                               0.000             0.000  -0.000
   scan_en and scan_mode trees             0.001             0.000  -0.000
   spare cells                             0.000             0.000  +0.000
   total                                  27.653            22.372  -5.281
   ===========================  ================  ================  ======

.. list-table:: Flip-flop power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - bank tiles
     - 7.786
     - 6.215
   * - half_iteration_control
     - 1.881
     - 0.344
   * - AHB registers
     - 1.050
     - 0.179
   * - decoder port and reorder buffer
     - 1.505
     - 1.489
   * - detector port and reorder buffer
     - 1.001
     - 1.013
   * - clocks and resets
     - 0.188
     - 0.200

Free-running flip-flops fell from 934 to 180 on clk_s and from 381 to 26 on HCLK. Those clocked while their
data holds fell from 842 (3.84 mW) to 104 (0.50 mW) on clk_s and from 378 (1.05 mW) to 23 (0.07 mW) on HCLK. The
new gates' enable duties on the workload: collision counters 0.022, FIFO pointers 0.103, read requests 0.051,
slot, pending and answer gates 0.001 to 0.002, status 0.145, AHB shadow 0.251, the other AHB gates 0.001 to
0.023.

Most of the cut is in the clock. The 50 new clock gates stop the clock of 1,100 flip-flops that held their data
(flip-flops -3.97 mW), and the tree's leaves behind a closed gate stop with them (clock tree buffers
-1.30 mW). The gates themselves add 0.11 mW. The other kinds moved by less than 0.11 mW each.

.. list-table:: Cells and area by kind (make cell-kinds; release 1.1 on its ECO layout)
   :header-rows: 1

   * - kind
     - release 1.1 cells
     - release 1.2 cells
     - release 1.1 area (um2)
     - release 1.2 area (um2)
   * - from synthesis (flip-flops, gates, logic)
     - 24,833
     - 23,926
     - 836,471
     - 829,977
   * - tie cells
     - 1,658
     - 243
     - 12,033
     - 1,764
   * - hold buffers
     - 1,312
     - 908
     - 13,113
     - 9,032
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
     - 7,997
     - 56,575
     - 56,646
   * - port buffers, lock-up latch, delay cells, antenna diodes, ECO cells
     - 598
     - 512
     - 5,327
     - 4,545
   * - spare cells (counted apart)
     -
     - 384
     -
     - 4,993
   * - all without fill and SRAMs
     - 40,119
     - 37,332 and 384 spares
     - 989,871
     - 963,286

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

Sign-off
--------

The whole run with --record on the layout of commit 4859040::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  lvs          10 of 10 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  goals        8 of 8 items passed
    figures: ... cell_area_um2=9.6328e+05 power_mw=22.372 setup_slack_ns=0.60872 hold_slack_ns=0.13728 ...
    SIGNOFF OPEN extrinsic_store (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults, record

Own checks on that run's parasitics: scan-sim, reset-sim, skew (clk_s insertion 2.687 ns at slow, shift skew
between the trees 0.402 ns), utilization (59.3%), crossing-report and spare-report pass. path-classes counts 31
hold buffers on scan-chain hops (worst hop +0.138 ns). compare-arcs fails on two shift arcs of rst_n (54.5 and
32.6 ps optimistic), which runs/open_items.rst lists with the clk_s insertion target.
