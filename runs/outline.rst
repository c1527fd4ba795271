Smaller outline, release 1.6
============================

Release 1.6 places release 1.5's netlist in a die of 2,186.88 by 1,561.14 µm (3,414,026 µm²), 10% below release
1.5's 3,799,550 µm², under the locked goal of 3,420,000 µm². The RTL, constraints, pins and their order, SRAMs,
keep-out and scan settings are release 1.5's. The layout is that of commit 85fc5eb. Demand tables come
from ``make region-demand`` and path-group timing at global route from ``make global-route-parasitics``, both on
the global-routed databases named below.

Demand before the widths were set
---------------------------------

Release 1.5's global route (layout of commit 2f388b8) was counted region by region, by layer in each layer's
preferred direction. The column gap beside the middle pair was the only region near full. Its Metal2 edges ran
at 95% of the adjusted capacity on average and its Metal4 edges at 114% on the 0.48 µm track grid, which the
router met by routing Metal4 off the grid there. Every other region stayed under 50% on average.

.. list-table:: Release 1.5, mean use of the adjusted capacity by region and layer
   :header-rows: 1

   * - region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - west region (289.92 µm)
     - 20.2%
     - 17.5%
     - 33.4%
     - 15.8%
   * - column gap beside the middle pair (100.16 µm)
     - 94.9%
     - 5.8%
     - 113.7%
     - 7.6%
   * - column gap beside the outer banks
     - 41.2%
     - 12.1%
     - 53.0%
     - 4.7%
   * - channel A (201.78 µm)
     - 19.5%
     - 43.6%
     - 27.0%
     - 49.4%
   * - channel B (201.78 µm)
     - 14.1%
     - 41.1%
     - 16.2%
     - 48.6%
   * - south region (355.32 µm)
     - 14.9%
     - 23.5%
     - 19.9%
     - 28.4%
   * - east region below the keep-out (327.2 µm)
     - 13.9%
     - 11.3%
     - 23.1%
     - 13.0%
   * - Metal5 over bank rows 0 to 3
     -
     -
     -
     - 4.3%, 1.5%, 3.3%, 0.3%

Across a horizontal cut at mid-height of the middle pair, 372 vertical wires crossed the west region (947 tracks
on Metal2 and Metal4 after adjustment), 322 the column gap (309 tracks) and 224 the east region (1,062 tracks).
The busiest vertical cut through each channel carried 537 (channel A) and 612 (channel B) east-west wires on
Metal3 and Metal5, against 691 and 791 tracks. Metal5 over the SRAMs is almost unused, because it is reached only
from the ends of each bank row.

The plan's split (west region 200.16 µm, gap 100.16 µm) takes 90 µm of vertical capacity out of the west region,
about 190 tracks on Metal2 and Metal4 together, while the 372 wires that crossed there still need a way between
the channels. Channels of 186.66 µm keep about 640 tracks across each cut against release 1.5's busiest 612.

Floorplan decisions
-------------------

Each trial ran from synthesis to global route at 8.0 ns. Overflow is the router's count of gcell edges over the
adjusted capacity, first on the initial route and then after the repairs at global route. Slack is the flow's
worst setup at slow and hold at fast after those repairs.

.. list-table:: Trials at global route
   :header-rows: 1

   * - trial
     - west, gap (µm)
     - channels A, B (µm)
     - placement density
     - overflow, first (edges, tracks)
     - overflow after repair
     - setup, hold (ns)
   * - T1, the plan's split
     - 200.16, 100.16
     - 186.66, 186.66
     - 0.60
     - 1,789, 2,965
     - 1 edge beyond the free tracks
     - -0.60, +0.08
   * - T2
     - 200.16, 100.16
     - 186.66, 186.66
     - 0.70
     - 1,630, 3,240
     - 1,565, 2,774
     - +0.07, +0.10
   * - T3
     - 200.16, 100.16
     - 186.66, 186.66
     - 0.70, gap blocked full height
     - stopped in the clock stage
     -
     -
   * - T4
     - 200.16, 100.16
     - 186.66, 209.34 (south 275.94)
     - 0.65
     - 1,599, 3,067
     - 1,528, 2,655
     - +0.16, +0.10
   * - T5
     - 169.92, 130.40
     - 186.66, 186.66
     - 0.70
     - 394, 396
     - 339, 339
     - +0.27, +0.10
   * - T6
     - 169.92, 130.40
     - 186.66, 201.78 (south 283.50)
     - 0.70
     - 873, 926
     - 712, 750
     - -1.00, +0.10
   * - T7
     - 149.76, 150.56
     - 186.66, 186.66
     - 0.70
     - 7, 7
     - 3, 3
     - -0.04, +0.10
   * - T8, chosen
     - 159.84, 140.48
     - 186.66, 186.66
     - 0.70
     - 160, 164
     - 8, 8
     - +0.14, +0.10

