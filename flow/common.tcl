proc flow_path {name} {
  return [file join $::env(FLOW_DIR) $name]
}

proc read_libraries {} {
  define_corners slow fast
  foreach library $::env(LAYOUT_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $library
  }
}

proc read_netlist {netlist top} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $top
}

proc load_stage {name} {
  read_libraries
  read_db [flow_path $name.odb]
}

proc read_constraints {{mode func}} {
  if {$mode eq "func"} {
    read_sdc $::env(SDC_FILE)
  } else {
    read_sdc $::env(SHIFT_SDC_FILE)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db [flow_path $name.odb]
  write_def [flow_path $name.def]
  write_verilog [flow_path $name.v]
}

proc report_file {name} {
  file mkdir $::env(REPORTS)
  return [file join $::env(REPORTS) $name]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
