source [file join [file dirname [info script]] load_layout.tcl]
source $::env(FLOW_SETUP)

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set skew_limit $::env(SKEW_LIMIT)

# insertion and skew belong to the tree at this corner, so on-chip variation stays out of them
unset_timing_derate

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# the larger of the two differences between any sink of one group and any sink of the other
proc apart {first second} {
  set first_late [tcl::mathfunc::max {*}$first]
  set first_early [tcl::mathfunc::min {*}$first]
  set second_late [tcl::mathfunc::max {*}$second]
  set second_early [tcl::mathfunc::min {*}$second]
  return [expr {max($first_late - $second_early, $second_late - $first_early)}]
}

# the database keeps the escapes of bracketed names, and the timer does not
proc odb_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc figure {name value limit} {
  write_row $::output "$::mode $::corner $name" [format %.3f $value] $limit max
}

# register clock pins by clock; macro clock pins count for insertion delay but not for skew
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [odb_name $inst] 1
  }
}
set registers [dict create]
set macro_pins [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    if {[dict exists $macros [instance_of $pin]]} {
      dict lappend macro_pins [get_name $clock] $pin
    } else {
      dict lappend registers [get_name $clock] $pin
    }
  }
}

set output [open $::env(CHECK_RESULT) w]
write_row $output "$mode $corner parasitics" $parasitics - info

if {$mode eq "func"} {
  set insertion_limits [dict create clk_s $::env(CORE_INSERTION_LIMIT) clk_det $::env(DIVIDED_INSERTION_LIMIT) \
    clk_dec $::env(DIVIDED_INSERTION_LIMIT) HCLK -]
  foreach clock {clk_s clk_det clk_dec HCLK} {
    if {![dict exists $registers $clock]} {
      error "no register is clocked by $clock"
    }
    set arrivals [lmap pin [dict get $registers $clock] {arrival $pin}]
    set macro_arrivals {}
    if {[dict exists $macro_pins $clock]} {
      set macro_arrivals [lmap pin [dict get $macro_pins $clock] {arrival $pin}]
    }
    figure "$clock insertion" [tcl::mathfunc::max {*}$arrivals {*}$macro_arrivals] [dict get $insertion_limits $clock]
    figure "$clock skew" [spread $arrivals] $skew_limit
    if {$macro_arrivals ne {}} {
      figure "$clock SRAM clock pins, earliest" [tcl::mathfunc::min {*}$macro_arrivals] -
      figure "$clock SRAM clock pins, latest" [tcl::mathfunc::max {*}$macro_arrivals] -
      figure "$clock flip-flops, earliest" [tcl::mathfunc::min {*}$arrivals] -
    }
  }

  # crossing flip-flops: those that launch or capture a path between clk_s and a divided clock;
  # scan data and clock-gate enables are no crossing in function
  set core_instances [dict create]
  foreach pin [dict get $registers clk_s] {
    dict set core_instances [instance_of $pin] $pin
  }
  foreach divided {clk_det clk_dec} {
    set divided_instances [dict create]
    foreach pin [dict get $registers $divided] {
      dict set divided_instances [instance_of $pin] $pin
    }
    set crossing [dict create]
    foreach {sources sinks} [list $divided_instances $core_instances $core_instances $divided_instances] {
      set outputs {}
      foreach inst [dict keys $sources] {
        lappend outputs {*}[get_pins -quiet $inst/Q]
      }
      foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        if {[regexp {/(SCD|SCE|GATE)$} [get_full_name $pin]]} {
          continue
        }
        set sink [instance_of $pin]
        if {[dict exists $sinks $sink]} {
          dict set crossing $sink 1
        }
      }
      set inputs {}
      foreach inst [dict keys $sinks] {
        lappend inputs {*}[get_pins -quiet $inst/D] {*}[get_pins -quiet $inst/RESET_B]
      }
      foreach pin [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        set source [instance_of $pin]
        if {[regexp {/(CLK|GATE_N)$} [get_full_name $pin]] && [dict exists $sources $source]} {
          dict set crossing $source 1
        }
      }
    }
    set core_arrivals {}
    set divided_arrivals {}
    foreach inst [dict keys $crossing] {
      if {[dict exists $divided_instances $inst]} {
        lappend divided_arrivals [arrival [dict get $divided_instances $inst]]
      } else {
        lappend core_arrivals [arrival [dict get $core_instances $inst]]
      }
    }
    if {$core_arrivals eq {} || $divided_arrivals eq {}} {
      error "no crossing flip-flops found between clk_s and $divided"
    }
    figure "clk_s to $divided crossing skew ([llength $core_arrivals] and [llength $divided_arrivals] flip-flops)" \
      [apart $core_arrivals $divided_arrivals] $skew_limit
  }
} else {
  # the bus side is what the bus root mux and the tree builder's copies of it drive through buffers, inverters and
  # delay cells
  set sink_pins [dict get $registers scan_clk]
  set sink_names [dict create]
  foreach pin $sink_pins {
    dict set sink_names [get_full_name $pin] 1
  }
  set muxes [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $bus_clock_mux [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  if {$muxes eq {}} {
    error "no instance matches $bus_clock_mux"
  }
  set bus_sinks [dict create]
  set nets [lmap mux $muxes {[$mux findITerm X] getNet}]
  set seen [dict create]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[odb_name $inst]/[[$iterm getMTerm] getName]"
      if {[dict exists $sink_names $name]} {
        dict set bus_sinks $name 1
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  set bus_arrivals {}
  set core_arrivals {}
  foreach pin $sink_pins {
    if {[dict exists $bus_sinks [get_full_name $pin]]} {
      lappend bus_arrivals [arrival $pin]
    } else {
      lappend core_arrivals [arrival $pin]
    }
  }
  if {$bus_arrivals eq {} || $core_arrivals eq {}} {
    error "scan_clk reaches [llength $bus_arrivals] sinks on the bus side and [llength $core_arrivals] on the core side"
  }
  set macro_arrivals {}
  if {[dict exists $macro_pins scan_clk]} {
    set macro_arrivals [lmap pin [dict get $macro_pins scan_clk] {arrival $pin}]
  }
  figure "scan_clk insertion" [tcl::mathfunc::max {*}$core_arrivals {*}$bus_arrivals {*}$macro_arrivals] -
  figure "scan_clk core side skew ([llength $core_arrivals] sinks)" [spread $core_arrivals] $skew_limit
  figure "scan_clk bus side skew ([llength $bus_arrivals] sinks)" [spread $bus_arrivals] $skew_limit
  figure "scan_clk skew between the bus and core sides" [apart $core_arrivals $bus_arrivals] $skew_limit
}
close $output
