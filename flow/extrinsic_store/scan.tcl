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

proc scan_flops {} {
  set scan_masters [dict values $::scan_flop_map]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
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

# chains are cut from one path through the bus domain's flops and then the core domain's, so that a chain
# changes trees at most once and every chain ends on the core tree, against whose clock scan_out is timed in
# func; a lock-up latch on the launching flop's clock holds the value across the skew
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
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

  set lockup [$db findMaster $::lockup_master]
  set lockups 0
  set k 0
  foreach chain $chains {
    set previous_net [port_net "scan_in\[$k\]"]
    set previous_domain ""
    set previous_inst ""
    foreach element $chain {
      lassign $element inst domain
      if {$previous_inst ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup "lockup_$lockups"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [tie_high_net]
        place_beside $::lockup_tie $latch
        set latch_net [odb::dbNet_create $block "lockup_${lockups}_q"]
        [$latch findITerm Q] connect $latch_net
        place_beside $latch $previous_inst
        set previous_net $latch_net
        incr lockups
      }
      [$inst findITerm SCD] connect $previous_net
      set previous_net [q_net $inst]
      set previous_domain $domain
      set previous_inst $inst
    }
    connect_scan_output $k $previous_net $previous_inst
    puts "scan: chain $k has [llength $chain] flops"
    incr k
  }
  puts "scan: $total flops in $::scan_chain_count chains, $lockups lock-up latches"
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

# split loads by the longer side of their box until each group fits the fanout
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set half [expr {$fanout * (($groups + 1) / 2)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_groups [lrange $sorted $half end] $fanout]]
}

# a balanced tree of buffers by location; its nets stay untouched by later repair
proc build_buffer_tree {net_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  set upper_master [[ord::get_db] findMaster $::scan_upper_buffer_master]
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
  while {[llength $items] > $::scan_tree_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $items $::scan_tree_fanout] {
      # buffers and nets take different names, since a SPEF reader confuses an instance with a net of its name
      set name "${net_name}_tree_${level}_${index}"
      set buffer [odb::dbInst_create $block [expr {$level < 2 ? $master : $upper_master}] "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      lappend tree_nets $net
      set x 0.0
      set y 0.0
      foreach item $group {
        lassign $item iterm item_x item_y
        $iterm disconnect
        $iterm connect $net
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
