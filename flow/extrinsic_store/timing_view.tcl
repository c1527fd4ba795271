source flow/common.tcl
source $::env(FLOW_SETUP)

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# one corner's libraries alone, since with several loaded the fast view takes the slow clock-to-output
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db [flow_path final.odb]

# the port budgets follow the tree, so the parasitics come before the constraints
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# read again, since the nets that the budgets timed keep reduced models that miss any later load
read_spef $::env(VIEW_SPEF)

# every driver annotated, but for inputs that drive nothing and so have no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listing partial]} {
  error "no annotation report after reading $::env(VIEW_SPEF)"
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
  error "[llength $bare] drivers unannotated and $partial in part by $::env(VIEW_SPEF), which belongs to another layout"
}

# Sign-off's timer gives the nets that case analysis holds (the scan_mode and scan_en trees) the slews of their
# drivers, and takes the arcs from held pins into the slews of the gates that they feed, such as the root clock
# muxes and the reset bypass muxes. This timer leaves a held net without slew and those arcs out. The slews of
# the held drivers and of the gates on their nets are therefore read with the holds lifted and assigned with
# the holds back in place; the timer takes every later slew from these.
set held_file [file rootname $::env(VIEW_LIBERTY)].held.sdc
write_sdc $held_file
set handle [open $held_file]
set holds [regexp -all -inline -line {^set_case_analysis \S+ .*$} [read $handle]]
close $handle
file delete $held_file

set slew_properties {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
proc output_slews {} {
  set slews [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    dict set slews [get_full_name $pin] [lmap property $::slew_properties {get_property $pin $property}]
  }
  return $slews
}
set held [output_slews]
foreach hold $holds {
  regexp {^set_case_analysis \S+ (.*)$} $hold -> objects
  eval unset_case_analysis $objects
}
set lifted [output_slews]
foreach hold $holds {
  eval $hold
}

set drivers {}
dict for {name slews} $held {
  if {[tcl::mathop::+ {*}$slews] == 0 && $slews ne [dict get $lifted $name]} {
    lappend drivers $name
  }
}
set outputs [dict create]
foreach name $drivers {
  dict set outputs $name 1
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set output [get_full_name $output]
      # only where the held pin has an arc to the output; an assigned slew reaches the net's loads without the
      # wire's degradation, and a scan flip-flop's Q, which SCE does not time, lost 10 to 14 ps on a long net
      if {[dict get $held $output] ne [dict get $lifted $output] && [get_timing_edges -from $load -to [get_pins $output]] ne ""} {
        dict set outputs $output 1
      }
    }
  }
}
dict for {name unused} $outputs {
  foreach slew [dict get $lifted $name] options {{-max -rise} {-max -fall} {-min -rise} {-min -fall}} {
    set_assigned_transition {*}$options $slew [get_pins $name]
  }
}
puts "held nets: [llength $drivers] held drivers, slews assigned at [dict size $outputs] cell outputs"

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEW_LIBERTY)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
