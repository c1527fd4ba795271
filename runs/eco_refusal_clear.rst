ECO of release 1.3: CLEAR clears LAST_REFUSAL
===============================================

Firmware reads CORE_STATUS.LAST_REFUSAL to learn why a sector start was refused. In release 1.2 only rst_n
clears it, so after a CLEAR a new refusal cannot be told from an old one of the same cause. Release 1.3 makes a
write of 1 to CONTROL.CLEAR clear LAST_REFUSAL at the clk_s edge at which it clears PHASE_ERROR, DONE_COUNT and
ERROR_COUNT. A refusal or phase fault decided at that edge is kept. The change is a metal-only ECO on release
1.2's routed database: every cell stays where it is, fill and spares included, and only Metal1 to Metal3, Via1
and Via2 may change.

Patch
-----

eco/refusal_clear_rtl.patch ends the refusal chain of half_iteration_control with one more branch::

    end else if (snapshot_invalid) begin
      last_refusal <= REFUSAL_INVALID;
    end else if (clear_apply) begin
      last_refusal <= 3'd0;
    end

clear_apply is the strobe that already clears PHASE_ERROR, so no register or port is added.

Cones
-----

The patched RTL was synthesized afresh (build/eco/synth) and the D cones of the three LAST_REFUSAL registers
traced in both netlists with scripts/eco_cones.py.

.. list-table::
   :header-rows: 1

   * - D cones of last_refusal[2:0]
     - cells
     - leaves
   * - release 1.2, synthesized netlist
     - 25
     - 17
   * - release 1.3, synthesized netlist
     - 29
     - 19

The two new leaves are the Q outputs of u_control.clear_acknowledge and u_control.u_clear_request_sync.data_out,
whose xnor is clr_n, the complement of clear_apply. Every other leaf is shared.

Mapping onto spares
-------------------

The routed cones of release 1.2 hold the refusal code in two ways. Bits 0 and 2 take their own output through an
AND term with one net, the output of nor2b _22982_, that is high when no refusal and no phase fault is decided.
Bit 1 takes its own output through inverter _22987_ into a21oi _22988_. The new function differs from the old
only when that hold condition meets CLEAR, where the held value must become 0. Two spare multiplexers
(sg13g2_mux2_1, X = S ? A1 : A0) do this with A0 left on the spare's tie-low net and S on clr_n:

.. list-table::
   :header-rows: 1

   * - spare
     - A1
     - S
     - X drives
   * - spare_1_mux2_0
     - the hold term, _08342_
     - clr_n, _07266_
     - A1 of a22oi _22985_ (bit 0) and a21o _22989_ (bit 2)
   * - spare_0_mux2_0
     - bit 1's output
     - clr_n, _07266_
     - A of inverter _22987_ (bit 1)

A refusal or phase fault at the clearing edge still sets the code, because the terms that load it are left
alone. clr_n is used rather than clear_apply because its wiring lies on Metal2 and Metal3 alone, where
clear_apply's crosses Metal4. flow/extrinsic_store/refusal_clear.tcl finds these nets in the routed database by
their structure, stops if the cone differs from the one described here, and takes for each multiplexer the
nearest unused mux2 spare to the cells it joins (spares.tcl, nearest_spare). No cell is added, removed, moved or
resized.

Estimate before routing, from the Manhattan distances of each spare to the cells it joins and about 1.5 ps per
um at the slow corner, against the worst setup slack of the flow's extraction through the joined nets:

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - to data driver
     - to clr_n
     - to loads
     - added on data path
     - added on clear path
   * - spare_1_mux2_0
     - 437.28, 175.77
     - 145.4 um
     - 283.8 um
     - 157.4 um
     - 0.454 ns
     - 0.662 ns
   * - spare_0_mux2_0
     - 147.84, 179.55
     - 172.7 um
     - 211.2 um
     - 181.9 um
     - 0.532 ns
     - 0.590 ns

The slack before the change was +6.235 ns through the hold term, +5.644 ns through clr_n, +7.495 ns from bit
1's output, and +6.235, +6.556 and +6.271 ns into the D pins of bits 0, 1 and 2, so each estimate left more than
4.9 ns.

Bound on rerouted nets
----------------------

The edit stage lists the nets whose pins change before any routing (reports/eco_nets.txt): clr_n, the hold
term, bit 1's output, the two spares' outputs, and the two spare tie nets that lose the spares' S and A1 pins
(spare_low_0_1 and spare_low_1_1). The goal nets_rerouted is therefore at most 7.

Metal-only route
----------------

The router rips up and reroutes neighbours of the nets that it routes, and fixed wires stall it. The route
therefore runs in a session of its own (flow/extrinsic_store/eco_route.tcl) that reads the edited DEF and holds
each of the other 38,162 routed nets as special wiring, shape for shape (805,004 shapes). Global and detailed
routing then see only the seven nets, on Metal2 and Metal3 with pin access on Metal1. scripts/splice_def.py
copies those seven entries into release 1.2's final DEF, whose every other line stays as it was. The three
steps took under 30 seconds at 8 threads.

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal2 = 287 um.
    Total wire length on LAYER Metal3 = 1026 um.
    splice: 5 nets replaced, 2 added, 0 vias added, 38188 nets in build/eco/flow/final.def
    router_violations 0
    antenna_violations 0
    wiring_faults 0

Before and after
----------------

Flow extraction of the spliced layout, slack in ns through each used spare:

