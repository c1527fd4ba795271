read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)

# the constraints of a mode: func, shift or capture
proc mode_sdc {mode} {
  switch -- $mode {
    func { return $::env(SDC_FILE) }
    shift { return $::env(SHIFT_SDC_FILE) }
    capture { return $::env(CAPTURE_SDC_FILE) }
    default { error "no constraints for mode $mode" }
  }
}
read_sdc [mode_sdc $::env(CHECK_MODE)]
set_propagated_clock [all_clocks]

# without extracted parasitics the wires are estimated from placement, which serves only while the tree is built
if {$::env(CHECK_SPEF_DIR) ne ""} {
  if {[llength $::env(CHECK_SPEF)] != 1} {
    error "expected one parasitics file for corner $::env(CHECK_CORNER) in $::env(CHECK_SPEF_DIR), found [llength $::env(CHECK_SPEF)]"
  }
  read_spef $::env(CHECK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no annotation report after reading $::env(CHECK_SPEF)"
  }

  # an input port that drives nothing has no wire to extract
  set unannotated 0
  set open_outputs 0
  set listing ""
  regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially} $annotation -> listing
  foreach name [split [string trim $listing] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set net [get_nets -quiet $name]
    if {[get_ports -quiet $name] ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      continue
    }
    # a spare cell's output drives nothing, so it has no wire either
    if {$net eq "" && [get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq "" && [get_pins -quiet $name] ne ""} {
      incr open_outputs
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [get_ports -quiet -of_objects $net] eq ""} {
      incr open_outputs
      continue
    }
    incr unannotated
  }
  if {$listed > $unannotated} {
    puts "parasitics: [expr {$listed - $unannotated - $open_outputs}] unannotated drivers are input ports that drive nothing, $open_outputs are outputs without loads"
  }
  if {$unannotated != 0} {
    error "$unannotated drivers have no parasitics in $::env(CHECK_SPEF), which belongs to another layout"
  }
  set parasitics [expr {$partial == 0 ? "extracted" : "extracted, $partial nets in part"}]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

proc write_row {handle args} {
  puts $handle [join $args "\t"]
}

proc instance_of {pin} {
  return [string range [get_full_name $pin] 0 [expr {[string last / [get_full_name $pin]] - 1}]]
}
