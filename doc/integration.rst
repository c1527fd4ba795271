==============================================
Extrinsic-information store integration notes
==============================================

The extrinsic-information store is one flat hard block, ``extrinsic_store``, of 2,186.88 µm by 1,561.14 µm in
IHP SG13G2. The soft-output detector connects to its west edge and the LDPC decoder to its east edge, and the
clocks, resets, sequencer strobes, AHB-Lite slave and scan pins are on its south edge. Its function, clocks and
resets are specified in the Extrinsic-information store specification, and its ports and registers in the
Extrinsic-information store interface.

Every figure names its source: the whole sign-off run with --record of the layout of release 1.6 (commit 85fc5eb)
at one grade, recorded with the release 1.6 records (called sign-off below: level extrinsic_store at 115 MHz,
level extrinsic_store_125 at 125 MHz), a project check run on that run's parasitics, or a make target run on that
layout. Figures that depend on the grade name it, and figures of an earlier release say so. Running the same
command on a rebuilt layout refreshes the figure.

Views
=====

The chip takes the views of release 1.6. Release 1.2 was the base layout before release 1.4, and release 1.3
was a metal-only ECO on release 1.2's layout that made CLEAR clear LAST_REFUSAL as well. Release 1.4 is a new base
layout, closed at 125 MHz, with release 1.3's function. It serves two grades: the specification's, with clk_s at
115 MHz, and the speed grade, with clk_s at 125 MHz (see Clocks). Release 1.5 has release 1.4's function and adds
a third timing mode, capture (see Scan). Its layout is release 1.4's flow with the scan_en tree planned again
after the clock tree and with hold repaired in all three modes, in release 1.2's outline.

Release 1.6 is the same block in a smaller outline. Its RTL, constraints, SRAMs and modes are those of release
1.5, and it serves both grades from one layout closed at 8.0 ns. The die is 2,186.88 µm by 1,561.14 µm
(3,414,026 µm²) in place of 2,305.44 µm by 1,648.08 µm, and the keep-out moves with the northeast corner (see
Keep-out). Every signal pin keeps its name, direction, layer and side and its place in the order along that side,
but sits at a new position. The largest move along a side is 86.94 µm on the west and east edges and 118.56 µm on
the south edge (scan_out[7]). The VDD and VSS stripes keep their layer, width and pitch and also sit at new
positions. The pin map in doc/pin_map.rst is generated from release 1.6's abstract.

``make compare-abstract`` compares release 1.6's abstract with the digest of release 1.5's
(doc/abstract_release_1.5.txt) by pin order. It requires equal names, directions, uses, layers, sides and order
along each side, and reports the size and positions. With ``ABSTRACT_MATCH=exact
BASE_ABSTRACT_DIGEST=doc/abstract_release_1.6.txt`` it checks the abstract exactly against release 1.6's own
digest. The antenna data on the pins follow the cells inside and are written again.

Every view of release 1.6 is new: the LEF, the GDS, the Liberty views, the SPEF and both netlists. A chip that
took release 1.5 must connect the block's pins again at their new positions and redo its floorplan for the
smaller block. It redoes its timing with the new Liberty views and SPEF, and its LVS and DRC with the new GDS and
netlists. A chip that took release 1.2, 1.3 or 1.4 also adds the capture mode to its test timing. The port
budgets are unchanged. At 115 MHz they are those of release 1.2, and at 125 MHz they are the same shares of the
shorter periods (see Port timing). The figures below are release 1.6's unless a table says otherwise.

The views come in two parts. Those of the layout, which both grades share, are in build/flow/views: the GDS, the
abstract, the two netlists and the SPEF of each corner. Those of a grade are in build/flow/views/grade_125 or
build/flow/views/grade_115: the SDC of each mode, the Liberty view of each mode and corner and the crossing
report. ``make views GRADE=125`` (the default) or ``make views GRADE=115`` writes the shared views and the grade's
own. It runs ``abstract-views`` (GDS, LEF and netlists, then ``check-abstract``), ``constraint-views`` (the
grade's SDC, then ``check-views-sdc``), ``timing-views`` (the grade's Liberty and the SPEF) and
``crossing-views``. The SDC, Liberty, SPEF and crossing report take the grade's sign-off parasitics, so make
refuses them while these are missing, and the SDC, Liberty and SPEF also when these belong to another layout.
``make handoff-timing`` times the netlist, SPEF and the grade's SDC alone and compares the result with that
grade's sign-off, and ``make compare-arcs`` compares every port arc of the grade's Liberty views with flat timing.
``make signoff`` builds the layout once, signs it off at both grades and writes both grade folders.