.. list-table::
   :header-rows: 1

   * - spare pin
     - setup, slow
     - hold, fast
   * - spare_1_mux2_0/A1 (hold term)
     - 5.543
     - 0.588
   * - spare_1_mux2_0/S (clr_n)
     - 5.655
     - 0.659
   * - spare_0_mux2_0/A1 (bit 1)
     - 6.908
     - 0.468
   * - spare_0_mux2_0/S (clr_n)
     - 5.647
     - 0.666

Whole sign-off, with the same parasitics extraction for both releases' figures (signoff run
signoff/extrinsic_store_eco.toml --record, on the ECO layout built at commit d024703, whose stage scripts are
unchanged since):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - goal
   * - setup WNS, func, slow
     - +0.675 ns
     - +0.675 ns
     - at least +0.50 ns
   * - hold WNS, fast
     - +0.139 ns
     - +0.139 ns
     - at least +0.100 ns
   * - power on the workload, typical
     - 22.289 mW
     - 22.289 mW
     - at most 25.5 mW
   * - cell area, spares included
     - 962,245 um2
     - 962,245 um2
     - at most 965,000 um2
   * - wire length
     - 4,361,660 um
     - 4,362,730 um
     -
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     -
     - 7
     - at most 7

The design's worst paths do not pass through the change, so both slacks stay as they were. The wire length
grows by 1,070 um, the seven nets' new wiring less what they had.

Masks
-----

``make ECO=1 compare-gds`` compares release 1.3's GDS with release 1.2's per structure and per layer. The
changed layers, which are the ECO's mask list, are Metal1, Via1, Metal2, Via2 and Metal3. Metal1 changes only
where the router's Via1 lands on a pin. Every base layer, every cell and every placement is unchanged, and
sign-off's frozen check finds 0 changes on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The check fails on a copy of the GDS with one Activ boundary of sg13g2_inv_1 moved by 10 dbu, and
on a copy with one mux2 placement moved.

Testbench
---------

eco/refusal_clear_testbench.patch adds eight cases to the counters run (+case=NAME), so the testbench still has
twelve runs: CLEAR after each refusal cause and after a phase fault, a refusal decided one clk_s cycle before,
at and after the clearing edge (placed by the counters run's latency measurement), and reads of CORE_STATUS
back to back across a CLEAR, which must show 0 within the status shadow's age. The checks that expected
LAST_REFUSAL to survive a CLEAR (clear_idle and the ends of the phase and ahb runs) now expect 0.
``make refusal-clear-on-1.2`` runs the patched testbench on release 1.2's RTL::

    refusal_pending      BENCH FAIL  as expected  CLEAR after a refusal for a pending start: CORE_STATUS 00000103, LAST_REFUSAL 0 and PHASE_ERROR 0 expected
    refusal_missing      BENCH FAIL  as expected  CLEAR after a refusal for the bus in reset: CORE_STATUS 00000200, LAST_REFUSAL 0 and PHASE_ERROR 0 expected
    refusal_invalid      BENCH FAIL  as expected  CLEAR after a refusal for an invalid configuration: CORE_STATUS 00000300, LAST_REFUSAL 0 and PHASE_ERROR 0 expected
    refusal_phase        BENCH FAIL  as expected  CLEAR after a phase fault: CORE_STATUS 00000400, LAST_REFUSAL 0 and PHASE_ERROR 0 expected
    meet_refusal_before  BENCH FAIL  as expected  refusal decided -1 rise(s) after the CLEAR's edge: CORE_STATUS 01000103, LAST_REFUSAL 0 and PHASE_ERROR 0 expected
    refusal_age          BENCH FAIL  as expected  read 35.4 HCLK cycles after the clearing edge: CORE_STATUS 00000103, LAST_REFUSAL 0 expected
    clear_idle           BENCH FAIL  as expected  CORE_STATUS 00000108: LAST_REFUSAL 0 and PHASE_ERROR 0 expected after CLEAR
    phase                BENCH FAIL  as expected  CORE_STATUS 00000400: LAST_REFUSAL expected 0
    priority_ahb         BENCH FAIL  as expected  CORE_STATUS 00000400: LAST_REFUSAL expected 0
    meet_refusal_at      BENCH PASS  as expected
    meet_refusal_after   BENCH PASS  as expected
    refusal-clear-on-1.2: PASS, every changed case fails on release 1.2 and the cases at and after the clearing edge pass

Given the patched RTL instead, every case passes and the target fails. The two cases at and after the edge
cannot fail on release 1.2, which never clears the code. They were run against two wrong versions of the patch
while they were written: one in which the clear wins over a refusal at the same edge, and one that clears a
cycle late. meet_refusal_at fails on both. meet_refusal_after catches neither and only guards the boundary.

Sign-off and own checks
-----------------------

The whole run ended SIGNOFF OPEN, 29 checks passed, with mutants open: the draw on the patched RTL catches 25
of 30 (runs/mutants.rst). equiv proves the ECO's netlist equal to the resynthesized patched RTL, and rtl proves
it equal to the patched RTL. gatesim passes 24 of 24 on both netlists, and frozen passes 15 of 15. The own
checks of the ECO layout and the hand-off views are recorded in runs/release.rst.

What failed or went unchecked
-----------------------------

- The first edit stage stopped on the spare's dont_touch (ODB-0370) when it disconnected the tie. The spare's
  flag is now cleared before its pins are touched.
- The first route session stopped writing its DEF on a held net's patch of odd width, which DEF cannot give
  as special wiring (ODB-0465). The held nets' special wiring is now removed before the DEF is written, since
  only the routed nets are taken from it.
- Mutant 31 of the new draw survives a test written for it, and the release stays open on mutants.
- make spare-report reports the reach of each kind after the ECO rather than failing on it: with both mux2
  spares near the block's southwest taken, the farthest row point lies 591.7 um from a mux2.
