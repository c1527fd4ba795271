source [file join [file dirname [info script]] load_layout.tcl]
source $::env(FLOW_SETUP)

# port budgets count from the registers' mean clock arrival, which the constraints take as they are read;
# load_layout.tcl reads them before the parasitics, so they are read once more with the wires in place. The
# first reading names no reference register, so the second may replace every port delay.
set ::clock_tree_built 1
read_sdc [mode_sdc $::env(CHECK_MODE)]
set_propagated_clock [all_clocks]

# setup at slow and hold at fast by default; CHECK_KIND asks for the other check, such as hold at slow, where the
# SRAM inputs' hold binds
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {![dict exists {slow 1 fast 1} $corner]} {
  error "path classes are reported at slow and fast, not at corner $corner"
}
set check [expr {[info exists ::env(CHECK_KIND)] && $::env(CHECK_KIND) ne "" ? $::env(CHECK_KIND) : ($corner eq "slow" ? "setup" : "hold")}]
if {![dict exists {setup 1 hold 1} $check]} {
  error "path classes are reported for setup or hold, not $check"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]
set column "$mode $corner $check"

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# a port by its name, a register by its instance; only instance pins have a divider in their names
proc key_of {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    return $name
  }
  return [instance_of $object]
}

# registers, latches and SRAMs by their clock pin
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [instance_of $pin] $pin
}
set async_pins [all_registers -async_pins]
set async_names [dict create]
foreach pin $async_pins {
  dict set async_names [get_full_name $pin] 1
}

# data pins by kind: scan data, scan enable, and the rest (D, SRAM inputs, clock-gate enables)
set scan_data_pins {}
set scan_enable_pins {}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[dict exists $async_names $name]} {
    continue
  }
  switch -regexp -- $name {
    {/SCD$} { lappend scan_data_pins $pin }
    {/SCE$} { lappend scan_enable_pins $pin }
    default { dict lappend data_pins [instance_of $pin] $pin }
  }
}
# clock gates: the functional enable (GATE) and the test enable (SCE), each with its gating check
set gate_enable_pins {}
set test_enable_pins {}
foreach gate [get_cells -filter "ref_name == $clock_gate_master"] {
  dict lappend data_pins [get_full_name $gate] [get_pins [get_full_name $gate]/GATE]
  lappend gate_enable_pins [get_pins [get_full_name $gate]/GATE]
  lappend test_enable_pins [get_pins [get_full_name $gate]/SCE]
}
if {$gate_enable_pins eq {}} {
  error "the netlist has no clock gate $clock_gate_master"
}
# the SE pins are the flip-flops' alone
set gate_names [dict create]
foreach pin $test_enable_pins {
  dict set gate_names [get_full_name $pin] 1
}
set scan_enable_pins [lmap pin $scan_enable_pins {expr {[dict exists $gate_names [get_full_name $pin]] ? [continue] : $pin}}]

set srams [lmap cell [get_cells -filter "ref_name == $sram_master"] {get_full_name $cell}]
set latches [lmap cell [get_cells -filter "ref_name == $lockup_master"] {get_full_name $cell}]
foreach {what list} [list SRAMs $srams "lock-up latches" $latches] {
  if {$list eq {}} {
    error "the netlist has no $what"
  }
}

