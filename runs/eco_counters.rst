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

The two reset cases pass on release 1.0, because rst_n clears the counts in both releases. With the new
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

