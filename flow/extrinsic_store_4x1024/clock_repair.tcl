# The derivative's clock repair, a stage on the routed database between detailed routing and finishing. It edits
# clock nets alone and changes no function:
# - the chain of one-load buffers from the clk_s port to the core clock mux goes onto the line between them. The
#   tree builder places such a chain at points of its own grid, which here took the port's edge about three times
#   the direct distance and made every clk_s sink later.
# - buffers go ahead of the bus root mux's scan input, which func does not select, until the scan clock's bus side
#   lies near enough the middle of its core side at both shift corners. The delay cells placed with the tree
#   balance the sides' mean latencies on placement estimates, while routing makes the core side's latest sinks,
#   behind the clock gates of staging entries split between two places, later than the estimates.
# It reports the clock figures before and after the edits on the flow's extraction (5_3_clock_repair.txt).
source flow/common.tcl
source $::env(FLOW_SETUP)
source flow/extrinsic_store/scan.tcl

load_stage 5_route
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
set_extraction_rules_file $::env(EXTRACTION_RULES)
set route_args [list -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer \
  -droute_end_iter $detailed_route_iterations]
set block [ord::get_db_block]
set figures [open [report_file 5_3_clock_repair.txt] w]

# latency of a rising clock edge at a pin, midway between early and late, so that on-chip variation stays out
proc nominal_latency {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# flip-flop and latch clock pins of a clock with their latencies; SRAM and clock-gate pins are no sinks
proc sink_latencies {clock scene} {
  set found [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [get_property [get_lib_cells -of_objects $inst] name] eq $::clock_gate_master} {
      continue
    }
    set latency [nominal_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  if {[dict size $found] == 0} {
    error "no sink of $clock has a latency in scene $scene"
  }
  return $found
}

# earliest and latest sink of each side of the scan clock in a shift scene; the bus side is the registers that
# HCLK clocks in func
proc scan_sides {scene bus_pins} {
  set core {}
  set bus {}
  dict for {pin latency} [sink_latencies scan_clk $scene] {
    if {[dict exists $bus_pins $pin]} {
      lappend bus $latency
    } else {
      lappend core $latency
    }
  }
  return [list [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [tcl::mathfunc::min {*}$bus] \
    [tcl::mathfunc::max {*}$bus] [expr {[tcl::mathop::+ {*}$bus] / double([llength $bus])}] [llength $core] [llength $bus]]
}

# the larger difference between any sink of one side and any of the other, the figure that the limit bounds
proc sides_apart {sides {bus_shift 0.0}} {
  lassign $sides core_early core_late bus_early bus_late
  return [expr {max($bus_late + $bus_shift - $core_early, $core_late - $bus_early - $bus_shift)}]
}

proc report_figures {tag} {
  set_mode func
  foreach scene {slow fast} {
    foreach clock {clk_s clk_det clk_dec HCLK} {
      set values [dict values [sink_latencies $clock $scene]]
      puts $::figures [format "%-7s %-5s %-8s sinks %5d  insertion %.3f to %.3f ns" $tag $scene $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  set_mode shift
  foreach scene {shift_slow shift_fast} {
    set sides [scan_sides $scene $::bus_pins]
    puts $::figures [format "%-7s %-10s scan_clk core side %.3f to %.3f ns, bus side %.3f to %.3f ns, apart %.3f ns (%d and %d sinks)" \
      $tag $scene {*}[lrange $sides 0 3] [sides_apart $sides] {*}[lrange $sides 5 6]]
  }
  set_mode func
  flush $::figures
}

extract_parasitics -for_timing
set bus_pins [sink_latencies HCLK slow]
report_figures routed
global_route -start_incremental

# 1. the chain from the clk_s port to the core mux: buffers of one load each, listed from the port
set core_mux [lindex [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $core_clock_mux [$inst getName]] ? $inst : [continue]}}] 0]
if {$core_mux eq ""} {
  error "no instance matches $core_clock_mux"
}
set chain {}
set net [[$core_mux findITerm A0] getNet]
while {[$net getBTerms] eq {}} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [loads_of $net]] != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "the clk_s net [$net getName] ahead of the core mux is not driven by a buffer of one load"
  }
  set chain [linsert $chain 0 [$driver getInst]]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[llength $chain] < 2} {
  error "the chain from clk_s to the core mux has [llength $chain] buffers, none to move"
}

