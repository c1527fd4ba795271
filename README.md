# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and
the store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on
clk_det at the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane rotation on
clk_dec at the east edge. Eight single-port 512x64 SRAMs hold both message directions of both codewords. Both
divided clocks are made on the block from clk_s by clock gates, software configures the store over an
asynchronous AHB-Lite port, and the design has full scan in eight chains.

It is one flat block, `extrinsic_store`, in IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs,
25,800 standard cells at synthesis and 38,300 after layout, with 384 spare cells besides. One layout serves two
grades: the specification's, with clk_s at 115 MHz (clk_det 57.5 MHz, clk_dec 28.75 MHz), and the speed grade,
with clk_s at 125 MHz (clk_det 62.5 MHz, clk_dec 31.25 MHz). HCLK runs at 66 MHz in both.

<img src="runs/routed.png" width="420" alt="routed layout">

## Releases

| release | commit | what changed | rebuild and sign off there |
|---|---|---|---|
| 1.0 | 1a95ca9 | the design as frozen: RTL at c1a284a, layout built by the flow at 7f272c8 | `git checkout 1a95ca9; make signoff` |
| 1.1 | 76d6e81 | DONE_COUNT and ERROR_COUNT saturate at 255 and are cleared by CLEAR, made as an ECO on release 1.0's database | `git checkout 76d6e81; make signoff` (release 1.0, then the ECO and its sign-off) |
| 1.2 (candidate, not signed off: mutants) | aa6c029 (layout built at b32d235, unchanged since candidate 813ee50) | a new base layout with release 1.1's function: clock gates over held registers, scan chains by clock-tree leaf, shared ties, the SRAM clock lead set at fast, spare cells | `git checkout 2d0d3bd; make signoff-level` |
| 1.3 (candidate, not signed off: mutants) | a4fefbd (the ECO on release 1.2's layout; later commits to 2d0d3bd change documents only) | CLEAR also clears LAST_REFUSAL, as a metal-only ECO on release 1.2's database (two spare multiplexers, Metal1 to Metal3) | `git checkout 2d0d3bd; make signoff` (release 1.2, then the ECO and its sign-off) |
| 1.4 (candidate, not signed off: mutants) | 7f2d916 (layout built at 755716c and unchanged since; later commits change documents only) | the speed grade: a new base layout closed at 125 MHz with release 1.3's function, signed off at 115 and 125 MHz; same outline, pins, SRAMs and spare cells | `make signoff` on main (the layout once, then both levels) |

Main holds release 1.3's function in rtl/ and tb/ (release 1.3's patches folded in), with no ECO level. Releases
1.2 and 1.3 are rebuilt and signed off from commit 2d0d3bd as the table says. The constraints take the clk_s
period as their one variable (CLK_S_PERIOD), from which the divided periods, the uncertainties and every port
delay are derived. The flow builds the layout once at 8.0 ns. Sign-off, the own checks and the grade's views take
`GRADE=125` (default) or `GRADE=115`, with the configurations signoff/extrinsic_store_125.toml and
signoff/extrinsic_store.toml. runs/speed_grade.rst records how the layout was closed at 125 MHz.

## Targets and results

Figures of release 1.4 come from the whole sign-off run with --record of each level on the layout built at
commit 755716c (recorded at commit f461640), and its own checks from those runs' parasitics at commits 99fd110
and 7f2d916.
Figures of release 1.2 come from the whole run with --record on its layout, built at commit b32d235
(runs/power_recovery.rst), and those of release 1.3 from the whole run with --record at commit 58b9479 on its ECO
layout (runs/eco_refusal_clear.rst). Releases 1.0 and 1.1 are in runs/release.rst.

