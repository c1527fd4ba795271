# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and
the store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on
clk_det at the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane rotation on
clk_dec at the east edge. Eight single-port 512x64 SRAMs hold both message directions of both codewords. Both
divided clocks are made on the block from clk_s by clock gates, software configures the store over an
asynchronous AHB-Lite port, and the design has full scan in eight chains.

It is one flat block, `extrinsic_store`, of 2,186.88 x 1,561.14 um (3,414,026 um2, from release 1.6) in IHP
SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, 25,800 standard cells at synthesis and 38,800 after
layout, with 336 spare cells besides. One layout serves two
grades: the specification's, with clk_s at 115 MHz (clk_det 57.5 MHz, clk_dec 28.75 MHz), and the speed grade,
with clk_s at 125 MHz (clk_det 62.5 MHz, clk_dec 31.25 MHz). HCLK runs at 66 MHz in both.

A derivative for a lower-cost read channel, `extrinsic_store_4x1024` (from release 1.7), has the same ports,
registers, clocks, modes and port budgets with four RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in a die of
2,048.16 x 1,462.86 um (2,996,171 um2), 18,200 standard cells at synthesis, at 115 MHz alone. The core takes the
bank count and depth as parameters (NUM_BANKS 8 or 4, BANK_WORDS 512 or 1024), and the derivative's top sets them.

<img src="runs/routed.png" width="420" alt="routed layout of the released block"> <img src="runs/routed_4x1024.png" width="390" alt="routed layout of the derivative">

## Releases

| release | commit | what changed | rebuild and sign off there |
|---|---|---|---|
| 1.0 | 1a95ca9 | the design as frozen: RTL at c1a284a, layout built by the flow at 7f272c8 | `git checkout 1a95ca9; make signoff` |
| 1.1 | 76d6e81 | DONE_COUNT and ERROR_COUNT saturate at 255 and are cleared by CLEAR, made as an ECO on release 1.0's database | `git checkout 76d6e81; make signoff` (release 1.0, then the ECO and its sign-off) |
| 1.2 (candidate, not signed off: mutants) | aa6c029 (layout built at b32d235, unchanged since candidate 813ee50) | a new base layout with release 1.1's function: clock gates over held registers, scan chains by clock-tree leaf, shared ties, the SRAM clock lead set at fast, spare cells | `git checkout 2d0d3bd; make signoff-level` |
| 1.3 (candidate, not signed off: mutants) | a4fefbd (the ECO on release 1.2's layout; later commits to 2d0d3bd change documents only) | CLEAR also clears LAST_REFUSAL, as a metal-only ECO on release 1.2's database (two spare multiplexers, Metal1 to Metal3) | `git checkout 2d0d3bd; make signoff` (release 1.2, then the ECO and its sign-off) |
| 1.4 (candidate, not signed off: mutants) | 7f2d916 (layout built at 755716c and unchanged to b1ff345) | the speed grade: a new base layout closed at 125 MHz with release 1.3's function, signed off at 115 and 125 MHz; same outline, pins, SRAMs and spare cells | `git checkout b1ff345; make signoff` |
| 1.5 (candidate, not signed off: mutants) | 09bba17 (layout built at 2f388b8; later commits change documents only) | scan capture timed as a third mode at both grades, scan_en timed; the scan_en tree planned again after the clock tree, hold repaired in all three modes, the hand-off views within their bounds; same function, outline, pins, SRAMs and spare cells | `git checkout 140b157; make signoff` |
| 1.6 (candidate, not signed off: mutants) | d1b13fd (layout built at 85fc5eb; later commits change documents only) | the same block in an outline 10% smaller (die 3,414,026 um2): west region 159.84 um, column gap 140.48 um, channels 186.66 um, placement density 0.70, clock tree aimed at 0.40 ns of skew; same function, constraints, pins and their order, SRAMs, modes and grades | `git checkout d1b13fd; make signoff` |
| 1.7 (released block: candidate, not signed off: mutants; derivative: signed off) | 1b4de38 (layouts built at f382fe1; later commits change documents and own checks only) | the derivative extrinsic_store_4x1024 with four 1024x64 SRAMs at 115 MHz; the core parameterized by bank count and depth, reorder entries tagged; the released block's netlist and layout unchanged apart from the SRAM instance names, and signed off again | `make signoff` on main (both layouts, then all three levels) |

Main holds release 1.3's function in rtl/ and tb/ (release 1.3's patches folded in), with no ECO level, and the
derivative beside it: `make TARGET DESIGN=extrinsic_store_4x1024` builds and checks the derivative in
build/extrinsic_store_4x1024, with its settings in flow/extrinsic_store_4x1024 and its sign-off configuration
signoff/extrinsic_store_4x1024.toml. Its layout is closed at 8.695 ns, and it has no speed grade. Releases
1.2 and 1.3 are rebuilt and signed off from commit 2d0d3bd, and release 1.4 from commit b1ff345, as the table
says. The modes are func, shift and capture (the capture cycle between two shifts, from release 1.5), each with
its own SDC in constraints/. The constraints take the clk_s
period as their one variable (CLK_S_PERIOD), from which the divided periods, the uncertainties and every port
delay are derived. The flow builds the layout once at 8.0 ns. Sign-off, the own checks and the grade's views take
`GRADE=125` (default) or `GRADE=115`, with the configurations signoff/extrinsic_store_125.toml and
signoff/extrinsic_store.toml. runs/speed_grade.rst records how the layout was closed at 125 MHz.

