set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# handed-off files only
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

# every driver annotated, but for inputs that drive nothing and so have no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listing partial]} {
  error "no annotation report after reading $::env(HANDOFF_SPEF)"
}
set bare {}
foreach name [split [string trim $listing] "\n"] {
  set name [string trim $name]
  if {$name eq "" || ([get_ports -quiet $name] ne "" && [get_pins -quiet -of_objects [get_nets -quiet $name]] eq "")} {
    continue
  }
  # a spare cell's output drives nothing, so it has no wire either
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ([get_nets -quiet -of_objects $pin] eq ""
      || [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] eq "")} {
    continue
  }
  lappend bare $name
}
if {$bare ne "" || $partial != 0} {
  error "[llength $bare] drivers unannotated and $partial in part by $::env(HANDOFF_SPEF), which belongs to another netlist"
}

if {[info exists ::env(ARC_RESULT)]} {
  source [file join [file dirname [info script]] compare_arcs.tcl]
} else {
  # the port budgets follow the tree, as sign-off reads them
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # the outside drivers that the port budgets assume; the hand-off constraints leave them to the chip
  set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) -pin X [all_inputs]

  # read again, since the nets that the budgets timed keep reduced models that miss any later load
  read_spef $::env(HANDOFF_SPEF)

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  report_checks -path_delay max -format full_clock_expanded -digits 4
  report_checks -path_delay min -format full_clock_expanded -digits 4

  # beside the figures of sign-off's own run on the same layout
  package require json
  set handle [open $::env(SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
  set signoff_corner $::env(SIGNOFF_CORNER)
  set signoff_setup [dict get $figures setup_slack_${mode}_${signoff_corner}_ns]
  set signoff_hold [dict get $figures hold_slack_${mode}_${signoff_corner}_ns]

  set output [open $::env(HANDOFF_RESULT) w]
  foreach {name value limit kind} [list \
      setup [format %.4f $setup] 0 min \
      hold [format %.4f $hold] 0 min \
      "setup apart, ps" [format %.1f [expr {abs($setup - $signoff_setup) * 1000}]] $::env(AGREEMENT_PS) max \
      "hold apart, ps" [format %.1f [expr {abs($hold - $signoff_hold) * 1000}]] $::env(AGREEMENT_PS) max \
      "setup, sign-off" [format %.4f $signoff_setup] - info \
      "hold, sign-off" [format %.4f $signoff_hold] - info] {
    puts $output [join [list "$mode $corner | $name" $value $limit $kind] "\t"]
  }
  close $output
}