T1 overflowed in two places. Its congestion report put 2,667 of the 2,965 tracks on vertical edges, in the
column gap beside the middle pair and beside the top banks, and in the 8 µm halo between bank 5 and the
keep-out. The placement showed why. At a density of 0.60 the cells, which fill about 47% of the area that the
SRAMs leave free (release 1.5: 40%), no longer fit channel B: the reorder buffers spread into the open part of
the gap and into the north margin (90th percentile y 1,467 and 1,421 µm, above the top banks' lower edge at
1,258.74 µm), and the tiles of banks 3 and 7 stretched from x 282 to 1,928 µm. The failing path was a write to
bank 7 (A_DIN[48]) through a buf_1 driving 0.464 pF around the congestion, with a slew of 2.9 ns.

A density of 0.70 (T2) kept channel B's cells in the channel and cleared the overflow beside the top banks and
the keep-out, and setup met. The gap beside the middle pair still overflowed by about two tracks on every edge,
because the wires between the channels that the narrower west region no longer carried had moved into the gap,
as the review of the outline expected. Giving channel B more height at the south region's expense (T4, T6) did
not help and, in T6, cost a nanosecond of setup. The gap therefore took width from its partner, the west region:
130.40 µm left 339 edges over by one track, 150.56 µm left 3 edges but missed setup by 0.04 ns, and 140.48 µm
(T8) left 8 edges over by one track each, as release 1.5 had 9, with setup at +0.14 ns. T8, with the clock tree of the section below, is the layout.

Demand after
------------

On the layout's global route no region has edges beyond the free tracks, and the router counted 2 edges over
the adjusted capacity by one track each, before and after the repairs. The gap beside the middle pair stays the
fullest region (Metal2 and Metal4 at 98% and 96% mean, 7 tracks over the adjusted capacity), and the west
region runs at 35% and 48% on Metal2 and Metal4.

.. list-table:: Mean use and overflow by region on global routes, T1 and the layout
   :header-rows: 1

   * - region
     - T1 Metal2 / Metal4
     - T1 overflow (tracks)
     - layout Metal2 / Metal4
     - layout overflow (tracks)
   * - west region
     - 28.9% / 50.0%
     - 622
     - 34.7% / 47.6%
     - 16
   * - gap beside the middle pair
     - 112.3% / 122.3%
     - 2,913
     - 98.2% / 95.9%
     - 7
   * - gap beside the outer banks
     - 92.1% / 111.5%
     - 1,350
     - 40.8% / 45.7%
     - 5
   * - channel A
     - 19.3% / 27.8%
     - 87
     - 22.9% / 28.3%
     - 5
   * - channel B
     - 20.5% / 26.4%
     - 394
     - 17.9% / 20.1%
     - 11
   * - south region
     - 16.1% / 22.3%
     - 10
     - 17.5% / 21.4%
     - 0
   * - east region below the keep-out
     - 20.7% / 33.1%
     - 181
     - 15.1% / 22.0%
     - 0

The overflow columns sum every layer over the adjusted capacity, edge by edge as ``make region-demand`` counts
it. At mid-height of the middle pair the layout carries 387 vertical wires in the west region (529 tracks) and
433 in the gap (452 tracks). The fullest channel cuts carry 589 of 642 tracks (channel A) and 604 of 644
(channel B) on Metal3 and Metal5 together, against T1's 710 of 644 in channel B.

