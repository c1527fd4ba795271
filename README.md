# Extrinsic-information store

The extrinsic-information store holds the soft messages that a hard-disk read channel's soft-output detector and
layered LDPC decoder exchange during iterative detection. Two codewords are in flight, one in each engine, and
the store swaps them at every half-iteration. The detector reads and writes 64-bit beats in natural order on
clk_det (57.5 MHz) at the west edge, and the decoder 128-bit beats in quadratic-permutation order with lane
rotation on clk_dec (28.75 MHz) at the east edge. Eight single-port 512x64 SRAMs hold both message directions
of both codewords. Both divided clocks are made on the block from clk_s (115 MHz) by clock gates, software
configures the store over an asynchronous AHB-Lite port, and the design has full scan in eight chains.

It is one flat block, `extrinsic_store`, in IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs,
27,000 standard cells at synthesis and 40,000 after layout.

<img src="runs/routed.png" width="420" alt="routed layout">

## Releases

| release | commit | what changed | layout |
|---|---|---|---|
| 1.0 | 1a95ca9 | the design as frozen: RTL at c1a284a, layout built by the flow at 7f272c8 | `make` (REVISION=1.0, the default), build/flow |
| 1.1 | 76d6e81 | DONE_COUNT and ERROR_COUNT saturate at 255 and are cleared by CLEAR (doc/interface.rst) | `make REVISION=1.1 eco`: the ECO stage on release 1.0's database, build/eco |

Release 1.1 is made as an ECO. The RTL and the testbench of release 1.0 stay as they are, and eco/ holds the
patches that make applies to a copy under build/eco. The ECO stage (flow/extrinsic_store/eco.tcl with
cone_edits.tcl) copies the changed registers' fan-in cones from the resynthesized copy into release 1.0's
routed database, sweeps the gates that nothing reads any more, places the new cells beside their loads with
every other cell held, and routes the touched nets again. runs/eco_counters.rst records it.

## Targets and results

Figures of release 1.0 come from the whole sign-off run with --record on the layout of commit 7f272c8
(runs/closure.rst), those of release 1.1 from the whole run with --record on its ECO layout, built at commit
84f04b3 (runs/eco_counters.rst). Own checks ran on each layout's sign-off parasitics.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| setup, func and shift, slow 1.08 V 125 C, 5% OCV | met | WNS +0.879 ns func, +10.85 ns shift | WNS +0.825 ns func, +10.84 ns ns shift | sign-off slack |
| hold, func and shift, slow and fast | met | WNS +0.075 ns (fast, both modes) | WNS +0.075 ns (fast, both modes) | sign-off slack |
| crossing groups among clk_s, clk_det, clk_dec, HCLK | met at both corners | worst setup +1.884 ns, worst hold +0.086 ns | worst setup +1.884 ns, worst hold +0.086 ns | runs/crossing_report.rst, own check |
| skew within each domain | 0.6 ns | 0.225 ns (clk_s, slow) | 0.225 ns (clk_s, slow) | runs/clock_skew.rst, own check |
| skew between clk_s and each divided clock at crossing flops | 0.6 ns | 0.215 ns (clk_dec, slow) | 0.215 ns (clk_dec, slow) | runs/clock_skew.rst, own check |
| skew between the HCLK and core trees in shift | 0.6 ns | 0.536 ns (slow) | 0.536 ns (slow) | runs/clock_skew.rst, own check |
| insertion delay, clk_s | 2.7 ns | 2.644 ns (slow) | 2.642 ns (slow) | runs/clock_skew.rst, own check |
| insertion delay, clk_det and clk_dec | 3.0 ns | 2.596 and 2.628 ns (slow) | 2.594 and 2.626 ns (slow) | runs/clock_skew.rst, own check |
| uncontended read latency, detector port | 3 clk_det cycles | 3 | 3 | testbench, +test=workload |
| uncontended read latency, decoder port | 2 clk_dec cycles | 2 | 2 | testbench, +test=workload |
| LLRs per clk_s cycle per stream | 4.0 | 4.0 | 4.0 | testbench, +test=workload |
| static IR drop per rail | 3% | 0.14% (1.7 mV, VSS), supplies ideal at the block's TopMetal2 pins | 0.14% (1.7 mV, VSS), supplies ideal | sign-off ir |
| starting utilization | 52% | 52% at synthesis; 58.7% placed (sign-off), 60.0% with fill excluded (own check) | 60.0% with fill excluded (own check) | runs/synthesis_sizing.rst |
| die area (goal) | 3,800,000 um2 | 3,799,550 um2 | 3,799,550 um2 | sign-off goals |
| DRC and LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | 0 markers, LVS clean | sign-off drc, lvs |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 99.4%, branches 99.0%; 26 of 30 and 20 of 20 | lines 99.4%, branches 99.0%; 26 of 30 and 20 of 20 | sign-off coverage, mutants |
| ECO cells added (goal) | 126 | | 82 | sign-off frozen, goals |
| ECO cells removed (goal) | 67 | | 32 | sign-off frozen, goals |
| ECO nets rerouted (goal) | 238 | | 181 | sign-off frozen, goals |
| ECO start cells moved, pins, outline, clock tree | unchanged | | unchanged (32 swept cells listed) | sign-off frozen |
| abstract of release 1.1 | equal to 1.0's in pins and obstructions | | byte for byte equal | make compare-abstract |

Size: 26,981 cells at synthesis and 40,069 placed cells in release 1.0 (fill excluded; runs/closure.rst breaks
the growth down by kind), 40,119 in release 1.1. Power on the workload at the typical corner: 27.65 mW in
release 1.0, 27.65 mW in release 1.1. Die 2,305.44 x 1,648.08 um, core 2,286.24 x 1,632.96 um.
runs/worst_paths.rst gives the worst path of each path class in release 1.0.