| target | limit | release 1.2 | release 1.3 | release 1.4 at 115 MHz | release 1.4 at 125 MHz | source |
|---|---|---|---|---|---|---|
| setup, func and shift, slow 1.08 V 125 C, 5% OCV | met; at least +0.50 ns in func at 115 MHz | WNS +0.675 ns func, +10.97 ns shift | WNS +0.675 ns func, +10.97 ns shift | WNS +0.858 ns func | WNS +0.510 ns func | sign-off slack |
| clk_s port paths at 8.0 ns | at least +0.21 ns | | | | +0.510 ns (scan inputs), strobes +0.621 ns | make path-classes |
| hold, func and shift, fast | at least +0.100 ns | WNS +0.139 ns | WNS +0.139 ns | WNS +0.122 ns | WNS +0.122 ns | sign-off slack |
| power on the workload, typical | 25.5 mW at 115 MHz; 27.0 mW at 125 MHz | 22.29 mW | 22.29 mW | 22.63 mW | 24.48 mW | sign-off power |
| cell area, spare cells included | release 1.2 at most 965,000 um2; release 1.4 at most 985,000 um2 (one layout, both levels) | 962,245 um2 | 962,245 um2 | 974,431 um2 | 974,431 um2 | sign-off size |
| placed cells without fill and spares | | 37,315 | 37,315 | 38,283 | 38,283 | make cell-kinds |
| hold buffers on scan-chain hops | release 1.2 at most 60 | 33 | 33 | 34 | 34 | make path-classes |
| insertion delay, clk_s | 2.7 ns | 2.471 ns (slow) | 2.471 ns (slow) | 2.517 ns (slow) | 2.517 ns (slow) | make skew |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.426 and 2.405 ns | 2.426 and 2.405 ns | 2.459 and 2.495 ns | 2.459 and 2.495 ns | make skew |
| skew within each domain, and clk_s against each divided clock at crossing flops | 0.6 ns | 0.252 ns (clk_s, slow) | 0.252 ns (clk_s, slow) | 0.219 ns (clk_s, slow); crossings 0.177 ns | 0.219 ns (clk_s, slow); crossings 0.177 ns | make skew |
| skew between the HCLK and core trees in shift | 0.6 ns | 0.217 ns (slow) | 0.215 ns (slow) | 0.163 ns (slow) | 0.163 ns (slow) | make skew |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | met | met | met | met | make crossing-report |
| uncontended read latency, detector and decoder port | 3 clk_det and 2 clk_dec cycles | 3 and 2 | 3 and 2 | 3 and 2 | 3 and 2 (bench at 8.0 ns) | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 (bench at 8.0 ns) | testbench, +test=workload |
| coverage | 90% | lines 99.5%, branches 99.0% | lines 99.5%, branches 99.0% | lines 99.5%, branches 99.0% | lines 99.5%, branches 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | **25 of 30**; 20 of 20; open | **25 of 30** (its own draw); 20 of 20; open | **25 of 30**; 20 of 20; open | **25 of 30**; 20 of 20; open | sign-off mutants |
| static IR drop per rail | 3% | 0.17% | 0.17% | 0.101% | 0.110% | sign-off ir |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| die area (goal) | 3,800,000 um2 | 3,799,550 um2 | 3,799,550 um2 | 3,799,550 um2 | 3,799,550 um2 | sign-off goals |
| abstract | release 1.4 equal to release 1.2's | equal to 1.1's | equal to 1.2's | equal to 1.2's (size, 509 pins, 579 obstruction shapes) | the same abstract | make compare-abstract |
| spare cells | every row point within 350 um of each kind | 32 groups, 384 cells, 4,993 um2, farthest 328 um | 2 mux2 in use as the ECO lists them | 32 groups, 384 cells, 4,993 um2, farthest 325.5 um | the same | make spare-report |
| hand-off views against flat timing | check-views-sdc within 1 ps, compare-arcs within 10 ps optimistic | met | met | **shift at slow 1.3 ps apart; one arc 13.9 ps optimistic** | **the same** | make views, compare-arcs |

Die 2,305.44 x 1,648.08 um, core 2,286.24 x 1,632.96 um. runs/worst_paths.rst gives the worst path of each path
class in release 1.0, runs/speed_grade.rst those of release 1.4 at 125 MHz, and make path-classes those of the
current layout.

## Status

No release is signed off since release 1.1: releases 1.2, 1.3 and 1.4 all miss the mutants bar alone. Release
1.4 is the speed grade: one layout closed at 125 MHz and signed off at both grades. The whole sign-off runs with
--record gave **SIGNOFF OPEN** at 115 MHz and, before the 125 MHz level had its mutants row, SIGNOFF FAIL on the
mutants alone at 125 MHz, with 28 checks passed at each and every goal met: setup +0.858 ns at 115 MHz and
+0.510 ns at 125 MHz, hold +0.122 ns, power 22.63 and 24.48 mW, cell area 974,431 um2. The draw at both levels
equals release 1.3's (survivors 1, 6, 16, 18 and 31), so both have a row in tb/pending.

From a clean clone of commit 99fd110, `make signoff` built the layout once with the same final DEF as the working
build and a GDS equal apart from its header dates, and ended **SIGNOFF OPEN** (mutants) at both levels with 29
checks passed, record included. Every own check passed there but three: power-breakdown stopped on a cell name
that its classifier did not know (fixed in commit 7f2d916 and passed on the clone at that commit), and the two
misses of the hand-off views listed below. The `--release` runs of both configurations at commit 7f2d916 gave
SIGNOFF FAIL on the mutants alone (runs/release.rst). CI (`make test`) passes from a clean clone.

The outline is frozen: die 2,305.44 x 1,648.08 um (3,799,550 um2), core 2,286.24 x 1,632.96 um (3,733,338 um2),
SRAMs in two columns facing channels A and B, keep-out 300 x 300 um at the northeast corner. rtl/ holds release
1.3's function and is no longer locked; tb/ is locked as release 1.3's testbench.

