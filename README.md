# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and
the store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on
clk_det (57.5 MHz) at the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane
rotation on clk_dec (28.75 MHz) at the east edge. Eight single-port 512x64 SRAMs hold both message directions
of both codewords. Both divided clocks are made on the block from clk_s (115 MHz) by clock gates, software
configures the store over an asynchronous AHB-Lite port, and the design has full scan in eight chains.

It is one flat block, `extrinsic_store`, in IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs,
25,800 standard cells at synthesis and 37,300 after layout, with 384 spare cells besides.

<img src="runs/routed.png" width="420" alt="routed layout">

## Releases

| release | commit | what changed | rebuild and sign off there |
|---|---|---|---|
| 1.0 | 1a95ca9 | the design as frozen: RTL at c1a284a, layout built by the flow at 7f272c8 | `git checkout 1a95ca9; make signoff` |
| 1.1 | 76d6e81 | DONE_COUNT and ERROR_COUNT saturate at 255 and are cleared by CLEAR, made as an ECO on release 1.0's database | `git checkout 76d6e81; make signoff` (release 1.0, then the ECO and its sign-off) |
| 1.2 (candidate, not signed off: mutants) | aa6c029 (layout built at b32d235, unchanged since candidate 813ee50) | a new base layout with release 1.1's function: clock gates over held registers, scan chains by clock-tree leaf, shared ties, the SRAM clock lead set at fast, spare cells | `git checkout 2d0d3bd; make signoff-level` |
| 1.3 (candidate, not signed off: mutants) | a4fefbd (the ECO on release 1.2's layout; later commits to 2d0d3bd change documents only) | CLEAR also clears LAST_REFUSAL, as a metal-only ECO on release 1.2's database (two spare multiplexers, Metal1 to Metal3) | `git checkout 2d0d3bd; make signoff` (release 1.2, then the ECO and its sign-off) |

Main now holds release 1.3's function in rtl/ and tb/ (the patches of release 1.3 folded in), with no ECO level:
releases 1.2 and 1.3 are rebuilt and signed off from commit 2d0d3bd as the table says. There, release 1.3 made
CLEAR clear LAST_REFUSAL as well, as a metal-only ECO on release 1.2's routed database: the RTL and testbench
changes were patches in eco/, and `make ECO=1 eco` applied them to a copy in build/eco, rewired two spare
multiplexers, routed the seven nets that change on Metal2 and Metal3 while every other net was held, and spliced
them into release 1.2's DEF. No cell was added, removed, moved or resized, and the masks that changed are Metal1,
Via1, Metal2, Via2 and Metal3 (runs/eco_refusal_clear.rst, where runs/eco_refusal_clear.png shows the rerouted nets).

## Targets and results

Figures of release 1.0 come from the whole sign-off run with --record on the layout of commit 7f272c8
(runs/closure.rst), those of release 1.1 from the whole run with --record on its ECO layout, built at commit
84f04b3 (runs/eco_counters.rst), and those of release 1.2 from the whole run with --record on its layout, built
at commit b32d235 (runs/power_recovery.rst). The whole run with --record at commit aa6c029 on that layout gave
the same figures, with the testbench's mutant figure of 25 of 30 (runs/mutants.rst). Those of release 1.3 come
from the whole run with --record at commit 58b9479 on its ECO layout (runs/eco_refusal_clear.rst), and its own
checks from commit a4fefbd on the same layout. Own checks ran on each layout's sign-off parasitics.

| target | limit | release 1.0 | release 1.1 | release 1.2 | release 1.3 | source |
|---|---|---|---|---|---|---|
| setup, func and shift, slow 1.08 V 125 C, 5% OCV | met; release 1.2 at least +0.50 ns in func | WNS +0.879 ns func, +10.85 ns shift | WNS +0.825 ns func, +10.84 ns shift | WNS +0.675 ns func, +10.97 ns shift | WNS +0.675 ns func, +10.97 ns shift | sign-off slack |
| hold, func and shift, fast | met; release 1.2 at least +0.100 ns | WNS +0.075 ns | WNS +0.075 ns | WNS +0.139 ns | WNS +0.139 ns | sign-off slack |
| power on the workload, typical | release 1.2 at most 25.5 mW | 27.65 mW | 27.65 mW | 22.29 mW | 22.29 mW | sign-off power |
| cell area, spare cells included | release 1.2 at most 965,000 um2 | 989,476 um2 | 989,871 um2 | 962,245 um2 | 962,245 um2 | sign-off size |
| placed cells without fill and spares | release 1.2 at most 38,500 | 40,069 | 40,119 | 37,315 | 37,315 | make cell-kinds |
| hold buffers on scan-chain hops | release 1.2 at most 60 | 594 | 594 | 33 | 33 | make path-classes |
| insertion delay, clk_s | 2.7 ns; release 1.2 at most 2.60 ns | 2.644 ns (slow) | 2.642 ns (slow) | 2.471 ns (slow) | 2.471 ns (slow) | make skew |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.596 and 2.628 ns | 2.594 and 2.626 ns | 2.426 and 2.405 ns | 2.426 and 2.405 ns | make skew |
| skew within each domain | 0.6 ns | 0.225 ns (clk_s, slow) | 0.225 ns | 0.252 ns (clk_s, slow) | 0.252 ns (clk_s, slow) | make skew |
| skew between the HCLK and core trees in shift | 0.6 ns | 0.536 ns (slow) | 0.536 ns | 0.217 ns (slow) | 0.215 ns (slow) | make skew |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | met | met | met | met | make crossing-report |
| uncontended read latency, detector and decoder port | 3 clk_det and 2 clk_dec cycles | 3 and 2 | 3 and 2 | 3 and 2 | 3 and 2 | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | testbench, +test=workload |
| coverage | 90% | lines 99.4%, branches 99.0% | lines 99.4%, branches 99.0% | lines 99.5%, branches 99.0% | lines 99.5%, branches 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | 26 of 30 and 20 of 20 | **25 of 30**; 20 of 20; open | **25 of 30** (its own draw); 20 of 20; open | sign-off mutants |
| static IR drop per rail | 3% | 0.14% | 0.14% | 0.17% | 0.17% | sign-off ir |
| DRC and LVS | clean | clean | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| die area (goal) | 3,800,000 um2 | 3,799,550 um2 | 3,799,550 um2 | 3,799,550 um2 | 3,799,550 um2 | sign-off goals |
| abstract | release 1.2 equal to 1.1's in pins and obstructions | | equal to 1.0's | equal to 1.1's | equal to 1.2's | make compare-abstract |
| spare cells | every row point within 350 um of each kind | | | 32 groups, 384 cells, 4,993 um2, farthest 328 um | 2 mux2 in use as the ECO lists them, the rest tied and in place | make spare-report |
| ECO changes | release 1.3: no cell added, removed, moved or resized; at most 7 nets rerouted | | | | 0 cells; 7 nets; masks Metal1, Via1, Metal2, Via2, Metal3 | sign-off frozen and goals, make compare-gds |

The 1.1 column's ECO goals (82 cells added, 32 removed, 181 nets rerouted) are in runs/eco_counters.rst.
Die 2,305.44 x 1,648.08 um, core 2,286.24 x 1,632.96 um. runs/worst_paths.rst gives the worst path of each path
class in release 1.0, and make path-classes those of the current layout.

## Status

Releases 1.0 and 1.1 are signed off (SIGNOFF PASS, runs/release.rst). Releases 1.2 and 1.3 are not, both for
the mutants alone. Release 1.3 (commit a4fefbd and later, documents only) is the ECO of release 1.2 that makes
CLEAR clear LAST_REFUSAL. The whole sign-off run with --record on its layout gave **SIGNOFF OPEN**, 29 checks
passed and mutants open, with every goal met: no cell added, removed, moved or resized, 7 nets rerouted against
the bound of 7, and release 1.2's figures kept (setup +0.675 ns, hold +0.139 ns, power 22.29 mW, cell area
962,245 um2). Every own check passes on the ECO layout, its abstract equals release 1.2's, and only Metal1,
Via1, Metal2, Via2 and Metal3 change. The draw on the patched RTL catches 25 of 30 against the bar of 26. Its
new survivor (mutant 31) got a test of its own, which does not catch it (runs/mutants.rst).