## Targets and results

Figures of release 1.7 come from the whole sign-off runs with --record of each level at commit 0550c25 (recorded
at commit 1b4de38) on the layouts built at commit f382fe1, and the own checks from those runs' parasitics on the
same build (runs/derivative.rst). The released block's layout is release 1.6's (the same DEF apart from the eight
SRAM instance names), so its figures equal release 1.6's (runs/outline.rst). Earlier releases are in
runs/release.rst.

| target | limit | released block at 115 MHz | released block at 125 MHz | derivative at 115 MHz | source |
|---|---|---|---|---|---|
| die area (goal) | 3,420,000 um2; derivative 3,000,000 um2 | 3,414,026 um2 | the same | 2,996,171 um2 | sign-off goals |
| setup in func, slow 1.08 V 125 C, 5% OCV | met; at least +0.50 ns at 115 MHz | WNS +0.777 ns | WNS +0.429 ns | WNS +0.770 ns (SRAM read) | sign-off slack |
| setup in shift and in capture, slow | met | +11.783 ns in both | +11.783 ns in both | +10.061 ns in both | sign-off slack |
| clk_s port paths | met (at least +0.21 ns at 8.0 ns) | | +0.429 ns (scan inputs) | +0.781 ns (scan inputs), strobes +0.802 ns | make path-classes |
| hold in func, shift and capture, fast | at least +0.100 ns | +0.143 ns in each mode | +0.143 ns in each mode | +0.131 ns in each mode | sign-off slack |
| hold in every mode, slow | met | +0.410 ns in each mode | the same | +0.396 ns in each mode | sign-off slack |
| SRAM inputs as a class, hold | at least +0.100 ns at fast | +0.161 ns (0.455 ns at slow) | the same | +0.152 ns (0.435 ns at slow) | make path-classes |
| capture: HCLK to the core and the core to HCLK, hold at fast | at least +0.100 ns | +0.206 and +0.202 ns | the same | +0.196 and +0.188 ns | make path-classes |
| power on the workload, typical | 25.5 mW at 115 MHz; 27.0 mW at 125 MHz | 22.78 mW | 24.65 mW | 22.27 mW | sign-off power |
| cell area, spare cells included | at most 985,000 um2 (released block); derivative recorded against the plan's 700,000 um2 | 969,040 um2 | 969,040 um2 | 641,113 um2 | sign-off size |
| cells at synthesis | derivative planned at about 18,000 | 25,837 | 25,837 | 18,161 | sign-off size |
| hold buffers on scan-chain hops | at most 60 | 46 | 46 | 17 | make path-classes |
| insertion delay, clk_s | 2.7 ns | 2.495 ns (slow) | the same | 2.546 ns (slow) | make skew |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.396 and 2.375 ns | the same | 2.507 and 2.430 ns | make skew |
| skew within each domain, and clk_s against each divided clock at crossing flops | 0.6 ns | 0.312 ns (clk_s, slow); crossings 0.282 ns | the same | 0.216 ns (clk_s, slow); crossings 0.192 ns | make skew |
| skew between the HCLK and core trees in shift and capture | 0.6 ns | 0.231 ns (slow, both modes) | the same | 0.160 ns (slow, both modes) | make skew |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | met | met | met | make crossing-report |
| uncontended read latency, detector and decoder port | 3 clk_det and 2 clk_dec cycles | 3 and 2 | 3 and 2 (bench at 8.0 ns) | 3 and 2 | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | 4.0 | testbench, +test=workload |
| coverage | 90% | lines 99.5%, branches 99.0% | the same | lines 99.5%, branches 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | **25 of 30**; 20 of 20; open | **25 of 30**; 20 of 20; open | 26 of 30; 19 of 20 | sign-off mutants |
| static IR drop per rail | 3% | 0.093% | 0.101% | 0.058% | sign-off ir |
| DRC, LVS and antennas | clean | 0 markers, LVS clean, antennas clean | the same | the same | sign-off drc, lvs, antenna |
| abstract | release 1.6's pin names, directions, layers, sides and order | equal to release 1.6's | the same | 507 signal pins in release 1.6's order on the same sides and layers, new size and positions | make compare-abstract |
| spare cells | every row point within 350 um of each kind | 28 groups, 336 cells, farthest 341.3 um | the same | 20 groups, 180 cells, farthest 338.3 um | make spare-report |
| utilization of the core less the keep-out | | 66.4% | the same | 59.5% | make utilization |
| hand-off constraints against the project's | within 1 ps in every mode and corner | 0.1 ps at most | the same | 0.1 ps at most | make check-views-sdc |
| hand-off Liberty arcs against flat timing | at most 10 ps optimistic | 1.5 ps at most | the same | 1.3 ps at most | make compare-arcs |

