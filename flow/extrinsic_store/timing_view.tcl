source flow/common.tcl
source flow/extrinsic_store/setup.tcl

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

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEW_LIBERTY)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
