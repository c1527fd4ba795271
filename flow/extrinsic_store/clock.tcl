source flow/common.tcl
source $::env(FLOW_SETUP)
source flow/extrinsic_store/scan.tcl
source flow/extrinsic_store/spares.tcl

# a side's root mux and the copies of it that the tree builder made, which share its inputs
proc side_muxes {side} {
  set pattern [expr {$side eq "bus" ? $::bus_clock_mux : $::core_clock_mux}]
  set muxes [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {$muxes eq {}} {
    error "no instance matches $pattern"
  }
  set net [[[lindex $muxes 0] findITerm A1] getNet]
  foreach mux $muxes {
    if {[[$mux findITerm A1] getNet] ne $net} {
      error "[$mux getName] takes another scan clock than [[lindex $muxes 0] getName]"
    }
  }
  return $muxes
}

# one more delay cell ahead of the scan_clk input of one side's root mux and its copies
proc delay_scan_clock {side master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set muxes [side_muxes $side]
  set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${side}_scan_clock_delay_*]]
  set net [[[lindex $muxes 0] findITerm A1] getNet]
  set cell [odb::dbInst_create $block $master "${side}_scan_clock_delay_$index"]
  set output [odb::dbNet_create $block "${side}_scan_clock_delayed_$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set location [[lindex $muxes 0] getLocation]
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  foreach mux $muxes {
    set pin [$mux findITerm A1]
    $pin disconnect
    $pin connect $output
  }
}

# the delay cell next to the muxes goes again
proc remove_scan_clock_delay {side} {
  set muxes [side_muxes $side]
  set output [[[lindex $muxes 0] findITerm A1] getNet]
  set cell [[driver_of $output] getInst]
  set input [[$cell findITerm A] getNet]
  foreach mux $muxes {
    [$mux findITerm A1] disconnect
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  foreach mux $muxes {
    [$mux findITerm A1] connect $input
  }
}

# latency of a rising clock edge at a pin, midway between early and late
proc pin_latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# latencies of a clock's flip-flops and latches by clock pin; macros and clock gates are no sinks
proc register_latencies {clock scene} {
  set found [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match $::clock_gate_master [get_property [get_lib_cells -of_objects $inst] name]]} {
      continue
    }
    set latency [pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock pin of the register at either end of a timing path
proc path_clock_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  return [get_full_name $clock_pin]
}

# spread between the clock pins of launch and capture registers on every path between two clocks
proc crossing_skew {from to scene latencies} {
  set worst 0.0
  set pairs 0
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $scene \
                 -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set launch [path_clock_pin [get_property $end startpoint]]
    set capture [path_clock_pin [get_property $end endpoint]]
    if {![dict exists $latencies $launch] || ![dict exists $latencies $capture]} {
      continue
    }
    set skew [expr {abs([dict get $latencies $capture] - [dict get $latencies $launch])}]
    set worst [expr {max($worst, $skew)}]
    incr pairs
  }
  return [list $worst $pairs]
}

# in shift both trees hang from scan_clk: mean latency of the core tree's registers less that of the HCLK
# tree's, which are the registers that HCLK clocks in func
proc shift_tree_gap {scene bus_pins} {
  set core {}
  set bus {}
  dict for {pin latency} [register_latencies scan_clk $scene] {
    if {[dict exists $bus_pins $pin]} {
      lappend bus $latency
    } else {
      lappend core $latency
    }
  }
  return [expr {[mean $core] - [mean $bus]}]
}

