proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a tie cell or buffer left without loads goes, and so does whatever drove it alone
proc remove_if_unloaded {inst} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net ne "NULL" && ([loads_of $net] ne {} || [$net getBTerms] ne {})} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    set driver [driver_of $input]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_tie* $master] || [string match sg13g2_buf_* $master]} {
        remove_if_unloaded [$driver getInst]
      }
    }
  }
}

proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set masters [dict create]
  foreach {plain scan} $::scan_flop_map {
    dict set masters $plain [$db findMaster $scan]
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [dict get $masters $master] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: replaced $count flip-flops"
  return $count
}

proc force_clock_gates_in_shift {} {
  set enable [port_net scan_en]
  set count 0
  foreach inst [instances_of $::clock_gate_master] {
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable getName]} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $enable
    if {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        remove_if_unloaded [$driver getInst]
      }
    }
    incr count
  }
  puts "scan: [llength [instances_of $::clock_gate_master]] clock gates, $count newly forced on by scan_en"
}

# the port whose tree clocks a register in function, found through buffers, inverters, clock gates and muxes
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_source_of([$net getName])]} {
      return $::clock_source_of([$net getName])
    }
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source unknown
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* { set next [$inst findITerm A0] }
      sg13g2_*gcp_* { set next [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set next [$inst findITerm A] }
      default { set source unknown; break }
    }
    set net [$next getNet]
  }
  if {$net eq "NULL"} {
    set source unknown
  }
  set ::clock_source_of([[$iterm getNet] getName]) $source
  return $source
}

# spare flip-flops stay off the chains
proc scan_flops {} {
  set scan_masters [dict values $::scan_flop_map]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# boustrophedon order through horizontal bands from north to south
proc snake_order {entries band_height} {
  set bands [dict create]
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend bands [expr {int(floor($y / $band_height))}] $entry
  }
  set ordered {}
  set westward 0
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $band]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    set ordered [concat $ordered $sorted]
    set westward [expr {!$westward}]
  }
  return $ordered
}

proc q_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $output connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  set location [$reference getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc tie_high_net {} {
  set block [ord::get_db_block]
  set net [$block findNet lockup_tie_high]
  if {$net eq "NULL"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_high_master] lockup_tie]
    set net [odb::dbNet_create $block lockup_tie_high]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    set ::lockup_tie $tie
  }
  return $net
}

# eight chains of equal length cut from one path
proc cut_scan_path {path} {
  set total [llength $path]
  set chains {}
  set start 0
  for {set k 0} {$k < $::scan_chain_count} {incr k} {
    set length [expr {$total / $::scan_chain_count + ($k < $total % $::scan_chain_count ? 1 : 0)}]
    set chain [lrange $path $start [expr {$start + $length - 1}]]
    incr start $length
    # keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && [string match $::synchronizer_first_stage [[lindex $chain $swap 0] getName]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $moved
    }
    lappend chains $chain
  }
  return $chains
}