# units by instance name, each of which must match something
set unit_patterns {
  detector_port {^u_detector_port\.}
  decoder_port {^u_decoder_port\.}
  detector_reorder {^u_detector_reorder\.}
  decoder_reorder {^u_decoder_reorder\.}
  read_data {\.u_bank_tile\.return_data\[}
  return_bus {\.u_bank_tile\.return_}
  detector_staging {\.u_bank_tile\.detector_entry\[}
  decoder_staging {\.u_bank_tile\.decoder_entry\[}
  reset_synchronizers {\.u_[a-z_]*reset[a-z_]*_sync\.}
}
# the derivative's units stand under its wrapper
set unit_patterns [string map [list ^u_ "^[string map {. \\.} $core_prefix]u_"] $unit_patterns]
set units [dict create]
set instances [lsort -unique [concat [dict keys $clock_pins] [dict keys $data_pins]]]
foreach {unit pattern} $unit_patterns {
  dict set units $unit [lsearch -all -inline -regexp $instances $pattern]
  if {[dict get $units $unit] eq {}} {
    error "no register or clock gate matches $pattern ($unit)"
  }
}

# the bus side is what the bus root mux and the tree builder's copies of it reach through the tree's buffers,
# inverters, delay cells and gates
set mux [get_cells -quiet $bus_clock_mux]
if {[llength $mux] == 0} {
  error "no instance matches $bus_clock_mux"
}
set bus_side [dict create]
set drivers [get_pins -of_objects $mux -filter "direction == output"]
set seen [dict create]
while {$drivers ne {}} {
  set driver [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  if {[dict exists $seen [get_full_name $driver]]} {
    continue
  }
  dict set seen [get_full_name $driver] 1
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [$load instance]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [get_property $cell ref_name]]} {
      lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    } else {
      dict set bus_side [get_full_name $cell] 1
    }
  }
}
set bus_registers [lmap inst [dict keys $clock_pins] {expr {[dict exists $bus_side $inst] ? $inst : [continue]}}]
set core_registers [lmap inst [dict keys $clock_pins] {expr {[dict exists $bus_side $inst] ? [continue] : $inst}}]
if {$bus_registers eq {}} {
  error "$bus_clock_mux reaches no register"
}

proc clocks_of {names} {
  return [lmap name $names {expr {[dict exists $::clock_pins $name] ? [dict get $::clock_pins $name] : [continue]}}]
}

proc data_of {names} {
  set pins {}
  foreach name $names {
    if {[dict exists $::data_pins $name]} {
      lappend pins {*}[dict get $::data_pins $name]
    }
  }
  return $pins
}

# ports by interface; every port must fall into exactly one group
set port_patterns {
  clock {^(clk_s|HCLK|scan_clk)$}
  reset {^(rst_n|HRESETn)$}
  mode {^scan_mode$}
  strobes {^(div_sync|sector_start|sector_done|sector_error|det_phase|dec_phase)$}
  detector {^det_}
  decoder {^dec_}
  AHB {^H}
  enable {^scan_en$}
  scan {^scan_(in|out)}
}
set ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set group ""
  foreach {candidate pattern} $port_patterns {
    if {[regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    error "port $name belongs to no interface"
  }
  set direction [expr {[lsearch -exact [lmap p [all_inputs] {get_full_name $p}] $name] >= 0 ? "inputs" : "outputs"}]
  dict lappend ports "$group $direction" $port
}

# classes, each a list of from and to pin lists (empty for any); a class may hold several searches
set classes {}
proc add_class {name searches} {
  set keys {}
  foreach {from to} $searches {
    set from_keys [dict create]
    foreach pin $from {
      dict set from_keys [key_of $pin] 1
    }
    set to_keys [dict create]
    foreach pin $to {
      dict set to_keys [get_full_name $pin] 1
    }
    lappend keys $from_keys $to_keys
  }
  lappend ::classes [dict create name $name searches $searches keys $keys]
}

set all_clocks [dict values $clock_pins]
set sram_inputs [data_of $srams]
set sram_clocks [clocks_of $srams]
set port_registers [concat [dict get $units detector_port] [dict get $units decoder_port]]
set reorder [concat [dict get $units detector_reorder] [dict get $units decoder_reorder]]
set latch_data [lmap name $latches {get_pins $name/D}]

add_class "SRAM read" [list $sram_clocks [data_of [dict get $units read_data]]]
add_class "SRAM inputs" [list $all_clocks $sram_inputs]
add_class "detector write bus" [list [clocks_of [dict get $units detector_port]] [data_of [dict get $units detector_staging]]]
add_class "decoder write bus" [list [clocks_of [dict get $units decoder_port]] [data_of [dict get $units decoder_staging]]]
add_class "return buses" [list [clocks_of [dict get $units return_bus]] [data_of $reorder]]
add_class "reorder buffers to the ports" [list [clocks_of $reorder] [data_of $port_registers]]
foreach group {detector decoder AHB strobes scan} {
  if {[dict exists $ports "$group inputs"]} {
    add_class "$group inputs" [list [dict get $ports "$group inputs"] {}]
  }
}
foreach group {detector decoder AHB strobes scan} {
  if {[dict exists $ports "$group outputs"]} {
    add_class "$group outputs" [list {} [dict get $ports "$group outputs"]]
  }
}
add_class "HCLK to the core" [list [clocks_of $bus_registers] [data_of $core_registers]]
add_class "the core to HCLK" [list [clocks_of $core_registers] [data_of $bus_registers]]
add_class "resets from the pins" [list [dict get $ports "reset inputs"] $async_pins]
add_class "resets from the synchronizers" [list $all_clocks $async_pins]
add_class "scan chains" [list $all_clocks $scan_data_pins]
add_class "scan_en to the SE pins" [list [dict get $ports "enable inputs"] $scan_enable_pins]
add_class "scan_en to the test enables" [list [dict get $ports "enable inputs"] $test_enable_pins]
add_class "clock gate enables" [list $all_clocks $gate_enable_pins]
add_class "lock-up latch" [list {} $latch_data [clocks_of $latches] {}]

# classes that have no path of this kind by design, with the reason
set exempt {
  "resets from the pins" hold "false path for hold, the synchronizers decide the release"
  "HCLK to the core" "func hold" "false path for hold between asynchronous clocks"
  "the core to HCLK" "func hold" "false path for hold between asynchronous clocks"
  "resets from the synchronizers" shift "scan_mode bypasses the synchronizers"
  "resets from the synchronizers" capture "scan_mode bypasses the synchronizers"
  "SRAM inputs" shift "A_MEN is held low, so the SRAMs check no input"
  "SRAM inputs" capture "A_MEN is held low, so the SRAMs check no input"
  "scan_en to the SE pins" func "scan_en is held at 0 by case analysis"
  "scan_en to the SE pins" shift "scan_en is held at 1 by case analysis"
  "scan_en to the test enables" func "scan_en is held at 0 by case analysis"
  "scan_en to the test enables" shift "scan_en is held at 1 by case analysis"
  "clock gate enables" shift "scan_en holds every clock gate open"
}

proc exemption {name} {
  foreach {class when reason} $::exempt {
    if {$class eq $name && [llength [lmap word $when {expr {$word in [list $::mode $::check] ? 1 : [continue]}}]] == [llength $when]} {
      return $reason
    }
  }
  return ""
}

proc worst_of {searches} {
  set worst ""
  foreach {from to} $searches {
    set arguments [list -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$from ne {}} {
      lappend arguments -from $from
    }
    if {$to ne {}} {
      lappend arguments -to $to
    }
    # a path end lives only until the next search, and an arrival query is one, so the worst end of the search
    # is taken apart before anything else is asked
    set ends [find_timing_paths {*}$arguments]
    if {$ends eq {}} {
      continue
    }
    set candidate [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $candidate slack]} {
        set candidate $end
      }
    }
    set split [split_path $candidate]
    if {$worst eq "" || [dict get $split slack] < [dict get $worst slack]} {
      set worst $split
    }
  }
  return $worst
}

