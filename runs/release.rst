Release 1.0
===========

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
