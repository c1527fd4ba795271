# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and the
store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on clk_det at
the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane rotation on clk_dec at the
east edge. Eight single-port 512x64 SRAMs hold both message directions of both codewords. Clock gates on the block
make both divided clocks from clk_s, software configures the store over an asynchronous AHB-Lite port, and the
design has full scan in eight chains. It is one flat block, `extrinsic_store`, of 2,186.88 x 1,561.14 um (3,414,026
um2, from release 1.6) in IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, 25,800 standard cells at
synthesis and 38,800 after layout, with 336 spare cells besides. One layout serves two grades: the specification's,
with clk_s at 115 MHz (clk_det 57.5 MHz, clk_dec 28.75 MHz), and the speed grade, with clk_s at 125 MHz (clk_det
62.5 MHz, clk_dec 31.25 MHz). HCLK runs at 66 MHz in both.

A derivative for a lower-cost read channel, `extrinsic_store_4x1024` (from release 1.7), has the same ports,
registers, clocks, modes and port budgets with four RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in a die of
2,048.16 x 1,462.86 um (2,996,171 um2), 18,200 standard cells at synthesis, at 115 MHz alone. The core takes the
bank count and depth as parameters (NUM_BANKS 8 or 4, BANK_WORDS 512 or 1024), and the derivative's top sets them.

<img src="runs/routed.png" width="420" alt="routed and filled layout of the released block">

## Targets and results

Figures of release 1.8 come from the whole sign-off runs of each level on the layouts built at commit 1a62601
(whole runs with --record at commit 815c7f3 for extrinsic_store_125 and extrinsic_store_4x1024, and for
extrinsic_store the whole run in a clean clone at commit e2c89ae, since the out-of-memory killer ended its record run), the own checks from those runs' parasitics, and the figures with fill from `make fill-checks` on
the same build (runs/fill.rst). Sign-off's extraction reads no fill, and the fill changed no wire or signal cell,
so sign-off's timing figures are release 1.7's. Earlier releases are in runs/release.rst.

