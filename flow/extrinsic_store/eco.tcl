source flow/common.tcl
source flow/extrinsic_store/setup.tcl
source flow/extrinsic_store/spares.tcl

# an ECO works on the finished database of the frozen design (ECO_BASE); its own edits are a script named by
# ECO_EDITS, which sets eco_new_cells, eco_removed_cells and eco_touched_nets
read_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
set_extraction_rules_file $::env(EXTRACTION_RULES)
set block [ord::get_db_block]

# worst slack through each changed register, into its D pin and out of its Q pin
proc touched_slacks {file label} {
  source $::env(ECO_CONES)
  set handle [open $file a]
  foreach entry $eco_registers {
    set name [lindex $entry 0]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set base [lindex [split $name {$}] 0]
      foreach candidate [$::block getInsts] {
        if {[string first "$base\$" [$candidate getName]] == 0} {
          set inst $candidate
          break
        }
      }
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    set out [get_pins -of_objects [get_cells [$inst getName]] -filter "name == Q"]
    set line [format "%-8s %-42s" $label [$inst getName]]
    foreach scene {slow fast} delay {max min} {
      set into [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
      set into [expr {$into eq "" ? "none" : [format %.3f [get_property $into slack]]}]
      set from [lindex [find_timing_paths -through $out -path_delay $delay -scenes $scene] 0]
      set from [expr {$from eq "" ? "none" : [format %.3f [get_property $from slack]]}]
      append line [format "  %s %s in %7s out %7s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $into $from]
    }
    puts $handle $line
  }
  close $handle
}

extract_parasitics -for_timing
set slack_report [report_file eco_touched_paths.txt]
file delete $slack_report
touched_slacks $slack_report before
report_scene_slacks [report_file eco_timing_before.txt]

# edits between the incremental global routes; the cells that stay are held where they are
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach inst $unchanged {
  if {![catch {$inst getPlacementStatus} status] && $status eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# touched nets are routed again from scratch
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# detailed routing, then antennas until none is left or three rounds have run
detailed_route -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer \
  -output_drc [report_file eco_drc.rpt] -droute_end_iter $detailed_route_iterations
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file [report_file eco_antennas_$round.rpt]]
  puts "eco: antenna violations after routing round $round: $antennas"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer \
    -output_drc [report_file eco_drc.rpt] -droute_end_iter $detailed_route_iterations
}

# fill where cells were taken out or added, named apart from the frozen design's
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
set markers [report_file eco_final_drc.rpt]
detailed_route -check_only -output_drc $markers
set handle [open $markers]
set count [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set handle [open [report_file eco_final.txt] w]
puts $handle "router_violations $count"
puts $handle "antenna_violations [check_antennas -report_file [report_file eco_final_antennas.rpt]]"
puts $handle "wiring_faults [check_wiring]"
puts $handle "cells_added [llength $eco_new_cells]"
puts $handle "cells_removed [llength $eco_removed_cells]"
puts $handle "nets_touched [llength $eco_touched_nets]"
close $handle
set handle [open [report_file eco_removed_cells.txt] w]
foreach entry [lsort -index 0 $eco_removed_cells] {
  puts $handle [join $entry " "]
}
close $handle
report_design_area

# saved ahead of extraction, which drops the router's patches
save_stage final
extract_parasitics -for_timing
touched_slacks $slack_report after
report_scene_slacks [report_file eco_timing_after.txt]
report_worst_slack -max
report_worst_slack -min