# the SRAM's clock pin leads its bank's flip-flops. A buffer of its own taps the free-running net of its tree, near
# enough, whose lead at the fast corner, where hold binds, comes closest to the planned lead, while the lead at the
# slow corner, which the SRAM's input paths pay in setup, stays within its limit and the net can take one more load.
# The buffer keeps the wire to the SRAM off the tapped net, whose other sinks it would delay.
proc hang_sram_clock {inst} {
  set pin [$inst findITerm A_CLK]
  set leaf [$pin getNet]
  set name [$inst getName]
  regexp {bank\\?\[(\d+)\\?\]} $name -> bank
  foreach scene {slow fast} {
    set bank_mean($scene) [mean [dict values [dict filter $::core_latencies($scene) key "${::core_prefix}bank\\\[$bank\\\].*"]]]
  }
  set tree [string range [$leaf getName] [string last __ [$leaf getName]] end]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $leaf
  set best_cost $::sram_clock_lead
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*$tree [$net getName]] || [llength [loads_of $net]] >= $::clock_fanout} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > [dbu $::sram_clock_reach]} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival_slow [pin_latency $driver_pin clk_s slow]
    set arrival_fast [pin_latency $driver_pin clk_s fast]
    if {$arrival_slow eq "" || $arrival_fast eq ""} {
      continue
    }
    set arrival_slow [expr {$arrival_slow + [dict get $::sram_clock_buffer_delay slow]}]
    set arrival_fast [expr {$arrival_fast + [dict get $::sram_clock_buffer_delay fast]}]
    if {$bank_mean(slow) - $arrival_slow > $::sram_clock_lead_limit} {
      continue
    }
    set cost [expr {abs($bank_mean(fast) - $arrival_fast - $::sram_clock_lead)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq $leaf} {
    puts "clock: $name/A_CLK stays on its leaf"
    return
  }
  # the new buffer takes its net before the old leaf's driver goes, since removing an unloaded driver also
  # removes the net above it when that net is left without loads, and the chosen net can be that one
  $pin disconnect
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer_master] "sram_clock_buffer_$bank"]
  set output [odb::dbNet_create $block "sram_clock_$bank"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  $pin connect $output
  $buffer setLocation {*}[[[driver_of $best] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set driver [driver_of $leaf]
  if {[loads_of $leaf] eq {} && $driver ne "NULL"} {
    remove_if_unloaded [$driver getInst]
  }
  puts [format "clock: %s/A_CLK behind a buffer on %s, %.3f ns from the planned lead of %.3f ns at fast" $name \
    [$best getName] $best_cost $::sram_clock_lead]
}

# A clock mux drives its tree's root buffer alone. Placed by its pins before the tree existed, the core mux stood
# 230 um from that buffer and 500 um off the line from the clk_s port, and its weak output paid for the wire
# (0.34 ns at slow on the latest clk_s path). Beside the root buffer, the mux drives a stub, and the port's strong
# buffer the long wire.
proc clock_mux_to_root {pattern} {
  set mux [lindex [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}] 0]
  if {$mux eq ""} {
    error "no instance matches $pattern"
  }
  set loads [loads_of [[$mux findITerm X] getNet]]
  if {[llength $loads] == 0} {
    error "[$mux getName] drives no pin"
  }
  # where the tree builder copied a gate beside the root buffer, the mux drives both and goes to their middle
  set x 0
  set y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$mux getLocation] old_x old_y
  $mux setLocation $x $y
  puts [format "clock: %s from %.1f %.1f to %.1f %.1f, beside %s" [$mux getName] [microns $old_x] \
    [microns $old_y] [microns $x] [microns $y] [join [lmap load $loads {[$load getInst] getName}] ", "]]
}

load_stage 3_placed
read_constraints func
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# divider gates at the middle of their own sinks, like the tree buffers they replace
foreach gate [list $detector_gate $decoder_gate] {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "no instance $gate"
  }
  set x 0
  set y 0
  set loads [loads_of [[$inst findITerm GCLK] getNet]]
  foreach iterm $loads {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $inst setLocation $x $y
  puts [format "clock: %s beside its %d sinks at %.1f %.1f" $gate [llength $loads] [microns $x] [microns $y]]
}

detailed_placement

# trees
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_tree_skew -apply_ndr none \
  -buf_list $clock_buffers
set ::clock_tree_built 1
clock_mux_to_root $core_clock_mux
clock_mux_to_root $bus_clock_mux
detailed_placement
read_modes
estimate_parasitics -placement

# SRAM clock lead
foreach scene {slow fast} {
  set core_latencies($scene) [register_latencies clk_s $scene]
}
foreach inst [instances_of $sram_master] {
  hang_sram_clock $inst
}
detailed_placement
estimate_parasitics -placement

# scan chains by clock leaf, before hold repair sees their hops
restitch_scan_chains_by_leaf
detailed_placement
estimate_parasitics -placement

# scan_en tree again, from where the tree builder left the clock gates; the tree planned at global placement
# left 71 leaves over 300 um and five over the buffers' load limit in capture
remove_buffer_tree scan_en
build_buffer_tree scan_en
detailed_placement
estimate_parasitics -placement

# shift clock port: a strong driver for the long wire to both root muxes. A port buffer of buf_1 left repair
# to buffer that wire after the delay cells below had balanced the two trees, which put them 0.86 ns apart.
set scan_clock_driver [[lindex [[[ord::get_db_block] findNet scan_clk] getITerms] 0] getInst]
$scan_clock_driver swapMaster [[ord::get_db] findMaster $scan_clock_driver_master]
detailed_placement
estimate_parasitics -placement