.. list-table::
   :header-rows: 1
   :widths: 26 16 32 26

   * - file
     - folder
     - contents
     - use at the chip
   * - extrinsic_store.gds
     - views
     - the layout, with the SRAMs' own layouts and without metal fill
     - stream-out of the chip
   * - extrinsic_store.lef
     - views
     - abstract with antenna data on every pin, obstructions on Metal1 to TopMetal2 outside the keep-out
     - placement and routing
   * - extrinsic_store.v
     - views
     - netlist without supply connections, filler cells left out
     - flat chip timing
   * - extrinsic_store_pg.v
     - views
     - netlist with supply connections, filler cells left out
     - chip LVS
   * - extrinsic_store_slow.spef, _typ.spef, _fast.spef
     - views
     - the parasitics that sign-off extracted from the one layout
     - flat chip timing, with extrinsic_store.v and the grade's SDC
   * - extrinsic_store_func.sdc, extrinsic_store_shift.sdc, extrinsic_store_capture.sdc
     - views/grade_125, views/grade_115
     - the block's constraints of each mode at the grade's periods, standing alone, with every port delay
       resolved against a register clock pin. The shift and capture constraints do not depend on the grade.
     - the block's own constraints, and the reference of its port budgets
   * - extrinsic_store_MODE_slow.lib, _typ, _fast for the modes func, shift and capture
     - views/grade_125, views/grade_115
     - timing model of each mode and corner, from the grade's constraints and sign-off's parasitics
     - chip timing with the block as one cell
   * - extrinsic_store_crossings.rst
     - views/grade_125, views/grade_115
     - setup and hold of each clock-domain crossing group at slow and fast, at the grade's periods
     - record of the block's crossings

The chip takes the grade folder that matches the clk_s it runs: grade_115 with clk_s at 115 MHz (8.695 ns) and
grade_125 with clk_s at 125 MHz (8.0 ns). The GDS, abstract, netlists and SPEF are one set for both grades,
since both run on one layout. Each grade's SDC holds that grade's periods, uncertainties, port budgets and
one-period bounds, and its Liberty views and crossing report are made from them, so the views of one grade do not
time the block at the other.

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C). The kit has no SRAM
model at -40 °C, so the fast views pair the cells at -40 °C with the SRAM at -55 °C. LVS of the block took the
SRAMs as the kit's black boxes, and the chip's LVS must treat them the same way or bring the SRAM netlist.

Pin map
=======

.. include:: pin_map.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 11 33 19 19 18

   * - clock
     - source
     - period at 115 MHz
     - period at 125 MHz
     - drives
   * - clk_s
     - pin clk_s
     - 8.695 ns (115 MHz)
     - 8.0 ns (125 MHz)
     - the core, in func
   * - clk_det
     - clock gate u_clock_reset.u_detector_gate on the clk_s tree, edges 1, 2 and 5 of clk_s
     - 17.39 ns (57.5 MHz)
     - 16.0 ns (62.5 MHz)
     - the detector port (west)
   * - clk_dec
     - clock gate u_clock_reset.u_decoder_gate on the clk_s tree, edges 1, 2 and 9 of clk_s
     - 34.78 ns (28.75 MHz)
     - 32.0 ns (31.25 MHz)
     - the decoder port (east)
   * - HCLK
     - pin HCLK, asynchronous to clk_s
     - 15.15 ns (66 MHz)
     - 15.15 ns (66 MHz)
     - the AHB-Lite slave, in func
   * - scan_clk
     - pin scan_clk
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - both trees, in shift only

The grade is set by the clk_s that the chip supplies, and the chip takes that grade's views (see Views). The
grades differ only in the period of clk_s, from which the divided periods, the setup uncertainties and the port
budgets follow. The block's constraints take a
setup uncertainty of 3% of each period, rounded to 10 ps: 0.26, 0.52 and 1.04 ns on clk_s, clk_det and clk_dec at
115 MHz, 0.24, 0.48 and 0.96 ns at 125 MHz, the clk_s figure between any two of the three, and 0.45 ns on HCLK.
Hold uncertainty is 0.05 ns on every clock.

The chip supplies clk_s, HCLK and scan_clk. The divided clocks are made inside from clk_s, rise with it and have
one clk_s high phase as their high phase (specification, Clocks). In func the two root muxes pass clk_s and HCLK,
and in shift both pass scan_clk.

Divider phases
--------------

det_phase on the west edge and dec_phase on the east edge are clk_s registers, high in the cycle that ends with a
rising edge of clk_det and clk_dec respectively. They tell the engines which clk_s edges are the store's engine
edges. A clk_det edge is a clk_s edge that ends a cycle with det_phase high, and a clk_dec edge one that ends a
cycle with dec_phase high (interface, Engine clock edges). The port timing assumes that the engine's port
registers are clocked at exactly those edges. The phase outputs are not reset and are unknown until the first
div_sync.

