read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(DESIGN)

# parasitics before the constraints, so that port budgets that follow the tree see the extracted wires
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set slacks {}
foreach delay {max min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no $delay path"
  }
  lappend slacks [format %.4f [get_property $worst slack]]
}
puts "slack: [join $slacks]"
