source flow/common.tcl
source $::env(FLOW_SETUP)
source flow/extrinsic_store/scan.tcl

load_stage 1_floorplan
read_constraints func
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

# the test controls reach thousands of pins; the placer's repair would buffer them as chains, so they
# are held out of it and get balanced trees by location instead
set test_controls {scan_en scan_mode}
foreach name $test_controls {
  [port_net $name] setDoNotTouch 1
}

global_placement -timing_driven -routability_driven -density $place_density

stitch_scan_chains
foreach name $test_controls {
  build_buffer_tree $name
}
global_connect

save_stage 2_global