proc member {class start end} {
  foreach {from_keys to_keys} [dict get $class keys] {
    if {([dict size $from_keys] == 0 || [dict exists $from_keys $start])
        && ([dict size $to_keys] == 0 || [dict exists $to_keys $end])} {
      return 1
    }
  }
  return 0
}

proc classes_of {split} {
  set start [dict get $split start]
  if {![dict get $split port]} {
    set start [string range $start 0 [expr {[string last / $start] - 1}]]
  }
  set finish [dict get $split end]
  return [lmap class $::classes {expr {[member $class $start $finish] ? [dict get $class name] : [continue]}}]
}

# launch and capture latency, cell and wire delay; the rest is the check itself (edge, uncertainty, pessimism
# removal, setup or hold time, port budget), so that slack = rest + skew - cell - wire for setup and
# rest - skew + cell + wire for hold. An input port launches at its arrival, input delay included.
proc split_path {end} {
  # the path end's own figures first: an arrival query at a pin frees the path ends of the last search
  set capture [ns [$end target_clk_delay]]
  set slack [get_property $end slack]
  set role [$end check_role]
  set path_delay [$end is_path_delay]
  set timer_skew [$end clk_skew]
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  set start_clock [get_property $end startpoint_clock]
  set points [get_property $end points]
  set arrivals [lmap point $points {list [get_property $point pin] [get_property $point arrival]}]
  lassign [lindex $arrivals 0] first previous
  set cell 0.0
  set wire 0.0
  if {[$first is_top_level_port]} {
    set launch $previous
  } else {
    set clock_pin [dict get $::clock_pins [instance_of $first]]
    set edge rise
    set offset 0.0
    # the lock-up latch opens on the falling edge at its active-low enable
    if {[regexp {_N$} [get_full_name $clock_pin]]} {
      set edge fall
      set offset [ns [lindex [$start_clock waveform] 1]]
    }
    set clock_arrival [get_property $clock_pin arrival_${::delay}_$edge]
    set launch [expr {$clock_arrival - $offset}]
    set cell [expr {$previous - $clock_arrival}]
  }
  foreach entry [lrange $arrivals 1 end] {
    lassign $entry pin arrival
    if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      set cell [expr {$cell + $arrival - $previous}]
    }
    set previous $arrival
  }
  # a bound set with -ignore_clock_latency counts the data path alone, and the timer then gives it no skew
  set ignored [expr {$path_delay && $timer_skew == 0}]
  if {$path_delay} {
    append role " (bound)"
  }
  if {$ignored} {
    set capture 0.0
    if {![$first is_top_level_port]} {
      set launch 0.0
    }
  }
  set skew [expr {$capture - $launch}]
  if {$::check eq "setup"} {
    set rest [expr {$slack - $skew + $cell + $wire}]
  } else {
    set rest [expr {$slack + $skew - $cell - $wire}]
  }
  return [dict create slack $slack launch $launch capture $capture skew $skew cell $cell wire $wire rest $rest \
    role $role start $start_name end $end_name \
    port [$first is_top_level_port]]
}