| target | limit | extrinsic_store, 115 MHz | extrinsic_store_125, 125 MHz | extrinsic_store_4x1024, 115 MHz | source |
|---|---|---|---|---|---|
| die area (goal) | 3,420,000 um2; derivative 3,000,000 um2 | 3,414,026 um2 | the same | 2,996,171 um2 | sign-off goals |
| setup in func, slow 1.08 V 125 C, 5% OCV | met; at least +0.50 ns at 115 MHz | WNS +0.777 ns; +0.709 ns with fill | WNS +0.429 ns; +0.361 ns with fill | WNS +0.770 ns (SRAM read); +0.562 ns with fill (scan inputs) | sign-off slack; make fill-checks |
| setup in shift and in capture, slow | met | +11.783 ns in both | +11.783 ns in both | +10.061 ns in both | sign-off slack |
| clk_s port paths | met (at least +0.21 ns at 8.0 ns) | | +0.429 ns (scan inputs) | +0.781 ns (scan inputs), strobes +0.802 ns | make path-classes |
| hold in func, shift and capture, fast | at least +0.100 ns | +0.143 ns in each mode; +0.144 ns with fill | the same | +0.131 ns in each mode; +0.132 ns with fill | sign-off slack; make fill-checks |
| hold in every mode, slow | met | +0.410 ns in each mode | the same | +0.396 ns in each mode | sign-off slack |
| SRAM inputs as a class, hold | at least +0.100 ns at fast | +0.161 ns (0.455 ns at slow); +0.169 ns with fill | the same | +0.152 ns (0.435 ns at slow); +0.164 ns with fill | make path-classes; make fill-checks |
| capture: HCLK to the core and the core to HCLK, hold at fast | at least +0.100 ns | +0.206 and +0.202 ns; +0.207 and +0.215 ns with fill | the same | +0.196 and +0.188 ns; +0.206 and +0.176 ns with fill | make path-classes; make fill-checks |
| power on the workload, typical | 25.5 mW at 115 MHz; 27.0 mW at 125 MHz | 22.83 mW; 23.04 mW with fill | 24.70 mW; 24.92 mW with fill | 22.32 mW; 22.53 mW with fill | sign-off power; make fill-checks |
| cell area, spare cells included | at most 985,000 um2 (released block); derivative recorded against the plan's 700,000 um2 | 969,040 um2 | 969,040 um2 | 641,113 um2 | sign-off size |
| cells at synthesis | derivative planned at about 18,000 | 25,837 | 25,837 | 18,161 | sign-off size |
| hold buffers on scan-chain hops | at most 60 | 46 | 46 | 17 | make path-classes |
| insertion delay, clk_s | 2.7 ns | 2.495 ns (slow); 2.504 ns with fill | the same | 2.546 ns (slow); 2.570 ns with fill | make skew; make fill-checks |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.396 and 2.375 ns; 2.403 and 2.381 ns with fill | the same | 2.507 and 2.430 ns; 2.532 and 2.456 ns with fill | make skew; make fill-checks |
| skew within each domain, and clk_s against each divided clock at crossing flops | 0.6 ns | 0.312 ns (clk_s, slow); crossings 0.282 ns | the same | 0.216 ns (clk_s, slow); crossings 0.192 ns | make skew |
| skew between the HCLK and core trees in shift and capture | 0.6 ns | 0.231 ns (slow, both modes) | the same | 0.160 ns (slow, both modes) | make skew |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | met | met | met | make crossing-report |
| uncontended read latency, detector and decoder port | 3 clk_det and 2 clk_dec cycles | 3 and 2 | 3 and 2 (bench at 8.0 ns) | 3 and 2 | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | 4.0 | testbench, +test=workload |
| coverage | 90% | lines 99.5%, branches 99.0% | the same | lines 99.5%, branches 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | **25 of 30**; 20 of 20; open | **25 of 30**; 20 of 20; open | 26 of 30; 19 of 20 | sign-off mutants |
| static IR drop per rail | 3% | 0.070% (VDD), 0.062% (VSS) | 0.077% (VDD), 0.067% (VSS) | 0.064% (VDD), 0.050% (VSS) | sign-off ir |
| DRC with the kit's density rules, LVS and antennas | clean | 0 markers, LVS clean, antennas clean | the same | the same | sign-off drc, lvs, antenna |
| density, the kit's rules over the die and in every 800 um window | Activ 35 to 55% (windows 25 to 65%), GatPoly at least 15%, Metal1 to Metal5 35 to 60% (windows 25 to 75%), top metals 25 to 70% | met, fill-complete; closest Metal2 36.1% and Activ 36.6% | the same | met, fill-complete; closest Activ 35.8% | sign-off drc (the kit's density deck); make metal-density |
| abstract | release 1.6's pin names, directions, layers, sides and order | equal to release 1.6's | the same | 507 signal pins in release 1.6's order on the same sides and layers, new size and positions | make compare-abstract |
| spare cells | every row point within 350 um of each kind | 28 groups, 336 cells, farthest 341.3 um | the same | 20 groups, 180 cells, farthest 338.3 um | make spare-report |
| utilization of the core less the keep-out | | 66.4% | the same | 59.5% | make utilization |
| hand-off constraints against the project's | within 1 ps in every mode and corner | 0.1 ps at most | the same | 0.1 ps at most | make check-views-sdc |
| hand-off Liberty arcs against flat timing | at most 10 ps optimistic | 1.5 ps at most | the same | 1.3 ps at most | make compare-arcs |

The cores are 2,167.68 x 1,546.02 um (released block) and 2,028.96 x 1,447.74 um (derivative). The worst path of
each path class is given in runs/worst_paths.rst for release 1.0, in runs/speed_grade.rst for release 1.4 at
125 MHz, and by `make path-classes` for the current layouts.

## Status

The latest release is 1.8 (commit 815c7f3, layouts built at commit 1a62601), which makes both layouts
fill-complete (runs/fill.rst). runs/release.rst, section Releases, lists every release with its commit and the
command that rebuilds and signs it off.

The derivative `extrinsic_store_4x1024` is signed off. Its whole sign-off run with --record at commit 815c7f3 gave
**SIGNOFF PASS** with 29 checks passed, the kit's density rules included, and `--release` at the same commit gave
SIGNOFF PASS (30 checks). The released block is not signed off since release 1.1, because releases 1.2 to 1.8 all
miss the mutants bar alone. In release 1.8 extrinsic_store_125 gave **SIGNOFF OPEN** (mutants) with 28 checks
passed in its record run, and `--release` at commit e2c89ae gave SIGNOFF FAIL on the mutants alone (25 of 30, 29
checks passed). extrinsic_store gave **SIGNOFF OPEN** (mutants) with 29 checks passed in a clean clone at commit
e2c89ae. Its record run and `--release` were not completed (runs/release.rst).

From a clean clone of commit 815c7f3, `make signoff` built both layouts with DEFs equal to the working build's
and GDS records equal apart from dates, and gave the derivative SIGNOFF PASS (30 checks, record included) with
every own check passed. It exited 1. Under the load of the runs side by side, extrinsic_store_125 gave SIGNOFF FAIL
on the mutants alone, because one mutant's bench run hung and counted as caught, which left its pending row
without a failure, and the out-of-memory killer ended extrinsic_store's run. That level was run again in the clone
after commit e2c89ae (patience 2) and gave SIGNOFF OPEN (mutants, 29 passed), and its own checks were run after
it (runs/release.rst). CI (`make test`) passes from a clean clone of commit e2c89ae with an empty HOME: 12 of 12
steps in about 11 minutes.