div_sync is a clk_s input on the south edge with the budget of the sector strobes (see Port timing). Sampled high
at a clk_s edge, it loads the store's phase counter so that the next clk_s edge is a rising edge of both divided
clocks, and det_phase and dec_phase are high in the cycle that ends with it. A neighbour divider that is loaded
from the same div_sync edge to the same phase stays aligned with the store's. The chip must raise div_sync at one
or more clk_s edges during every rst_n pulse. In operation div_sync is a one-cycle strobe, and a div_sync that
realigns the dividers while a codeword is in flight or pending is a phase fault (specification, Clocks, sections
div_sync and Phase faults).

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's port registers, so the chip's tree must bring
clk_s to the neighbours' port registers at the time that it reaches the store's, which is the time at the clk_s
pin plus that mean arrival. The same holds for HCLK at the AHB master. The Liberty views carry the tree from each
clock pin as min_clock_tree_path and max_clock_tree_path, which a chip tree builder can take as the pin's insertion
delay.

.. list-table:: Insertion delay in ns, release 1.6. Latest arrival at a flip-flop, latch or SRAM clock pin without
   on-chip variation (``make skew`` on sign-off's parasitics), and mean arrival at the port registers (sign-off,
   clocks check). The clock tree is one for both grades, and the figures come from the runs at 125 MHz. The
   limits are 2.7 ns on clk_s and 3.0 ns on clk_det and clk_dec. The HCLK tree is deeper than in releases 1.0 and
   1.1, since the AHB registers sit behind clock gates from release 1.2 on.
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slow
     - typical
     - fast
   * - clk_s, latest arrival
     - 2.495
     - 1.568
     - 1.045
   * - clk_s, mean arrival at the port registers
     - 2.315
     - 1.460
     - 0.974
   * - clk_det, latest arrival from the clk_s pin
     - 2.396
     - 1.497
     - 0.993
   * - clk_det, mean arrival at the port registers
     - 2.339
     - 1.470
     - 0.975
   * - clk_dec, latest arrival from the clk_s pin
     - 2.375
     - 1.505
     - 1.009
   * - clk_dec, mean arrival at the port registers
     - 2.305
     - 1.461
     - 0.980
   * - HCLK, latest arrival
     - 1.225
     - 0.778
     - 0.522
   * - HCLK, mean arrival at the port registers
     - 1.208
     - 0.767
     - 0.515
   * - scan_clk in shift and capture, latest arrival
     - 2.493
     - 1.556
     - 1.036
   * - scan_clk in shift and capture, mean arrival at the port registers
     - 2.315
     - 1.450
     - 0.968

``make skew`` passes at both grades on release 1.6, with every figure within its limit. The skew of clk_s at slow
is 0.312 ns against a limit of 0.6 ns. The chip's tree must bring clk_s to the neighbours' port registers at the
mean arrival above, which is earlier at every corner than on release 1.5.

Resets
======

Both resets act at once on most of their flip-flops and are released through two-flop synchronizers. The
handshakes between HCLK and clk_s take each reset through a two-flop synchronizer on each clock, which asserts and
releases it at an edge. The release, the state each reset clears and the minimum lengths are derived in the
specification, section Resets, and their outcome at the ports in the interface, sections Sector strobes and
Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - reset
     - minimum length
     - release inside the block
     - first cycles after release
   * - rst_n
     - 8 clk_s cycles (69.6 ns at 115 MHz, 64.0 ns at 125 MHz), with div_sync high at one or more clk_s edges
       inside the pulse
     - core at the first edge after the synchronizer at which both divided clocks rise, the 3rd to 6th clk_s edge
       after the pin rises. Handshakes after the 2nd clk_s edge on the core side and the 2nd HCLK edge on the
       bus side.
     - sector_start is ignored at the first seven clk_s edges after rst_n rises and taken from the 8th. Every
       engine port's ready and valid stay low until the core is released.
   * - HRESETn
     - 4 HCLK cycles (60.6 ns)
     - bus side after the 2nd HCLK edge after the pin rises. Core side after the 2nd clk_s edge.
     - an address phase is taken from the 1st HCLK edge, and the first transfers have extra wait states
       (interface, Resets at the ports). COMMITTED is 0, so every start is refused until software commits a
       parameter set again.

Edges are counted from the first edge that samples the pin high. clk_s and HCLK must both run through every pulse
of either reset, since the lengths are counted in their edges and each reset reaches the handshakes at edges of
both clocks. The master drives HTRANS IDLE while HRESETn is low. The two resets are independent, so either may be
applied alone, and the outcomes of both together are those of each. rst_n alone keeps the committed parameter
set, so the next codeword runs without software writing it again. Inside the block the reset pins are bounded by
one clk_s period (8.695 or 8.0 ns by grade) to the synchronizers and carry no removal check, so the chip's reset
distribution needs no timing relation to a clock. In shift both pins clear their flip-flops directly (see Scan).

Port timing
===========

The input and output delay of each port is the outside's share of its clock's period, counted from the mean clock
arrival at the block's port registers (interface, section Port timing). The budgets assume inputs driven by
sg13g2_buf_4 and outputs loaded with 25 fF, and every port has a buffer at the boundary. The minimum delay is 0 at
every port. In the hand-off SDC every delay names its reference with ``-reference_pin``, one register clock pin
for each clock, so the chip's timing counts each budget from that pin's clock arrival. The block's own
constraints count from the mean arrival, which sign-off finds anew at each corner, and no single register sits
there at both. Each hand-off value therefore carries the chosen register's mean gap to sign-off's reference at
slow and fast (for example 7.218 ns in place of 7.2 ns on the detector inputs at 125 MHz), and timing with the
hand-off SDC agrees with sign-off within 0.1 ps at slow and fast and within 2.5 ps at typical at both grades on
release 1.6's layout (``make handoff-timing``). The hand-off SDC keeps the 25 fF load and leaves the driving cell
out, since the chip drives the pins with its own cells.