The released block's die is 2,186.88 x 1,561.14 um, core 2,167.68 x 1,546.02 um; the derivative's die is
2,048.16 x 1,462.86 um, core 2,028.96 x 1,447.74 um. runs/worst_paths.rst gives the worst path of each path class
in release 1.0, runs/speed_grade.rst those of release 1.4 at 125 MHz, and make path-classes those of the current
layouts.

## Status

The derivative `extrinsic_store_4x1024` is signed off: its whole sign-off run with --record at commit 0550c25 gave
**SIGNOFF PASS** with 29 checks passed and every goal met, and every own check passed on that run's parasitics.
The released block is not signed off since release 1.1: releases 1.2 to 1.7 all miss the mutants bar alone.

Release 1.7 adds the derivative. The core takes NUM_BANKS and BANK_WORDS, and with eight banks its synthesized
netlist is release 1.6's byte for byte apart from the eight SRAM instances, which the depth-choosing wrapper
names bank[b].u_bank_tile.memory.depth_512.memory. `make equivalence-base` proves that netlist equivalent to
release 1.6's RTL, and the released layout rebuilds with release 1.6's DEF apart from those names. The names
change the DEF, so the released levels were signed off again: both **SIGNOFF OPEN** (mutants) with 28 checks
passed and release 1.6's figures, mutant draw and verdicts. With four banks the reorder entries are indexed by
bank and a sequence tag (review finding D1), which the four-bank pipeline model and a stalled-out-stream run on
the derivative check. The derivative's channel was sized from its cells at 420 um after the plan's 370 um let
the staging FIFOs spill into the south region, and its banks reach the north edge, since the arrangement below
the keep-out doubled the channel's demand (runs/derivative.rst). At commit d148928 `--release` gave SIGNOFF PASS for
the derivative (30 checks) and SIGNOFF FAIL on the mutants alone for both released levels (29 passed). From a
clean clone of commit 3da5084, `make signoff` built both layouts with the working build's DEFs and signed off all
three levels with exit 0: the derivative SIGNOFF PASS (30 checks, record included), both released levels SIGNOFF
OPEN on mutants alone (29 passed), and every own check of both layouts and every grade passed
(runs/release.rst). CI (`make test`) passes from a clean
clone of commit 3da5084 with an empty HOME: 12 of 12 steps in 8 min 54 s.

