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

# the constraints of each mode: func, shift, and capture (the capture cycle between two shifts)
set ::modes {func shift capture}

proc mode_sdc {mode} {
  switch -- $mode {
    func { return $::env(SDC_FILE) }
    shift { return $::env(SHIFT_SDC_FILE) }
    capture { return $::env(CAPTURE_SDC_FILE) }
    default { error "no constraints for mode $mode" }
  }
}

# scenes of a mode: func keeps slow and fast, the test modes prefix the corner with their name
proc mode_scenes {mode} {
  return [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
}

proc all_scenes {} {
  return [concat {*}[lmap mode $::modes {mode_scenes $mode}]]
}

proc read_constraints {{mode func}} {
  read_sdc [mode_sdc $mode]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_signoff_rc {slow fast}
}

# wires as sign-off reads them
# Sign-off's slow parasitics carry 12% more capacitance than nominal and its fast ones 12% less, and its vias have
# the technology LEF's resistance, where the platform's values give every corner the nominal and a tenth of the
# via resistance (and overwrite the database's). Estimates therefore scale the capacitance by corner, and extraction
# takes the LEF's via resistances.
set ::corner_capacitance_factors {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88 capture_slow 1.12 capture_fast 0.88}

proc technology_cut_resistances {} {
  set handle [open $::env(TECH_LEF)]
  set lines [split [read $handle] "\n"]
  close $handle
  set resistances [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  return $resistances
}

proc set_signoff_rc {scenes} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  set cuts [technology_cut_resistances]
  set vias 0
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    } elseif {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer ohms farads]} {
      foreach scene $scenes {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * [dict get $::corner_capacitance_factors $scene]}] -corner $scene
      }
    } elseif {[regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind ohms farads]} {
      foreach scene $scenes {
        set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * [dict get $::corner_capacitance_factors $scene]}] -corner $scene
      }
    } elseif {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)\s*$} $line -> via ohms]} {
      if {![dict exists $cuts $via]} {
        error "set_signoff_rc: the technology LEF gives no resistance for $via"
      }
      # the session's resistance unit is the kilohm
      foreach scene $scenes {
        set_layer_rc -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}] -corner $scene
      }
      incr vias
    } else {
      error "set_signoff_rc: unparsed line of setRC.tcl: $line"
    }
  }
  if {$vias == 0} {
    error "set_signoff_rc: setRC.tcl sets no via"
  }
  # extraction takes the database's via resistances
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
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

# every mode, each timed at both corners; func keeps the scenes slow and fast, the test modes get MODE_slow and
# MODE_fast. A mode's scenes exist before its constraints are read, so that port delays find the tree.
proc read_modes {} {
  read_sdc -mode func [mode_sdc func]
  foreach mode [lrange $::modes 1 end] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [lmap library $::env(LAYOUT_SLOW_LIBS) {file rootname [file tail $library]}]
    define_scene ${mode}_fast -mode $mode -liberty [lmap library $::env(LAYOUT_FAST_LIBS) {file rootname [file tail $library]}]
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_signoff_rc [all_scenes]
}

# repair aims further at the SRAM inputs, whose hold falls most between the global routes and sign-off's
# extraction; their setup has nanoseconds to spare
proc raise_sram_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] -filter "name == A_CLK"]
  foreach mode $::modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_extra}] $pins
  }
  set_mode func
}

# the data inputs' hold aims further too: their delays count from a reference register that the flow and
# sign-off each choose from their own clock arrivals, and sign-off's read 20 ps shorter
proc raise_port_hold_margin {} {
  set file [flow_path port_delays.sdc]
  set count 0
  foreach mode $::modes {
    set_mode $mode
    write_sdc $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if {[regexp {^set_input_delay (\S+) (.* -min .*\[get_ports \{(.*)\}\])$} $line -> delay rest port]
          && ![regexp {^(clk_s|HCLK|scan_clk|rst_n|HRESETn|scan_en|scan_mode)$} $port]} {
        eval set_input_delay [expr {$delay - $::port_hold_extra}] $rest
        incr count
      }
    }
  }
  set_mode func
  file delete $file
  puts "hold: $count input delays for hold lowered by $::port_hold_extra ns"
}

# worst slack and total negative slack of each scene, one line each
proc report_scene_slacks {file} {
  set handle [open $file w]
  foreach scene [all_scenes] {
    set line [format "%-12s" $scene]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      set worst [expr {$worst eq "" ? "INF" : [format %.3f [get_property $worst slack]]}]
      append line [format "  %s wns %7s tns %9.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $handle $line
  }
  close $handle
}

# input ports whose net reaches anything but buffers get one buffer at the pin, since repair can split a
# port's net and leave logic on the pin itself; clock ports are left to the tree
proc buffer_input_ports {master} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$bterm getName]
    # bus bits give their index to the names without brackets, which a SPEF reader would take for a bus
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $master -location [list $x $y] \
      -buffer_name "${plain}_port_buffer" -net_name "${plain}_buffered"
    puts "ports: buffer added at $name"
  }
}

# repair after the tree gives every tie load its own cell, which put 1,658 ties along the SRAMs' constant pins;
# loads are taken again in runs along the rows, up to the fanout limit within a short reach, one tie each. Later
# repair splits a tie net again unless it is under dont_touch.
proc share_tie_cells {master fanout reach} {
  set block [ord::get_db_block]
  set loads {}
  set ties {}
  foreach inst [instances_of $master] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend ties $inst
    foreach iterm [[[$inst findITerm [tie_output $inst]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm [microns $x] [microns $y]]
      }
    }
  }
  set groups {}
  set group {}
  foreach load [lsort -real -index 2 [lsort -real -index 1 $loads]] {
    lassign $load iterm x y
    if {$group ne {} && ([llength $group] >= $fanout || abs($y - $first_y) > $reach || abs($x - $first_x) > $reach)} {
      lappend groups $group
      set group {}
    }
    if {$group eq {}} {
      set first_x $x
      set first_y $y
    }
    lappend group $load
  }
  if {$group ne {}} {
    lappend groups $group
  }

  foreach inst $ties {
    set net [[$inst findITerm [tie_output $inst]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set master_cell [[ord::get_db] findMaster $master]
  set index 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $master_cell "tie_${master}_$index"]
    set net [odb::dbNet_create $block "tie_${master}_${index}_net"]
    [$tie findITerm [tie_output $tie]] connect $net
    set x 0.0
    set y 0.0
    foreach load $group {
      [lindex $load 0] connect $net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    $tie setLocation [dbu [snap [expr {$x / [llength $group]}] $::track_pitch_x]] \
      [dbu [snap [expr {$y / [llength $group]}] $::row_height]]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr index
  }
  puts "ties: [llength $loads] loads of $master on $index cells, [llength $ties] before"
}

proc tie_output {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
}
