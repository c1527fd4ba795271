source flow/common.tcl
source $::env(FLOW_SETUP)

set stage $::env(ROUTE_STAGE)

if {$stage eq "global"} {
  load_stage 4_cts
  set ::clock_tree_built 1
  read_modes
  set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

  # global route; it stops on overflow, since detailed routing starts only from a clean global route
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file [report_file 5_1_congestion.rpt] -congestion_iterations $global_route_iterations
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # timing on global routes in every mode
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin $setup_margin
  raise_sram_hold_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  buffer_input_ports $port_buffer_master
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_repaired.rpt]

  # antennas, with diodes where bridges on the upper layers will not do
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  check_antennas -report_file [report_file 5_1_antennas.rpt]
  report_scene_slacks [report_file 5_1_global_route_timing.txt]
  report_worst_slack -max
  report_worst_slack -min
  report_design_area

  # detailed routing starts only where setup is nearly met on the global routes
  set worst [sta::worst_slack_cmd max]
  if {$worst < -$global_route_slack_allowance * 1e-9} {
    save_stage 5_1_global_route_failed
    error [format "setup misses by %.3f ns on global routes; detailed routing is not started" [expr {-$worst * 1e9}]]
  }
  save_stage 5_1_global_route
} else {
  load_stage 5_1_global_route
  set ::clock_tree_built 1
  read_modes
  set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

  detailed_route -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer \
    -output_drc [report_file 5_2_route_drc.rpt] -droute_end_iter $detailed_route_iterations

  # the last hold misses, on extracted wires
  raise_port_hold_margin
  repair_routed_timing -hold_margin $routed_hold_margin -setup_margin $setup_margin \
    -design_args [list -slew_margin $design_margin -cap_margin $design_margin] -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] -route_args [list -bottom_routing_layer $lowest_signal_layer \
    -top_routing_layer $highest_signal_layer -droute_end_iter $detailed_route_iterations]

  # saved ahead of extraction, which drops the router's patches
  save_stage 5_route
  set_extraction_rules_file $::env(EXTRACTION_RULES)
  extract_parasitics -for_timing
  report_scene_slacks [report_file 5_2_route_timing.txt]
  report_worst_slack -max
  report_worst_slack -min
}