## Status

Both releases are signed off. `signoff run signoff/extrinsic_store.toml` gave **SIGNOFF PASS** on release 1.0
(29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and `signoff run
signoff/extrinsic_store_eco.toml` gave **SIGNOFF PASS** on release 1.1 (30 checks passed; rebuilt, levels, faults and record not applicable). Every own check passed on both
layouts. The clean-clone `make signoff` and the release runs of both are recorded in runs/release.rst.
signoff/pending holds no row. CI (`make test`) passes from a clean clone.

The RTL is frozen at commit c1a284a, and rtl/ is held to it by the lock. The outline is frozen with it: die
2,305.44 x 1,648.08 um (3,799,550 um2), core 2,286.24 x 1,632.96 um (3,733,338 um2), SRAMs in two columns
facing channels A and B, keep-out 300 x 300 um at the northeast corner.

Open and known weak:
- Four mutants survive in both releases (the bar allows four); doc/plan.rst, section Mutants, says why each
  cannot be seen at the ports.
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
- Hold at the fast corner has 0.075 ns in hand on scan chain hops between clock-tree leaves, which also carry
  594 of the 1,312 hold buffers; stitching by leaf is not done (runs/worst_paths.rst).
- clk_s insertion is 2.644 ns at slow against the 2.7 ns limit.
- In release 1.1 the collision counters still clear one clk_s cycle after PHASE_ERROR and the answer counts, as
  in release 1.0. The counters run's meeting cases are placed at one clock phase each, and a CLEAR whose HCLK edge
  ties with a clk_s edge is accepted either way but was never hit (runs/eco_counters.rst).
- Each whole sign-off run takes about 35 minutes, most of it in the DRC deck's extra tables.

runs/runs.rst lists every deciding run; runs/signoff.csv holds the recorded figures of both releases.

## Hand-off views

`make views` writes, in build/flow/views (release 1.0) or, with REVISION=1.1, in build/eco/flow/views, from the
layout and the parasitics that sign-off extracted:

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
says which file the chip uses for what, with clocks, resets, pins, power, the keep-out, density, antennas and
scan.

## Use

The test command, which CI runs from a clean clone (`.ci/run`):

    make test

It runs the reference model's self-check, holds the committed vectors in tests/cases to their generator, runs
the sign-off command's function groups (lock, design, bench, coverage, mutants) on both releases, the flow from synthesis through
global placement with its constraint, floorplan and equivalence checks, and the early sign-off run on the
placed design. It ends with a line that counts passed and failed steps.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds` | one stage of the flow each, in build/flow; a stage is redone only when its inputs change in content |
| `make views` | the hand-off views in build/flow/views (see Hand-off views); needs a sign-off run on the layout |
| `make signoff` | for release 1.0 and then 1.1: the flow to GDS (the ECO stage for 1.1) and the abstract, the whole sign-off run, the other views, the own checks and the reports |
| `make REVISION=1.1 eco` | release 1.1: builds release 1.0 where needed, synthesizes the patched copy and runs the ECO stage |
| `make counters-on-1.0` | release 1.1's counters run on release 1.0's RTL: every changed case must fail there, the reset cases pass |
| `make touched-paths`, `eco-checks` | slack into and out of the counter registers; release 1.1's abstract against 1.0's and its swept cells against the sign-off exceptions |
| `make handoff-timing`, `compare-arcs`, `check-abstract` | checks of the views: the handed-off files timed alone against sign-off, port arcs against flat timing, the abstract read back |
| `make path-classes`, `port-paths`, `cell-kinds`, `metal-density` | reports: worst path per class, port paths with pin distances, cells by kind, metal density on the GDS |
| `make own-checks` | scan shift simulation through the eight chains, four-state reset simulation, clock skew and insertion, utilization and keep-out, crossing report |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`) |
| `make ci` | synthesis through global placement with the CI checks and equivalence |

`THREADS` sets the thread count of every layout step (default 8). build/ can be a link to a cache folder.

## What the project needs

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as signed off. Its configuration is
  signoff/extrinsic_store.toml for release 1.0 and signoff/extrinsic_store_eco.toml for release 1.1. Both
  include the locked limits signoff/extrinsic_store.limits.toml and the shared settings of
  signoff/extrinsic_store.common.toml.
- The synthesis, layout, simulation and equivalence tools named in tools/README.rst, with their versions and the
  step that each runs. Every command line that names them is in tools/.
- OpenROAD and its sta (pictures, own timing checks and reports), Verilator (through the sign-off command),
  KLayout (GDS merge, metal density), Python 3, and the IHP SG13G2
  PDK in `$PDK_ROOT` with the platform files under `$FLOW_HOME/platforms/ihp-sg13g2`.
- rumur, for `make model` only.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench of release 1.0 (eleven runs) |
| eco/ | release 1.1: the RTL and testbench patches (twelve runs with +test=counters) and its design file |
| model/ | the Python reference model, the vector generator and the Murphi models |
| tests/cases/ | vectors written by model/make_vectors.py |
| constraints/ | the SDC of modes func and shift |
| flow/ | the Tcl flow library and the per-stage scripts of extrinsic_store; flow/checks the own checks |
| scripts/ | Python helpers of the flow and the checks |
| tools/ | the tool layer: make include, synthesis script, tool notes |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | plan.rst (the specification), interface.rst (ports and registers), integration.rst (integration notes), design_review.rst |
| runs/ | the runs table, a record of each deciding run, and the layout pictures |