# shift clock into the later tree's root: delay cells go ahead of the other root mux while they bring the two
# trees closer at both corners, the longest first and then shorter ones. In func the delay lies off every clock path. The HCLK tree is the shorter one
# unless clock gates deepen it.
set bus_pins [register_latencies HCLK slow]
set_mode shift
set gaps [lmap scene {shift_slow shift_fast} {shift_tree_gap $scene $bus_pins}]
set side [expr {[lindex $gaps 0] > 0 ? "bus" : "core"}]
set delay_cells 0
foreach master $scan_clock_delay_masters {
  while {1} {
    delay_scan_clock $side $master
    estimate_parasitics -placement
    set trial [lmap scene {shift_slow shift_fast} {shift_tree_gap $scene $bus_pins}]
    if {[tcl::mathfunc::max {*}[lmap gap $trial {expr {abs($gap)}}]] >= [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]} {
      remove_scan_clock_delay $side
      estimate_parasitics -placement
      break
    }
    set gaps $trial
    incr delay_cells
  }
}
puts [format "clock: %d delay cells ahead of the %s root mux; core tree later than HCLK tree by %.3f ns at slow, %.3f ns at fast" \
  $delay_cells [expr {$side eq "bus" ? "HCLK" : "core"}] {*}$gaps]
set_mode func

# the shift clock's nets and cells to both muxes stay as balanced
foreach inst [concat [list $scan_clock_driver] [lmap name [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^(bus|core)_scan_clock_delay_}] {[ord::get_db_block] findInst $name}]] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
save_stage 4_1_tree

# timing in both modes, on the built tree
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
share_tie_cells sg13g2_tielo $clock_fanout $tie_reach
share_tie_cells sg13g2_tiehi $clock_fanout $tie_reach
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recovery_margin
raise_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
buffer_input_ports $port_buffer_master

# spare groups once the tree stands, which they lengthened by 0.14 ns when placed ahead of it
insert_spares
global_connect
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock figures at each corner
set figures [open [report_file 4_cts_clocks.txt] w]
foreach scene {slow fast} {
  foreach clock {clk_s clk_det clk_dec HCLK} {
    set latencies($clock) [register_latencies $clock $scene]
    set values [dict values $latencies($clock)]
    puts $figures [format "%-5s %-8s registers %5d  insertion %.3f to %.3f ns  mean %.3f  spread %.3f" \
      $scene $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  set all [dict merge $latencies(clk_s) $latencies(clk_det) $latencies(clk_dec)]
  foreach divided {clk_det clk_dec} {
    foreach {from to} [list clk_s $divided $divided clk_s] {
      lassign [crossing_skew $from $to $scene $all] skew pairs
      puts $figures [format "%-5s crossing %-7s to %-7s paths %5d  largest skew %.3f ns" $scene $from $to $pairs $skew]
    }
  }
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $sram_master"] -filter "name == A_CLK"] {
    regexp {bank\\?\[(\d+)\\?\]} [get_full_name $pin] -> bank
    set bank_mean [mean [dict values [dict filter $latencies(clk_s) key "${::core_prefix}bank\\\[$bank\\\].*"]]]
    set sram [pin_latency $pin clk_s $scene]
    puts $figures [format "%-5s bank %d  A_CLK %.3f ns  bank registers %.3f ns  lead %.3f ns" $scene $bank $sram $bank_mean [expr {$bank_mean - $sram}]]
  }
}

# in shift both trees hang from scan_clk; the registers of the HCLK tree are those that HCLK clocks in func
set_mode shift
foreach scene {shift_slow shift_fast} {
  set core {}
  set bus {}
  dict for {pin latency} [register_latencies scan_clk $scene] {
    if {[dict exists $latencies(HCLK) $pin]} {
      lappend bus $latency
    } else {
      lappend core $latency
    }
  }
  set skew [expr {max([tcl::mathfunc::max {*}$bus] - [tcl::mathfunc::min {*}$core], [tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$bus])}]
  puts $figures [format "%-10s scan_clk core tree mean %.3f ns  HCLK tree mean %.3f ns  largest skew between them %.3f ns" \
    $scene [mean $core] [mean $bus] $skew]
}
set_mode func
close $figures

# hold into every SRAM input at each corner
set holds [open [report_file 4_cts_sram_hold.txt] w]
foreach scene {slow fast} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $sram_master"] -filter "direction == input"] {
    set path [find_timing_paths -to $pin -path_delay min -scenes $scene]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    puts $holds [format "%-5s %-60s %8.3f" $scene [get_full_name $pin] $slack]
    set worst [expr {min($worst, $slack)}]
  }
  puts $holds [format "%-5s worst hold slack into the SRAMs %.3f ns" $scene $worst]
}
close $holds

report_clock_skew
report_scene_slacks [report_file 4_cts_timing.txt]
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 4_cts
