# fan-in cones of the changed registers, copied from the resynthesized netlist (ECO_CONES, written by
# scripts/eco_cones.py); the old cones are swept once nothing reads them
source $::env(ECO_CONES)

set block [ord::get_db_block]
set database [ord::get_db]
set fanout_limit 8
set sequential_masters {sg13g2_*df* sg13g2_dl* sg13g2_*lgcp* RM_IHPSG13_*}

# registers by name without the suffix of their kind, which a changed enable can alter
set registers_by_base [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] > 0} {
    dict set registers_by_base [lindex [split $name {$}] 0] $inst
  }
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set base [lindex [split $name {$}] 0]
  if {[dict exists $::registers_by_base $base]} {
    return [dict get $::registers_by_base $base]
  }
  error "eco: no instance $name in the database"
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::sequential_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::database findMaster $::antenna_diode]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a signal and the buffered copies that repair made of it; a new load goes to the copy with room for it
proc signal_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    foreach iterm [signal_loads [lindex $copies $index]] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
          }
        }
      }
    }
    incr index
  }
  return $copies
}

proc existing_net {kind args} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm [lindex $args 0]]
    # the port's own net keeps its buffer alone
    set copies [lrange [signal_copies [$bterm getNet]] 1 end]
    if {[llength $copies] == 0} {
      error "eco: port [lindex $args 0] has no buffer"
    }
    return [lindex $copies 0]
  }
  lassign $args name pin
  set net [[[find_register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net"
  }
  return $net
}

proc pick_copy {net} {
  set best NULL
  set fewest $::fanout_limit
  set copies [signal_copies $net]
  if {[llength [$net getBTerms]] > 0} {
    set copies [lrange $copies 1 end]
  }
  foreach copy $copies {
    set count [llength [signal_loads $copy]]
    if {$count < $fewest} {
      set best $copy
      set fewest $count
    }
  }
  if {$best eq "NULL"} {
    puts "eco: every copy of [$net getName] is at the fanout limit; repair will buffer it"
    return $net
  }
  return $best
}

# old inputs of the changed registers
set old_nets {}
set touched_nets {}
foreach entry $eco_registers {
  lassign $entry name pin
  set iterm [[find_register $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
    lappend touched_nets [$net getName]
  }
  $iterm disconnect
}

# new nets and cells
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
  lappend touched_nets $name
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master source
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name ($master)"
  }
  lappend new_cells $inst
}

proc connect_reference {iterm reference} {
  set kind [lindex $reference 0]
  if {$kind eq "new"} {
    set net [dict get $::new_nets [lindex $reference 1]]
  } else {
    set net [pick_copy [existing_net {*}$reference]]
    lappend ::touched_nets [$net getName]
  }
  $iterm connect $net
}

foreach entry $eco_connections {
  lassign $entry name pin
  connect_reference [[$block findInst $name] findITerm $pin] [lrange $entry 2 end]
}
foreach entry $eco_registers {
  lassign $entry name pin
  connect_reference [[find_register $name] findITerm $pin] [lrange $entry 2 end]
}

# a net that a new load takes past the fanout limit hands that load and its nearest old ones to a new buffer
set buffers 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $new_nets $name]} {
    continue
  }
  set loads [signal_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set moved {}
  set others {}
  foreach iterm $loads {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend moved $iterm
    } else {
      lappend others $iterm
    }
  }
  lassign [centre [[lindex $moved 0] getInst]] x y
  set others [lsort -integer -index 1 [lmap iterm $others {
    lassign [centre [$iterm getInst]] ox oy
    list $iterm [expr {abs($ox - $x) + abs($oy - $y)}]
  }]]
  set count [expr {[llength $loads] - $fanout_limit + 1}]
  while {[llength $moved] < $count} {
    lappend moved [lindex $others 0 0]
    set others [lrange $others 1 end]
  }
  set buffer [odb::dbInst_create $block [$database findMaster sg13g2_buf_2] "eco_buffer_$buffers"]
  set buffered [odb::dbNet_create $block "eco_buffer_net_$buffers"]
  incr buffers
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  dict set new_nets [$buffered getName] $buffered
  lappend new_cells $buffer
  lappend touched_nets [$buffered getName]
  puts "eco: [$net getName] buffered for [llength $moved] of its loads"
}

# sweep: combinational cells whose outputs no longer reach a load, back through their inputs
set removed {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_sequential $inst] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend touched_nets [$input getName]
    lappend work [$input getName]
  }
}

# new cells at the mean of their loads, working back from the registers, so that the cone stands beside them
# and the existing drivers take the long wires
set placed [dict create]
for {set round 0} {$round < 100 && [dict size $placed] < [llength $new_cells]} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    set waiting 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [signal_loads [$iterm getNet]] {
        set neighbour [$load getInst]
        if {[dict exists $placed $neighbour]} {
          lassign [dict get $placed $neighbour] x y
        } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
          lassign [centre $neighbour] x y
        } else {
          set waiting 1
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {!$waiting && [llength $xs] > 0} {
      dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: no placed load for [$inst getName]"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# fill is taken out where each new cell lands, in its row and the rows beside it, so that legalization
# finds room near its place
set row_height [dbu $row_height]
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [centre $inst] fx fy
  foreach {new location} $placed {
    lassign $location x y
    set reach [expr {[[$new getMaster] getWidth] + [dbu 1.0]}]
    if {abs($fx - $x) < $reach && abs($fy - $y) < 1.5 * $row_height} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}

set eco_new_cells $new_cells
set eco_removed_cells $removed
set eco_touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $removed_fill fill cells taken out"
