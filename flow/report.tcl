source flow/common.tcl
source $::env(FLOW_SETUP)

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_stage $stage
read_constraints $mode
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
estimate_parasitics -placement

set report [report_file ${stage}_$mode.txt]
set paths [report_file ${stage}_${mode}_paths.txt]

proc figure {name value} {
  set line [format "%-32s %s" $name $value]
  puts $line
  set handle [open $::report a]
  puts $handle $line
  close $handle
}

proc slack {kind} {
  return [sta::format_time [sta::worst_slack_cmd $kind] 3]
}

proc negative_total {kind} {
  return [sta::format_time [sta::total_negative_slack_cmd $kind] 3]
}

file delete $report
figure mode $mode
figure setup_wns_ns [slack max]
figure setup_tns_ns [negative_total max]
figure hold_wns_estimate_ns [slack min]
figure hold_tns_estimate_ns [negative_total min]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew input_pins} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew input_pins} -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set keepout_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
  figure cells $cells
  figure cell_area_um2 [format %.0f $cell_area]
  figure macro_area_um2 [format %.0f $macro_area]
  figure die_um [format "%.2f x %.2f" $die_width $die_height]
  figure core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]
  figure core_area_um2 [format %.0f $core_area]
  figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}]]

  # global route on the copy in memory, to judge congestion
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion [report_file ${stage}_congestion.rpt]
  global_route -allow_congestion -congestion_report_file $congestion
  set edges 0
  set overflow 0
  set handle [open $congestion]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $handle
  figure global_route_overflow_tracks $overflow
  figure global_route_overflow_gcells $edges
  estimate_parasitics -global_routing
  figure setup_wns_global_route_ns [slack max]
  figure setup_tns_global_route_ns [negative_total max]
  set routed_paths [report_file ${stage}_${mode}_paths_global_route.txt]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $routed_paths
  report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew input_pins} -digits 3 >> $routed_paths
}
