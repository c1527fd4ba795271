# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and the
store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on clk_det at
the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane rotation on clk_dec at the
east edge. Eight single-port 512x64 SRAMs hold both message directions of both codewords. Clock gates on the block
make both divided clocks from clk_s, software configures the store over an asynchronous AHB-Lite port, and the
design has full scan in eight chains. It is one flat block, `extrinsic_store`, of 2,186.88 x 1,561.14 um (3,414,026
um2, from release 1.6) in IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, 25,900 standard cells at
synthesis and 38,900 after layout, with 336 spare cells besides. One layout serves two grades: the specification's,
with clk_s at 115 MHz (clk_det 57.5 MHz, clk_dec 28.75 MHz), and the speed grade, with clk_s at 125 MHz (clk_det
62.5 MHz, clk_dec 31.25 MHz). HCLK runs at 66 MHz in both.

A derivative for a lower-cost read channel, `extrinsic_store_4x1024` (from release 1.7), has the same ports,
registers, clocks, modes and port budgets with four RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs in a die of
2,048.16 x 1,462.86 um (2,996,171 um2), 18,200 standard cells at synthesis, at 115 MHz alone. The core takes the
bank count and depth as parameters (NUM_BANKS 8 or 4, BANK_WORDS 512 or 1024), and the derivative's top sets them.

<img src="runs/routed.png" width="420" alt="routed and filled layout of the released block">

## Targets and results

