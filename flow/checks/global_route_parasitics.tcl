source flow/common.tcl
source $::env(FLOW_SETUP)

read_libraries
read_db $::env(ESTIMATE_DB)
if {![grt::have_routes_in_db]} {
  error "$::env(ESTIMATE_DB) holds no global routes"
}
read_constraints func
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

# one file a corner, named by the scene, as the own checks pick them
estimate_parasitics -global_routing -spef_file [file join $::env(ESTIMATE_DIR) global_route.spef]
write_def [file join $::env(ESTIMATE_DIR) global_route.def]

# worst end of each path group, setup at slow and hold at fast, on the same estimates
set handle [open [file join $::env(ESTIMATE_DIR) path_groups.txt] w]
foreach {scene delay} {slow max fast min} {
  puts $handle "$scene [expr {$delay eq "max" ? "setup" : "hold"}]"
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
  puts $handle [sta::redirect_string_end]
}
close $handle
