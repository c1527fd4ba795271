source flow/common.tcl
source flow/extrinsic_store/setup.tcl
source flow/extrinsic_store/scan.tcl

# one more delay cell ahead of the scan_clk input of the HCLK root mux
proc delay_bus_scan_clock {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_clock_delay_master]
  set mux [lindex [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $::bus_clock_mux [$inst getName]] ? $inst : [continue]}}] 0]
  if {$mux eq ""} {
    error "no instance matches $::bus_clock_mux"
  }
  set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] bus_scan_clock_delay_*]]
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  set cell [odb::dbInst_create $block $master "bus_scan_clock_delay_$index"]
  set output [odb::dbNet_create $block "bus_scan_clock_delayed_$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set location [$mux getLocation]
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  $pin disconnect
  $pin connect $output
}

# the delay cell next to the mux goes again
proc remove_bus_scan_delay {} {
  set mux [lindex [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $::bus_clock_mux [$inst getName]] ? $inst : [continue]}}] 0]
  set pin [$mux findITerm A1]
  set output [$pin getNet]
  set cell [[driver_of $output] getInst]
  set input [[$cell findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $pin connect $input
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

# the SRAM's clock pin leads its bank's flip-flops: the pin climbs its branch of the tree to the net whose
# arrival comes closest to the planned lead, where that net can take one more load
proc hang_sram_clock {inst scene} {
  set pin [$inst findITerm A_CLK]
  set leaf [$pin getNet]
  set name [$inst getName]
  regexp {bank\\?\[(\d+)\\?\]} $name -> bank
  set bank_mean [mean [dict values [dict filter $::core_latencies($scene) key "bank\\\[$bank\\\].*"]]]
  set target [expr {$bank_mean - $::sram_clock_lead}]
  set best $leaf
  set best_cost [expr {abs($bank_mean - $target)}]
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [driver_of $net]
    if {$upper eq "NULL"} {
      break
    }
    set arrival [pin_latency [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]] clk_s $scene]
    if {$arrival eq "" || $bank_mean - $arrival > $::sram_clock_lead_limit} {
      break
    }
    set room [expr {[llength [loads_of $net]] < $::clock_fanout || ([llength [loads_of $leaf]] == 1 && $net eq [[[[driver_of $leaf] getInst] findITerm A] getNet])}]
    set cost [expr {abs($arrival - $target)}]
    if {$room && $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq $leaf} {
    puts "clock: $name/A_CLK stays on its leaf"
    return
  }
  $pin disconnect
  $pin connect $best
  set driver [driver_of $leaf]
  if {[loads_of $leaf] eq {} && $driver ne "NULL"} {
    remove_if_unloaded [$driver getInst]
  }
  puts [format "clock: %s/A_CLK on %s, aimed %.3f ns ahead of its bank's mean %.3f ns" $name [$best getName] $::sram_clock_lead $bank_mean]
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
read_modes
estimate_parasitics -placement

# SRAM clock lead, set at the slow corner
set core_latencies(slow) [register_latencies clk_s slow]
foreach inst [instances_of $sram_master] {
  hang_sram_clock $inst slow
}
detailed_placement
estimate_parasitics -placement

# shift clock port: a strong driver for the long wire to both root muxes. A port buffer of buf_1 left repair
# to buffer that wire after the delay cells below had balanced the two trees, which put them 0.86 ns apart.
set scan_clock_driver [[lindex [[[ord::get_db_block] findNet scan_clk] getITerms] 0] getInst]
$scan_clock_driver swapMaster [[ord::get_db] findMaster $scan_clock_driver_master]
detailed_placement
estimate_parasitics -placement

# shift clock into the HCLK root: delay cells are added while they bring the two trees closer at both corners.
# In func the delay lies off every clock path, so functional HCLK keeps its short tree.
set bus_pins [register_latencies HCLK slow]
set_mode shift
set gaps [lmap scene {shift_slow shift_fast} {shift_tree_gap $scene $bus_pins}]
set delay_cells 0
while {1} {
  delay_bus_scan_clock
  estimate_parasitics -placement
  set trial [lmap scene {shift_slow shift_fast} {shift_tree_gap $scene $bus_pins}]
  if {[tcl::mathfunc::max {*}[lmap gap $trial {expr {abs($gap)}}]] >= [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]} {
    remove_bus_scan_delay
    estimate_parasitics -placement
    break
  }
  set gaps $trial
  incr delay_cells
}
puts [format "clock: %d delay cells ahead of the HCLK root mux; core tree later than HCLK tree by %.3f ns at slow, %.3f ns at fast" \
  $delay_cells {*}$gaps]
set_mode func

# the shift clock's nets and cells to both muxes stay as balanced
foreach inst [concat [list $scan_clock_driver] [lmap name [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] bus_scan_clock_delay_*] {[ord::get_db_block] findInst $name}]] {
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
repair_design
repair_timing -setup -setup_margin $setup_margin
raise_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
buffer_input_ports $port_buffer_master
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
    set bank_mean [mean [dict values [dict filter $latencies(clk_s) key "bank\\\[$bank\\\].*"]]]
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
