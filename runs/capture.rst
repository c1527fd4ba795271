Scan capture timing, release 1.5
================================

Release 1.5 adds the mode capture to both levels: scan_clk alone through both root muxes, scan_mode held at 1
and scan_en timed as an input (constraints/extrinsic_store_capture.sdc). Its figures come from the whole
sign-off run with --record of each level on the layout built at commit 2f388b8, recorded at commit 09bba17,
and the class tables from ``make path-classes`` on that run's parasitics at 125 MHz. Capture does not depend on
the grade, and the 115 MHz tables give the same capture columns.

Before
------

Release 1.4's routed database (layout of commit 755716c), timed with the capture constraints and its own
sign-off parasitics, met setup and hold in capture at every corner: ``signoff run --only
slack,sdc,constrained,exceptions,crossings,clocks,electrical`` passed slack (57 items), constrained, exceptions,
crossings, clocks and sdc at both levels. Its capture figures equal those of shift, because the timer already
checks the D pins of the scan flip-flops in shift, where the kit's Liberty puts no condition on SCE. The HCLK
crossings therefore carried hold buffers from release 1.4's repair in shift (82 on HCLK to the core, 163 on the
core to HCLK), and both directions held at fast with +0.210 and +0.172 ns.

What failed was the scan_en tree, which case analysis had hidden in func and shift::

    FAIL  electrical   25 of 28 items passed
      fail capacitance/capture/slow_1p08V_125C: 5 pins over; worst scan_en_tree_0_1121_buffer/X 378 fF (at most 300),
           scan_en_tree_0_615_buffer/X 353.2 fF (at most 300)
      fail capacitance/capture/typ_1p20V_25C: 4 pins over
      fail capacitance/capture/fast_1p32V_m40C: 1 pins over

The worst SE pin's slew was 2.419 ns at slow, against the limit of 2.507 ns.

Cause
-----

The tree was planned at global placement from the loads' places then. The clock stage later moves each clock
gate beside its own sinks: the tree builder moves the gates of held registers (u_control.u_slot_gate from
(273, 329) to (151, 427) um), and the flow moves the two dividing gates (u_clock_reset.u_decoder_gate from
(285, 310) to (1,296, 714) um). The leaf groups were also split by count into multiples of eight, so a group
could take the registers on both sides of an SRAM. At global placement 9 of the 1,393 leaf nets spanned more than 300 um. After the tree, 71 did, the
longest 1,367 um, driven by sg13g2_buf_1.

Fixes
-----

1. The flow takes the scan_en tree down once the clock tree stands and builds it again from where its 11,144
   loads now are (flow/extrinsic_store/clock.tcl). Leaf groups never span a gap of more than 60 um
   (scan_tree_gap), so that the registers beside two SRAMs never share a leaf. The longest leaf net is now
   138 um, with 1,405 leaves.
2. The first such layout broke the slew limit at slow by 16 ps on a 584 um functional net (rebuffer6745/A,
   2.523 ns against 2.507 ns), which the flow's extraction read about 12% lighter. Repair now keeps 10% of the
   slew and capacitance limits in hand (design_margin) after the tree, at global route and after detailed
   routing.
3. The gap rule first applied to scan_mode as well, which split its three far-apart groups into 14 buffers in
   two levels. Its port net then broke the antenna rule on Metal5 (scan_mode_tree_1_0_buffer/A, ratio 260 against
   200). The gap is now kept for scan_en alone, and scan_mode keeps release 1.4's tree of three buffers.

The flow repairs hold in all three modes at both corners, since each timing session of the flow defines the
scenes capture_slow and capture_fast beside those of func and shift. No delay cell was added by hand on the
HCLK crossings: repair placed 54 hold buffers on HCLK to the core and 179 on the core to HCLK,
whose func setup is +3.848 and +7.022 ns, bounded by one clk_s period with no hold check there. No RTL,
floorplan or clock-tree setting changed.

Capture by class
----------------

Worst slack of each class in capture, in ns, on release 1.4's database and on release 1.5's, at 125 MHz. SRAM
inputs and the reset synchronizers have no path in capture, since scan_mode holds A_MEN low and bypasses the
synchronizers.