set output [open $::env(CHECK_RESULT) w]
set details [open $::env(CHECK_DETAILS) w]
write_row $output "parasitics | $column" $parasitics - info
puts $details "worst $check paths by class, mode $mode, corner $corner, parasitics $parasitics"
puts $details "slack = rest + skew - cell - wire for setup, rest - skew + cell + wire for hold; skew = capture - launch"
puts $details ""
set header [format "%-30s %8s %8s %8s %8s %8s %8s %8s  %-16s %s" class slack launch capture skew cell wire rest role "start / end"]
puts $details $header

# worst path of each class
set missing 0
set worst_by_class [dict create]
foreach class $classes {
  set name [dict get $class name]
  set split [worst_of [dict get $class searches]]
  set reason [exemption $name]
  if {$split eq ""} {
    if {$reason ne ""} {
      write_row $output "$name | $column" n/a - info
      puts $details [format "%-30s %8s  no path: %s" $name n/a $reason]
    } else {
      incr missing
      write_row $output "$name | $column" none - info
      puts $details [format "%-30s %8s  no path found" $name none]
    }
    continue
  }
  dict set worst_by_class $name $split
  write_row $output "$name | $column" [format %.3f [dict get $split slack]] - info
  set launch [format %.3f [dict get $split launch]]
  if {[dict get $split port]} {
    append launch "p"
  }
  puts $details [format "%-30s %8.3f %8s %8.3f %8.3f %8.3f %8.3f %8.3f  %-16s %s" $name [dict get $split slack] \
    $launch [dict get $split capture] [dict get $split skew] [dict get $split cell] [dict get $split wire] \
    [dict get $split rest] [dict get $split role] [dict get $split start]]
  puts $details [format "%-30s %8s %8s %8s %8s %8s %8s %8s  %-16s %s" "" "" "" "" "" "" "" "" "" [dict get $split end]]
  if {$reason ne ""} {
    puts $details [format "%-30s %8s  paths found, although: %s" "" "" $reason]
  }
}
puts $details "launch marked p: an input port's arrival, its input delay included; role (bound): set_max_delay, whose"
puts $details "latencies are 0 where it ignores clock latency"
write_row $output "classes without a path | $column" $missing 0 max

# the block's worst path of this check and the classes it falls into
set block [worst_of {{} {}}]
if {$block eq ""} {
  error "no $check path in mode $mode"
}
set block_classes [classes_of $block]
set block_slack [dict get $block slack]
write_row $output "block worst | $column" [format %.3f $block_slack] - info
write_row $output "block worst class | $column" [expr {$block_classes eq {} ? "none" : [join $block_classes ", "]}] - info
set figure "${check}_slack_${mode}_[file rootname [file tail $::env(CHECK_SPEF)]]_ns"
set signoff_value -
if {[file exists $::env(SIGNOFF_REPORT)]} {
  package require json
  set handle [open $::env(SIGNOFF_REPORT)]
  set report [json::json2dict [read $handle]]
  close $handle
  if {[dict exists $report figures $figure]} {
    set signoff_value [format %.3f [dict get $report figures $figure]]
  }
}
write_row $output "block worst, sign-off | $column" $signoff_value - info
puts $details ""
puts $details [format "block worst %s: %.4f ns (%s), %s to %s, in class %s; sign-off %s: %s" $check $block_slack \
  [dict get $block role] [dict get $block start] [dict get $block end] \
  [expr {$block_classes eq {} ? "none" : [join $block_classes ", "]}] $figure $signoff_value]