The outline of the released block: die 2,186.88 x 1,561.14 um (3,414,026 um2), core 2,167.68 x 1,546.02 um, SRAMs
in two columns facing channels A and B, keep-out 300 x 300 um at the northeast corner. The derivative: die
2,048.16 x 1,462.86 um (2,996,171 um2), two columns of two banks with one channel of 423.32 um between the rows,
the banks up to the north edge, the same keep-out, pins in the released order on the same sides.

Open and known weak:
- The released block's mutants: the testbench catches 25 of 30 drawn against the bar of 26 (20 of 20 in control
  logic) at both grades, unchanged from release 1.6. The derivative catches 26 of 30 and 19 of 20; its survivors
  12, 15, 24 and 30 change nothing at the stated rate or for any accepted parameter set (runs/mutants.rst).
- The derivative's reuse run fails on an RTL copy with the released indexing through the reorder buffer's
  assertion and a det_out_valid that falls at beat 1020, not through a data mismatch, because the derivative's
  first detector half-iterations carry zeros; the decoder-side overwrite is shown by the pipeline model, not
  separately by the bench.
- The derivative's four-bank priority case cannot meet at decoder beat 0: with f1 + f2 of 1 modulo 4 detector
  beats 5 and 7 meet decoder beats 0 and 1 before any pause, so it meets at decoder beat 4 in bank 3, and the
  first decoder read never loses an arbitration there.
- The four-bank pipeline model was cut to stay under five minutes: its sequence numbers are no wider than the
  tags, the read streams pause only when their credit is used up, and the other three banks are assumed to
  return in time (doc/plan.rst, Bank pipeline).
- The derivative's column gap is 20 um, its halos and 4 um, and carries 62 vertical wires between the south
  region and the channel at 98% of its tracks on global routes; its south region is 347.76 um high at 4 to 11%
  use, the height that the 1.4:1 outline leaves.
- The tree builder copies the derivative's HCLK root mux four times, which left the first routed layout 0.591 ns
  short of capture hold. The scan clock's delay cells now go ahead of every copy; the released block has none.
- tb/pending holds a mutants row for each released level. doc/plan.rst, section Mutants, explains the
  survivors, none of which the ports show under the specification, and runs/mutants.rst records the attempts
  that caught none of them.
- The column gap beside the middle pair is the fullest region of the smaller outline: its Metal2 and Metal4 edges
  run at 98% and 96% of the adjusted capacity on average on global routes, and the channels' fullest cuts at 92%
  and 94%. A change that adds wires between the channels has no region left to take room from.
- The slow corner's setup at 125 MHz fell from +0.603 to +0.429 ns with the denser channels; clk_det's worst path
  at global route lost 0.65 ns against release 1.5.
- The flow's clock stage could stop when the SRAM clock buffer's chosen net was removed with an unloaded leaf
  driver. This is fixed, but the trials that met it (runs/outline.rst) were not run again.
- Timing by class at global route covers func only on the released block, and nothing on the derivative: the
  global-route estimate leaves the scan nets' drivers without parasitics (and 1,557 drivers of the derivative in
  func), which make path-classes refuses. The derivative's global-route timing is given by path group from make
  global-route-parasitics (runs/derivative.rst).