.. list-table:: Port budgets of both grades. Reference pins of the hand-off SDC from ``make views GRADE=125`` on
   the layout of release 1.6. ``make views GRADE=115`` names the same pins.
   :header-rows: 1
   :widths: 24 9 10 10 10 37

   * - ports
     - clock
     - outside's share
     - delay at 115 MHz (ns)
     - delay at 125 MHz (ns)
     - reference pin
   * - det_in_*, det_out_*
     - clk_det
     - 45%
     - 7.83
     - 7.2
     - u_detector_port.write_beat[2]$_DFF_PN0_/CLK
   * - dec_in_*, dec_out_*
     - clk_dec
     - 55%
     - 19.13
     - 17.6
     - u_decoder_port.write_data_high[27]$_DFFE_PP_/CLK
   * - det_phase
     - clk_s
     - 45%
     - 3.91
     - 3.6
     - bank[1].u_bank_tile.return_data[36]$_DFF_P_/CLK
   * - dec_phase
     - clk_s
     - 55%
     - 4.78
     - 4.4
     - as det_phase
   * - div_sync, sector_start, sector_done, sector_error
     - clk_s
     - 45%
     - 3.91
     - 3.6
     - as det_phase
   * - scan_in, scan_out in func
     - clk_s
     - 50%
     - 4.35
     - 4.0
     - as det_phase
   * - AHB-Lite
     - HCLK
     - 35%
     - 5.30
     - 5.30
     - u_registers.snapshot_f1[6]$_DFF_P_/CLK
   * - every input but the clocks, the resets, scan_mode and scan_en, and every output, in shift and capture;
       scan_en in capture
     - scan_clk
     - 50%
     - 20.0
     - 20.0
     - bank[1].u_bank_tile.return_data[55]$_DFF_P_/CLK

Each budget is the same share of its clock at both grades, and no budget of the 125 MHz grade is larger than the
115 MHz grade's, so a neighbour that meets the budgets at 125 MHz also meets them at 115 MHz.

Every arc of the Liberty views refers to the clk_s, HCLK or scan_clk pin, because clk_det and clk_dec are made
inside. A chip timer that reads the Liberty therefore times the det_* and dec_* ports against one clk_s period,
unless the chip's constraints set a multicycle setup of 2 clk_s cycles on the detector port's paths and 4 on the
decoder port's, with the hold brought back by 1 and 3 cycles. Flat timing with the netlist, the SPEF and the
grade's SDC needs no such exception, since the SDC defines both generated clocks at their gates.

``make compare-arcs`` passes at both grades on release 1.6's views. All 8,688 arcs of the nine views are within
10 ps optimistic and 50 ps pessimistic of flat timing. The largest optimistic difference is 1.5 ps (the minimum
clock-to-output delay of det_out_data[22] at typical in shift and capture), and the largest pessimistic one is
39.1 ps (the hold check of HREADY at slow in shift and capture).

Power
=====

The block is supplied through its VDD and VSS stripes on TopMetal2, which are its only supply pins (see Supply
pins in the pin map). The abstract leaves a channel 10.2 µm high open on TopMetal2 along each stripe across the
whole die, so that the chip's TopMetal2 straps of the same net can run onto the stripes from the west and east
edges. TopMetal1 is obstructed over the whole block outside the keep-out.

.. list-table:: Power on the testbench's workload run at the typical corner with each grade's clocks, and static IR
   drop, release 1.6 (sign-off of each grade, power and ir checks). The current is the power divided by 1.2 V. The
   power goals are at most 25.5 mW at 115 MHz and 27.0 mW at 125 MHz, and the IR drop limit is 3% on each rail.
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 115 MHz
     - 125 MHz
   * - total power
     - 22.78 mW
     - 24.65 mW
   * - internal, switching and leakage power
     - 15.99, 6.77 and 0.016 mW
     - 17.30, 7.33 and 0.016 mW
   * - clock, sequential, combinational and SRAM power
     - 4.61, 9.42, 4.92 and 3.83 mW
     - 4.99, 10.19, 5.33 and 4.15 mW
   * - mean supply current
     - 19.0 mA
     - 20.5 mA
   * - static IR drop inside the block, VDD
     - 0.093% (1.12 mV)
     - 0.101% (1.22 mV)
   * - static IR drop inside the block, VSS
     - 0.058% (0.69 mV)
     - 0.063% (0.75 mV)
   * - share of the 3% limit left to the chip
     - 2.91% and 2.94%
     - 2.90% and 2.94%

