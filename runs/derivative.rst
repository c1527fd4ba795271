Derivative with four 1024x64 SRAMs, release 1.7
===============================================

The derivative ``extrinsic_store_4x1024`` holds the messages in four RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in a
die of 2,048.16 by 1,462.86 µm (2,996,171 µm²), under the locked goal of 3,000,000 µm², at 115 MHz alone. Its RTL
is the released core with NUM_BANKS 4 and BANK_WORDS 1,024 under a top with the released ports. The layout is that
of commit f382fe1. Demand tables come from ``make region-demand`` and path-group timing at global route from
``make global-route-parasitics``; sign-off figures come from the whole run with --record of commit 0550c25.

Synthesis
---------

At the layout period of 8.695 ns synthesis gives 18,161 cells (16,908 without buffers and ties), 7,069 registers
and 456,493 µm² of cells, against the planned 18,000 cells; the released block gives 25,837 cells and 10,964
registers. After layout the cell area is 641,113 µm² by sign-off's size check, 8% under the planned 700,000 µm².
The staging FIFOs and tiles of four banks take 66,013 µm² of named cells each and the two reorder buffers 99,807 µm²
after placement (``scripts/unit_placement.py`` areas on the placed DEF).

Floorplan trials
----------------

The two arrangements of the plan were placed and globally routed with a 370 µm channel, the height that the plan
derived at the placement density of 0.70. In trial A the banks reach the north edge and the east region is 299.84 µm
wide beside the keep-out; in trial B the upper row stands below the keep-out. Both have a west region of 140.16 µm
and a column gap of 20.00 µm.

.. list-table:: Mean use of the adjusted capacity by region and layer (Metal2, Metal3, Metal4, Metal5)
   :header-rows: 1

   * - region
     - A, channel 370 µm
     - B, channel 370 µm
     - A2, channel 420 µm
   * - west region
     - 15.6, 7.5, 22.8, 8.6%
     - 18.4, 16.2, 28.7, 11.0%
     - 11.2, 5.6, 16.8, 7.7%
   * - column gap
     - 34.0, 8.6, 37.2, 13.0%
     - 12.0, 14.5, 17.2, 19.3%
     - 35.7, 16.7, 38.4, 20.5%
   * - channel
     - 11.9, 20.1, 15.7, 32.2%
     - 21.9, 49.5, 24.9, 58.0%
     - 20.6, 42.0, 25.0, 50.4%
   * - south region
     - 17.9, 27.4, 23.7, 36.1%
     - 4.8, 7.9, 4.6, 10.6%
     - 3.9, 6.4, 5.1, 11.1%
   * - east region below the keep-out
     - 7.2, 3.3, 10.7, 11.2%
     - 11.8, 13.2, 16.8, 15.3%
     - 7.6, 8.3, 12.1, 12.2%
   * - north strip
     - (3.74 µm)
     - 0.1, 0.2, 0.4, 2.0%
     - (3.74 µm)

