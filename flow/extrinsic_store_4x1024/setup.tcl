source flow/extrinsic_store/setup.tcl

set design extrinsic_store_4x1024
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set core_prefix u_store.

# outline
# the largest 1.4:1 core under the cap of 3,000,000 um2: 4,227 sites by 383 rows
set core_width 2028.96
set core_height 1447.74
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_area_limit 3000000.0
# cells and SRAMs fill about 58% of the core less the keep-out at global placement
set starting_utilization 0.59
set utilization_limit 0.72

# macros
# two columns of two banks with one channel between the rows: the upper row R0 with its pins facing down, the
# lower row MX facing up. north: the east region beside the keep-out and the banks up to the north edge;
# below_keepout: the upper row under the keep-out, with a strip north of it
set bank_arrangement north
set west_region_width 140.16
set column_gap 20.16
# sized from the cells that stand next to the banks' pins: at 370 um and the placement density of 0.70 the
# staging FIFOs spilled into the south region, and at 420 um every tile stays in the channel under its bank
set channel_height 420.0
set west_column {2 MX 0 R0}
set east_column {3 MX 1 R0}

# clock tree
set detector_gate ${core_prefix}u_clock_reset.u_detector_gate.u_cell
set decoder_gate ${core_prefix}u_clock_reset.u_decoder_gate.u_cell
