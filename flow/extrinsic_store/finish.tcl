source flow/common.tcl
source flow/extrinsic_store/setup.tcl

set step $::env(FINISH_STEP)
set views [flow_path views]

if {$step eq "fill"} {
  load_stage 5_route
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

  # database and DEF first: extraction drops the router's patches
  save_stage final
} elseif {$step eq "abstract"} {
  load_stage final
  set ::clock_tree_built 1
  read_modes
  file mkdir $views
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_verilog -remove_cells $fill_cells [file join $views $design.v]
  write_sdc -mode func [file join $views ${design}_func.sdc]
  write_sdc -mode shift [file join $views ${design}_shift.sdc]
} else {
  # one corner in this session, so that the view holds that corner's delays alone
  set corner $::env(VIEW_CORNER)
  set libraries [dict get [list slow $::env(LAYOUT_SLOW_LIBS) typ $::env(LAYOUT_TYPICAL_LIBS) fast $::env(LAYOUT_FAST_LIBS)] $corner]
  foreach library $libraries {
    read_liberty $library
  }
  read_db [flow_path final.odb]
  set ::clock_tree_built 1
  read_constraints func

  # parasitics at this corner: the rules' capacitance scaled by the corner's spread
  set_extraction_rules_file $::env(EXTRACTION_RULES)
  extract_parasitics
  set nominal [flow_path views/${design}_${corner}_nominal.spef]
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_spread $corner] PF"] $text]
  set spef [file join $views ${design}_$corner.spef]
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef $spef

  write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
  report_worst_slack -max
  report_worst_slack -min
}
