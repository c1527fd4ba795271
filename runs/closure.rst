Closure of the signed-off layout
================================

The layout of commit e4db567 had SIGNOFF PASS with +0.231 ns of setup and +0.040 ns of hold. Three layout
changes followed, each judged by the sign-off command's timing, clock, placement and routing groups and then by
a whole run, and one experiment was dropped. The final layout is that of commit 7f272c8, with SIGNOFF PASS
(whole run with --record) and every own check passing.

Placement repair kept
---------------------

Synthesis gives 26,981 cells and the placed design about 40,000, fill excluded. ``make cell-kinds`` splits the
growth by the names that each step gives its cells. Most of it is the electrical repair that timing-driven
global placement runs on its way (6,451 cells, 4% of the cell area). The kit's Liberty limits
every net to a fanout of 8, and the design has 10,964 flip-flops, each with a reset and most with a shared
enable or select, so these nets need buffer trees whatever step builds them. The clock trees (2,078 buffers)
and the scan_en tree (1,588) are bound by the same limit.

To see whether the placer's repair costs more than a repair after placement, one run left the netlist to the
placement stage's own repair (``global_placement -keep_resize_below_overflow 0``, not committed). It cost more
on every count, so the placer's repair stays.

==========================================  ====================  ==========================
figure, after detailed routing (flow)       placer's repair kept  repair after placement only
==========================================  ====================  ==========================
cells without fill                          39,778                48,636
tie cells                                   1,659                 11,210
hold buffers                                844                   1,815
cell area (µm²)                             986,716               1,063,233
setup WNS at slow / hold WNS at fast        +0.670 / +0.057 ns    +0.423 / +0.079 ns
==========================================  ====================  ==========================

The repair after placement gave every flip-flop without a functional reset its own tie cell, where the
placer's repair shares one tie among nearby pins.

Keep-out clearance
------------------

The metal density measurement on the GDS found the n-well and pSD of the cells at the row ends 0.24 µm inside
the keep-out, because a cell's wells reach past its outline. The rows now stop 1.92 µm (four sites) short of
the keep-out (commit a9705d9). The new placement passed the timing and electrical groups with setup +0.596 ns
and hold +0.013 ns. The worst hold was into A_DIN of bank 5 from a decoder staging entry, where repair had aimed
at 0.1 ns on global routes.

SRAM input hold margin
----------------------

Hold into the SRAM inputs fell by 60 to 90 ps between the repair on global routes and sign-off's extraction in
every layout so far. Their setup has about 1 ns to spare, so repair now aims 0.08 ns further at the SRAM inputs
alone, through a larger hold uncertainty on the SRAM clock pins during repair (commit 00d0387). No SRAM input
was then among the worst hold paths, all above +0.08 ns at the fast corner. The whole run gave SIGNOFF PASS with setup +0.293 ns and hold
+0.041 ns, but the project's skew check then failed::

    shift slow scan_clk skew between the bus and core sides                 0.855      0.6  MISSED
    skew: FAIL, 1 of 36 figures miss their limits

Shift clock driver
------------------

scan_clk reaches the core root mux, about 0.8 mm from its pin, and the delay cells ahead of the HCLK root mux.
Its port buffer was a buf_1, and the repair after the tree buffered the long wire with a buf_2, after the delay
cells had balanced the two trees. The core side then started 1.18 ns late at slow (0.63 ns in the port buffer,
0.54 ns in the repair buffer), against about 0.13 ns that the balancing had counted with. The port buffer is
now a buf_16, placed before the balancing, and the nets and cells from the pin to both muxes are held from
later repair (commit 7f272c8). The flow's estimate after the tree put the trees 0.170 ns apart, and sign-off's
parasitics 0.536 ns.

Results
-------

==============================================  ==============  ==============  ==============  ==============
figure (whole sign-off run, own checks)         e4db567         a9705d9 (1)     00d0387         7f272c8
==============================================  ==============  ==============  ==============  ==============
setup WNS, func slow                            +0.231 ns       +0.596 ns       +0.293 ns       +0.879 ns
hold WNS, fast                                  +0.040 ns       +0.013 ns       +0.041 ns       +0.075 ns
hold into the SRAM inputs, fast                 +0.040 ns       +0.013 ns       above +0.08 ns  +0.103 ns
shift skew between the bus and core sides       0.412 ns        not run         0.855 ns        0.536 ns
clk_s insertion, slow                           2.551 ns        not run         2.588 ns        2.644 ns
cells without fill                              39,778          40,089          40,276          40,069
hold buffers                                    844             1,361           1,543           1,312
power on the workload, typical                  27.7 mW         not run         27.65 mW        27.65 mW
==============================================  ==============  ==============  ==============  ==============

(1) the timing, electrical, clock, placement and routing groups only.

The worst setup path is now the div_sync input into half_iteration_control (+0.879 ns), and the worst hold path
at the fast corner is a scan chain hop from a decoder staging entry of bank 5 to a read data register of bank 4
(+0.075 ns), which sign-off times in both modes. worst_paths.rst lists the worst path of every class.

Cells by kind
-------------

``make cell-kinds`` on the final DEF of the layouts of commits e4db567 and 7f272c8:

=============================================  =======  =======
kind                                           e4db567  7f272c8
=============================================  =======  =======
cells from synthesis (buffers removed)         24,989   24,864
placement repair (timing-driven placement)     6,451    6,437
clock tree buffers                             2,078    2,061
tie cells                                      1,659    1,658
scan_en and scan_mode trees                    1,588    1,588
hold repair                                    844      1,312
setup repair (buffers, split, rebuilt logic)   795      877
electrical repair after placement              830      756
port buffers                                   541      512
lock-up latch, delay cells, antenna diode      3        4
all, without fill and SRAMs                    39,778   40,069
=============================================  =======  =======

Setup repair names its buffers as the placer does, so the report takes as the placer's only those that the
global placement DEF of the same build holds.

The hold buffers of the final layout end at the SRAM inputs (573), staging FIFO entries (208), read data
registers (178), detector port registers (147), reorder buffers (58), half_iteration_control (47) and
elsewhere (101). ``make path-classes`` counts them by path class: 582 lie on paths into the SRAM inputs and
594 on scan chain hops, which sign-off times at the fast corner in both modes.

Not done
--------

The scan chains are stitched by location, and a hop between two clock-tree leaves at the fast corner needs
hold buffers. Stitching by leaf would remove most of the 594 hold buffers on the chains, and is the next step to
reduce the cell count. Each SRAM clock pin leads its bank's flip-flops, which helps the SRAM input hold but
costs hold into the read data registers (178 buffers); the lead was not retuned. The hold margin of 0.1 ns was
kept for the other classes, since the worst hold of the block is 0.075 ns with it.
