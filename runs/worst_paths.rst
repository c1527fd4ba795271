Worst paths by class
====================

``make path-classes`` times the layout of commit 7f272c8 with the parasitics of its whole sign-off run, one
session for each mode and corner, and reports the worst path of each class at slow setup and fast hold. Each
path is split into the skew (capture less launch latency), the delay of cells (clock-to-output included) and
of wires, and the rest of the check. The session picks each port budget's reference register before it reads
the parasitics, so port slacks lie a few tens of picoseconds from sign-off's. The block's worst setup and hold
agree with sign-off to within 1 ps, but for the strobe input (0.830 ns here, 0.879 ns at sign-off).

=============================  ==========  =========  ===========  ==========  ======================================
class                          func setup  func hold  shift setup  shift hold  limited by
=============================  ==========  =========  ===========  ==========  ======================================
SRAM read                      1.497       2.070      31.862       2.070       the SRAM's 6.78 ns clock-to-output
SRAM inputs                    0.973       0.103      n/a          n/a         setup: arbiter logic; hold: delay cells
detector write bus             2.101       0.129      32.466       0.129       logic and wire, 0.31 ns of skew
decoder write bus              2.494       0.113      32.859       0.113       lane rotator logic, 1.02 ns of skew
return buses                   2.910       0.173      33.275       0.173       wire across the die, 0.90 ns of skew
reorder buffers to the ports   2.555       0.142      32.920       0.142       logic, hold-critical at fast
detector inputs                3.835       0.195      13.491       0.125       the 45% budget and 1.8 mm of wire
decoder inputs                 7.374       0.259      11.436       0.170       the 55% budget
AHB inputs                     5.452       0.140      14.373       0.204       the 35% budget
strobe inputs                  0.830       0.171      15.217       0.146       the 45% budget, 0.9 mm of wire
scan inputs                    0.841       0.141      16.499       0.116       the 50% budget in func
detector outputs               5.778       0.375      15.473       0.377       2.1 mm of wire to the west edge
decoder outputs                12.120      0.159      16.302       0.191       the 55% budget
AHB outputs                    7.974       0.383      17.737       0.266       the 35% budget
strobe and phase outputs       1.802       0.249      16.841       0.273       the 45% budget, 1.1 mm of wire
scan outputs                   1.759       0.277      16.364       0.301       the 50% budget in func
HCLK to the core               3.405       n/a        33.647       0.174       the bound of one clk_s period
the core to HCLK               7.628       n/a        37.165       0.216       the bound of one clk_s period
resets from the pins           5.381       n/a        10.854       n/a         the bound, 8.7 ns of reset tree
resets from the synchronizers  1.884       0.295      n/a          n/a         the reset buffer tree
scan chains                    3.850       0.075      16.607       0.075       hold: skew between leaves
lock-up latch                  6.433       0.130      16.607       0.130       the latch's half cycle
=============================  ==========  =========  ===========  ==========  ======================================

Slacks in ns. n/a marks a class that has no such check by design: the bus crossings and the reset pins have
no hold check, and in shift A_MEN is held low and scan_mode bypasses the reset synchronizers.

The block's setup figure (+0.879 ns, func, slow) is set by the strobe inputs: div_sync into the error backlog
of half_iteration_control, 2.94 ns of logic after the 3.91 ns budget and 0.9 mm between the pin east of the
clock pins and the unit in the southwest. The next classes are the scan inputs in func and the SRAM inputs
(+0.973 ns, a decoder read request through the arbiter into A_DIN). To gain margin there, the strobe pins would
move west of the clock pins, beside half_iteration_control, which the pin order of the south edge allows.

The block's hold figure (+0.075 ns, fast, both modes) is set by the scan chains: a hop from a decoder staging
entry of bank 5 to a read data register of bank 4, whose clock arrives 0.20 ns later. The chains are stitched
by location without regard to the tree's leaves. Stitching within each leaf first would both raise this figure
and remove most of the 594 hold buffers that the chain hops carry. The SRAM inputs follow at +0.103 ns.

The SRAM clock pins lead their banks' flip-flops by 0.11 to 0.42 ns at slow (max arrivals), so the SRAM read
keeps 1.5 ns of setup and its hold is never close. The decoder write bus and the return buses capture at clock
gates, whose pins sit 0.9 to 1.0 ns before the registers in the tree, which the skew column shows.

The full tables, with start and end of each path, are build/checks/path_classes/*.details.