Timing at global route
----------------------

Worst end of each path group at the layout's 8.0 ns, func mode, on the estimates of the global routes
(``make global-route-parasitics``), release 1.5's database against the layout's:

.. list-table::
   :header-rows: 1

   * - path group
     - release 1.5, setup slow
     - release 1.6, setup slow
     - release 1.5, hold fast
     - release 1.6, hold fast
   * - clk_s
     - +0.537
     - +0.326
     - -0.040 (SRAM input)
     - -0.038 (SRAM input)
   * - clk_det
     - +2.742
     - +2.092
     - +0.173
     - +0.173
   * - clk_dec
     - +2.371
     - +3.194
     - +0.176
     - +0.176
   * - HCLK
     - +5.653
     - +5.674
     - +0.157
     - +0.168
   * - asynchronous
     - +2.591
     - +1.333
     - +0.256
     - +0.382
   * - path delay (max_delay)
     - +3.123
     - +2.919
     -
     -

clk_s loses 0.21 ns, on u_control.error_backlog[7] in both, and clk_det 0.65 ns on the detector port's output
registers, whose paths cross the denser channel B. The SRAM input hold misses are repaired on the extracted
wires after detailed routing, as in release 1.5. Shift and capture were not timed in this session, because the
global-route estimate leaves 2,465 drivers of the scan nets without parasitics, which the own check refuses.
The flow's own figures for them at global route are +11.1 ns setup and +0.107 ns hold.

Clock tree and views
--------------------

The first layout of T8 (commit 6b8b012) passed every sign-off check but mutants at both levels (setup +0.617 ns
at 115 MHz and +0.269 ns at 125 MHz, hold +0.139 ns). Two own checks failed on it::

    skew: FAIL, 1 of 45 figures miss their limits, worst func slow clk_s insertion 3.022 against 2.7
    deviation: func fast: clock_to_output_max of scan_out[1] against clk_s: view 1.9310 ns, flat 1.9437 ns, optimistic by 12.7 ps
    deviation: shift fast: clock_to_output_max of scan_out[1] against scan_clk: view 1.9789 ns, flat 1.9925 ns, optimistic by 13.6 ps
    compare-arcs: FAIL, 3 deviations in 8688 arcs

Every clk_s arrival was about 0.4 ns later than in release 1.5 (SRAM clock pins 2.106 against 1.714 ns, the
earliest flip-flop 2.660 against 2.240 ns). The tree builder balances the free branches against the latest
branch behind a clock gate, and aimed at 0.3 ns of skew it padded them with chains of single-load buffers
(depth 13 to 16, latency 2.60 to 2.91 ns at the clock stage, against 11 to 15 and 2.13 to 2.52 ns in release
1.5). Aimed at 0.40 ns it built a tree of depth 12 to 15 and 2.06 to 2.40 ns. At 0.45 ns it gave 2.03 to
2.49 ns with 0.46 ns of spread, at a placement density of 0.65 2.35 to 2.70 ns, and with buffers at most 100 µm
apart 3.73 to 4.04 ns. The layout takes 0.40 ns. Its sign-off insertion is 2.495 ns with 0.312 ns of skew.
Two of these trials stopped in the clock stage on a fault of the flow, which also ended T3: when the SRAM clock
buffer's chosen net was the one above the old leaf driver, removing that unloaded driver removed the net too.
The buffer now takes its net first.

The arcs were optimistic because the view session assigned the slews of held nets to every output of every gate
on them, the Q pin of every scan flip-flop included, whose SCE pin sits on the held scan_en tree without an arc
to Q. An assigned slew reaches the net's loads without the wire's degradation. On this layout chain 1 ends at a
flip-flop that drives a 0.194 pF wire to its output buffer, whose input slew then read 0.254 ns instead of
0.331 ns. The session now assigns a slew only where the held pin has an arc to the output (1,625 outputs in
func instead of 12,591), and the views of that layout written again with the change came out within 1.9 ps of flat timing, and
release 1.5's within 1.5 ps.