From a clean clone (commit 58b9479, with the ECO level repeated at a4fefbd after a fix to the ECO DEF's net
order), `make signoff` rebuilt release 1.2 with the same final DEF and a GDS equal apart from its header dates,
ended SIGNOFF OPEN (mutants) at both levels, and every own check passed. The `--release` runs of both
configurations gave SIGNOFF FAIL on the mutants alone (runs/release.rst). make gating-equivalence proves the
clock-gated modules equal to release 1.1's RTL with no bound. CI (`make test`) passes from a clean clone.

The outline is frozen: die 2,305.44 x 1,648.08 um (3,799,550 um2), core 2,286.24 x 1,632.96 um (3,733,338 um2),
SRAMs in two columns facing channels A and B, keep-out 300 x 300 um at the northeast corner. rtl/ holds release
1.3's function and is no longer locked; tb/ is locked as release 1.3's testbench.

Open and known weak:
- Mutants: release 1.2's clock gates change the text of the gated registers' blocks and so the draw. The
  testbench catches 25 of the 30 drawn against the bar of 26 (20 of 20 in control logic). tb/pending holds the
  row. doc/plan.rst, section Mutants, explains the five survivors, none of which the ports show under the
  specification, and runs/mutants.rst records the four attempts that caught none of them. Release 1.3's draw
  on its patched RTL also catches 25 of 30, with mutant 31 (bank 4's detector_count never reset) in place of
  23, and has a row of its own.
- After the ECO, the two mux2 spares nearest the block's southwest are taken, and the farthest row point lies
  591.7 um from an unused mux2 (make spare-report prints it and does not fail once spares are in use). One survivor, an
  inverted read-pointer bit of a decoder FIFO, is hidden by the pointer's clock gate.
- The collisions run needs 3.3 ms of simulated time, so it has a watchdog of 4 ms where every other run keeps
  2 ms, and priority and ahb share one run (+test=priority +then=ahb) to stay within twelve runs.
- make gating-equivalence takes what a reset's release does at a clock edge as settled, since the gates in front
  of reset registers are also open during reset; sign-off's recovery and removal checks cover that edge.
- Downsizing was tried with recovery above 0.7 ns of slack and gave back setup at sign-off (+0.356 and +0.537
  ns on long wires that the flow's extraction reads shorter); the flow keeps recovery above 1.0 ns, where it
  changes little.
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
- Each whole sign-off run takes about 35 minutes, most of it in the DRC deck's extra tables.

runs/runs.rst lists every deciding run; runs/signoff.csv holds the recorded figures of every release.

## Hand-off views

`make views` writes, in build/flow/views, from the layout and the parasitics that sign-off extracted:

| file | contents |
|---|---|
| extrinsic_store.gds | the layout, without metal fill |
| extrinsic_store.lef | abstract, keep-out open on every layer, antenna data on every pin, supply pins on TopMetal2 |
| extrinsic_store_{func,shift}_{slow,typ,fast}.lib | timing model of each mode and corner |
| extrinsic_store_{slow,typ,fast}.spef | the parasitics that sign-off timed |
| extrinsic_store.v, extrinsic_store_pg.v | netlist without fill, and with supply connections for chip LVS |
| extrinsic_store_{func,shift}.sdc | the constraints of each mode, standing alone, port budgets resolved |
| extrinsic_store_crossings.rst | the crossing report |

The views need sign-off's parasitics, so `make signoff` builds them after the sign-off run. doc/integration.rst
says which file the chip uses for what, and what the chip redoes for release 1.2 (its timing, with the new
Liberty and SPEF).

## Use

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's self-check, holds the committed vectors in tests/cases to their generator, runs
the sign-off command's function groups (lock, design, bench, coverage, mutants), the flow from synthesis through
global placement with its constraint, floorplan and equivalence checks, and the early sign-off run on the placed
design. It ends with a line that counts passed and failed steps. The mutants step reports its open row and
passes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content |
| `make views` | the hand-off views in build/flow/views (see Hand-off views); needs a sign-off run on the layout |
| `make signoff` | the flow to GDS and the abstract, the whole sign-off run, the other views, the own checks and the reports |
| `make handoff-timing`, `compare-arcs`, `check-abstract`, `compare-abstract` | checks of the views: the handed-off files timed alone against sign-off, port arcs against flat timing, the abstract read back, and its pins and obstructions against an earlier abstract (BASE_ABSTRACT) or by default the committed digest of release 1.2's abstract (doc/abstract_release_1.2.txt) |
| `make path-classes`, `port-paths`, `cell-kinds`, `metal-density`, `power-breakdown` | reports: worst path per class, port paths with pin distances, cells by kind, metal density on the GDS, workload power by kind, unit and clock domain |
| `make own-checks` | scan shift simulation through the eight chains, four-state reset simulation, clock skew and insertion, utilization and keep-out, crossing report, spare cells |
| `make compare-gds BASE_GDS=...` | the final GDS against another build's, record by record with the header dates left out |
| `make gating-equivalence` | unbounded proof of the clock-gated modules against release 1.1's RTL; `GATING_DROP=GATE:TERM` checks a copy with one enable term removed, which must fail |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`) |
| `make ci` | synthesis through global placement with the CI checks and equivalence |

`THREADS` sets the thread count of every layout step (default 8). build/ can be a link to a cache folder.

## What the project needs

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off. Its configuration is
  signoff/extrinsic_store.toml, with release 1.2's goals. It includes the locked limits
  signoff/extrinsic_store.limits.toml and the settings of signoff/extrinsic_store.common.toml.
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
| constraints/ | the SDC of modes func and shift |
| flow/ | the Tcl flow library and the per-stage scripts of extrinsic_store; flow/checks the own checks |
| scripts/ | Python helpers of the flow and the checks |
| tools/ | the tool layer: make include, synthesis script, tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | plan.rst (the specification), interface.rst (ports and registers), integration.rst (integration notes), design_review.rst |
| runs/ | the runs table, a record of each deciding run, and the layout pictures |
