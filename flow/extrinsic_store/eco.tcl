source flow/common.tcl
source flow/extrinsic_store/setup.tcl

# an ECO works on the finished database; its own edits are a script named by ECO_EDITS, which may also
# read the netlist of the changed RTL
load_stage final
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -for_timing

# edits between the incremental global routes; cells that stay are held where they are
remove_fillers
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental

# routing, antennas and fill as in the stages before
detailed_route -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer \
  -output_drc [report_file eco_drc.rpt] -droute_end_iter $detailed_route_iterations
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "antenna violations: [check_antennas -report_file [report_file eco_antennas.rpt]]"

# saved ahead of extraction, which drops the router's patches
save_stage eco
extract_parasitics -for_timing
report_scene_slacks [report_file eco_timing.txt]
