Release 1.9: handshake resets at a clock edge, and collision counters through a phase fault
============================================================================================

Release 1.9 mends two faults of the RTL that the released block and the derivative share, and builds new
layouts of both.

Reset crossing
--------------

Each reset's copy in the other clock domain was asserted straight from its pin. bus_reset_in_core_n cleared the
core side of the three handshakes, and core_reset_in_bus_n the bus side, at once, at a time unrelated to the
clock of the registers that those flip-flops feed. An HRESETn alone that fell just before the clk_s edge ending a
snapshot's arrival cycle let snapshot_busy, pending, the pending gate's enable, error_backlog and last_refusal each
take the old or the new value of snapshot_arrived. The start could be dropped without an answer, answered twice, or
run on a partly loaded codeword. The same cause let an HRESETn in the cycle of clear_apply clear part of the
counts, and an rst_n alone during a CORE_STATUS or COLLISIONS read return a mix of old and zero bits. Zero-delay
simulation clears every fanout at one time, and sign-off does not judge reset-domain crossings, so nothing in the
flow showed it.

Each side's handshake flip-flops are now cleared by two copies, one of each reset, that a two-flop synchronizer on
that side's clock asserts and releases at an edge (core_reset_handshake_n and bus_reset_in_core_n on clk_s,
bus_reset_handshake_n and core_reset_in_bus_n on HCLK). The three toggle synchronizers on each side have three
stages, one more than a copy, and the constraints bound each reset pin's paths by one clk_s period. A toggle that
a reset moves on one side, or that one side makes after the pin falls, therefore reaches the other side only
after that side's copy has cleared its handshake. The status holding register has no reset, and the bus side's
status request leaves reset raised, so the shadow is loaded only from a refresh requested after a reset.
collision_clear is cleared by the core reset alone. A first version kept it on the handshake reset, and a copy
of HRESETn asserted at the clearing edge then cleared it before the collision counters took it, so a CLEAR cut
that way cleared every count but the collision counters (160 offsets of HRESETn swept against a CLEAR in a
scratch bench: 18 partial). Its layouts were built and set aside before sign-off.

The CLEAR now takes effect one clk_s edge later (the fourth or fifth after the HCLK edge of its toggle), and the
snapshot and status round trips each take one clk_s and one HCLK cycle more. Every bound in the interface
specification still holds.

Phase fault
-----------

The collision counters were cleared by the datapath reset, which a phase fault asserts (phase_hold), so a fault
cleared them. bank_tile takes count_reset_n, the core reset, for its collision counter alone.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - release 1.8 RTL (46c9ea1)
     - release 1.9 RTL
   * - resets, then reset_crossing
     - fails, 10 errors, the first "CLEAR with HRESETn 0.803 ns after rise -2 from its clearing edge, taking
       effect at the second clk_s edge after HRESETn fell: CORE_STATUS kept, collisions kept"
     - passes at every level
   * - phase, then phase_counts
     - fails, "COLLISIONS_0 reads 0 after the phase fault, 20 before it" (39 on the derivative)
     - passes at every level
   * - counters
     - fails (the CLEAR one edge earlier, 11 errors)
     - passes
   * - make reset-crossing-sim
     - fails, 43 errors, the first "bus_reset_in_core_n went to 0 1.000 ns after the latest clk_s rise"
     - passes on both designs at both grades

The config run also gained nine points, a start at each clk_s edge from the 8th to the 16th after rst_n rises
against a COMMIT of another set that ends just before it. They catch sign-off's mutant 22 (snapshot_request
inverted where its flip-flop drives it), which survived the record run at 8.0 ns (runs/mutants.rst).

Sign-off's faults check plants the reset copies asserted at once (tests/faults/reset_copies_at_once.patch) and
the collision counters on the datapath reset (tests/faults/phase_clears_collisions.patch). The first is caught at
the ports by reset_crossing (14 errors at each level) and by make reset-crossing-sim (47 errors), the second by
phase_counts.

Protocol model
--------------