- The hand-off SDC cannot copy sign-off's choice of reference register at each corner, so each clock's budgets
  count from one register with the mean gap to sign-off's choice in the values. On release 1.6's layout the worst
  slacks agree within 0.1 ps, but the method can leave up to about 1 ps in the budgets of one clock on other
  layouts (0.9 ps in shift on release 1.4's), close to the check's bound of 1 ps.
- The layout tool gives nets that case analysis holds no slew, where sign-off's timer keeps their drivers'
  slews. The Liberty views therefore take the lifted slews of those drivers and of the gate outputs that the held
  pins have arcs to, and the hand-off SDC's reference registers come from OpenROAD sessions (tools/README.rst).
- Capture is timed, but no test pattern was generated or simulated through a capture, so the fault coverage is
  not known. The capture constraints assume the tester rules of doc/integration.rst, section Scan.
- Only the two grades' periods were timed. A clk_s between 115 and 125 MHz is not signed off.
- The collisions run needs 3.3 ms of simulated time, so it has a watchdog of 4 ms where every other run keeps
  2 ms, and priority and ahb share one run (+test=priority +then=ahb) to stay within twelve runs.
- make gating-equivalence takes what a reset's release does at a clock edge as settled, since the gates in front
  of reset registers are also open during reset; sign-off's recovery and removal checks cover that edge.
- HRESETn clears the AHB response registers directly, so that HREADYOUT is 1 during reset. The crossing entry for
  it is of scheme other, which the sign-off command takes on its reason and does not verify.
- IR drop is judged with ideal supplies at the block's own TopMetal2 pins. The chip's share of the 3% limit is
  given in doc/integration.rst.
- The block carries no metal fill, and every layer is below the kit's density minimum (doc/integration.rst,
  Metal density). Sign-off's DRC does not run the density rules; fill is left to the chip.
- The Liberty views leave out the one-period bound on rst_n and HRESETn, which the chip must constrain itself,
  and time the detector and decoder ports against clk_s (doc/integration.rst).
- The collision counters clear one clk_s cycle after PHASE_ERROR and the answer counts. The counters run's
  meeting cases are placed at one clock phase each, and a CLEAR whose HCLK edge ties with a clk_s edge is
  accepted either way but was never hit (runs/eco_counters.rst).
- Each whole sign-off run takes about 35 to 45 minutes with the three levels side by side, most of it in gate-level
  simulation and the DRC deck.

runs/runs.rst lists every deciding run; runs/signoff.csv holds the recorded figures of every level.

## Hand-off views

`make views GRADE=125` or `GRADE=115` writes, from the layout and the parasitics that sign-off extracted, the
views that both grades share to build/flow/views and those of the grade to build/flow/views/grade_125 or
grade_115:

| file | folder | contents |
|---|---|---|
| extrinsic_store.gds | views | the layout, without metal fill |
| extrinsic_store.lef | views | abstract, keep-out open on every layer, antenna data on every pin, supply pins on TopMetal2 |
| extrinsic_store_{slow,typ,fast}.spef | views | the parasitics that sign-off timed |
| extrinsic_store.v, extrinsic_store_pg.v | views | netlist without fill, and with supply connections for chip LVS |
| extrinsic_store_{func,shift,capture}_{slow,typ,fast}.lib | grade folder | timing model of each mode and corner at the grade |
| extrinsic_store_{func,shift,capture}.sdc | grade folder | the constraints of each mode at the grade, standing alone, port budgets resolved |
| extrinsic_store_crossings.rst | grade folder | the crossing report at the grade |

The views need sign-off's parasitics, so `make signoff` builds them after the sign-off runs. doc/integration.rst
says which file the chip uses for what, which grade folder goes with which clk_s, and what the chip redoes for
release 1.6 (the smaller abstract with the same pins at new positions, its floorplan and supply connections, and
its timing with the new Liberty, SPEF and netlists).

`make views DESIGN=extrinsic_store_4x1024` writes the derivative's views, named extrinsic_store_4x1024 in place of
extrinsic_store, to build/extrinsic_store_4x1024/flow/views and its grade_115 folder; doc/integration.rst,
section Derivative with four 1024x64 SRAMs, covers them, and doc/pin_map_4x1024.rst is its pin map.