The open and weak points below are given in full in doc/integration.rst, section What was not checked, with
further detail in the documents named in brackets.

- The released block's testbench catches 25 of 30 mutants against the bar of 26 at both grades (runs/mutants.rst).
- tb/pending holds a mutants row for each released level (doc/plan.rst, section Mutants).
- The derivative's reuse run fails on the released indexing through an assertion, not a data mismatch.
- The derivative's four-bank priority case meets at decoder beat 4 in bank 3, not at beat 0.
- The four-bank pipeline model was cut to stay under five minutes (doc/plan.rst, section Bank pipeline).
- The derivative's column gap carries 62 vertical wires at 98% of its tracks (runs/derivative.rst).
- The tree builder copies the derivative's HCLK root mux four times (runs/derivative.rst).
- The column gap beside the released block's middle pair is the fullest region of the smaller outline.
- The slow corner's setup at 125 MHz fell from +0.603 to +0.429 ns with the denser channels (runs/outline.rst).
- The trials that stopped the flow's clock stage were not run again after the fix (runs/outline.rst).
- Timing by class at global route covers func only on the released block, and nothing on the derivative.
- The hand-off SDC can leave up to about 1 ps in one clock's budgets on other layouts, close to the bound of 1 ps.
- The Liberty views take lifted slews on the nets that case analysis holds (tools/README.rst).
- No test pattern was generated or simulated through a capture, so the fault coverage is not known.
- Only the two grades' periods were timed. A clk_s between 115 and 125 MHz is not signed off.
- The collisions run has a watchdog of 4 ms, and priority and ahb share one run.
- make gating-equivalence takes what a reset's release does at a clock edge as settled.
- The crossing entry for HRESETn's clear of the AHB response registers is of scheme other and not verified.
- IR drop is judged with ideal supplies at the block's own TopMetal2 pins.
- Sign-off's extraction reads no fill, so sign-off and the hand-off views time the layouts without it. The project's own extraction times the fill as grounded metal (runs/fill.rst).
- The released block's Metal2 density (36.1%) and the derivative's Activ (35.8%) lie about one point above the kit's minimum (runs/fill.rst).
- The Liberty views leave out the one-period bound on rst_n and HRESETn, which the chip must constrain itself.
- A CLEAR whose HCLK edge ties with a clk_s edge was never hit by the counters run (runs/eco_counters.rst).
- Each whole sign-off run takes about 35 to 45 minutes with the three levels side by side.

## Build and test

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's self-check, holds the committed vectors in tests/cases to their generator, runs
the sign-off command's function groups (lock, design, bench, coverage, mutants) at 115 MHz on the released block
and on the derivative and lock, design and bench at 125 MHz, each design's flow from synthesis through global
placement with its constraint, floorplan and equivalence checks, placement with the floorplan and scan check, and
the early sign-off run on each placed design at every level. It ends with a line that counts passed and failed
steps. The mutants step reports its open row and passes.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `fill`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content |
| `make fill-checks` | the own timing checks and the fill's switching power on parasitics with the fill as grounded metal (`make fill-parasitics`), into build/checks/grade_G/with_fill |
| `make views` | the hand-off views of GRADE (doc/integration.rst, section Views); needs that grade's sign-off run on the layout |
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
  modes. The derivative's is signoff/extrinsic_store_4x1024.toml.
- The synthesis, layout, simulation and equivalence tools named in tools/README.rst, with their versions and the
  step that each runs. Every command line that names them is in tools/.
- OpenROAD and its sta (pictures, own timing checks and reports), Verilator (through the sign-off command),
  KLayout (GDS merge, metal density), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT` with the platform files
  under `$FLOW_HOME/platforms/ihp-sg13g2`.
- Yosys, for `make gating-equivalence` (it lowers the gated modules to gate cells for the equivalence tool).
- rumur, for `make model` only.

## Repository

rtl/ holds the RTL, one module per file, tb/ the self-checking testbench (twelve runs) and its pending list,
model/ the Python reference model, the vector generator and the Murphi models, and tests/cases/ the vectors.
constraints/ holds the SDC of the three modes, flow/ the Tcl flow library, the stage scripts and settings of each
design and the own checks (flow/checks), scripts/ their Python helpers, tools/ the tool layer, and signoff/ the
sign-off configurations and locked limits. doc/ holds the specification (plan.rst), the interface, the
integration notes, the design review, the pin maps and the abstract digests. runs/ holds the runs table
(runs.rst), a record of each deciding run, the recorded figures of every level (signoff.csv) and the layout
pictures.