The sector protocol model takes the new reset order: each pin clears its own side at once, its handshake copies
are asserted and released in steps of their own, an HRESETn may cut a snapshot load and corrupt the holding
register, and a toggle made after a pin fell reaches the other side only after that side's copy. No error in
2,273,618 states (17,716,496 rules fired, 115 s on two threads; 666,512 states before). A copy without the
ordering, as two-stage synchronizers would allow, stops after 11 steps on "snapshot taken from a corrupted
holding register".

Layouts
-------

The change adds ten flip-flops to each design and changes the reset nets of the handshakes, so both layouts were
built again from synthesis with the flow unchanged. Synthesis gives 25,886 cells on the released block (25,837
in release 1.8) and 18,170 on the derivative (18,161).

.. list-table:: Release 1.8 against release 1.9, sign-off's figures of the record runs (func, slow for setup, fast for
   hold; power at typical on the workload)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - extrinsic_store (115 MHz)
     - extrinsic_store_125 (125 MHz)
     - extrinsic_store_4x1024 (115 MHz)
   * - verdict
     - OPEN (mutants), 29 passed
     - OPEN (mutants), 29 passed
     - PASS, 30 passed
   * - setup WNS (ns)
     - +0.777 to +0.819
     - +0.429 to +0.472
     - +0.770 to +0.796
   * - hold WNS (ns)
     - +0.143 to +0.128
     - +0.143 to +0.128
     - +0.131 to +0.124
   * - power (mW)
     - 22.78 to 23.18
     - 24.70 to 25.05
     - 22.32 to 22.14
   * - cell area (µm²)
     - 969,040 to 978,589
     - 969,040 to 978,589
     - 641,113 to 646,855
   * - cells at synthesis
     - 25,837 to 25,868
     - 25,837 to 25,868
     - 18,161 to 18,156
   * - wire length (m)
     - 4.304 to 4.418
     - 4.304 to 4.418
     - 2.445 to 2.679
   * - clk_s insertion, slow (ns, make skew)
     - 2.495 to 2.549
     - the same
     - 2.546 to 2.796
   * - IR drop, VDD (%)
     - 0.070 to 0.075
     - 0.077 to 0.081
     - 0.064 to 0.093
   * - DRC with the density rules (s)
     - 3,241
     - 2,628
     - 2,322

The last lines of the record runs::

    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN extrinsic_store_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS extrinsic_store_4x1024: 30 passed; not applicable: frozen, rebuilt, levels, record

and of the function groups at commit 2999a37, after the config run's new points::

    OPEN  mutants      1 of 2 items passed, 953 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  faults       3 of 3 items passed, 55 s
    SIGNOFF PARTIAL extrinsic_store_4x1024 (not signed off): 7 passed; not applicable: record; not run: ...

Every goal and limit of release 1.8 is met again but one: the derivative's clk_s insertion at the slow corner,
2.796 ns against the plan's 2.7 ns, and with it the skew between the scan clock's bus and core sides in shift and
capture, 0.631 ns against 0.6 ns. Its clock tree after placement ended at 2.497 ns (the flow's own estimate), and
routing with sign-off's extraction added about 0.3 ns on the trunk and on the staging and reorder entries behind
their gates (bank 2's decoder entries 3 and 5 are the latest sinks). The released block's tree is within its
budget (2.549 ns). No change to the derivative's clock tree was tried in this release.

The released block's cell area grew by 9,549 µm² (ten flip-flops, and the hold and repair buffers of a new
placement) and stays below the 115 MHz level's goal of 985,000 µm². The three layouts' hold slack fell by 7 to 15
ps and stays above +0.100 ns.

What was not checked
--------------------

* The reset order was shown by reasoning, by the protocol model and by zero-delay simulation at chosen offsets of
  each pin against the clocks. No simulation with delays or metastability was run.
* make gating-equivalence was not run. Its ungated reference is release 1.1's RTL, whose handshake resets and
  status holding register differ from this RTL.
* ``make signoff`` was not run from a clean clone, and extrinsic_store_125 had no run with --release.
* The first sign-off runs on the new layouts, the layout groups of all three levels side by side, were ended by
  the out-of-memory killer after about 20 minutes. The record runs went two at a time.
* The derivative's clk_s tree was not reworked (above).
