# sourced by handoff_timing.tcl once the handed-off files are read

# without the tree flag the budgets carry no reference pin, so that the port delays below can replace them
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the view's arcs hold no uncertainty: the top adds its own
set_clock_uncertainty 0 [all_clocks]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set_clock_uncertainty -from $launch -to $capture 0
  }
}

proc clear_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
}
clear_port_delays

# each clock port's clock with the clocks generated from it
set port_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    dict set port_clocks $clock [list $clock]
  }
}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    set fanin [get_full_name [get_fanin -to [get_property $clock sources] -flat -startpoints_only]]
    dict for {master members} $port_clocks {
      if {[get_full_name [get_property $master sources]] in $fanin} {
        dict lappend port_clocks $master $clock
      }
    }
  }
}

set clock_ports [lmap clock [dict keys $port_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# The view times each port against its clock and leaves out the bounds that start at a port (the resets'
# set_max_delay), so the flat timing does without them too.
foreach port $inputs {
  unset_path_exceptions -setup -from $port
}

set output [open $::env(ARC_RESULT) w]
proc write_arc {kind port clock value} {
  puts $::output [join [list $kind [get_full_name $port] [get_full_name [get_property $clock sources]] [format %.6f $value]] "\t"]
}

# outside load of each output, in pF
foreach port $outputs {
  puts $output [join [list load [get_full_name $port] - [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]] "\t"]
}

proc worst {paths} {
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# An input launched one period of its port clock late has a setup slack of minus the setup arc, and one
# launched at the edge a hold slack of minus the hold arc. An output required at the edge has a setup slack
# of minus the late clock to output, and one without delay a hold slack of the early clock to output. The
# generated clocks rise with their port clock, so one port period apart holds whichever of them captures
# or launches.
proc set_port_delays {clock} {
  set period [get_property $clock period]
  set_input_delay -clock $clock -max $period $::inputs
  set_input_delay -clock $clock -min 0 $::inputs
  set_output_delay -clock $clock -max $period $::outputs
  set_output_delay -clock $clock -min 0 $::outputs
}

# input checks with the block's derates, since the top derates no check arc
dict for {clock members} $port_clocks {
  set_port_delays $clock
  foreach port $inputs {
    set paths [find_timing_paths -from $port -to $members -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$paths ne ""} {
      write_arc setup $port $clock [expr {-[worst $paths]}]
    }
    set paths [find_timing_paths -from $port -to $members -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {$paths ne ""} {
      write_arc hold $port $clock [expr {-[worst $paths]}]
    }
  }
  clear_port_delays
}

# clock to output without derates, which the top puts on the view's delay arcs as on any cell's
unset_timing_derate
dict for {clock members} $port_clocks {
  set_port_delays $clock
  foreach port $outputs {
    set paths [find_timing_paths -from $members -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$paths ne ""} {
      write_arc clock_to_output_max $port $clock [expr {-[worst $paths]}]
    }
    set paths [find_timing_paths -from $members -to $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {$paths ne ""} {
      write_arc clock_to_output_min $port $clock [worst $paths]
    }
  }
  clear_port_delays
}
close $output