# a full leaf of a built tree takes no latch: a sibling leaf with room clocks it instead, or the nearest net of
# the tree with room
proc lockup_clock_net {net} {
  if {[llength [loads_of $net]] < $::clock_fanout} {
    return $net
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [loads_of [[[$driver getInst] findITerm A] getNet]] {
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set sibling [$output getNet]
      if {$sibling ne "NULL" && [llength [loads_of $sibling]] < $::clock_fanout} {
        return $sibling
      }
    }
  }
  # else the nearest net of the same tree with room, whose skew to the full leaf is that of the tree
  set tree [string range [$net getName] [string last __ [$net getName]] end]
  lassign [[$driver getInst] getLocation] x y
  set best NULL
  set best_distance Inf
  foreach candidate [[ord::get_db_block] getNets] {
    if {![string match clknet_*$tree [$candidate getName]] || [llength [loads_of $candidate]] >= $::clock_fanout} {
      continue
    }
    set candidate_driver [driver_of $candidate]
    if {$candidate_driver eq "NULL" || ![string match sg13g2_buf_* [[[$candidate_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$candidate_driver getInst] getLocation] candidate_x candidate_y
    set gap [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  error "scan: no clock net with room for a lock-up latch beside [$net getName]"
}

# the flops of one chain from its input net on, with a lock-up latch wherever the clock changes; gives the net
# and flop at the end. A tie net of its own can be asked for, since the shared one is split only at placement.
proc link_scan_chain {chain net own_tie} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $::lockup_master]
  set previous_domain ""
  set previous_inst ""
  foreach element $chain {
    lassign $element inst domain
    if {$previous_inst ne "" && $domain ne $previous_domain} {
      set name "lockup_$::lockup_count"
      set latch [odb::dbInst_create $block $lockup $name]
      place_beside $latch $previous_inst
      [$latch findITerm D] connect $net
      set clock_net [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm GATE_N] connect [expr {$own_tie ? [lockup_clock_net $clock_net] : $clock_net}]
      if {$own_tie} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_high_master] "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_tie_high"]
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
        place_beside $tie $latch
        [$latch findITerm RESET_B] connect $tie_net
      } else {
        [$latch findITerm RESET_B] connect [tie_high_net]
        place_beside $::lockup_tie $latch
      }
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      incr ::lockup_count
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
    set previous_domain $domain
    set previous_inst $inst
  }
  return [list $net $previous_inst]
}

# chains are cut from one path through the bus domain's flops and then the core domain's, so that a chain
# changes trees at most once and every chain ends on the core tree, against whose clock scan_out is timed in
# func; a lock-up latch on the launching flop's clock holds the value across the skew
proc stitch_scan_chains {} {
  array unset ::clock_source_of
  set entries(core) {}
  set entries(bus) {}
  set entries(other) {}
  foreach inst [scan_flops] {
    set source [clock_source [$inst findITerm CLK]]
    set location [$inst getLocation]
    set entry [list $inst [microns [lindex $location 0]] [microns [lindex $location 1]]]
    if {$source eq $::core_clock_port} {
      lappend entries(core) $entry
    } elseif {$source eq $::bus_clock_port} {
      lappend entries(bus) $entry
    } else {
      lappend entries(other) $entry
    }
  }
  if {$entries(other) ne {}} {
    error "scan: [llength $entries(other)] flops on no known clock tree, such as [[lindex $entries(other) 0 0] getName]"
  }
  set path {}
  foreach domain {bus core} {
    foreach entry [snake_order $entries($domain) 40.0] {
      lappend path [list [lindex $entry 0] $domain]
    }
  }

  set ::lockup_count 0
  set k 0
  foreach chain [cut_scan_path $path] {
    lassign [link_scan_chain $chain [port_net "scan_in\[$k\]"] 0] net last
    connect_scan_output $k $net $last
    puts "scan: chain $k has [llength $chain] flops"
    incr k
  }
  puts "scan: [llength $path] flops in $::scan_chain_count chains, $::lockup_count lock-up latches"
}

# each output port gets a net and buffer of its own; synthesis may have tied several ports, and other
# constant pins, to one net
proc connect_scan_output {k net last} {
  set block [ord::get_db_block]
  set name "scan_out\[$k\]"
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[$old getName] eq $name} {
      $old rename "scan_out_${k}_tie"
    }
    if {[loads_of $old] eq {} && [$old getBTerms] eq {}} {
      set driver [driver_of $old]
      if {$driver ne "NULL"} {
        $driver disconnect
        remove_if_unloaded [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set output_net [odb::dbNet_create $block $name]
  $bterm connect $output_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_master] "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  place_beside $buffer $last
}

# restitch after the clock tree

proc is_port_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  return [expr {$input ne "NULL" && [$input getBTerms] ne {}}]
}

# the net that a chain starts from: the input port's buffer, where placement put one
proc scan_input_net {k} {
  set net [port_net "scan_in\[$k\]"]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# the input of the output port's buffer, which placement puts at every output
proc scan_output_pin {k} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$k\]"] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$driver eq "NULL" || [string match scan_out_buffer_* [[$driver getInst] getName]]
      || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$k\] has no port buffer"
  }
  return [[$driver getInst] findITerm A]
}

# every scan data pin, lock-up latch and scan output buffer comes off its net; the buffers and inverters that
# repair put on those nets go once they drive nothing, back to a register or a port's buffer
proc unstitch_scan_chains {} {
  set block [ord::get_db_block]
  set released [dict create]
  set pins [lmap inst [scan_flops] {$inst findITerm SCD}]
  for {set k 0} {$k < $::scan_chain_count} {incr k} {
    lappend pins [scan_output_pin $k]
  }
  foreach pin $pins {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set released [$net getName] 1
      $pin disconnect
    }
  }

  set latches 0
  foreach inst [instances_of $::lockup_master] {
    if {![string match lockup_* [$inst getName]]} {
      continue
    }
    set ties {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set released [$net getName] 1
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend ties $net
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach net $ties {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [loads_of $net] eq {} && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    incr latches
  }

  set removed 0
  set queue [dict keys $released]
  while {$queue ne {}} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads_of $net] ne {} || [$net getBTerms] ne {} || [$net isSpecial]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [is_port_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend queue [$input getName]
    }
  }
  puts "scan: chains taken apart, $latches lock-up latches and $removed buffers and inverters removed"
}

