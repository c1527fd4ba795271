source flow/common.tcl
source $::env(FLOW_SETUP)

load_stage $::env(FINISH_FROM)
set ::clock_tree_built 1
read_modes

# filler cells alone; decap cells break Metal1 spacing (M1.b) beside the routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [report_file 6_final_drc.rpt]
detailed_route -check_only -output_drc $markers
set handle [open $markers]
set count [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set handle [open [report_file 6_final.txt] w]
puts $handle "router_violations $count"
puts $handle "antenna_violations [check_antennas -report_file [report_file 6_final_antennas.rpt]]"
puts $handle "wiring_faults [check_wiring]"
close $handle
report_design_area

# database, DEF and netlist
save_stage 6_finish
