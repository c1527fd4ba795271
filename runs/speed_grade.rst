Speed grade of 125 MHz, release 1.4
====================================

Release 1.4 is a new base layout with release 1.3's function, closed with clk_s at 125 MHz (8.0 ns) and signed
off on the same DEF and GDS at both grades: level extrinsic_store at the specification's 115 MHz and level
extrinsic_store_125 at 125 MHz. The layout is that of commit 755716c (the flow is unchanged since), and its
figures come from the whole sign-off run with --record of each level at commit 755716c's layout, recorded at
commit f461640. The class tables are ``make path-classes`` on each run's parasitics.

Before the new layout
---------------------

Release 1.3's routed database, timed with the 125 MHz constraints and its own sign-off parasitics, one session for
each mode and corner, met setup in every class. Its worst path was an SRAM input at +0.092 ns. The only clk_s
port class under +0.5 ns was the scan inputs at +0.328 ns, and hold does not change with the period (+0.139 ns).
No class therefore needed a fix in the RTL, the floorplan or the clock tree. The crossing report and the skew
check at 125 MHz also passed on that database (every crossing group met at both corners).

First layout at 8.0 ns
----------------------

The flow run at 8.0 ns with its settings of release 1.2 met setup at sign-off by +0.048 ns, on an SRAM input path
of bank 5 (detector_count to A_DIN[25]) that the flow itself read at +0.714 ns. The path crosses the die on weak
cells: a nand3_1 and two inv_1 drive 88, 130 and 97 fF. Timing the same database in the flow with sign-off's
wire model showed where the 0.67 ns went::

    flow extraction as set                        +0.714 ns
    vias at the technology LEF's 20 ohm           +0.63 ns
    and the slow corner's capacitance x1.12       +0.03 ns     (sign-off: +0.048 ns)

Sign-off's slow SPEF carries C_UNIT 1.12 and its fast one 0.88, while the platform's values give the flow the
nominal capacitance at every corner and a tenth of the via resistance, which they also write into the database
before extraction. The repair after the tree and after routing therefore saw 0.6 ns of slack that the path
did not have, and left the weak drivers in place.

Fix
---

flow/common.tcl now reads wires as sign-off does: estimates take the platform's layer and wire values scaled by
1.12 at slow and 0.88 at fast for each scene, and the database gets the technology LEF's via resistances back
before extraction. No RTL, floorplan or clock-tree setting changed. The flow's slack after routing then read
+0.575 ns where sign-off reads +0.510 ns.

Each pair of columns gives setup at slow and hold at fast. Release 1.3 is its routed database with the 125 MHz
constraints, the first layout is the flow at 8.0 ns with release 1.2's settings, and release 1.4 is the final
layout.

.. table:: Worst slack of each path class at 125 MHz in ns, mode func

   ==============================  ===========  ===========  ===========  ===========  ===========  ===========
   class                             1.3 setup     1.3 hold  first setup   first hold    1.4 setup     1.4 hold
   ==============================  ===========  ===========  ===========  ===========  ===========  ===========
   SRAM read                             0.981        1.868        1.046        1.937        0.937        1.898
   SRAM inputs                           0.092        0.165        0.048        0.158        1.368        0.147
   detector write bus                    1.537        0.184        1.453        0.179        2.019        0.184
   decoder write bus                     1.937        0.158        1.809        0.193        2.334        0.175
   return buses                          3.245        0.174        4.237        0.150        4.189        0.177
   reorder buffers to the ports          2.052        0.154        3.029        0.131        2.161        0.178
   detector inputs                       2.736        0.255        3.598        0.274        3.802        0.290
   decoder inputs                        5.781        0.315        6.091        0.273        6.103        0.323
   AHB inputs                            5.694        0.373        5.958        0.182        6.235        0.245
   strobes inputs                        0.795        0.240        0.429        0.190        0.621        0.186
   scan inputs                           0.328        0.197        0.581        0.188        0.510        0.192
   detector outputs                      5.325        0.281        5.316        0.264        5.274        0.258
   decoder outputs                       9.959        0.224       10.552        0.235       11.111        0.248
   AHB outputs                           8.448        0.227        8.073        0.394        8.123        0.325
   strobes outputs                       1.514        0.281        1.414        0.301        1.151        0.333
   scan outputs                          1.829        0.267        1.715        0.287        1.822        0.287
   HCLK to the core                      3.934          n/a        3.869          n/a        3.928          n/a
   the core to HCLK                      6.488          n/a        6.888          n/a        6.646          n/a
   resets from the pins                  4.645          n/a        5.248          n/a        5.897          n/a
   resets from the synchronizers         0.631        0.259        1.479        0.293        1.968        0.208
   scan chains                           5.082        0.143        4.561        0.141        5.237        0.140
   lock-up latch                         6.600        0.172        6.632        0.159        6.783        0.122
   ==============================  ===========  ===========  ===========  ===========  ===========  ===========

The repair now sizes the SRAM input paths for the real load, so that class moved from +0.048 to +1.368 ns, and
the worst path of the layout is the scan inputs' port class at +0.510 ns. The fast corner's lower capacitance made
the flow add hold buffers (1,128 in func against 831 in release 1.3), and hold is +0.122 ns on a lock-up latch
hop.

Results
-------