.. list-table:: Whole-die demand and timing at global route (8.695 ns, the flow's estimate)
   :header-rows: 1

   * - trial
     - demand (tracks)
     - over capacity
     - slow setup
     - fast hold
     - where the tiles' cells stand
   * - A
     - 368,885
     - 2
     - +0.602 ns
     - +0.125 ns
     - read data registers in the channel, staging FIFOs in the south region (y 42 to 386 µm)
   * - B
     - 331,340
     - 1,303 (1,300 on edges without capacity)
     - +0.710 ns
     - +0.100 ns
     - in the channel, which also takes control and the AHB registers
   * - A3, A at density 0.80
     - not counted
     - not counted
     - not read
     - not read
     - staging FIFOs still split between the channel and the south region (y 181 to 1,096 µm)
   * - A2, A with a 420 µm channel
     - 334,941
     - 33
     - +0.705 ns
     - +0.101 ns
     - every tile in the channel under its bank's pins

B's south region of 102 µm cannot hold the AHB registers and control, which spread beside the lower banks and into
the channel and double its demand. A kept the banks' pins clear but let the FIFOs leave the channel, because the
tiles and reorder buffers need about 430,000 µm² with their gates against 412,000 µm² that a 370 µm channel offers
at a density of 0.70. A2 was kept: the channel is sized from the cells that were placed, and the south region
shrinks to 347.76 µm, where its logic still stands at 4 to 11% use. On A2 the staging FIFOs of bank 0 stand at y
877 to 1,096 µm under the upper bank's pins (y 1,115.10) and those of bank 2 at y 707 to 828 µm over the lower
bank's (y 691.78); the reorder entries stand in the channel's upper half along its length, each bank's entries
between its tile and the middle.

The vertical wires between the south region and the channel were counted before the gap was set. At mid-height of
the lower row on the layout's global route, 136 cross the west region, 62 the column gap and 73 the east region on
Metal2 and Metal4. The gap's three gcell columns are 98% used, so it was not narrowed below the two macro halos.

First routed layout
-------------------

The first routed layout of A2 met setup (+0.789 ns at slow by the flow's extraction) but missed hold in capture by
0.591 ns at slow, from scan_en to the SCE pins of the AHB registers. The tree builder had copied the HCLK root mux
four times, and the scan clock's delay cells had gone ahead of one copy alone: 262 HCLK registers stood at 1.0 ns
and 119 at 4.49 ns in shift, while the balance that placed five delay cells read the mean of both. The delay cells
now go ahead of the mux and of every copy of it, and the skew and path-class checks trace the bus side from all of
them.

.. list-table:: Routed, by the flow's extraction
   :header-rows: 1

   * - layout
     - slow setup
     - fast hold
     - capture hold, slow
     - HCLK delay cells
   * - first (one copy delayed)
     - +0.789 ns
     - +0.083 ns
     - -0.591 ns
     - 5
   * - commit f382fe1
     - +0.782 ns
     - +0.134 ns
     - +0.394 ns
     - 1

.. figure:: routed_4x1024.png
   :width: 420px

   The derivative's routed layout, routed at commit f382fe1 and filled at commit 1a62601 (fill in grey).

Timing by path group
--------------------

At global route (``make global-route-parasitics`` on the layout's global route, func at 8.695 ns) the worst setup
ends are +0.438 ns on clk_s (SRAM read into bank 3's return_data), +1.933 ns on clk_det, +2.772 ns on clk_dec and
+6.001 ns on HCLK; the worst fast hold is -0.061 ns at an SRAM A_DIN pin, which the routed repair takes to
+0.152 ns. Timing by class covers func alone at that stage, since the estimate leaves the scan nets' drivers without
parasitics. After routing, on sign-off's parasitics (``make path-classes``):

.. list-table:: Worst slack by class after routing (ns)
   :header-rows: 1

   * - class
     - func slow setup
     - func fast hold
     - capture fast hold
     - hold buffers
   * - SRAM read
     - +0.770
     - +2.275
     - +2.275
     - 0
   * - SRAM inputs
     - +1.608
     - +0.152
     - n/a
     - 265
   * - scan chains
     - +6.271
     - +0.144
     - +0.144
     - 17
   * - HCLK to the core
     - +4.894
     - n/a
     - +0.196
     - 85
   * - the core to HCLK
     - +7.643
     - n/a
     - +0.188
     - 361
   * - strobes and scan inputs (clk_s port paths)
     - +0.802 and +0.781
     - +0.206 and +0.212
     - 
     - 

The SRAM clock leads its bank's registers by 0.20 to 0.26 ns at fast (planned 0.35 ns) and 0.45 to 0.61 ns at slow
(limit 0.70 ns), which the SRAM's input paths pay in setup.

Sign-off
--------

The whole run with --record gives every check but the record of figures before the first record. Figures:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - derivative
   * - die area
     - 3,000,000 µm²
     - 2,996,171 µm²
   * - setup in func, slow
     - at least +0.50 ns
     - +0.770 ns; shift and capture +10.061 ns
   * - hold, fast and slow, every mode
     - at least +0.100 ns at fast
     - +0.131 ns at fast, +0.396 ns at slow
   * - power on the workload, typical
     - 25.5 mW
     - 22.27 mW
   * - cell area
     - planned about 700,000 µm²
     - 641,113 µm²
   * - IR drop per rail
     - 3%
     - 0.058%
   * - DRC, LVS, antennas
     - clean
     - 0 markers, LVS clean, antennas clean
   * - coverage
     - 90%
     - lines 99.45%, branches 98.99%
   * - mutants
     - 26 of 30 and 14 of 20
     - 26 of 30 and 19 of 20
   * - insertion, clk_s and the divided clocks (slow)
     - 2.7 and 3.0 ns
     - 2.546, 2.507 and 2.430 ns
   * - skew within each domain, at crossings, HCLK against the core in shift and capture
     - 0.6 ns
     - 0.216 ns (clk_s), 0.137 and 0.192 ns, 0.160 ns
   * - latencies, rate
     - 3 and 2 cycles, 4.0 LLRs per clk_s cycle
     - 3 and 2, 4.0
   * - spare cells
     - 350 µm
     - 20 groups, farthest 338.3 µm
   * - hand-off views
     - 1 ps (check-views-sdc), 10 ps (compare-arcs)
     - within 1 ps in every mode and corner; 8,688 arcs within 10 ps
