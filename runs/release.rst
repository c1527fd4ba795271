Release 1.2
===========

Release 1.2 is not signed off. Its layout is the one built at commit b32d235, and the whole sign-off run with
--record on it gave SIGNOFF OPEN, mutants open (power_recovery.rst).

Testbench with the collisions run (commit aa6c029)
--------------------------------------------------

Commit aa6c029 moves the collisions run into the testbench and adds three attempts at the surviving mutants
(mutants.rst). No RTL, constraint or flow file changed. The whole sign-off run with --record on the layout in
place gave the same figures as before, so runs/signoff.csv is unchanged::

    OPEN  mutants      1 of 2 items passed, 2377 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 2474 s
    SIGNOFF OPEN extrinsic_store (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults, record

From a clean clone of commit aa6c029 with build/ an empty link, ``make signoff`` rebuilt the flow from
synthesis to GDS, ran the whole sign-off, built the views and ran every own check and report, in 50 minutes,
ending with exit 0. Its final DEF is byte for byte the candidate's, and its GDS equals the candidate's record by
record apart from the dates in the library and cell headers (``make compare-gds``, 6,670,809 records)::

    OPEN  mutants      1 of 2 items passed, 633 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2249 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, every row point within 327.8 um of each kind (limit 350 um)
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, the pin map of build/flow/views/extrinsic_store.lef equals doc/pin_map.rst

``signoff run signoff/extrinsic_store.toml --release`` on the same clone then failed on the mutants alone. The
testbench alone now catches 25 of 30, where the release bar is 26::

    FAIL  mutants      1 of 2 items passed, 496 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 513 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 802 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.6225e+05 power_mw=22.289 setup_slack_ns=0.67541 hold_slack_ns=0.13873 ...
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
    levels, faults

Every other check of the release passed, the record included.

Candidate (commit 813ee50)
--------------------------

From a clean clone of commit 813ee50 with build/ an empty link, ``make signoff`` rebuilt the flow from synthesis
to GDS, with a final DEF byte for byte that of the recorded run, ran the whole sign-off, built the views and ran
every own check and report. It took 43 minutes and ended with exit 0, since an open verdict exits 0::

    OPEN  mutants      1 of 2 items passed, 255 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN extrinsic_store (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
    levels, faults
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 20 figures within their limits
    spare-report: PASS, 32 groups of 9 cells, every row point within 327.8 um of each kind (limit 350 um)
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    compare-abstract: PASS, the pin map of build/flow/views/extrinsic_store.lef equals doc/pin_map.rst

``signoff run signoff/extrinsic_store.toml --release`` on the same clone then failed on the mutants alone, as it
must: a release counts the locked testbench without the directed bench, and allows nothing open::

    FAIL  mutants      1 of 2 items passed, 260 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 570 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.6225e+05 power_mw=22.289 setup_slack_ns=0.67541 hold_slack_ns=0.13873 ...
    SIGNOFF FAIL extrinsic_store (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
    levels, faults

Every other check of the release passed, the record included. The release run leaves out the DRC deck's extra
rules, and the whole runs on the same layout ran them and passed.

Releases
========

Release 1.1
-----------

Release 1.1 is commit 76d6e81, the ECO of the answer counters on release 1.0's database (eco_counters.rst). From
a clean clone of that commit with build/ an empty link, ``make signoff`` rebuilt release 1.0 from synthesis to
GDS, ran its whole sign-off, views, own checks and reports, then applied the ECO and did the same for release
1.1. Both final DEFs were byte for byte those of the runs recorded before (release 1.0 that of commit 7f272c8,
release 1.1 that of commit 84f04b3). It ended with exit 0::

    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    touched-paths: PASS, 64 figures within their limits
    ...
    SIGNOFF PASS extrinsic_store_eco: 31 passed; not applicable: rebuilt, levels, faults
    check-abstract: PASS (build/eco/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 28 figures within their limits
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic
    touched-paths: PASS, 64 figures within their limits
    compare-abstract: PASS, build/eco/flow/views/extrinsic_store.lef equals build/flow/views/extrinsic_store.lef byte for byte
    eco-removed: PASS, the 32 removed cells are the 32 listed

``signoff run signoff/extrinsic_store_eco.toml --release`` on the same clone passed with nothing open::

    PASS  frozen       7 of 7 items passed, 194 s
            note: placement: frozen.except allows 32 changes
    PASS  drc          3 of 3 items passed, 549 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.8987e+05 power_mw=27.653 setup_slack_ns=0.82546 hold_slack_ns=0.074597 ...
    SIGNOFF PASS extrinsic_store_eco: 31 passed; not applicable: rebuilt, levels, faults

As for release 1.0, the release run leaves out the DRC deck's extra rules, and the whole run with --record on
the same layout ran them and passed (eco_counters.rst). Commits after 76d6e81 change only documents, the cell
kinds report (which now counts the ECO's cells apart) and this record. The whole ``make signoff`` took about 80
minutes, most of it in the two DRC runs.

Release 1.0
-----------

Release 1.0 is commit 1a95ca9. From a clean clone with build/ an empty link, ``make signoff``
rebuilt the flow from synthesis to GDS (a layout identical to that of commit 7f272c8, the same final DEF), ran
the whole sign-off, built the views and ran every own check and report. It ended with exit 0::

    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-abstract: PASS (build/flow/views/extrinsic_store.lef: 509 pins, 509 ports in the DEF)
    scan-sim: PASS, 8 chains shift 2758 bits each through 10964 scan flip-flops in all
    reset-sim: PASS, all 10 control outputs known in 156 samples after reset
    skew: PASS, 36 figures within their limits
    crossing-report: PASS, 28 figures within their limits
    handoff-timing: PASS, 24 figures within their limits
    compare-arcs: PASS, 5790 arcs of 6 views within 10 ps optimistic and 50 ps pessimistic

``signoff run signoff/extrinsic_store.toml --release`` then passed with nothing open::

    PASS  drc          3 of 3 items passed, 411 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.8788 hold_slack_ns=0.074598 power_mw=27.646 ...
    SIGNOFF PASS extrinsic_store: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the DRC deck's extra rules, as the sign-off command does for a release of over
10,000 cells. The whole run with --record on the same layout ran them and passed (closure.rst).
