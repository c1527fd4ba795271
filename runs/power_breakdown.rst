Power breakdown of release 1.1
==============================

Release 1.1 draws 27.65 mW on the workload at the typical corner. The figure comes from the whole sign-off run
with --record on the ECO layout built at commit 84f04b3 (release 1.1, commit 76d6e81). That run's power step
writes the power of every instance, and its activity step the toggle rate and duty of every pin, from the
simulator's run of +test=workload. ``make power-breakdown`` (scripts/power_breakdown.py) reads both with the
layout's netlist and sorts the power by kind of cell, by unit and by clock domain. It was run on release 1.1's
sign-off folder and netlist, at commit 1aeac98, with::

    make power-breakdown POWER_RUN=<1.1 sign-off folder> CHECK_NETLIST=<1.1 final.v> BASE_FLOW_DIR=<1.0 flow folder>

The script stops on any instance of the netlist without a power row, or a row without an instance. It was seen
to stop on release 1.0's netlist against release 1.1's table (93 instances without power, 122 rows not in the
netlist) and on a table with a cut-off line.

By kind
-------

Flip-flops and the clock tree draw two thirds of the power. Clock power is the tree buffers' own (2.57 mW) and
that of the clock nets they drive, wires and register clock pins (2.70 mW).

===================================  ======  =========
kind                                  cells  power (mW)
===================================  ======  =========
flip-flops                           10,964     13.410
clock tree buffers                    2,061      5.267
SRAMs                                     8      3.835
placement repair buffers              6,437      2.745
logic from synthesis                 13,739      1.160
setup repair cells                      876      0.407
clock gates                             130      0.262
electrical repair buffers               756      0.256
port buffers                            512      0.175
hold buffers                          1,312      0.130
tie cells                             1,658      0.000
scan_en and scan_mode trees           1,588      0.001
others (ECO cells, lock-up latch)        85      0.005
total                                             27.653
===================================  ======  =========

Placement repair buffers draw 2.53 mW in the nets that they drive: by the unit of their loads, 1.24 mW into the
bank tiles (the write data and address buses that fan out to every staging entry) and 0.95 mW into output ports,
whose external load the constraints set. Hold buffers and ties draw almost nothing, but 2,970 cells and
25,146 um2 between them.

Flip-flops by clock domain
--------------------------

A free-running clk_s flip-flop draws 4.7 uW on average, one behind a clock gate 0.7 uW. A register counts as
clocked while its data holds when at least 90% of its clock's rising edges leave its output unchanged.

==========================  =====  ==========  ================  ================
clock, gating               flops  power (mW)  clocked, holding  their power (mW)
==========================  =====  ==========  ================  ================
clk_s, free-running           934       4.435               842             3.841
clk_s, behind a clock gate  8,960       6.195               240             0.035
HCLK, free-running            381       1.064               378             1.054
clk_dec, free-running         489       1.025               116             0.141
clk_det, free-running         201       0.694                45             0.094
==========================  =====  ==========  ================  ================

The holding free-running registers with the most power, grouped by RTL register:

=======================================================  =====  ==========
register                                                 flops  power (mW)
=======================================================  =====  ==========
bank tiles: FIFO pointers, counts and space registers      272       1.232
ahb_registers and the HCLK synchronizers                   378       1.054
bank tiles: collision_count                                128       0.593
half_iteration_control: status_collisions                  128       0.590
bank tiles: read request and parity registers              136       0.539
half_iteration_control: slot_codeword                       82       0.395
half_iteration_control: engine parameters, counters         71       0.344
half_iteration_control: pending_codeword                    41       0.203
half_iteration_control: status_core                         32       0.154
=======================================================  =====  ==========

Clock gates
-----------

Release 1.1 has 130 clock gates. Their enables, as duty on the workload:

===============================================  =====  =========  =========
gates                                            count  mean duty  registers
===============================================  =====  =========  =========
bank tiles, detector staging entries                48     0.0085      3,456
bank tiles, decoder staging entries                 48     0.0085      3,504
bank tiles, read data                                8     0.1016        512
detector reorder buffer entries                      8     0.0508        512
decoder reorder buffer entries                      16     0.0254      1,024
detector clock divider                               1     0.5000    (clk_det)
decoder clock divider                                1     0.2500    (clk_dec)
===============================================  =====  =========  =========

Findings
--------

- 1,220 free-running registers (842 on clk_s, 378 on HCLK) are clocked on every edge while their data holds and
  draw 4.9 mW. Gates over the larger groups would cut most of it.
- The tree's leaves are buf_4 and buf_8 (1,481 of 2,061 buffers), aimed at an 84 ps slew at the registers.
- The 1,658 tie cells each hold one constant pin of an SRAM (A_BIST_* low, A_BM and A_DLY high). Repair after the
  tree splits every shared tie net.
- Hold buffers on scan-chain hops (594) and on SRAM inputs (573) cost area and cells rather than power.

The planned changes and their estimated cuts are in doc/plan.rst, section Power. runs/power_recovery.rst gives
the result.
