ECO of release 1.1: saturating answer counters
===============================================

Release 1.1 changes DONE_COUNT and ERROR_COUNT. Both saturate at 255, and a write of 1 to CONTROL.CLEAR clears
them at the clk_s edge at which it clears PHASE_ERROR. An answer counted at that edge is counted after the clear.
The change is made as an ECO on the routed database of release 1.0, whose RTL, flow scripts and constraints stay
as they are.

Patch
-----

eco/counters_rtl.patch changes one always block of half_iteration_control::

    if (clear_apply) begin
      done_count <= {7'd0, codeword_leaves};
      error_count <= {7'd0, answer_error};
    end else begin
      if (codeword_leaves && (done_count != 8'hff)) ...
      if (answer_error && (error_count != 8'hff)) ...

clear_apply is the existing strobe that clears PHASE_ERROR, so no register, port or flip-flop is added. The
collision counters still clear one clk_s cycle later, through the registered collision_clear, as in release 1.0.

eco/counters_testbench.patch adds the run +test=counters, with eight cases that +case=NAME selects one at a
time, and makes the existing CORE_STATUS check follow the saturating counts and CLEAR. ``make counters-on-1.0``
runs each case in the simulator on the release 1.0 RTL::

    saturation       BENCH FAIL  as expected   ... further success answers: CORE_STATUS 00030000, DONE_COU
    clear_saturated  BENCH FAIL  as expected   ... both counts saturated: CORE_STATUS 01010200, DONE_COUNT
    clear_idle       BENCH FAIL  as expected   ... CLEAR with no traffic: CORE_STATUS 01030108, DONE_COUNT 0
    clear_traffic    BENCH FAIL  as expected   ... CORE_STATUS 28000103: DONE_COUNT 0 and ERROR_COUNT 30 expec
    meet_error       BENCH FAIL  as expected   ... error answer -1 rise(s) after the CLEAR: CORE_STATUS 020001
    meet_success     BENCH FAIL  as expected   ... success answer -1 rise(s) after the CLEAR: CORE_STATUS 00
    reset_idle       BENCH PASS  as expected
    reset_traffic    BENCH PASS  as expected

The two reset cases pass on release 1.0, because rst_n clears the counts in both releases. Given the release
1.1 RTL in place of release 1.0's (``BASE_RTL_FILES``), the same target passes all eight cases in the simulator
and so fails itself, with each changed case marked UNEXPECTED. With the new
testbench, +test=phase and +test=ahb also fail on release 1.0, since their CLEAR writes now clear the counts.

The meeting cases place the CLEAR one clk_s cycle before, on and after the edge of an error answer (a refused
start) and of a success answer (a codeword whose last decoder beats are released at a chosen clk_dec edge). The
testbench measures the stimulus-to-answer latency once and checks afterwards that both events landed on the
planned edges. Two wrong variants of the RTL, one in which the clear drops the answer at its edge and one that
clears a cycle late, failed these cases and clear_traffic when tried while the cases were written.

Cones
-----

scripts/eco_cones.py traces each changed register's D pin back through combinational cells to ports and to the
outputs of registers, latches, clock gates and SRAMs, whose names the routed database shares with the netlist.

.. list-table::
   :header-rows: 1

   * - cone of the 16 counter registers
     - cells
     - leaves
   * - release 1.0, synthesized netlist
     - 58
     - 43
   * - release 1.0, routed database (repair buffers and the div_sync port buffer included)
     - 67
     - 43
   * - release 1.1, synthesized netlist (the copy that the ECO places)
     - 81
     - 45

The two new leaves are the CLEAR handshake's synchronized request and acknowledge. Synthesis of the patched copy
gave 27,059 cells against 26,981, so 55 cells of the difference lie outside the cones, where the new netlist is
mapped differently. The layout keeps release 1.0's gates there, and equivalence with the new netlist proves them
equal.

From the cone sizes the ECO's goals in signoff/extrinsic_store_eco.toml are at most 126 cells added (the 81 cone
cells and one fanout buffer for each of the 45 leaves), 67 removed (the whole old cone) and 238 nets rerouted
(81 cone nets, 45 leaves, 67 old cone nets and 45 buffer nets).

ECO stage
---------

flow/extrinsic_store/eco.tcl reads release 1.0's final database and locks every placed cell. cone_edits.tcl
then disconnects the 16 D pins, creates the cone cells and nets under new names, and connects each leaf to the
net of the same register, or to the buffered copy of that net with room under the fanout limit of 8. A port leaf
takes its port buffer's output. The gates that then drive nothing are swept, back through their inputs. Each new
cell is placed at the mean of its loads, working back from the registers, so that the cone stands beside the
counters and the existing drivers keep the long wires. Fill is taken out only in the rows where a new cell
lands. Detailed placement legalizes the new cells, the touched nets lose their wires, and incremental global
routing, detailed routing, an antenna check and fill follow. The stage takes about 15 seconds at 8 threads.

::

    eco: u_control.detector_slot buffered for 2 of its loads
    eco: 82 cells added, 32 removed, 61 fill cells taken out
    [INFO DRT-0199]   Number of violations = 44.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    eco: antenna violations after routing round 1: 0
    [INFO DPL-0001] Placed 40 filler instances.

Of the 67 cells of the old cone, 32 are swept. The other 35 also drive logic that stays, such as sector_done and
the error backlog. The 32 swept cells are listed under [frozen] except, and ``make eco-removed`` holds that list
to the stage's own report.

What failed on the way
----------------------

- The first recursive make of release 1.0 from the 1.1 stage inherited the patched RTL list from the
  environment and resynthesized release 1.0 from it. The run was stopped, build/ restored, and the 1.0 RTL list
  is now passed on explicitly.
- The sweep met a net that it had already destroyed, where two swept gates shared an input. It now works on
  net names.
- Every copy of u_control.detector_slot already had 8 loads. The stage now hands the new load and its nearest
  old one to a new buffer.
- With each new cell at the mean of all its connections, a gate on div_sync stood halfway between the strobe
  pin and the counters and drove 0.9 mm of wire from a nand2_1. At first it also loaded the bare port net,
  ahead of the port buffer. The flow's slack into done_count[6] fell to +0.35 ns, and to +0.23 ns once the port
  buffer fed it. Placing each cell at the mean of its loads moved the cone beside the counters. The slack rose
  to +1.01 ns, and the design's worst path stayed the div_sync input of release 1.0.

Before and after
----------------

Slack in ns of the worst path into (D) and out of (Q) each changed register, timed by ``make touched-paths``
with the parasitics that sign-off extracted from each layout (mode func, setup at slow, hold at fast).

.. list-table::
   :header-rows: 1

   * - register
     - setup into, 1.0
     - setup into, 1.1
     - setup out of, 1.0
     - setup out of, 1.1
     - hold into, 1.0
     - hold into, 1.1
   * - done_count[0]
     - 2.681
     - 1.886
     - 6.261
     - 5.566
     - 0.266
     - 0.277
   * - done_count[1]
     - 2.560
     - 1.885
     - 6.352
     - 5.591
     - 0.264
     - 0.278
   * - done_count[2]
     - 2.365
     - 1.739
     - 6.549
     - 5.568
     - 0.265
     - 0.294
   * - done_count[3]
     - 2.070
     - 1.529
     - 6.668
     - 5.575
     - 0.272
     - 0.290
   * - done_count[4]
     - 1.939
     - 1.240
     - 6.985
     - 5.689
     - 0.264
     - 0.296
   * - done_count[5]
     - 1.790
     - 1.102
     - 7.043
     - 5.719
     - 0.256
     - 0.273
   * - done_count[6]
     - 1.680
     - 0.881
     - 7.313
     - 5.743
     - 0.256
     - 0.297
   * - done_count[7]
     - 1.553
     - 2.407
     - 7.444
     - 5.938
     - 0.248
     - 0.265
   * - error_count[0]
     - 2.555
     - 1.853
     - 6.247
     - 5.848
     - 0.296
     - 0.351
   * - error_count[1]
     - 2.572
     - 1.669
     - 6.418
     - 5.889
     - 0.250
     - 0.289
   * - error_count[2]
     - 2.370
     - 1.504
     - 6.619
     - 5.832
     - 0.260
     - 0.320
   * - error_count[3]
     - 2.182
     - 1.525
     - 6.826
     - 5.909
     - 0.256
     - 0.309
   * - error_count[4]
     - 2.025
     - 1.547
     - 6.966
     - 5.985
     - 0.250
     - 0.277
   * - error_count[5]
     - 1.781
     - 1.440
     - 7.198
     - 5.973
     - 0.262
     - 0.298
   * - error_count[6]
     - 1.618
     - 1.365
     - 7.257
     - 5.985
     - 0.260
     - 0.289
   * - error_count[7]
     - 1.588
     - 2.130
     - 7.447
     - 6.182
     - 0.251
     - 0.281

Sign-off
--------

The whole run of signoff/extrinsic_store_eco.toml with --record on the ECO layout built at commit 84f04b3::

    PASS  frozen       7 of 7 items passed, 163 s
            note: placement: frozen.except allows 32 changes
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  gatesim      24 of 24 items passed, 146 s
    PASS  drc          3 of 3 items passed, 1717 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=9.8987e+05 power_mw=27.653 setup_slack_ns=0.82546 hold_slack_ns=0.074597 ...
    SIGNOFF PASS extrinsic_store_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, func slow (ns)
     - +0.879
     - +0.825
   * - setup WNS, shift slow (ns)
     - +10.85
     - +10.84
   * - hold WNS, fast, both modes (ns)
     - +0.075
     - +0.075
   * - cells added, removed, resized, moved
     -
     - 82, 32, 0, 0
   * - nets rerouted
     -
     - 181
   * - standard-cell area (um2)
     - 989,476
     - 989,871
   * - power on the workload (mW)
     - 27.65
     - 27.65
   * - IR drop, DRC, LVS
     - 0.14%, 0, clean
     - 0.14%, 0, clean

The worst setup path of both releases is the div_sync input into half_iteration_control. It lost 54 ps, because
the new cone adds a load to the net of the div_sync port buffer. The ECO's 181 rerouted nets are the 161 that it
touched and 20 neighbours that the router moved.

Every own check passed on the ECO layout with its sign-off parasitics: scan shift through the eight chains
(10,964 flip-flops), the four-state reset simulation on the patched RTL, skew and insertion (clk_s 2.642 ns at
slow), utilization 60.0% with nothing in the keep-out, and the crossing report (worst setup +1.884 ns, worst hold
+0.086 ns). The hand-off views of release 1.1 were built, handoff-timing and compare-arcs passed on them, and
its abstract equals release 1.0's byte for byte (``make compare-abstract``).

Not checked: the counters run's meeting cases at other clock phases than the one each is placed at, and the case
in which the HCLK edge of a CLEAR ties with a clk_s edge.