The released block's figures (extrinsic_store and extrinsic_store_125) are release 1.9's: whole sign-off runs
with --record at commit 2d8ccfd, on the layout built from the sources of commit 0d7ab02, with the function groups
(bench, coverage, mutants, gate-level simulation, faults) run again with --record at commit 2999a37. The
derivative's figures are release 1.10's: its whole sign-off run with --record at commit 2580981, on the layout
built there, and its own checks on that run's parasitics at commit 659932c. The figures with fill come from `make
fill-checks` on the same builds (runs/fill.rst gives the method). Earlier releases are in runs/release.rst,
runs/reset_mend.rst compares release 1.9 with release 1.8, and runs/clock_repair.rst the derivative's release 1.10
with its release 1.9.

| target | limit | extrinsic_store, 115 MHz | extrinsic_store_125, 125 MHz | extrinsic_store_4x1024, 115 MHz | source |
|---|---|---|---|---|---|
| die area (goal) | 3,420,000 um2; derivative 3,000,000 um2 | 3,414,026 um2 | the same | 2,996,171 um2 | sign-off goals |
| setup in func, slow 1.08 V 125 C, 5% OCV | met; at least +0.50 ns at 115 MHz | WNS +0.819 ns; +0.788 ns with fill | WNS +0.472 ns; +0.431 ns with fill | WNS +0.791 ns (SRAM read); +0.784 ns with fill (strobe inputs) | sign-off slack; make fill-checks |
| setup in shift and in capture, slow | met | +10.967 ns in both | +10.967 ns in both | +13.019 ns in both | sign-off slack |
| clk_s port paths | met (at least +0.21 ns at 8.0 ns) | | +0.472 ns (scan inputs), strobes +0.660 ns | +0.921 ns (strobe inputs), scan inputs +1.405 ns | make path-classes |
| hold in func, shift and capture, fast | at least +0.100 ns | +0.128 ns (shift and capture), +0.142 ns (func); +0.132 and +0.143 ns with fill | the same | +0.124 ns in each mode; +0.125 ns with fill | sign-off slack; make fill-checks |
| hold in every mode, slow | met | +0.390 ns in each mode | the same | +0.379 ns in each mode | sign-off slack |
| SRAM inputs as a class, hold | at least +0.100 ns at fast | +0.161 ns (0.457 ns at slow); +0.178 ns with fill | the same | +0.153 ns (0.410 ns at slow); +0.163 ns with fill | make path-classes; make fill-checks |
| capture: HCLK to the core and the core to HCLK, hold at fast | at least +0.100 ns | +0.233 and +0.184 ns; +0.234 and +0.190 ns with fill | the same | +0.394 and +0.274 ns; +0.379 and +0.287 ns with fill | make path-classes; make fill-checks |
| power on the workload, typical | 25.5 mW at 115 MHz; 27.0 mW at 125 MHz | 23.18 mW; 23.39 mW with fill | 25.05 mW; 25.28 mW with fill | 22.11 mW; 22.39 mW with fill | sign-off power; make fill-checks |
| cell area, spare cells included | at most 985,000 um2 (released block; 1,020,000 um2 at 125 MHz); derivative recorded against the plan's 700,000 um2 | 978,589 um2 | 978,589 um2 | 646,874 um2 | sign-off size |
| cells at synthesis | derivative planned at about 18,000 | 25,868 | 25,868 | 18,156 | sign-off size |
| hold buffers on scan-chain hops | at most 60 | 48 | 48 | 30 | make path-classes |
| insertion delay, clk_s | 2.7 ns | 2.549 ns (slow); 2.554 ns with fill | the same | 2.607 ns (slow); 2.620 ns with fill | make skew; make fill-checks |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.449 and 2.530 ns; 2.454 and 2.543 ns with fill | the same | 2.279 and 2.323 ns; 2.290 and 2.335 ns with fill | make skew; make fill-checks |
| skew within each domain, and clk_s against each divided clock at crossing flops | 0.6 ns | 0.279 ns (clk_s, slow); crossings 0.260 ns | the same | 0.483 ns (clk_s, slow); crossings 0.385 ns | make skew |
| skew between the HCLK and core trees in shift and capture | 0.6 ns | 0.278 ns (slow, both modes) | the same | 0.436 ns (slow, both modes); 0.437 ns with fill | make skew |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | met | met | met | make crossing-report |
| uncontended read latency, detector and decoder port | 3 clk_det and 2 clk_dec cycles | 3 and 2 | 3 and 2 (bench at 8.0 ns) | 3 and 2 | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | 4.0 | testbench, +test=workload |
| coverage | 90% | lines 99.5%, branches 99.0% | the same | lines 99.5%, branches 99.0% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | **24 of 30**; 20 of 20; open | **24 of 30**; 20 of 20; open | 27 of 30; 19 of 20 | sign-off mutants |
| static IR drop per rail | 3% | 0.075% (VDD), 0.072% (VSS) | 0.081% (VDD), 0.078% (VSS) | 0.093% (VDD), 0.084% (VSS) | sign-off ir |
| DRC with the kit's density rules, LVS and antennas | clean | 0 markers, LVS clean, antennas clean | the same | the same | sign-off drc, lvs, antenna |
| density, the kit's rules over the die and in every 800 um window | Activ 35 to 55% (windows 25 to 65%), GatPoly at least 15%, Metal1 to Metal5 35 to 60% (windows 25 to 75%), top metals 25 to 70% | met, fill-complete; closest Metal2 35.7% and Activ 36.6% | the same | met, fill-complete; closest Activ 35.8% | sign-off drc (the kit's density deck); make metal-density |
| abstract | release 1.6's pin names, directions, layers, sides and order | equal to release 1.6's | the same | 507 signal pins in release 1.6's order on the same sides and layers, new size and positions | make compare-abstract |
| spare cells | every row point within 350 um of each kind | 28 groups, 336 cells, farthest 346.7 um | the same | 20 groups, 180 cells, farthest 338.3 um | make spare-report |
| utilization of the core less the keep-out | | 66.7% | the same | 59.7% | make utilization |
| hand-off constraints against the project's | within 1 ps in every mode and corner | 0.1 ps at most | 0.1 ps at most | 0.1 ps at most | make check-views-sdc |
| hand-off Liberty arcs against flat timing | at most 10 ps optimistic | 3.5 ps at most | 3.5 ps at most | 1.5 ps at most | make compare-arcs |

The cores are 2,167.68 x 1,546.02 um (released block) and 2,028.96 x 1,447.74 um (derivative). The worst path of
each path class is given in runs/worst_paths.rst for release 1.0, in runs/speed_grade.rst for release 1.4 at
125 MHz, and by `make path-classes` for the current layouts.

## Status

The latest release is 1.10 (runs/clock_repair.rst). On the derivative a flow stage between routing and finishing
repairs the clock tree on the routed database: it moves the buffers that the tree builder gives the clk_s port's
net onto the line to the core mux, and puts two buffers ahead of the HCLK root mux's scan clock input, so that
the clk_s insertion and the skew between the scan clock's bus and core sides are within their targets. The
released block is release 1.9's.

Release 1.9 (runs/reset_mend.rst) mended two faults of the RTL that both designs share. A reset
applied alone could meet a handshake between HCLK and clk_s and drop a start, answer it twice, run it on a partly
loaded snapshot, clear part of the counts or return a mix of old and zero bits. Each side's handshakes are now
cleared by copies of both resets that are asserted and released at an edge of that side's clock, behind
three-stage toggle synchronizers. A phase fault cleared the collision counters, which now only rst_n and CLEAR
clear. Both layouts were built again from synthesis. runs/release.rst, section Releases, lists every release with
its commit and the command that rebuilds and signs it off.

The derivative `extrinsic_store_4x1024` is signed off: its whole run with --record at commit 2580981 gave
**SIGNOFF PASS** with 30 checks passed (faults included), `--release` at commit 73a1a89 gave SIGNOFF PASS with 31
(record included), and every own check passed on that build at commit 659932c, `make skew` among them. `make
signoff-design DESIGN=extrinsic_store_4x1024` in a clean clone of commit 659932c rebuilt the same layout from
synthesis, gave SIGNOFF PASS with 31 checks (record included) and passed every own check. The released block is not signed off since release 1.1, because every release since misses the mutants
bar alone. In release 1.9 extrinsic_store and extrinsic_store_125 each gave **SIGNOFF OPEN** (mutants) with 29
checks passed in their record runs, and their function groups at commit 2999a37 gave the mutants open alone (24 of 30 at both grades). With
`--release` at commit 49ad374 extrinsic_store gave SIGNOFF FAIL on the mutants alone (30 checks passed). `make
signoff` with all three levels does not fit the machine's 47 GB at once; the released levels were not run again
in release 1.10, since nothing of theirs changed.

CI (`make test`) passes from a clean clone of commit 9adfb7f with an empty HOME: 12 of 12 steps in about 10 minutes.
Later commits change documents only. Commit 9adfb7f changed the testbench alone after release 1.10, so that a
phase hold shorter than 8 clk_s cycles fails the phase run (runs/phase_hold.rst). Its function groups give the
same mutant figures as the releases, and sign-off's faults check catches that hold at every level.

The open and weak points below are given in full in doc/integration.rst, section What was not checked, with
further detail in the documents named in brackets.

- The released block's testbench catches 24 of 30 mutants at 115 MHz and 24 of 30 at 125 MHz against the bar of 26 (runs/mutants.rst).
- tb/pending holds a mutants row for each released level (doc/plan.rst, section Mutants).
- The derivative's clock repair stage aims the scan clock's two sides at 0.45 ns on the flow's extraction, from this database's gap of 0.08 ns to sign-off's; another layout may need another aim (runs/clock_repair.rst).
- The clock repair stage reads clock latencies with a copy of the clock stage's reader, since moving it into the shared library would change the released layout's stage scripts.
- The handshakes' reset order rests on reasoning, the protocol model and zero-delay simulation. No simulation with delays or metastability was run.
- clk_s and HCLK must both run through either reset (doc/integration.rst, Resets).
- make gating-equivalence was not run on this RTL, since its ungated reference (release 1.1) has other handshake resets.
- The derivative's reuse run fails on the released indexing through an assertion, not a data mismatch.
- The derivative's four-bank priority case meets at decoder beat 4 in bank 3, not at beat 0.
- The four-bank pipeline model was cut to stay under five minutes (doc/plan.rst, section Bank pipeline).
- The derivative's column gap carries 62 vertical wires at 98% of its tracks (runs/derivative.rst).
- The tree builder copies the derivative's HCLK root mux four times (runs/derivative.rst).
- The column gap beside the released block's middle pair is the fullest region of the smaller outline.
- Timing by class at global route covers func only on the released block, and nothing on the derivative.
- The hand-off SDC can leave up to about 1 ps in one clock's budgets on other layouts, close to the bound of 1 ps.
- The Liberty views take lifted slews on the nets that case analysis holds (tools/README.rst).
- No test pattern was generated or simulated through a capture, so the fault coverage is not known.
- Only the two grades' periods were timed. A clk_s between 115 and 125 MHz is not signed off.
- The collisions run has a watchdog of 4 ms, and priority and ahb share one run.
- The crossing entry for HRESETn's clear of the AHB response registers is of scheme other and not verified.
- IR drop is judged with ideal supplies at the block's own TopMetal2 pins.
- Sign-off's extraction reads no fill, so sign-off and the hand-off views time the layouts without it. The project's own extraction times the fill as grounded metal (runs/fill.rst).
- The released block's Metal2 density (35.7%) and the derivative's Activ (35.8%) lie less than one point above the kit's minimum (runs/fill.rst).
- The Liberty views leave out the one-period bound on rst_n and HRESETn, which the chip must constrain itself, and which also keeps the handshakes' reset copies ahead of the toggles.
- A CLEAR whose HCLK edge ties with a clk_s edge was never hit by the counters run (runs/eco_counters.rst).
- No more than two whole sign-off runs fit side by side in the machine's 47 GB: three were ended by the out-of-memory killer in this release.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `fill`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content. On the derivative, finishing starts from the clock repair of the routed database (5_3_clock_repair, flow/extrinsic_store_4x1024/clock_repair.tcl), which `make finish` runs first |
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
| `make reset-crossing-sim` | the bench's reset-crossing run built with the assertions that each handshake's copy of the other reset changes only at an edge of its own clock (a grade check) |
| `make compare-gds BASE_GDS=...` | the final GDS against another build's, record by record with the header dates left out |
| `make gating-equivalence` | unbounded proof of the clock-gated modules against release 1.1's RTL; `GATING_DROP=GATE:TERM` checks a copy with one enable term removed, which must fail |
| `make model` | the two Murphi protocol models, the bank pipeline at eight and four banks (needs Debian's `rumur`); `make model-released-indexing` holds copies with the released reorder indexing, and the protocol model without the reset ordering, to their faults |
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
model/ the Python reference model, the vector generator and the Murphi models, tests/cases/ the vectors, and
tests/faults/ the faults that sign-off plants to see the bench fail.
constraints/ holds the SDC of the three modes, flow/ the Tcl flow library, the stage scripts and settings of each
design and the own checks (flow/checks), scripts/ their Python helpers, tools/ the tool layer, and signoff/ the
sign-off configurations and locked limits. doc/ holds the specification (plan.rst), the interface, the
integration notes, the design review, the pin maps and the abstract digests. runs/ holds the runs table
(runs.rst), a record of each deciding run, the recorded figures of every level (signoff.csv) and the layout
pictures.