## Use

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's self-check, holds the committed vectors in tests/cases to their generator, runs
the sign-off command's function groups (lock, design, bench, coverage, mutants) at 115 MHz on the released block
and on the derivative and lock, design and bench at 125 MHz, each design's flow from synthesis through global
placement with its constraint, floorplan and equivalence checks, placement with the floorplan and scan check, and
the early sign-off run on each placed design at every level. It ends with a line that counts passed and failed steps. The mutants step reports its open row and
passes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content |
| `make views` | the hand-off views of GRADE (see Hand-off views); needs that grade's sign-off run on the layout |
| `make signoff` | both designs side by side: each flow to GDS and the abstract, the whole sign-off runs of every level side by side, the checks of each layout once, and each grade's views, own checks and reports |
| `make TARGET DESIGN=extrinsic_store_4x1024` | any stage, check, report or view of the derivative, in build/extrinsic_store_4x1024, at its one grade (115 MHz) |
| `make equivalence-base` | the synthesized netlist proved against an earlier commit's RTL (EQUIVALENCE_BASE, default release 1.6's 3c13b1a) |
| `make TARGET GRADE=115` | any check, report or view below at the specification's grade; the default is GRADE=125 |
| `make handoff-timing`, `compare-arcs`, `check-abstract`, `compare-abstract` | checks of the views: the handed-off files timed alone against sign-off, port arcs against flat timing, the abstract read back, and its pins against an earlier abstract (BASE_ABSTRACT) or by default the committed digest of release 1.5's abstract (doc/abstract_release_1.5.txt) in names, directions, layers, sides and order along each side; ABSTRACT_MATCH=exact compares size, shapes and obstructions as well |
| `make region-demand`, `global-route-parasitics` | routing demand against capacity by floorplan region and layer on a global route, and the global routes' parasitics with the worst end of each path group |
| `make path-classes`, `port-paths`, `cell-kinds`, `metal-density`, `power-breakdown` | reports: worst path per class, port paths with pin distances, cells by kind, metal density on the GDS, workload power by kind, unit and clock domain |
| `make own-checks` | scan shift simulation through the eight chains, four-state reset simulation, clock skew and insertion, utilization and keep-out, crossing report, spare cells |
| `make compare-gds BASE_GDS=...` | the final GDS against another build's, record by record with the header dates left out |
| `make gating-equivalence` | unbounded proof of the clock-gated modules against release 1.1's RTL; `GATING_DROP=GATE:TERM` checks a copy with one enable term removed, which must fail |
| `make model` | the two Murphi protocol models, the bank pipeline at eight and four banks (needs Debian's `rumur`); `make model-released-indexing` holds copies with the released reorder indexing to their faults |
| `make ci` | synthesis through global placement with the CI checks and equivalence |

`THREADS` sets the thread count of every layout step (default 8). build/ can be a link to a cache folder.

## What the project needs

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off. Its configurations are
  signoff/extrinsic_store.toml (level extrinsic_store, 115 MHz, design.json) and signoff/extrinsic_store_125.toml
  (level extrinsic_store_125, 125 MHz, design_125.json, whose bench runs at 8.0 ns). They include the locked
  limits of their grade, signoff/extrinsic_store.limits.toml or signoff/extrinsic_store_125.limits.toml, and the
  settings of signoff/extrinsic_store.common.toml, and pass the clk_s period to the constraints through their
  modes.
- The synthesis, layout, simulation and equivalence tools named in tools/README.rst, with their versions and the
  step that each runs. Every command line that names them is in tools/.
- OpenROAD and its sta (pictures, own timing checks and reports), Verilator (through the sign-off command),
  KLayout (GDS merge, metal density), Python 3, and the IHP SG13G2
  PDK in `$PDK_ROOT` with the platform files under `$FLOW_HOME/platforms/ihp-sg13g2`.
- Yosys, for `make gating-equivalence` (it lowers the gated modules to gate cells for the equivalence tool).
- rumur, for `make model` only.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench (twelve runs) and its pending list |
| model/ | the Python reference model, the vector generator and the Murphi models |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | the SDC of modes func, shift and capture, with the clk_s period as their one variable |
| flow/ | the Tcl flow library and the per-stage scripts of extrinsic_store; flow/checks the own checks |
| scripts/ | Python helpers of the flow and the checks |
| tools/ | the tool layer: make include, synthesis script, tool notes |
| signoff/ | the sign-off configurations of both grades and the locked limits |
| doc/ | plan.rst (the specification), interface.rst (ports and registers), integration.rst (integration notes), design_review.rst, pin_map.rst, and the digests of releases 1.2, 1.5 and 1.6's abstracts |
| runs/ | the runs table, a record of each deciding run, and the layout pictures |
