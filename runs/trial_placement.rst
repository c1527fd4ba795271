Trial placement at 115 MHz
==========================

The first full-size placement (commit 62e1570) ran the RTL at STAGE_DEPTH 4, without clock gates, on the
outline sized from the first synthesis: die 2,300.64 x 1,644.30 um, core 2,281.44 x 1,629.18 um (1.40:1), the
300 x 300 um keep-out at the northeast corner, and the SRAMs in two columns facing channels A and B. Scan flops
were swapped after the floorplan and eight chains stitched by location after global placement (1,079 to 1,080
flops each, one lock-up latch where chain 7 passes from the core tree to the HCLK tree). Placement repaired
with the slow and fast corners loaded, 5% derates, 3% setup uncertainty and ideal clocks.

================================  ===========
figure                            value
================================  ===========
setup WNS / TNS, func, slow       +1.246 / 0 ns
setup WNS on global-route RC      +0.966 ns
hold estimate, fast, before tree  -0.130 ns (TNS -0.768, into SRAM A_DIN)
shift, setup / hold               +11.96 / +0.108 ns
global-route overflow             2 tracks on 2 gcell edges
cells placed                      45,611
utilization                       56.8% of the core less the keep-out
================================  ===========

The goal for the trial was a WNS no worse than -0.43 ns (5% of the clk_s period) in func with shift met, so
the full flow was started without an RTL change. The worst clk_s path is the SRAM read, A_CLK to A_DOUT into
the bank's read data register, at +1.25 ns, against the plan's estimate of about 1.3 ns for wire and skew. On
global-route parasitics the worst path moved to a decoder read grant that fans out through about twelve repair
buffers to A_DIN[49] of bank 5, +0.97 ns.

The two overflowing gcell edges lie in the 100 um gap between the SRAM columns, beside the middle pair, where
the return buses and the vertical connections between channels A and B cross. With the stronger layer
adjustments suggested for large IHP blocks (0.65, 0.5, 0.15) the same gap overflowed by 6,526 tracks, so the
flow keeps 0.2 on Metal2 and Metal3 and 0.1 above. The gap was the place to watch at routing (see
first_route.rst).
