source flow/common.tcl
source flow/extrinsic_store/setup.tcl

# the spliced DEF is the ECO's final layout; the database, the netlist and the reports follow from it
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [flow_path final.def]

# written again in the database's own net order, which sign-off's export of the layout keeps; the splice adds the
# new nets at the end
write_def [flow_path final.def]
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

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
close $handle
report_design_area

write_db [flow_path final.odb]
write_verilog [flow_path final.v]

set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -for_timing
report_scene_slacks [report_file eco_timing_after.txt]
report_worst_slack -max
report_worst_slack -min

# worst paths through each used spare, setup at slow and hold at fast
set handle [open [report_file eco_spares.txt]]
set spares [lmap line [split [read $handle] "\n"] {expr {[regexp {^spare_\S+} $line name] ? $name : [continue]}}]
close $handle
set handle [open [report_file eco_spare_paths.txt] w]
foreach spare $spares {
  foreach pin {A1 S} {
    set line [format "%-16s %-3s" $spare $pin]
    foreach scene {slow fast} delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins $spare/$pin] -path_delay $delay -scenes $scene] 0]
      append line [format "  %s %s %7s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]]
    }
    puts $handle $line
  }
}
close $handle