# SRAM inputs by pin group; the byte mask is tied on
puts $details ""
puts $details "SRAM inputs by pin"
foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM} {
  set pins [lmap pin $sram_inputs {expr {[regexp "/${group}(\\\[\\d+\\\])?$" [get_full_name $pin]] ? $pin : [continue]}}]
  if {$pins eq {}} {
    error "the SRAMs have no pin $group"
  }
  set worst [worst_of [list $all_clocks $pins]]
  if {$worst eq ""} {
    set constant [llength [lmap pin $pins {expr {[sta::pin_sim_logic_value $pin] in {0 1} ? 1 : [continue]}}]]
    puts $details [format "  %-8s %8s  %d of %d pins constant" $group none $constant [llength $pins]]
    continue
  }
  puts $details [format "  %-8s %8.3f  %s to %s" $group [dict get $worst slack] [dict get $worst start] [dict get $worst end]]
}

# each SRAM clock pin against its bank's flip-flops
puts $details ""
puts $details "SRAM clock pin latency against the bank's flip-flops ($delay arrivals; lead = flip-flop - A_CLK)"
foreach sram $srams {
  if {![regexp {^(.*\.u_bank_tile\.)} $sram -> tile]} {
    error "SRAM $sram stands in no bank tile"
  }
  set sram_latency [get_property [dict get $clock_pins $sram] arrival_${delay}_rise]
  set latencies {}
  foreach inst [dict keys $clock_pins] {
    if {$inst ne $sram && [string first $tile $inst] == 0} {
      lappend latencies [get_property [dict get $clock_pins $inst] arrival_${delay}_rise]
    }
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts $details [format "  %-40s A_CLK %.3f  flip-flops %.3f to %.3f  lead %.3f to %.3f" $sram $sram_latency \
    $earliest $latest [expr {$earliest - $sram_latency}] [expr {$latest - $sram_latency}]]
}

# hold buffers and input delay cells by the classes of the paths through them
if {$check eq "hold"} {
  set inserted [dict create]
  foreach cell [get_cells hold*] {
    dict set inserted [get_full_name $cell] "hold buffers"
  }
  foreach cell [get_cells input*] {
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      dict set inserted [get_full_name $cell] "input delay cells"
    }
  }
  set counts [dict create]
  foreach {inst kind} $inserted {
    set cell [get_cells $inst]
    set starts [dict create]
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat -trace_arcs enabled] {
      dict set starts [key_of $pin] 1
    }
    set ends [dict create]
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat -trace_arcs enabled] {
      dict set ends [get_full_name $pin] 1
    }
    set found 0
    foreach class $classes {
      set hit 0
      foreach {from_keys to_keys} [dict get $class keys] {
        set from_hit [expr {[dict size $from_keys] == 0 && [dict size $starts] > 0}]
        foreach start [dict keys $starts] {
          if {$from_hit} {
            break
          }
          set from_hit [dict exists $from_keys $start]
        }
        set to_hit [expr {[dict size $to_keys] == 0 && [dict size $ends] > 0}]
        foreach finish [dict keys $ends] {
          if {$to_hit} {
            break
          }
          set to_hit [dict exists $to_keys $finish]
        }
        if {$from_hit && $to_hit} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict incr counts "[dict get $class name]|$kind"
        incr found
      }
    }
    dict incr counts "all|$kind"
    if {$found == 0} {
      dict incr counts "none|$kind"
    }
    if {$found > 1} {
      dict incr counts "several|$kind"
    }
  }
  puts $details ""
  puts $details "hold buffers (hold*) and input delay cells (input*, delay masters) on paths of each class; a cell on"
  puts $details "paths of several classes counts in each"
  puts $details [format "  %-30s %8s %8s %10s" class hold input "worst hold"]
  foreach class $classes {
    set name [dict get $class name]
    set counted {}
    foreach kind {"hold buffers" "input delay cells"} {
      set value [expr {[dict exists $counts "$name|$kind"] ? [dict get $counts "$name|$kind"] : 0}]
      write_row $output "$name | $mode $kind" $value - info
      lappend counted $value
    }
    set worst -
    if {[dict exists $worst_by_class $name]} {
      set worst [format %.3f [dict get $worst_by_class $name slack]]
    }
    puts $details [format "  %-30s %8d %8d %10s" $name {*}$counted $worst]
  }
  foreach {label key} {"in no class" none "in several classes" several "all" all} {
    set counted {}
    foreach kind {"hold buffers" "input delay cells"} {
      set value [expr {[dict exists $counts "$key|$kind"] ? [dict get $counts "$key|$kind"] : 0}]
      write_row $output "$label | $mode $kind" $value - info
      lappend counted $value
    }
    puts $details [format "  %-30s %8d %8d" $label {*}$counted]
  }
}

close $details
close $output