# a register's clock net up through the tree's buffers, inverters and clock gates to the root mux, leaf first,
# and whether the way inverts
proc clock_branch {net} {
  set branch {}
  set inversions 0
  while {$net ne "NULL"} {
    lappend branch [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_*gcp_* { set next [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_dlygate* { set next [$inst findITerm A] }
      sg13g2_inv_* { set next [$inst findITerm A]; incr inversions }
      default { set next NULL }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return [list $branch [expr {$inversions % 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# flops of one leaf in nearest-neighbour order from a point
proc nearest_order {entries from} {
  set ordered {}
  while {$entries ne {}} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $entries {
      set gap [distance $from [lrange $entry 1 2]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend ordered $entry
    set from [lrange $entry 1 2]
  }
  return $ordered
}

# depth first through one tree: the flops of a net, then its subtrees, the nearest first, so that a chain
# passes from a leaf to its siblings before it climbs to a cousin
proc tree_order {net from} {
  set ordered {}
  if {[info exists ::leaf_flops($net)]} {
    set ordered [nearest_order $::leaf_flops($net) $from]
    set from [lrange [lindex $ordered end] 1 2]
  }
  set children [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}]
  while {$children ne {}} {
    set best 0
    set best_distance Inf
    set index 0
    foreach child $children {
      set gap [distance $from $::tree_centre($child)]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    set below [tree_order $child $from]
    lappend ordered {*}$below
    set from [lrange [lindex $below end] 1 2]
  }
  return $ordered
}

# chains again after the tree is built, leaf by leaf, so that neighbours in a chain share a clock net or hang
# from nets close by in the tree, and a hop sees little more skew than its own leaf has. The bus tree's flops
# come first and the core tree's after them, as at placement, with a lock-up latch where a chain changes tree
# or clock edge. The divider gates' subtrees take none, since the hops into and out of them kept their hold.
proc restitch_scan_chains_by_leaf {} {
  unstitch_scan_chains
  array unset ::clock_source_of
  array unset ::leaf_flops
  array unset ::tree_children
  array unset ::tree_centre
  set roots [dict create]
  set domain_of [dict create]
  set weights [dict create]
  foreach inst [scan_flops] {
    set clock_pin [$inst findITerm CLK]
    set tree [clock_source $clock_pin]
    if {$tree eq $::core_clock_port} {
      set tree core
    } elseif {$tree eq $::bus_clock_port} {
      set tree bus
    } else {
      error "scan: [$inst getName] is on no known clock tree"
    }
    lassign [clock_branch [$clock_pin getNet]] branch inverted
    set leaf [lindex $branch 0]
    set location [$inst getLocation]
    set x [microns [lindex $location 0]]
    set y [microns [lindex $location 1]]
    lappend ::leaf_flops($leaf) [list $inst $x $y]
    dict set domain_of [$inst getName] [list $tree $inverted]
    dict set roots $tree [lindex $branch end] 1
    for {set level 0} {$level < [llength $branch]} {incr level} {
      set net [lindex $branch $level]
      dict update weights $net weight {
        lassign [expr {[info exists weight] ? $weight : {0 0.0 0.0}}] count sum_x sum_y
        set weight [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      }
      if {$level > 0} {
        set parent_children [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}]
        if {[lindex $branch [expr {$level - 1}]] ni $parent_children} {
          lappend ::tree_children($net) [lindex $branch [expr {$level - 1}]]
        }
      }
    }
  }
  dict for {net weight} $weights {
    lassign $weight count sum_x sum_y
    set ::tree_centre($net) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # the path starts at the scan input pins and runs through the bus tree, then the core tree
  set pin_box [[[ord::get_db_block] findBTerm "scan_in\[0\]"] getBBox]
  set from [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]]
  set path {}
  foreach tree {bus core} {
    if {![dict exists $roots $tree]} {
      continue
    }
    foreach root [dict keys [dict get $roots $tree]] {
      set ordered [tree_order $root $from]
      foreach entry $ordered {
        set inst [lindex $entry 0]
        lappend path [list $inst [dict get $domain_of [$inst getName]]]
      }
      set from [lrange [lindex $ordered end] 1 2]
    }
  }

  set ::lockup_count 0
  set k 0
  set block [ord::get_db_block]
  foreach chain [cut_scan_path $path] {
    lassign [link_scan_chain $chain [scan_input_net $k] 1] net last
    # repair may have hung functional loads on the old output buffer, which then stays for them
    set kept [$block findInst "scan_out_buffer_$k"]
    if {$kept ne "NULL"} {
      $kept rename "scan_out_buffer_${k}_loads"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_master] "scan_out_buffer_$k"]
    set output [odb::dbNet_create $block "scan_out_${k}_stitched"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [scan_output_pin $k] connect $output
    place_beside $buffer $last
    set leaves [llength [lsort -unique [lmap element $chain {[[[lindex $element 0] findITerm CLK] getNet] getName}]]]
    set points [lmap element $chain {lmap value [[lindex $element 0] getLocation] {microns $value}}]
    set length 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
      set length [expr {$length + [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]}]
    }
    puts [format "scan: chain %d has %d flops on %d leaves, %.0f um from flop to flop" $k [llength $chain] $leaves $length]
    incr k
  }
  puts "scan: [llength $path] flops in $::scan_chain_count chains by clock leaf, [array size ::leaf_flops] leaves, $::lockup_count lock-up latches"
}

# split loads by the longer side of their box until each group fits the fanout and no group spans a gap wider
# than the one given; split by count alone, the registers on both sides of an SRAM shared leaves 700 um long
proc split_groups {items fanout {widest_gap Inf}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set gap 0.0
  set at 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set at $i
    }
  }
  if {$gap > $widest_gap} {
    set half $at
  } elseif {[llength $items] <= $fanout} {
    return [list $items]
  } else {
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half [expr {$fanout * (($groups + 1) / 2)}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $widest_gap] \
                 [split_groups [lrange $sorted $half end] $fanout $widest_gap]]
}

# moves a load to another net; a clock gate among the loads is under dont_touch once the tree is built
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# a tree built at global placement, taken down so that it can be built again where its loads now stand; the
# tree builder moves the clock gates to their sinks, hundreds of microns from the enables beside them
proc remove_buffer_tree {net_name} {
  set block [ord::get_db_block]
  set root [port_net $net_name]
  set loads {}
  set buffers {}
  set nets [list $root]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[string match "${net_name}_tree_*_buffer" [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  # the tree's cells and nets are under dont_touch
  $root setDoNotTouch 0
  foreach inst $buffers {
    $inst setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
  foreach iterm $loads {
    move_load $iterm $root
  }
  foreach inst $buffers {
    odb::dbNet_destroy [[$inst findITerm X] getNet]
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  puts "scan: $net_name tree of [llength $buffers] buffers taken down, [llength $loads] loads back on the port"
}

# a balanced tree of buffers by location; its nets stay untouched by later repair
proc build_buffer_tree {net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  set upper_master [[ord::get_db] findMaster $::scan_upper_buffer_master]
  set leaf_master [[ord::get_db] findMaster [dict get $::scan_leaf_buffer_master $net_name]]
  set root [port_net $net_name]
  $root setDoNotTouch 0
  set items {}
  foreach iterm [loads_of $root] {
    set location [[$iterm getInst] getLocation]
    lappend items [list $iterm [microns [lindex $location 0]] [microns [lindex $location 1]]]
  }
  set level 0
  set buffers 0
  set tree_nets [list $root]
  # one level at least, so that the port drives a buffer alone and port buffering leaves the net as it is
  while {[llength $items] > $::scan_tree_fanout || $level == 0} {
    set next {}
    set index 0
    # only the leaves keep to the gap, since the upper levels span the die
    set widest_gap [expr {$level == 0 && [dict exists $::scan_tree_gap $net_name] ? [dict get $::scan_tree_gap $net_name] : "Inf"}]
    foreach group [split_groups $items $::scan_tree_fanout $widest_gap] {
      # buffers and nets take different names, since a SPEF reader confuses an instance with a net of its name
      set name "${net_name}_tree_${level}_${index}"
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $level < 2 ? $master : $upper_master}] "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      lappend tree_nets $net
      set x 0.0
      set y 0.0
      foreach item $group {
        lassign $item iterm item_x item_y
        move_load $iterm $net
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation [dbu [snap $x $::track_pitch_x]] [dbu [snap $y $::row_height]]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$root getName]} {
      catch {$iterm disconnect}
      $iterm connect $root
    }
  }
  # the buffers too, or timing repair shrinks them to buf_1 on a net that case analysis leaves untimed
  foreach net $tree_nets {
    $net setDoNotTouch 1
    set driver [driver_of $net]
    if {$driver ne "NULL" && $driver ne ""} {
      [$driver getInst] setDoNotTouch 1
    }
  }
  puts "scan: $net_name drives [llength $items] loads through a tree of $buffers buffers in $level levels"
}
