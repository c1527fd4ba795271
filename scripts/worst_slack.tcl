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

# the register that each port budget counts from at this corner, and the early and late arrival of every
# register of the same clock, for the hand-off constraints to follow
if {[info exists ::env(SLACK_REFERENCES)]} {
  set resolved $::env(SLACK_REFERENCES).sdc
  write_sdc -digits 6 $resolved
  set handle [open $resolved]
  set text [read $handle]
  close $handle
  file delete $resolved

  set references [dict create]
  foreach {line clock pin} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $text] {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "port budgets of $clock count from both [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
  if {![dict size $references]} {
    error "no port budget counts from a register"
  }

  set output [open $::env(SLACK_REFERENCES) w]
  dict for {clock pin} $references {
    puts $output "reference $clock $pin"
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [$register instance]] getMaster] isBlock]} {
        continue
      }
      set early [get_property $register arrival_min_rise]
      set late [get_property $register arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        puts $output "arrival $clock [get_full_name $register] $early $late"
      }
    }
  }
  close $output
}
