source flow/common.tcl
source $::env(FLOW_SETUP)

load_stage 2_global
read_constraints func
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
estimate_parasitics -placement

# ports, ties and electrical limits
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_design
global_connect
save_stage 3_1_repair_design

# setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
buffer_input_ports $port_buffer_master
global_connect
save_stage 3_2_repair_timing

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
save_stage 3_placed