.. list-table:: Sign-off of release 1.4, whole runs with --record, one layout
   :header-rows: 1

   * - figure
     - level extrinsic_store, 115 MHz
     - level extrinsic_store_125, 125 MHz
   * - verdict
     - SIGNOFF OPEN, 28 passed, mutants open
     - SIGNOFF FAIL, 28 passed, mutants failed (its row was added after this run)
   * - setup WNS, func, slow
     - +0.858 ns (goal at least +0.50)
     - +0.510 ns (met)
   * - hold WNS, fast
     - +0.122 ns (goal at least +0.100)
     - +0.122 ns (goal at least +0.100)
   * - power on the workload, typical
     - 22.63 mW (goal at most 25.5)
     - 24.48 mW (goal at most 27.0)
   * - cell area with spare cells
     - 974,431 um2 (goal at most 985,000)
     - 974,431 um2 (goal at most 985,000)
   * - static IR drop, VDD and VSS
     - 0.101% and 0.097%
     - 0.110% and 0.106%
   * - bench: latency, LLRs per clk_s cycle
     - 3 and 2, 4.0 (8.695 ns)
     - 3 and 2, 4.0 (8.0 ns)
   * - mutants
     - 25 of 30, survivors 1, 6, 16, 18, 31
     - 25 of 30, the same survivors
   * - DRC, LVS, coverage
     - clean, clean, lines 99.5% and branches 99.0%
     - clean, clean, the same

Own checks at both grades on those runs' parasitics (``make layout-checks``, ``make grade-checks GRADE=125`` and
``GRADE=115``)::

    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    utilization: build/flow/final.def: utilization 59.6%, 0 nets wired in the keep-out, 0 failures
    spare-report: PASS, 32 groups of 9 cells, every row point within 325.5 um of each kind (limit 350 um)
    compare-abstract: PASS, size, 509 pins (550 shapes) and 579 obstruction shapes equal those of doc/abstract_release_1.2.txt
    reset-sim: PASS, all 10 control outputs known in 151 samples after reset, clk_s period 8.000 ns
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset, clk_s period 8.695 ns
    skew: PASS, 36 figures within their limits                      (each grade)
    crossing-report: PASS, 20 figures within their limits           (each grade)
    handoff-timing: PASS, 24 figures within their limits            (each grade)
    check-views-sdc: shift at slow, worst setup and hold 11.6734 0.3701 from the project's constraints, 11.6747 0.3701 from the hand-off's: DIFFERENT   (each grade)
    compare-arcs: FAIL, 1 deviations in 5790 arcs                   (each grade)
    deviation: shift slow: setup of rst_n against scan_clk: view 5.3375 ns, flat 5.3514 ns, optimistic by 13.9 ps

Crossing report at 125 MHz (worst setup and hold in ns at slow and fast, and the endpoints of each group)::

    ==================  ==========  =========  ==========  =========  =========
    group               slow setup  slow hold  fast setup  fast hold  endpoints
    ==================  ==========  =========  ==========  =========  =========
    parasitics           extracted              extracted                      
    clk_s to clk_det         1.968      0.581       5.453      0.178        242
    clk_det to clk_s         2.019      0.527       5.638      0.184       3666
    clk_s to clk_dec         2.339      0.574       5.584      0.219        398
    clk_dec to clk_s         2.334      0.460       5.814      0.175       3682
    clk_det to clk_dec        none       none        none       none           
    clk_dec to clk_det        none       none        none       none           
    HCLK to the core         3.928       none       6.383       none         57
    the core to HCLK         6.646       none       7.528       none        163
    ==================  ==========  =========  ==========  =========  =========

Worst paths after
-----------------

From ``make path-classes`` at 125 MHz (slack, launch and capture clock arrival, cells and wire in ns)::

    class                             slack   launch  capture     skew     cell     wire  start / end
    scan inputs                       0.510   6.517p    0.000   -6.517    0.597    0.025  scan_in[0] / u_registers.access_index[2] (SCD, under the one-period bound)
    strobes inputs                    0.621   6.117p    2.227   -3.890    2.846    0.057  div_sync / u_control.error_backlog[7]
    SRAM read                         0.937    2.041    2.267    0.226    6.795    0.000  bank[2] A_DOUT[27] / bank[2].u_bank_tile.return_data[27]
    strobes outputs                   1.151    2.465    2.517    0.052    2.077    0.184  u_clock_reset.dec_phase / dec_phase
    SRAM inputs                       1.368    2.506    1.678   -0.828    6.212    0.154  bank[7].u_bank_tile.decoder_read_pointer[2] / bank[7] A_DIN[48]
    lock-up latch (hold, fast)        0.122    0.481    0.533    0.052    0.125    0.000  u_registers.HRDATA[31] / lockup_0
    scan chains (hold, fast)          0.140    0.946    1.076    0.130    0.134    0.001  bank[7] detector_entry[3].data[52] / data[53] (SCD)

Every clk_s port class has at least +0.21 ns at 8.0 ns: scan inputs +0.510, strobes inputs +0.621, strobes
outputs (dec_phase) +1.151 and scan outputs +1.822 ns. At 115 MHz the same layout's worst setup is +0.858 ns.
The decoder write bus, whose capture gate is about 1 ns early (skew -0.944 ns on its worst path), keeps
+2.334 ns at slow and +0.175 ns of hold at fast, so the clock tree needed no change for it.

Layout
------

runs/routed.png shows the routed layout. Placement, the floorplan, the clock tree and the spare grid are release
1.2's scripts. The utilization is 59.6%, and the spare cells keep every row point within 325.5 um of each kind.

What failed or went unchecked
-----------------------------

- Mutants: the draw at both levels catches 25 of 30 against the bar of 26 (survivors 1, 6, 16, 18 and 31, as in
  release 1.3), so neither level is signed off. The testbench is locked in this release.
- Hold is +0.122 ns, 0.017 ns below release 1.2's +0.139 ns and 0.022 ns above the goal.
- Only the two grades' periods were timed. A clk_s between 115 and 125 MHz is not signed off.
- The open items of release 1.2 stand: no metal fill, scan_en and capture untimed, the Liberty views without the
  reset bound, IR drop with ideal supplies.
