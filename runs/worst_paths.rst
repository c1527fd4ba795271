Worst paths by class
====================

``make path-classes`` times the layout of commit 7f272c8 with the parasitics of its whole sign-off run, one
session for each mode and corner, and reports the worst path of each class at slow setup and fast hold.
``make cell-kinds`` counts the cells of the same final DEF by kind. Each path is split into the skew (capture
less launch latency), the delay of cells (clock-to-output included) and of wires, and the rest of the check
(edge, uncertainty, pessimism removal, setup or hold time and, for a port, its budget). A bound set with
-ignore_clock_latency counts no skew. The session reads the constraints a second time once the parasitics
are in, so each port budget counts from the same reference register as at sign-off. The four block figures
then agree with sign-off's within 0.1 ps, and so do the port slacks that sign-off names.

Block figures
-------------

The block's setup figure (+0.879 ns, func, slow) is set by the strobe inputs: div_sync into the error backlog
of half_iteration_control. After the 45% budget (3.91 ns from the reference register's clock), the path has
2.94 ns of cells and 0.06 ns of wire. Two classes follow within 0.1 ns: the scan inputs (+0.889 ns, scan_in[0]
into the first flop of chain 0 on the HCLK side) and the SRAM inputs (+0.973 ns, a decoder read request
through the arbiter into A_DIN). Margin on the block figure therefore needs all three to move. The first thing
to try is a setup margin for repair after the tree and after global routing (setup_margin is 0), which lets
repair work on these paths, since they met and were left alone. The scan input path is charged the clock
latency of the reference register while the crossing bound ignores the capture latency. A chain that starts on
the core side would gain about 2 ns there.

The block's hold figure (+0.075 ns, fast, both modes) is set by the scan chains: a hop from a decoder staging
entry of bank 5 to a read data register of bank 4 (SCD), whose clock, behind the return gate, arrives 0.20 ns
later. Repair gave the path no buffer. The next classes are the SRAM inputs (+0.103 ns) and the decoder write
bus (+0.113 ns). To gain margin, the chains would be stitched within each clock gate's leaves before they cross
between leaves, which would also remove most of the 594 hold buffers on chain hops. A larger hold margin for
repair is the smaller step, at the cost of more buffers.

Setup, func, slow
-----------------

Slack in ns; names without the synthesis suffix ($_DFF...).

=============================  ======  ==============================================  ==============================================  =============================================
class                          slack   start                                           end                                             limited by
=============================  ======  ==============================================  ==============================================  =============================================
SRAM read                      1.497   bank[6].u_bank_tile.memory.memory/A_DOUT[44]    bank[6].u_bank_tile.return_data[44]             6.78 ns clock-to-output of the SRAM
SRAM inputs                    0.973   bank[7].u_bank_tile.decoder_read_pending        bank[7].u_bank_tile.memory.memory/A_DIN[27]     7.75 ns of arbiter cells, A_CLK 0.51 ns early
detector write bus             2.101   u_detector_port.write_data[60]                  bank[5].u_bank_tile.detector_entry[1].data[60]  5.51 ns of buffers across the die
decoder write bus              2.494   u_decoder_port.write_valid                      bank[5].u_bank_tile.decoder_entry[0] gate       4.27 ns of cells, entry gate 1.02 ns early
return buses                   2.910   bank[2].u_bank_tile.return_parity               u_decoder_reorder.entry[2] gate                 3.95 ns of cells, entry gate 0.90 ns early
reorder buffers to the ports   2.555   u_detector_reorder.entry_full[5]                u_detector_port.out_data[63]                    4.90 ns of select cells
detector inputs                3.809   det_out_ready                                   u_detector_port.out_data[27]                    45% budget, 4.58 ns of cells
decoder inputs                 7.336   dec_out_ready                                   u_decoder_port.out_data[13]                     55% budget, 6.34 ns of cells
AHB inputs                     5.454   HWDATA[0]                                       u_registers.f2_remainder[5]                     35% budget, 3.49 ns of cells
strobes inputs                 0.879   div_sync                                        u_control.error_backlog[7]                      45% budget, 2.94 ns of cells
scan inputs                    0.889   scan_in[0]                                      u_registers.snapshot_groups[6] (SCD)            50% budget under the crossing bound
detector outputs               5.804   u_detector_port.out_data[57]                    det_out_data[57]                                45% budget, 3.08 ns to the west edge
decoder outputs                12.157  u_decoder_port.in_ready                         dec_in_ready                                    55% budget
AHB outputs                    7.973   u_registers.HRDATA[3]                           HRDATA[3]                                       35% budget
strobes outputs                1.753   u_clock_reset.dec_phase                         dec_phase                                       55% budget, 1.88 ns to the east edge
scan outputs                   1.710   u_detector_reorder.entry[1].data[16]            scan_out[0]                                     50% budget, 2.12 ns of cells
HCLK to the core               3.405   u_registers.snapshot_committed                  u_control.pending_codeword[28]                  8.695 ns bound, 4.94 ns of buffers
the core to HCLK               7.628   u_control.status_collisions[14]                 u_registers.shadow_collisions[14]               8.695 ns bound
resets from the pins           6.322   HRESETn                                         u_registers.HRDATA[8] (RESET_B)                 8.695 ns bound
resets from the synchronizers  1.884   u_clock_reset.u_core_reset_sync.gated.released  u_decoder_port.out_data[88] (RESET_B)           5.89 ns of reset buffer tree
scan chains                    3.850   bank[5].u_bank_tile.decoder_entry[2].data[53]   bank[7].u_bank_tile.decoder_entry[5].data[41]   3.62 ns of buffers between banks
lock-up latch                  6.433   lockup_0                                        u_detector_reorder.entry[7].data[22] (SCD)      8.695 ns bound
=============================  ======  ==============================================  ==============================================  =============================================

Hold, func, fast
----------------

=============================  =====  =============================================  ===============================================  ====================================
class                          slack  start                                          end                                              limited by
=============================  =====  =============================================  ===============================================  ====================================
SRAM read                      2.070  bank[6].u_bank_tile.memory.memory/A_DOUT[0]    bank[6].u_bank_tile.return_data[0]               never close, 2.21 ns clock-to-output
SRAM inputs                    0.103  bank[7].u_bank_tile.decoder_entry[3].data[40]  bank[7].u_bank_tile.memory.memory/A_DIN[40]      0.36 ns hold time of A_DIN
detector write bus             0.129  u_detector_port.write_data[59]                 bank[7].u_bank_tile.detector_entry[0].data[59]   0.11 ns skew
decoder write bus              0.113  u_decoder_port.write_address_low[4]            bank[2].u_bank_tile.decoder_entry[2].address[4]  0.14 ns skew
return buses                   0.173  bank[7].u_bank_tile.return_data[14]            u_decoder_reorder.entry[7].data[14]              0.14 ns skew
reorder buffers to the ports   0.142  u_detector_reorder.entry[0].data[22]           u_detector_port.out_data[22]                     0.15 ns skew
detector inputs                0.202  det_in_data[20]                                u_detector_port.write_data[20]                   zero budget
decoder inputs                 0.236  dec_in_valid                                   u_decoder_port.write_data_high[51]               zero budget
AHB inputs                     0.138  HADDR[2]                                       u_registers.access_index[0]                      zero budget
strobes inputs                 0.152  sector_start                                   u_control.last_refusal[0]                        zero budget
scan inputs                    0.122  scan_in[6]                                     bank[4].u_bank_tile.detector_entry[1].data[39]   zero budget
detector outputs               0.368  u_detector_port.out_valid                      det_out_valid                                    zero budget
decoder outputs                0.182  u_decoder_port.out_data[125]                   dec_out_data[125]                                zero budget
AHB outputs                    0.384  u_registers.HRDATA[22]                         HRDATA[22]                                       zero budget
strobes outputs                0.267  u_clock_reset.det_phase                        det_phase                                        zero budget
scan outputs                   0.296  bank[1].u_bank_tile.decoder_entry[1].data[50]  scan_out[2]                                      zero budget
HCLK to the core               n/a                                                                                                    false path for hold
the core to HCLK               n/a                                                                                                    false path for hold
resets from the pins           n/a                                                                                                    false path for hold
resets from the synchronizers  0.295  u_clock_reset.u_start_reset_sync.stage2        u_clock_reset.start_enable (RESET_B)             removal time
scan chains                    0.075  bank[5].u_bank_tile.decoder_entry[5].data[43]  bank[4].u_bank_tile.return_data[62] (SCD)        0.20 ns skew into the gated leaf
lock-up latch                  0.130  u_registers.access_write                       lockup_0                                         latch hold time
=============================  =====  =============================================  ===============================================  ====================================

Setup, shift, slow
------------------

Every path of shift is timed on scan_clk (40 ns), so the classes differ only by their budgets. A_MEN is held low,
so the SRAMs check no input, and scan_mode bypasses the reset synchronizers.

=============================  ======  ============================================  ==============================================  ==================================
class                          slack   start                                         end                                             limited by
=============================  ======  ============================================  ==============================================  ==================================
SRAM read                      31.862  bank[6].u_bank_tile.memory.memory/A_DOUT[44]  bank[6].u_bank_tile.return_data[44]             clock-to-output
SRAM inputs                    n/a                                                                                                   A_MEN held low
detector write bus             32.466  u_detector_port.write_data[60]                bank[5].u_bank_tile.detector_entry[1].data[60]  period
decoder write bus              32.859  u_decoder_port.write_valid                    bank[5].u_bank_tile.decoder_entry[0] gate       period
return buses                   33.275  bank[2].u_bank_tile.return_parity             u_decoder_reorder.entry[2] gate                 period
reorder buffers to the ports   32.920  u_detector_reorder.entry_full[5]              u_detector_port.out_data[63]                    period
detector inputs                13.446  det_out_ready                                 u_detector_port.out_data[27]                    50% budget
decoder inputs                 11.392  dec_out_ready                                 u_decoder_port.out_data[13]                     50% budget, 6.34 ns of cells
AHB inputs                     14.329  HWDATA[0]                                     u_registers.f2_remainder[5]                     50% budget
strobes inputs                 15.173  div_sync                                      u_control.error_backlog[7]                      50% budget
scan inputs                    16.455  scan_in[1]                                    u_decoder_reorder.entry[9].data[14] (SCD)       50% budget
detector outputs               15.517  u_detector_port.out_data[57]                  det_out_data[57]                                50% budget
decoder outputs                16.347  u_decoder_port.in_ready                       dec_in_ready                                    50% budget
AHB outputs                    17.781  u_registers.HRDATA[3]                         HRDATA[3]                                       50% budget
strobes outputs                16.885  u_clock_reset.dec_phase                       dec_phase                                       50% budget
scan outputs                   16.408  u_detector_reorder.entry[1].data[16]          scan_out[0]                                     50% budget
HCLK to the core               33.647  u_registers.snapshot_committed                u_control.pending_codeword[28]                  period
the core to HCLK               37.165  u_control.status_collisions[33]               u_registers.shadow_collisions[33]               period
resets from the pins           10.854  rst_n                                         u_decoder_port.out_data[88] (RESET_B)           20 ns bound, 8.69 ns of reset tree
resets from the synchronizers  n/a                                                                                                   bypassed by scan_mode
scan chains                    16.607  lockup_0                                      u_detector_reorder.entry[7].data[22] (SCD)      latch open for half a period
lock-up latch                  16.607  lockup_0                                      u_detector_reorder.entry[7].data[22] (SCD)      latch open for half a period
=============================  ======  ============================================  ==============================================  ==================================

Hold, shift, fast
-----------------

The register-to-register classes are the same paths as in func, within 1 ps. The crossings between the HCLK
and core trees have hold checks here.

=============================  =====  =============================================  ===============================================  ================================
class                          slack  start                                          end                                              limited by
=============================  =====  =============================================  ===============================================  ================================
SRAM read                      2.070  bank[6].u_bank_tile.memory.memory/A_DOUT[0]    bank[6].u_bank_tile.return_data[0]               never close
SRAM inputs                    n/a                                                                                                    A_MEN held low
detector write bus             0.129  u_detector_port.write_data[59]                 bank[7].u_bank_tile.detector_entry[0].data[59]   0.11 ns skew
decoder write bus              0.113  u_decoder_port.write_address_low[4]            bank[2].u_bank_tile.decoder_entry[2].address[4]  0.14 ns skew
return buses                   0.173  bank[7].u_bank_tile.return_data[14]            u_decoder_reorder.entry[7].data[14]              0.14 ns skew
reorder buffers to the ports   0.142  u_detector_reorder.entry[0].data[22]           u_detector_port.out_data[22]                     0.15 ns skew
detector inputs                0.126  det_in_data[20]                                u_detector_port.write_data[20]                   zero budget
decoder inputs                 0.172  dec_in_valid                                   u_decoder_port.write_data_high[51]               zero budget
AHB inputs                     0.205  HADDR[2]                                       u_registers.access_index[0]                      zero budget
strobes inputs                 0.147  sector_start                                   u_control.last_refusal[0]                        zero budget
scan inputs                    0.117  scan_in[6]                                     bank[4].u_bank_tile.detector_entry[1].data[39]   zero budget
detector outputs               0.376  u_detector_port.out_valid                      det_out_valid                                    zero budget
decoder outputs                0.190  u_decoder_port.out_data[125]                   dec_out_data[125]                                zero budget
AHB outputs                    0.264  u_registers.HRDATA[22]                         HRDATA[22]                                       zero budget
strobes outputs                0.272  u_clock_reset.det_phase                        det_phase                                        zero budget
scan outputs                   0.300  bank[1].u_bank_tile.decoder_entry[1].data[50]  scan_out[2]                                      zero budget
HCLK to the core               0.174  u_registers.snapshot_iterations[2]             u_control.pending_codeword[2]                    0.23 ns skew between the trees
the core to HCLK               0.216  u_control.clear_acknowledge                    u_registers.u_clear_acknowledge_sync.stage1      clock-to-output
resets from the pins           n/a                                                                                                    false path for hold
resets from the synchronizers  n/a                                                                                                    bypassed by scan_mode
scan chains                    0.075  bank[5].u_bank_tile.decoder_entry[5].data[43]  bank[4].u_bank_tile.return_data[62] (SCD)        0.20 ns skew into the gated leaf
lock-up latch                  0.130  u_registers.access_write                       lockup_0                                         latch hold time
=============================  =====  =============================================  ===============================================  ================================

SRAM clock pins
---------------

Each SRAM clock pin leads its bank's flip-flops by 0.11 to 0.42 ns at slow (max arrivals) and by 0.00 to
0.15 ns at fast (min arrivals). The SRAM read keeps 1.5 ns of setup and its hold is never close. On the worst
SRAM input path the clock pin's early arrival is 0.51 ns ahead of the launching flip-flop's late arrival at
slow, which the setup pays for.

Hold buffers by class
---------------------

Each hold buffer (``hold*``) and delay cell on an input port (``input*`` of a delay master) is traced back
to the startpoints and forward to the endpoints that it reaches, and counted in every class that has a path
through it. Nine buffers lie on paths of two classes, and none on paths of no class. The counts are the same in both
modes. Worst hold is the class's slack at fast as it stands, the repair's margin of 0.1 ns not counted.

============================  ============  =================  ===============  ================
class                         hold buffers  input delay cells  worst hold func  worst hold shift
============================  ============  =================  ===============  ================
scan chains                   594           0                  0.075            0.075
SRAM inputs                   582           0                  0.103            n/a
detector inputs               60            23                 0.202            0.126
HCLK to the core              44            0                  n/a              0.174
AHB outputs                   25            0                  0.384            0.264
reorder buffers to the ports  9             0                  0.142            0.142
detector write bus            5             0                  0.129            0.129
scan inputs                   2             1                  0.122            0.117
every other class             0             0
all                           1,312         24
============================  ============  =================  ===============  ================

The buffers on the HCLK crossings and the SRAM inputs stay in the netlist in the mode that does not check
them, since repair runs with both modes.

Cells by kind
-------------

From ``make cell-kinds``. A ``rebuffer*`` cell counts as the placer's when the global placement DEF of the same
build holds it, and as setup repair's otherwise, since setup repair gives its buffers the same name.

=============================================  ======  ==========
kind                                           cells   area (µm²)
=============================================  ======  ==========
cells from synthesis                           24,864  836,810
placement repair (timing-driven placement)     6,437   43,762
clock tree buffers                             2,061   42,531
tie cells                                      1,658   12,033
scan_en and scan_mode trees                    1,588   23,821
hold repair                                    1,312   13,113
setup repair (buffers, split, rebuilt logic)   877     6,140
electrical repair (fanout, slew, capacitance)  756     6,679
port buffers                                   512     4,520
shift clock delay cells                        2       33
lock-up latches                                1       29
antenna diodes                                 1       5
others                                         0       0
all, without fill and SRAMs                    40,069
=============================================  ======  ==========

Both targets were seen to fail: path-classes with an empty parasitics folder (CHECK_SPEF_DIR) and with
constraints that cut every SRAM input (one class without a path), cell-kinds without the global placement
DEF. The full tables, with the split of each path, are the .details files in build/checks/path_classes.
