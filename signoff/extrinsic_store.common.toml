[timing]
# longest bound in any SDC: the resets in shift and capture (half a scan_clk period); crossings and resets in func use one
# clk_s period (8.695 or 8.0)
max_delay_ns = 20.0

# test modes first: there the synchronizers are bypassed
[[crossing]]
scheme = "other"
from = ["rst_n", "HRESETn"]
modes = ["shift", "capture"]
reason = "in shift and capture the reset synchronizers are bypassed and both pins clear the flip-flops directly; the tester holds them inactive while the chains shift and changes them only between patterns"

[[crossing]]
scheme = "other"
from = ["HRESETn"]
to = ["*u_registers.HREADYOUT", "*u_registers.HRESP", "*u_registers.response_state", "*u_registers.HRDATA"]
modes = ["func"]
reason = "HRESETn clears the AHB response registers directly so that HREADYOUT is 1 throughout the reset; the master drives HTRANS IDLE until it has seen HRESETn high at an HCLK edge, so at the edge nearest the release their inputs equal their reset values"

[[crossing]]
scheme = "reset"
from = ["rst_n", "HRESETn"]
modes = ["func"]
reason = "rst_n and HRESETn reach only two-flop reset synchronizers, on clk_s and on HCLK. Those of the core and the bus registers assert at once and release at an edge, and the four that reset the handshakes on each side assert and release at an edge of that side's clock. The flip-flops that a reset clears at once feed the other reset's flip-flops only through a handshake toggle, which passes three stages and so arrives after that side's copy of the reset has cleared the handshake (the constraints bound each pin's path by one clk_s period), or through a holding register that no reset changes. The sign-off command does not judge reset-domain crossings, so the bench asserts that each handshake reset changes only at an edge of its own clock (test reset_crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["*u_control.snapshot_request", "*u_registers.snapshot_acknowledge", "*u_registers.status_request", "*u_control.status_acknowledge", "*u_registers.clear_request", "*u_control.clear_acknowledge"]
stages = 3
reason = "request and acknowledge toggles of the snapshot, status and clear handshakes, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_registers.snapshot_groups", "*u_registers.snapshot_f1", "*u_registers.snapshot_f2", "*u_registers.snapshot_r0", "*u_registers.snapshot_r1", "*u_registers.snapshot_iterations", "*u_registers.snapshot_committed", "*u_registers.snapshot_valid"]
reason = "snapshot holding register, stable while request and acknowledge differ; the core reads it only when the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["*u_control.status_core", "*u_control.status_collisions"]
reason = "status holding register, which has no reset and is stable while request and acknowledge differ; the bus side copies it only when the synchronized acknowledge toggles"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, the eight chains and their lock-up latches are added during placement"

# the stitching script names its latches lockup_N
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lock-up latches (sg13g2_dllrq_1) where a chain passes between the HCLK and core clock trees"

[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[31]", "HWDATA[30]", "HWDATA[29]", "HWDATA[28]", "HWDATA[27]", "HWDATA[26]", "HWDATA[25]", "HWDATA[24]", "HWDATA[23]", "HWDATA[22]", "HWDATA[21]", "HWDATA[20]", "HWDATA[19]", "HWDATA[18]", "HWDATA[17]", "HWDATA[16]", "HWDATA[15]", "HWDATA[14]"]
reason = "the slave treats SEQ like NONSEQ, and no register has a bit above 13"

# no [[timing.macro_pin]]: the SRAM's input slew limit (0.38 ns at fast, 0.60 at slow) and its 64 fF output load are
# within reach of the kit's cells

# a reset copy asserted between edges, caught by the bench at the ports and by the edge assertions of
# make reset-crossing-sim, collision counters cleared by a phase fault, and a phase hold shorter than 8 clk_s cycles
[[fault]]
patch = "tests/faults/reset_copies_at_once.patch"
fails = "bench:run/test=resets,then=reset_crossing"

[[fault]]
name = "reset_copies_between_edges"
patch = "tests/faults/reset_copies_at_once.patch"
command = "make reset-crossing-sim"
says = "went to 0"

[[fault]]
patch = "tests/faults/phase_clears_collisions.patch"
fails = "bench:run/test=phase,then=phase_counts"

[[fault]]
patch = "tests/faults/phase_hold_released_early.patch"
fails = "bench:run/test=phase,then=phase_counts"