The power is an estimate. It is taken at the typical corner only, from activity of a simulation without cell
delays, so glitch power is left out, and the SRAM power comes from the kit's models. The IR drop was computed with
ideal supplies on all 20 VDD and 21 VSS stripe shapes. The drops of the chip's grid and the block's add, so the
chip's grid from the pads to the stripes must keep its own static drop within the share left to it at the grade
that the chip runs.

Keep-out
========

The keep-out at the northeast corner, x 1,886.88 to 2,186.88 and y 1,261.14 to 1,561.14, holds the chip's process
monitor. It touches the north and east die edges. The block has no rows, cells or wires in it. The rows stop 1.92
µm short of its west edge, because a cell's n-well and pSD reach up to 0.24 µm past its outline, which on an
earlier layout put them 0.24 µm into the keep-out. No metal or via shape of the block lies in it. The TopMetal2
stripes north of the keep-out end at x 1,884.88 (see the pin map), and the TopMetal1 stripes east of its west edge
end below y 1,259.37, so no block strap enters it.

The abstract obstructs Metal1 to TopMetal2, vias included, over the whole block outside the keep-out and leaves the
keep-out open on every layer. The chip places the monitor in the keep-out and wires it from the north and east die
edges. No route reaches it across the block, since TopMetal1 is obstructed over the block and TopMetal2 is open
there only along the supply stripes.

Metal density
=============

From release 1.8 both layouts are fill-complete. The GDS carries metal fill on Metal1 to TopMetal2 and Activ
filler, on the kit's filler datatype (22) in the block's top cell, and decap cells stand in most of the row
space, so that every layer meets the kit's density rules over the block's area. Sign-off's DRC runs the kit's
density deck on both layouts and finds no violation, global or in an 800 µm window (runs/fill.rst). The fill
stays out of the keep-out on every layer, off the SRAMs on Metal1 to Metal4, 5 µm from every signal pin and 3 µm
from the TopMetal2 bands that the abstract leaves open along the supply stripes (doc/plan.rst, Metal fill).

The chip's fill must exclude the block's area apart from the keep-out. The block gives the chip's global density
the figures below over its area. The keep-out is the chip's to fill or to leave to the process monitor, and its
300 µm by 300 µm carries no block shape on any layer.