After routing
-------------

The layout (commit 85fc5eb) routed with no DRC marker. The whole sign-off runs with --record (recorded at commit
d1b13fd) ended at both levels::

    SIGNOFF OPEN extrinsic_store (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN extrinsic_store_125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=3.414e+06 core_area_um2=3.3513e+06 cell_area_um2=9.6904e+05 wire_length_um=4.3037e+06 power_mw=24.645 period_ns=8 setup_slack_ns=0.42938 hold_slack_ns=0.14336 ...

.. list-table:: Release 1.5 against release 1.6, sign-off and own checks
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - die
     - 3,799,550 µm²
     - 3,414,026 µm²
   * - utilization of the core less the keep-out
     - 59.4%
     - 66.4%
   * - setup, slow, 115 and 125 MHz
     - +0.963, +0.603 ns
     - +0.777, +0.429 ns
   * - hold, fast and slow, every mode
     - +0.144, +0.418 ns
     - +0.143, +0.410 ns
   * - power, 115 and 125 MHz
     - 22.22, 24.03 mW
     - 22.78, 24.65 mW
   * - cell area with spares
     - 967,217 µm²
     - 969,040 µm²
   * - wire length
     - 4.29 m
     - 4.30 m
   * - clk_s insertion and skew, slow
     - 2.504, 0.264 ns
     - 2.495, 0.312 ns
   * - hold buffers, all and on chain hops
     - 855, 60
     - 872, 46
   * - IR drop, 115 and 125 MHz
     - 0.087%, 0.094%
     - 0.093%, 0.101%
   * - spare groups, farthest row point
     - 32, 325.5 µm
     - 28, 341.3 µm

The worst setup path at 125 MHz is a scan input (scan_in to the first flip-flop of its chain, +0.429 ns at slow),
followed by the strobe inputs (+0.463 ns). The worst hold is a chain hop (+0.143 ns at fast). ``make port-paths``
at 125 MHz gives the pin-to-register distances against release 1.5's:

.. list-table:: Port paths at 125 MHz, setup at slow and pin to register of the worst path
   :header-rows: 1

   * - interface
     - release 1.5 setup, distance (µm)
     - release 1.6 setup, distance (µm)
     - release 1.5 mean, largest (µm)
     - release 1.6 mean, largest (µm)
   * - detector in
     - +3.723, 439
     - +2.818, 1,666
     - 433, 2,288
     - 390, 1,666
   * - detector out
     - +4.673, 2,114
     - +4.219, 1,902
     - 1,515, 2,243
     - 1,349, 2,037
   * - decoder in
     - +6.367, 437
     - +7.113, 864
     - 330, 2,175
     - 289, 2,064
   * - decoder out
     - +11.113, 2,135
     - +10.673, 1,717
     - 406, 2,180
     - 463, 2,059
   * - phases out
     - +1.468, 2,054
     - +1.237, 1,245
     - 1,073, 2,054
     - 825, 1,245
   * - strobes in
     - +0.598, 976
     - +0.475, 1,052
     - 998, 1,021
     - 1,073, 1,095
   * - strobes out
     - +2.798, 1,016
     - +2.462, 1,008
     - 990, 1,016
     - 1,030, 1,052
   * - AHB in
     - +5.875, 649
     - +5.673, 731
     - 516, 711
     - 431, 763
   * - AHB out
     - +8.028, 62
     - +8.362, 165
     - 54, 165
     - 75, 210

Most distances shrink with the die. The strobe inputs lengthen, because half_iteration_control now sits nearer
the west edge (mean x 137 µm against 185 µm) while their pins stay east of the clock pins. runs/routed.png is the
routed layout.

Not checked
-----------

The trials stopped at global route and their timing is the flow's own. T3 and two of the clock trials stopped in
the clock stage on the flow fault described above, and were not run again after the fix. Shift and capture were
not timed on global-route estimates. The first layout's own checks at 115 MHz were not run, since the layout was
replaced after its 125 MHz checks failed.
