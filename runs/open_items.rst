Own-check misses of release 1.2
==============================

The sign-off command takes only its own checks in tb/pending, so the project's own misses stand here.

- clk_s_insertion: clk_s insertion 2.687 ns at slow (make skew on sign-off's parasitics) against the release 1.2 target of 2.60 ns; the limit of 2.7 ns is met. Tried: a non-default rule on the upper levels (no change), a buf_16 root (+0.15 ns), a relaxed leaf slew of 0.15 ns (+0.25 ns), a skew bound of 0.2 ns (-0.03 ns at the flow's estimate, 0.3 ns less setup), and a buffer of its own for each SRAM clock tap (-0.044 ns, kept). The deepest branches sit behind the bank tiles' clock gates, which the tree builder balances against the free branches, and their depth moved between 2.495 and 2.687 ns over the trial layouts of this release (runs/power_recovery.rst).
- compare_arcs: 2 of 5,790 arcs deviate: the shift views' setup of rst_n against scan_clk is 54.5 ps (slow) and 32.6 ps (typical) optimistic against flat timing, beyond the 10 ps bound. The flat path runs through about 40 buffers that repair strung along the rst_n net and the core reset tree (10.3 ns), and has 9.4 ns of slack in shift; every other arc is within bounds. Not fixed in this release.