.. list-table:: Density over the die in percent, release 1.8 (``make metal-density`` on the GDS of the layouts
   built at commit 1a62601; the kit's density deck in sign-off reads the same). The last column is the lowest
   800 µm window on the die.
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - layer
     - released block
     - derivative
     - lowest window (released, derivative)
     - kit's rule (global; window)
   * - Activ
     - 36.6
     - 35.8
     - 32.4, 33.1
     - 35 to 55; 25 to 65
   * - GatPoly
     - 21.8
     - 23.5
     - 19.1, 19.0
     - 15 or more
   * - Metal1
     - 39.4
     - 38.8
     - 35.5, 35.2
     - 35 to 60; 25 to 75
   * - Metal2
     - 36.1
     - 42.0
     - 28.5, 27.6
     - 35 to 60; 25 to 75
   * - Metal3
     - 37.2
     - 41.6
     - 29.2, 29.7
     - 35 to 60; 25 to 75
   * - Metal4
     - 37.9
     - 43.0
     - 29.3, 29.0
     - 35 to 60; 25 to 75
   * - Metal5
     - 49.7
     - 55.4
     - 40.0, 42.3
     - 35 to 60; 25 to 75
   * - TopMetal1
     - 33.7
     - 36.3
     - 27.4, 27.2
     - 25 to 70
   * - TopMetal2
     - 36.4
     - 36.4
     - 33.2, 32.5
     - 25 to 70

TopMetal1 is filled between the supply stripes over the whole block outside the keep-out, and TopMetal2 between
the open bands. The chip had no route over the block on either layer before the fill, since the abstract
obstructs both apart from those bands, so the fill takes nothing from it. The bands themselves stay free for the
chip's TopMetal2 straps.

The timing views and the hand-off parasitics are sign-off's, whose extraction reads no fill. Timed with the fill
as grounded metal, the upper bound, setup falls by up to 0.21 ns (the derivative's scan inputs), clk_s insertion
rises by up to 24 ps, hold gets no worse, and power rises by about 0.2 mW (runs/fill.rst). Every target holds with
the fill. A chip timing the block from the views should allow for those differences.

Antennas
========

Every signal pin of the abstract carries the antenna data of the block's part of its net, written again for release
1.6 (the figures below are release 1.0's, from the abstract of ``make views`` on the layout of commit 7f272c8).
Inputs give ANTENNAGATEAREA, 0.18 µm² on most pins and up to 4.35 µm² on scan_en, with their partial metal areas
and the largest area ratios inside. The 19 inputs that drive nothing (HTRANS[0] and HWDATA[31:14]) give a gate area
of 0. Outputs give the ANTENNADIFFAREA of their port buffer, 0.63 to 0.71 µm². The block's own nets pass the
antenna check of sign-off. The nets that the chip adds on the block's pins are the chip's to check, with the
block's gate, diffusion and partial metal areas from the abstract counted in.

Scan
====

The eight chains run from scan_in[k] to scan_out[k] in shift (scan_mode 1, scan_en 1) on scan_clk at 25 MHz. Once
the clock tree stands, the flow stitches them along one path that takes the flip-flops of the HCLK tree first and
then those of the core tree, leaf by leaf of each tree, and cuts the path into eight chains. Chain 0 therefore
starts on the HCLK tree and passes to the core tree through the block's only lock-up latch (sg13g2_dllrq_1), and
every chain ends on the core tree. The scan order of each chain is given by the SCD connections of the hand-off
netlist.

.. list-table:: Chains of release 1.6 (flow log of the clock tree stage, lines starting ``scan:``, and ``make
   scan-sim``, which shifts through every chain). The chains are those of the one layout.
   :header-rows: 1
   :widths: 14 26 16 44

   * - chain
     - pins
     - flip-flops
     - clock trees
   * - 0
     - scan_in[0] to scan_out[0]
     - 1,371
     - HCLK, then the lock-up latch, then core
   * - 1 to 3
     - scan_in[k] to scan_out[k]
     - 1,371 each
     - core
   * - 4 to 7
     - scan_in[k] to scan_out[k]
     - 1,370 each
     - core
   * - all
     -
     - 10,964
     -

.. list-table:: Pins that the tester holds while shifting
   :header-rows: 1
   :widths: 25 20 55

   * - pin
     - value
     - effect
   * - scan_mode
     - 1
     - both root muxes select scan_clk, the reset synchronizers are bypassed, every SRAM is idle
   * - scan_en
     - 1
     - scan flip-flops take their chain input, every clock gate is held open
   * - rst_n, HRESETn
     - 1
     - both clear their flip-flops directly in shift, so they stay inactive while the chains shift

Shift timing is that of the shift SDC (see Port timing).

Capture
-------

Capture is the single scan_clk pulse between two shifts, with scan_mode at 1 and scan_en at 0. Both root muxes
select on scan_mode alone, so the capture edge reaches every domain (clk_s, clk_det, clk_dec and HCLK) from
scan_clk. The scan flip-flops take their functional data and every clock gate, the two dividing gates included,
follows its functional enable as the chains loaded it. The capture constraints (extrinsic_store_capture.sdc)
create scan_clk alone, so every register-to-register path is one scan_clk period of 40 ns, with the clock
gates' gating checks on scan_clk. scan_en is timed like every other input, 20 ns outside and 0 ns minimum
against the mean scan_clk arrival, so its change between the last shift edge, the capture edge and the first
shift edge after it is timed to every SE pin and every clock gate's test enable.

.. list-table:: Views for test
   :header-rows: 1
   :widths: 36 64

   * - user
     - views
   * - test pattern generator
     - the netlist extrinsic_store.v with the chain order of its SCD connections, and the capture SDC for the
       clock and the held pins (scan_mode 1 by case analysis). Both grades give the same capture SDC.
   * - chip timing of shift
     - extrinsic_store_shift.sdc with the SPEF, or extrinsic_store_shift_CORNER.lib
   * - chip timing of capture
     - extrinsic_store_capture.sdc with the SPEF, or extrinsic_store_capture_CORNER.lib

The capture constraints assume these rules of the tester, which the chip's test controller must keep:

.. list-table:: Tester rules in capture
   :header-rows: 1
   :widths: 25 75

   * - pin
     - rule
   * - scan_clk
     - exactly one rising edge per capture, at least one period of 40 ns after the last shift edge and before the
       next
   * - scan_en
     - changes only within the first 20 ns after a scan_clk edge, as any other input: it falls after the last
       shift edge and rises after the capture edge
   * - scan_mode
     - held at 1 for the whole pattern, shift and capture
   * - rst_n, HRESETn
     - held high through shift and capture. They may change only between patterns, since in test modes they
       clear their flip-flops directly, with a bound of half a scan_clk period and no removal check

SRAM pins
=========

Each of the eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs is wired by the wrapper sram_bank.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - pin
     - connection
     - reason
   * - A_DLY
     - 1
     - the setting that the SRAM datasheet recommends for the internal timing adjustment
   * - A_BM[63:0]
     - all ones
     - the store writes whole 64-bit words
   * - A_MEN
     - the bank's enable, held low by scan_mode
     - the array stays idle while the chains shift
   * - A_BIST_EN
     - 0
     - selects the function port, because the block has no memory test controller
   * - A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - 0
     - the unused BIST port is held idle

The arrays are therefore reached only through the engine ports in func. Neither scan nor a BIST port tests them.

Derivative with four 1024x64 SRAMs
==================================

The derivative, ``extrinsic_store_4x1024``, is a second hard block for a lower-cost read channel. It has the
released block's ports, registers, clocks, modes and port budgets, and holds the messages in four
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. Software written for the released block runs on it unchanged, and
COLLISIONS_4 to COLLISIONS_7 read 0. Figures in this section come from the derivative's layout of release 1.10:
its whole sign-off run with --record at commit 2580981 and the project's own checks on that run's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - released block
     - derivative
   * - abstract
     - 2,186.88 µm × 1,561.14 µm
     - 2,048.16 µm × 1,462.86 µm
   * - keep-out, open on every layer
     - x 1,886.88 to 2,186.88, y 1,261.14 to 1,561.14
     - x 1,748.16 to 2,048.16, y 1,162.86 to 1,462.86
   * - grades
     - 115 MHz and 125 MHz
     - 115 MHz alone
   * - views
     - build/flow/views and its grade folders
     - build/extrinsic_store_4x1024/flow/views and grade_115
   * - pin map
     - doc/pin_map.rst
     - doc/pin_map_4x1024.rst

Every signal pin keeps its name, direction, layer, side and place in the order along that side, at new
positions: ``make compare-abstract DESIGN=extrinsic_store_4x1024`` holds the derivative's abstract to release
1.6's digest by pin order, and reports moves along a side of up to 98.28 µm on the west and east edges and
138.72 µm on the south edge (scan_out[7]). The east edge carries its 261 pins at a mean pitch of 4.24 µm. The
VDD and VSS stripes keep their layer, width and pitch on TopMetal2.

The derivative is timed at clk_s 8.695 ns alone, because its SRAM's slower access would leave about 0.04 ns on
the read path at 8.0 ns, an estimate from Liberty values (specification, Derivative with four 1024x64 SRAMs, SRAM
read timing); the layout was not timed at 8.0 ns. Its views are those of the released block in kind: GDS, LEF,
netlists, SPEF at three corners, Liberty and SDC of func, shift and capture, and the crossing report, all from
``make signoff`` or ``make views DESIGN=extrinsic_store_4x1024``. Internal names carry the prefix u_store, which
matters only where the chip names the block's internals (none of the views needs that).

.. list-table:: Clock arrival of the derivative at its registers, ns (make skew on sign-off's parasitics, without
   fill)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - clk_s insertion
     - 2.607
     - 1.723
     - 1.195
   * - clk_det insertion
     - 2.279
     - 1.429
     - 0.949
   * - clk_dec insertion
     - 2.323
     - 1.487
     - 1.007
   * - HCLK insertion
     - 1.047
     - 0.659
     - 0.436
   * - scan_clk insertion in shift and capture
     - 2.583
     - 1.747
     - 1.238

The port budgets are the released block's, so the chip's timing of the ports carries over, with the derivative's
own Liberty for the arcs. Power on the workload at typical is 22.11 mW, and static IR drop with ideal supplies at
the TopMetal2 stripes is 0.093%. The SRAM pins are wired as in the released block (section SRAM pins).

What was not checked
====================

* Sign-off's parasitics, and the hand-off views made from them, contain no fill. The fill was timed by the
  project's own extraction as grounded metal (runs/fill.rst), not by sign-off, and floating fill was not
  modelled.
* The released block's Metal2, at 35.7% over the die, is 0.7 points above the kit's minimum, and the derivative's
  Activ, at 35.8%, 0.8 points. A change to either layout's routing or rows needs the density measured again.
* The Activ filler and the decap cells were checked by sign-off's DRC and LVS and the kit's density deck alone.
* Release 1.6's abstract was checked by the project's own scripts only (``make check-abstract`` and ``make
  compare-abstract``). No chip-level route against it was made.
* The SRAM timing comes from the kit's Liberty models alone. The layout read a copy whose A_DOUT capacitance limit
  is stated in the right unit, and the fast corner pairs the SRAM model at -55 °C with the cells at -40 °C. LVS and
  DRC took the SRAMs as black boxes.
* IR drop is static only, with ideal supplies at the block's TopMetal2 stripes. Dynamic drop and electromigration
  were not analysed. The chip's share of the 3% limit is given in Power.
* Power is an estimate at the typical corner, from activity without cell delays.
* Only the two grades' clk_s periods, 8.695 ns and 8.0 ns, were timed. A clk_s between them or faster than 125 MHz
  was not.
* No test patterns were generated, so the fault coverage is not known. Capture was timed with its own SDC at
  both corners, but no pattern was simulated through a capture. The capture constraints assume the tester rules
  given in Capture.
* The keep-out was checked for block shapes only. The monitor's own layout and its spacing to the block were not
  checked.
* The Liberty views leave out the one-period bound on rst_n and HRESETn, which the chip must constrain itself,
  and time the detector and decoder ports against clk_s (see Port timing). Inside the block that bound is also
  what keeps each handshake's copy of a reset ahead of the toggles that the reset moves (specification, Crossings
  between HCLK and clk_s).
* The order of the handshakes' reset copies against the toggles was shown by the reasoning in the specification,
  by the protocol model and by zero-delay simulation at chosen offsets. No simulation with delays or
  metastability was run, and the block has no check of its own on reset-domain crossings beyond the bench's
  assertions that each copy changes only at an edge of its clock (``make reset-crossing-sim``).
* The hand-off SDC cannot copy sign-off's choice of reference register at each corner, so each clock's budgets
  count from one register with the mean gap to sign-off's choice in the values. On release 1.6's layout the worst
  slacks agree within 0.1 ps, but the method can leave up to about 1 ps in the budgets of one clock on other
  layouts (0.9 ps in shift on release 1.4's), close to the 1 ps bound of ``make check-views-sdc``.
* The layout tool gives nets that case analysis holds no slew, where sign-off's timer keeps their drivers' slews.
  The Liberty views therefore take the lifted slews of those drivers and of the gate outputs that the held pins
  have arcs to, and the hand-off SDC's reference registers come from OpenROAD sessions (tools/README.rst).

The block's own verification and flow leave these points open:

* The released block's testbench catches 24 of 30 drawn mutants against the bar of 26 (20 of 20 in control
  logic) at 115 MHz and at 125 MHz. The derivative's catches 27 of 30 and 19 of 20 (runs/mutants.rst).
* tb/pending holds a mutants row for each released level. The specification, section Mutants, explains the
  survivors, none of which the ports show under the specification, and runs/mutants.rst records the attempts that
  caught none of them.
* The derivative's reuse run fails on an RTL copy with the released indexing through the reorder buffer's
  assertion and a det_out_valid that falls at beat 1020, not through a data mismatch, because the derivative's
  first detector half-iterations carry zeros. The decoder-side overwrite is shown by the pipeline model, not
  separately by the bench.
* The derivative's four-bank priority case cannot meet at decoder beat 0. With f1 + f2 of 1 modulo 4, detector
  beats 5 and 7 meet decoder beats 0 and 1 before any pause, so the case meets at decoder beat 4 in bank 3, and
  the first decoder read never loses an arbitration there.
* The four-bank pipeline model was cut to stay under five minutes. Its sequence numbers are no wider than the
  tags, the read streams pause only when their credit is used up, and the other three banks are assumed to
  return in time (specification, section Bank pipeline).
* The derivative's column gap is 20 µm, its two halos and 4 µm between them, and carries 62 vertical wires
  between the south region and the channel at 98% of its tracks on global routes. Its south region is 347.76 µm
  high at 4 to 11% use, the height that the 1.4:1 outline leaves.
* The tree builder copies the derivative's HCLK root mux four times, which left the first routed layout 0.591 ns
  short of capture hold. The scan clock's delay cells now go ahead of every copy. The released block has no
  copies.
* The column gap beside the middle pair is the fullest region of the released block's smaller outline. Its Metal2
  and Metal4 edges run at 98% and 96% of the adjusted capacity on average on global routes, and the channels'
  fullest cuts at 92% and 94%. A change that adds wires between the channels has no region left to take room
  from.
* The slow corner's setup at 125 MHz fell from +0.603 to +0.429 ns with the denser channels, and clk_det's worst
  path at global route lost 0.65 ns against release 1.5.
* The flow's clock stage could stop when the SRAM clock buffer's chosen net was removed with an unloaded leaf
  driver. This is fixed, but the trials that met it (runs/outline.rst) were not run again.
* Timing by class at global route covers func only on the released block, and nothing on the derivative. The
  global-route estimate leaves the scan nets' drivers without parasitics (and 1,557 drivers of the derivative in
  func), which ``make path-classes`` refuses. The derivative's global-route timing is given by path group from
  ``make global-route-parasitics`` (runs/derivative.rst).
* The collisions run needs 3.3 ms of simulated time, so it has a watchdog of 4 ms where every other run keeps
  2 ms, and priority and ahb share one run (``+test=priority +then=ahb``) to stay within twelve runs.
* ``make gating-equivalence`` takes what a reset's release does at a clock edge as settled, since the gates in
  front of reset registers are also open during reset. Sign-off's recovery and removal checks cover that edge.
  Its ungated reference is release 1.1's RTL, whose handshake resets and status holding register differ from the
  present RTL, so it was not run on this RTL.
* The derivative's clock tree is repaired on the routed database by a stage of its own (runs/clock_repair.rst).
  Its aim for the scan clock's two sides, 0.45 ns on the flow's extraction, rests on this layout's gap of 0.08 ns
  to sign-off's extraction. The scan clock's sides lie 0.436 ns apart at slow, 0.164 ns inside the limit.
* HRESETn clears the AHB response registers directly, so that HREADYOUT is 1 during reset. The crossing entry
  for it is of scheme other, which the sign-off command takes on its reason and does not verify.
* The collision counters clear one clk_s cycle after PHASE_ERROR and the answer counts. The counters run's
  meeting cases are placed at one clock phase each, and a CLEAR whose HCLK edge ties with a clk_s edge is
  accepted either way but was never hit (runs/eco_counters.rst).
* Each whole sign-off run takes about 35 to 45 minutes with the three levels side by side, most of it in
  gate-level simulation and the DRC deck.