Open and known weak:
- Mutants: the testbench catches 25 of 30 drawn against the bar of 26 (20 of 20 in control logic) at both
  grades. tb/pending holds a row for each level. doc/plan.rst, section Mutants, explains the survivors, none of
  which the ports show under the specification, and runs/mutants.rst records the attempts that caught none of
  them.
- Two checks of the hand-off views miss by picoseconds, at both grades and in shift mode, where the grades do not
  differ. make check-views-sdc finds the hand-off SDC 1.3 ps apart from the project's constraints in shift at slow
  (11.6747 against 11.6734 ns of setup), against its bound of 1 ps, since one reference register cannot sit at the
  mean clock arrival at both corners. make compare-arcs finds rst_n's setup arc against scan_clk in the shift
  Liberty at slow 13.9 ps optimistic (5.3375 against 5.3514 ns), against its bound of 10 ps, on a path with more
  than 14 ns to spare. Release 1.2's layout met both bounds.
- Hold is +0.122 ns, 17 ps below release 1.2's, because the flow now reads the fast corner's wires 12% lighter,
  as sign-off does, and repairs less pessimistically.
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
- scan_en is held by case analysis in both modes, so its change between shift and capture is not timed, and no
  capture mode is timed. No test patterns exist, so fault coverage is not known.
- The Liberty views leave out the one-period bound on rst_n and HRESETn, which the chip must constrain itself,
  and time the detector and decoder ports against clk_s (doc/integration.rst).
- The collision counters clear one clk_s cycle after PHASE_ERROR and the answer counts. The counters run's
  meeting cases are placed at one clock phase each, and a CLEAR whose HCLK edge ties with a clk_s edge is
  accepted either way but was never hit (runs/eco_counters.rst).
- Each whole sign-off run takes about 45 minutes with the two levels side by side, most of it in the DRC deck.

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
| extrinsic_store_{func,shift}_{slow,typ,fast}.lib | grade folder | timing model of each mode and corner at the grade |
| extrinsic_store_{func,shift}.sdc | grade folder | the constraints of each mode at the grade, standing alone, port budgets resolved |
| extrinsic_store_crossings.rst | grade folder | the crossing report at the grade |

The views need sign-off's parasitics, so `make signoff` builds them after the sign-off runs. doc/integration.rst
says which file the chip uses for what, which grade folder goes with which clk_s, and what the chip redoes for
release 1.4 (its timing, with the new Liberty and SPEF).

## Use

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's self-check, holds the committed vectors in tests/cases to their generator, runs
the sign-off command's function groups (lock, design, bench, coverage, mutants) at 115 MHz and lock, design and
bench at 125 MHz, the flow from synthesis through global placement with its constraint, floorplan and equivalence
checks, placement with the floorplan and scan check, and the early sign-off run on the placed design at both
grades. It ends with a line that counts passed and failed steps. The mutants step reports its open row and
passes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content |
| `make views` | the hand-off views of GRADE (see Hand-off views); needs that grade's sign-off run on the layout |
| `make signoff` | the flow to GDS and the abstract, the whole sign-off runs of both grades side by side, the checks of the layout once, and each grade's views, own checks and reports |
| `make TARGET GRADE=115` | any check, report or view below at the specification's grade; the default is GRADE=125 |
| `make handoff-timing`, `compare-arcs`, `check-abstract`, `compare-abstract` | checks of the views: the handed-off files timed alone against sign-off, port arcs against flat timing, the abstract read back, and its pins and obstructions against an earlier abstract (BASE_ABSTRACT) or by default the committed digest of release 1.2's abstract (doc/abstract_release_1.2.txt) |
| `make path-classes`, `port-paths`, `cell-kinds`, `metal-density`, `power-breakdown` | reports: worst path per class, port paths with pin distances, cells by kind, metal density on the GDS, workload power by kind, unit and clock domain |
| `make own-checks` | scan shift simulation through the eight chains, four-state reset simulation, clock skew and insertion, utilization and keep-out, crossing report, spare cells |
| `make compare-gds BASE_GDS=...` | the final GDS against another build's, record by record with the header dates left out |
| `make gating-equivalence` | unbounded proof of the clock-gated modules against release 1.1's RTL; `GATING_DROP=GATE:TERM` checks a copy with one enable term removed, which must fail |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`) |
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
| constraints/ | the SDC of modes func and shift, with the clk_s period as their one variable |
| flow/ | the Tcl flow library and the per-stage scripts of extrinsic_store; flow/checks the own checks |
| scripts/ | Python helpers of the flow and the checks |
| tools/ | the tool layer: make include, synthesis script, tool notes |
| signoff/ | the sign-off configurations of both grades and the locked limits |
| doc/ | plan.rst (the specification), interface.rst (ports and registers), integration.rst (integration notes), design_review.rst, pin_map.rst, and the digest of release 1.2's abstract |
| runs/ | the runs table, a record of each deciding run, and the layout pictures |