.. table:: Worst slack by class in capture

   ==============================  ==============  ==============  =============  =============  =============  =============
   class                           setup slow 1.4  setup slow 1.5  hold fast 1.4  hold fast 1.5  hold slow 1.4  hold slow 1.5
   ==============================  ==============  ==============  =============  =============  =============  =============
   SRAM read                               31.977          32.094          1.898          1.922          5.358          5.422
   SRAM inputs                                n/a             n/a            n/a            n/a            n/a            n/a
   detector write bus                      33.059          32.946          0.184          0.198          0.527          0.573
   decoder write bus                       33.374          33.537          0.175          0.177          0.460          0.521
   return buses                            35.229          34.945          0.177          0.162          0.496          0.466
   reorder buffers to the ports            33.201          33.495          0.178          0.185          0.581          0.505
   detector inputs                         14.148          14.105          0.196          0.215          0.693          0.640
   decoder inputs                          11.344          11.621          0.256          0.266          0.747          0.746
   AHB inputs                              15.511          15.064          0.180          0.198          0.640          0.680
   strobes inputs                          15.257          15.250          0.186          0.217          0.596          0.693
   scan inputs                             16.754          16.787          0.189          0.189          0.554          0.614
   detector outputs                        15.725          15.116          0.281          0.284          0.755          0.860
   decoder outputs                         16.455          16.454          0.256          0.230          0.748          0.682
   AHB outputs                             17.528          17.552          0.336          0.333          0.880          0.813
   strobes outputs                         16.594          16.898          0.332          0.279          0.877          0.832
   scan outputs                            16.865          16.634          0.286          0.251          0.830          0.672
   HCLK to the core                        34.447          34.505          0.210          0.213          0.631          0.639
   the core to HCLK                        37.290          37.509          0.172          0.173          0.485          0.504
   resets from the pins                    12.383          13.239            n/a            n/a            n/a            n/a
   resets from the synchronizers              n/a             n/a            n/a            n/a            n/a            n/a
   scan chains                             17.593          17.912          0.140          0.144          0.409          0.418
   scan_en to the SE pins                  13.138          15.116          0.723          0.649          1.707          1.538
   scan_en to the test enables             12.857          14.735          0.855          0.815          2.087          1.933
   clock gate enables                      33.086          32.703          0.362          0.335          1.068          0.984
   lock-up latch                           17.593          17.912          0.122          0.146          0.370          0.434
   block worst                             11.344          11.621          0.122          0.144          0.370          0.418
   ==============================  ==============  ==============  =============  =============  =============  =============

The worst paths after are a chain hop for hold at both corners (bank tile detector entries, +0.144 ns at fast)
and decoder inputs for setup (+11.621 ns). scan_en reaches the SE pins with +15.116 ns of setup and +0.649 ns of
hold at fast, and the test enables with +14.735 and +0.815 ns.

Release 1.5 against release 1.4
-------------------------------

Whole sign-off runs with --record, and the own checks on their parasitics. The figures of release 1.4 are those
of its own record (speed_grade.rst).

.. table:: Release 1.5 against release 1.4

   ==========================================  ==========================  ==========================
   figure                                      release 1.4                 release 1.5
   ==========================================  ==========================  ==========================
   setup in func, slow, 125 MHz                +0.510 ns                   +0.603 ns
   setup in func, slow, 115 MHz                +0.858 ns                   +0.963 ns
   setup in shift and capture, slow            +11.344 ns                  +11.621 ns
   hold, fast, every mode                      +0.122 ns                   +0.144 ns
   hold, slow, every mode                      +0.370 ns                   +0.418 ns
   SRAM inputs, hold at fast and slow          +0.147 and +0.416 ns        +0.164 and +0.435 ns
   power, 125 and 115 MHz                      24.48 and 22.63 mW          24.03 and 22.22 mW
   cell area with spare cells                  974,431 um2                 967,217 um2
   hold buffers                                1,128                       855
   scan_en tree buffers                        1,593                       1,606
   clk_s insertion, slow                       2.517 ns                    2.504 ns
   HCLK and core trees apart in shift, slow    0.163 ns                    0.305 ns
   IR drop, 125 MHz                            0.110%                      0.094%
   DRC, LVS                                    clean                       clean
   ==========================================  ==========================  ==========================

Hold at fast rose by 22 ps. Its worst path is now a chain hop (+0.144 ns), and the lock-up latch path that bound
release 1.4 (+0.122 ns) has +0.146 ns. The HCLK and core trees stand 0.14 ns further apart in shift at slow than
in release 1.4, within the 0.6 ns limit, and both crossing directions keep their hold in capture.

Not checked
-----------

* No test pattern was generated or simulated through a capture, so the capture constraints are checked only by
  timing.
* The capture mode times every domain at one scan_clk period. A tester that pulses scan_clk faster than 25 MHz
  is not covered.
* The hand-off constraints' reference registers come from OpenROAD sessions, because the layout tool gives held
  nets no slew (tools/README.rst). Their budgets stay 0.9 ps from sign-off's in shift and capture at slow, inside
  the 1 ps bound of ``make check-views-sdc`` but close to it.
