source flow/common.tcl
source $::env(FLOW_SETUP)

foreach name {DEMAND_DB DEMAND_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "region demand: $name is not set"
  }
}
if {![file exists $::env(DEMAND_DB)]} {
  error "region demand: no database $::env(DEMAND_DB)"
}
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "region demand: $::env(DEMAND_DB) has no gcell grid, so it was not globally routed"
}

set out [open $::env(DEMAND_DUMP).part w]
proc box_line {tag layer box} {
  puts $::out "$tag $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "db $::env(DEMAND_DB)"
puts $out "dbu [$tech getDbUnitsPerMicron]"
foreach {tag rect} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$tag [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
puts $out "gridx [$grid getGridX]"
puts $out "gridy [$grid getGridY]"
puts $out "keepout_size $keepout_size"
puts $out "sram_master $sram_master"
puts $out "adjustments $global_route_adjustments"
puts $out "signal_layers $lowest_signal_layer $highest_signal_layer"

set layer_names [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  dict set layer_names $layer [$layer getName]
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]] [$layer getWidth] [$layer getSpacing]"
}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  for {set i 0} {$i < [$track_grid getNumGridPatternsX]} {incr i} {
    puts $out "tracks_x [$layer getName] [$track_grid getGridPatternX $i]"
  }
  for {set i 0} {$i < [$track_grid getNumGridPatternsY]} {incr i} {
    puts $out "tracks_y [$layer getName] [$track_grid getGridPatternY $i]"
  }
}

# macros: placed boxes, and their obstructions and pins in the master's frame
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  dict set masters [$master getName] $master
}
dict for {name master} $masters {
  puts $out "master $name [$master getWidth] [$master getHeight]"
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      box_line "master_obs $name" [$layer getName] $box
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          box_line "master_obs $name" [$layer getName] $box
        }
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    box_line obs [$layer getName] $box
  }
}

# power grid: wires as they are, vias as their metal boxes about the via's point
set via_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          box_line swire [$layer getName] $sbox
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {![dict exists $via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_boxes $via $boxes
      }
      lassign [$sbox getViaXY] x y
      foreach box [dict get $via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        puts $out "svia $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
      }
    }
  }
}

# guides, numbered by net; a net that connects two pins or more and has no guide means the db is not routed
set index 0
set guides 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_guides [$net getGuides]
  if {[llength $net_guides] == 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr index
  foreach guide $net_guides {
    set box [$guide getBox]
    puts $out "g $index [dict get $layer_names [$guide getLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
puts $out "nets $index guides $guides unrouted [llength $unrouted]"
close $out
if {$guides == 0} {
  file delete $::env(DEMAND_DUMP).part
  error "region demand: $::env(DEMAND_DB) holds no global-route guides"
}
if {[llength $unrouted] > 0} {
  file delete $::env(DEMAND_DUMP).part
  error "region demand: [llength $unrouted] nets with two pins or more have no guides, such as [lrange $unrouted 0 4]"
}
file rename -force $::env(DEMAND_DUMP).part $::env(DEMAND_DUMP)
puts "region demand: $index nets, $guides guides written to $::env(DEMAND_DUMP)"
