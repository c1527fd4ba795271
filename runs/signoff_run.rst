Sign-off runs of the routed design
==================================

After the first whole run (first_route.rst), three more whole runs were needed before every check of the
sign-off command and every project check passed on one layout. Each run took about 32 minutes, most of it in
the DRC deck's extra tables.

Run at commit 04b5c2a
---------------------

With the tree names fixed, the parasitics showed what they had hidden. The scan_en tree broke the slew limit
at slow on 25 pins (worst 3.764 ns at scan_en_tree_2_10_buffer/A against 2.507 ns), because timing repair had
shrunk every tree buffer to buf_1 on a net that case analysis leaves untimed. The new port buffers of bus bits
carried bracketed names, so 92 nets lost their parasitics and power and ir could not read the SPEF. The tree's
buffers became dont_touch with buf_16 on the levels that span the die, and port buffers got plain names
(commit 7191a5b). electrical and parasitics then passed on their own.

Run at commit 7191a5b
---------------------

Every check passed but crossings, which found one crossing with no entry in func::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_registers.HRDATA[16] (HCLK) to scan_out[7] (clk_s)

Chain 7 ended on an AHB register, and scan_out is timed against clk_s in func. The stitching path now takes
the HCLK domain's flops first, so every chain ends on the core tree (commit fad8cbb). The run was stopped
before its DRC had finished.

Run at commit fad8cbb
---------------------

29 checks passed, with DRC clean (front, back, wells and six extra tables) and the NW.b1 markers gone. The
verdict was FAIL on one item only, because the project had no runs/signoff.csv yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for extrinsic_store: run once with --record, and commit it

The project's skew check, run on that run's parasitics, missed two targets:

=============================================================  =======  =====
figure                                                         value    limit
=============================================================  =======  =====
clk_s insertion, func, slow                                    2.859    2.7
skew between the HCLK-side and core-side trees, shift, slow    0.612    0.6
=============================================================  =======  =====

The tree builder had kept to buf_1 and built clk_s 15 levels deep, and a port buffer stood ahead of each clock
root mux. With buf_4 to buf_16 allowed the tree has 12 levels, and the clock ports are left to the tree
(commit e4db567).

Final run
---------

The whole run at commit e4db567, with --record, ended ``SIGNOFF PASS extrinsic_store: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (record is not compared on the run that writes
runs/signoff.csv). DRC took 1,705 s of the run::

    PASS  slack        39 of 39 items passed
    PASS  clocks       19 of 19 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1705 s
            note: density was not checked
    SIGNOFF PASS extrinsic_store: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks, run on the parasitics of that run, all passed: scan shift through the eight chains
(10,964 flops), four-state reset, skew and insertion (36 figures, clock_skew.rst), utilization and keep-out
(60.0% of the core less the keep-out with repair, tree and scan cells; no cell or wire in the keep-out) and the
crossing report (28 figures, crossing_report.rst).

==============================================  ==============  ==============
figure                                          commit fad8cbb  commit e4db567
==============================================  ==============  ==============
setup WNS, func slow (sign-off)                 +0.288 ns       +0.231 ns
hold WNS, func fast (sign-off)                  +0.047 ns       +0.040 ns
clk_s insertion, slow (own check)               2.859 ns        2.551 ns
shift skew between the trees, slow (own check)  0.612 ns        0.412 ns
clock_skew_ns (sign-off)                        0.604 ns        0.419 ns
==============================================  ==============  ==============

Not checked: the DRC deck's density rules (no fill for density was drawn), and IR drop with real chip-level
feeds, since the block is fed at its own TopMetal2 pins with ideal supplies (drop 0.10%).