# the first buffer stays beside the port. On the line from it to the mux, the last buffer goes where the line
# enters the first SRAM's halo on its way, or stays with the mux's own wire where none lies between; the others
# share the distance before it evenly
proc inside_macro {x y} {
  set halo [dbu $::macro_halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}
lassign [[lindex $chain 0] getLocation] start_x start_y
lassign [$core_mux getLocation] end_x end_y
set steps 200
set reach 1.0
for {set step 1} {$step <= $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  if {[inside_macro [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]} {
    set reach [expr {double($step - 1) / $steps}]
    break
  }
}
set moved [llength [lrange $chain 1 end]]
set index 0
foreach inst [lrange $chain 1 end] {
  incr index
  # without a macro on the way the buffers share the whole line with the mux's wire
  set share [expr {$reach < 1.0 ? $reach * $index / $moved : double($index) / ($moved + 1)}]
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($start_x + $share * ($end_x - $start_x))}]
  set y [expr {round($start_y + $share * ($end_y - $start_y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $figures [format "clk_s chain: %s from %.1f %.1f to %.1f %.1f" [$inst getName] [microns $old_x] [microns $old_y] \
    [microns $x] [microns $y]]
}
detailed_placement
check_placement -verbose

# 2. buffers ahead of the bus root mux and its copies, one at a time, until the two sides of the scan clock lie
# within the aim at both shift corners, or one more brings them no closer. The aim leaves the 0.08 ns by which
# sign-off read this database's sides farther apart than the flow's extraction, and some more. Small steps, since
# every picosecond of delay past the aim takes hold slack from the paths from the core side into the bus side in
# shift and capture, which the repair then pads: on this database one delay cell of 0.39 ns at slow and 0.16 ns at
# fast took 174 hold buffers, two buffers of 0.19 and 0.08 ns none. A buffer's delay is taken on placement
# estimates, both sides of the trial on the same estimate, and added to the bus side's routed figures.
set scan_sides_aim 0.45
set repair_delay_master sg13g2_buf_2
proc bus_muxes {} {
  set muxes [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $::bus_clock_mux [$inst getName]] ? $inst : [continue]}}]
  if {$muxes eq {}} {
    error "no instance matches $::bus_clock_mux"
  }
  return $muxes
}

proc add_bus_delay {master_name index} {
  set block [ord::get_db_block]
  set muxes [bus_muxes]
  set net [[[lindex $muxes 0] findITerm A1] getNet]
  $net setDoNotTouch 0
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "bus_scan_clock_repair_delay_$index"]
  set output [odb::dbNet_create $block "bus_scan_clock_repair_delayed_$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}[[lindex $muxes 0] getLocation]
  $cell setPlacementStatus PLACED
  foreach mux $muxes {
    set pin [$mux findITerm A1]
    $pin disconnect
    $pin connect $output
  }
  return $cell
}

proc remove_bus_delay {cell} {
  set output [[$cell findITerm X] getNet]
  set input [[$cell findITerm A] getNet]
  set loads [loads_of $output]
  foreach pin $loads {
    $pin disconnect
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  foreach pin $loads {
    $pin connect $input
  }
}

set_mode shift
set routed_sides [dict create]
foreach scene {shift_slow shift_fast} {
  dict set routed_sides $scene [scan_sides $scene $bus_pins]
}
proc worst_apart {shifts} {
  set worst 0.0
  foreach scene {shift_slow shift_fast} {
    set worst [expr {max($worst, [sides_apart [dict get $::routed_sides $scene] [dict get $shifts $scene]])}]
  }
  return $worst
}
estimate_parasitics -placement
set base_means [dict create]
foreach scene {shift_slow shift_fast} {
  dict set base_means $scene [lindex [scan_sides $scene $bus_pins] 4]
}
set shifts [dict create shift_slow 0.0 shift_fast 0.0]
set added 0
while {[worst_apart $shifts] > $scan_sides_aim} {
  set cell [add_bus_delay $repair_delay_master $added]
  estimate_parasitics -placement
  set trial [dict create]
  foreach scene {shift_slow shift_fast} {
    dict set trial $scene [expr {[lindex [scan_sides $scene $bus_pins] 4] - [dict get $base_means $scene]}]
  }
  puts $figures [format "scan clock: with %d cells the bus side later by %.3f ns at slow and %.3f ns at fast, sides apart by %.3f ns" \
    [expr {$added + 1}] [dict get $trial shift_slow] [dict get $trial shift_fast] [worst_apart $trial]]
  if {[worst_apart $trial] >= [worst_apart $shifts]} {
    remove_bus_delay $cell
    break
  }
  set shifts $trial
  incr added
}
puts $figures [format "scan clock: %d delay cells added ahead of the bus root mux; bus side later by %.3f ns at slow and %.3f ns at fast, sides apart by %.3f ns on the routed figures" \
  $added [dict get $shifts shift_slow] [dict get $shifts shift_fast] [worst_apart $shifts]]
set_mode func
foreach inst [$block getInsts] {
  if {[string match bus_scan_clock_repair_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
detailed_placement
check_placement -verbose
global_connect

# the touched nets routed again, then the last misses as in the route stage
global_route -end_incremental
detailed_route {*}$route_args -output_drc [report_file 5_3_clock_repair_drc.rpt]
raise_port_hold_margin
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin $setup_margin \
  -design_args [list -slew_margin $design_margin -cap_margin $design_margin] \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] -route_args $route_args
puts $figures "wiring faults [check_wiring]"

# saved ahead of extraction, which drops the router's patches
save_stage 5_3_clock_repair
extract_parasitics -for_timing
report_figures repaired
close $figures
report_scene_slacks [report_file 5_3_clock_repair_timing.txt]
report_worst_slack -max
report_worst_slack -min
