source flow/common.tcl
source $::env(FLOW_SETUP)

load_stage 6_finish
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Activ: the filler cells and SRAMs leave Activ under the kit's global minimum. A decap cell holds more Activ than
# the filler cell of its width, so fill_4 becomes decap_4 and fill_8 becomes decap_8 beside a fill_1, wherever no
# routed Metal1 comes within the Metal1 spacing of the cell; beside routed Metal1 a decap cell breaks M1.b.
set decap_swaps {sg13g2_fill_4 {sg13g2_decap_4} sg13g2_fill_8 {sg13g2_decap_8 sg13g2_fill_1}}
set metal1 [$tech findLayer Metal1]
set metal1_clearance [dbu 0.2]
set row_height_dbu [dbu $row_height]
set routed_metal1 [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[[$shape getTechVia] getBottomLayer] ne $metal1} continue
    } elseif {[$shape getTechLayer] ne $metal1} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set row [expr {[$shape yMin] / $row_height_dbu}]} {$row <= [$shape yMax] / $row_height_dbu} {incr row} {
      dict lappend routed_metal1 $row $box
    }
  }
}
set swapped [dict create sg13g2_fill_4 0 sg13g2_fill_8 0]
set kept_fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_swaps $master]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $metal1_clearance}]
  set y0 [expr {[$box yMin] - $metal1_clearance}]
  set x1 [expr {[$box xMax] + $metal1_clearance}]
  set y1 [expr {[$box yMax] + $metal1_clearance}]
  set near 0
  for {set row [expr {$y0 / $row_height_dbu}]} {$row <= $y1 / $row_height_dbu && !$near} {incr row} {
    if {![dict exists $routed_metal1 $row]} continue
    foreach wire [dict get $routed_metal1 $row] {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    incr kept_fillers
    continue
  }
  set name [$inst getName]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set part 0
  foreach cell [dict get $decap_swaps $master] {
    set new [odb::dbInst_create $block [$db findMaster $cell] ${name}_$part]
    $new setOrient $orientation
    $new setLocation $x $y
    $new setPlacementStatus $status
    set x [expr {$x + [[$db findMaster $cell] getWidth]}]
    incr part
  }
  dict incr swapped $master
}
global_connect
puts "decap cells: [dict get $swapped sg13g2_fill_4] fill_4 and [dict get $swapped sg13g2_fill_8] fill_8 replaced, $kept_fillers kept beside routed Metal1"

# fill shapes by layer, as width and height in um, tried in this order, with their spacing to each other and to
# the layer's other metal. The kit allows 1 to 5 um on Metal1 to Metal5, at least 0.42 um from other metal; 0.6 um
# between fill shapes is the larger of the kit's two stated values. The top metals take 5 to 10 um at 3 um.
set lower_sizes {{5.0 5.0} {3.0 3.0} {5.0 2.0} {2.0 5.0} {2.0 2.0} {5.0 1.0} {1.0 5.0} {1.0 1.0}}
set upper_sizes {{10.0 10.0} {8.0 8.0} {6.0 6.0} {5.0 5.0}}
set fill_rules [dict create \
  Metal1 [list gds 8 sizes $lower_sizes fill_space 0.6 metal_space 0.42] \
  Metal2 [list gds 10 sizes $lower_sizes fill_space 0.6 metal_space 0.42] \
  Metal3 [list gds 30 sizes $lower_sizes fill_space 0.6 metal_space 0.42] \
  Metal4 [list gds 50 sizes $lower_sizes fill_space 0.6 metal_space 0.42] \
  Metal5 [list gds 67 sizes $lower_sizes fill_space 0.6 metal_space 0.42] \
  TopMetal1 [list gds 126 sizes $upper_sizes fill_space 3.0 metal_space 3.0] \
  TopMetal2 [list gds 134 sizes $upper_sizes fill_space 3.0 metal_space 3.0]]
set fill_layers [dict keys $fill_rules]
set fill_spacing [dict create]
set entries {}
foreach layer $fill_layers {
  set rule [dict get $fill_rules $layer]
  dict set fill_spacing $layer [dict get $rule metal_space]
  set widths [join [lmap size [dict get $rule sizes] {lindex $size 0}] ", "]
  set heights [join [lmap size [dict get $rule sizes] {lindex $size 1}] ", "]
  lappend entries "\"$layer\": {\"layer\": [dict get $rule gds], \"datatype\": 0, \"name\": \"$layer\", \"space_to_outline\": 0,\
 \"non-opc\": {\"datatype\": 22, \"width\": \[$widths\], \"height\": \[$heights\],\
 \"space_to_fill\": [dict get $rule fill_space], \"space_to_non_fill\": [dict get $rule metal_space]}}"
}
set rules_file [report_file fill_rules.json]
set handle [open $rules_file w]
puts $handle "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $handle

# areas each layer's fill stays out of, as {xmin ymin xmax ymax} in database units
set excluded [dict create]
foreach layer $fill_layers {
  dict set excluded $layer {}
}

# the keep-out holds the chip's process monitor, whose metal may reach its edges
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
foreach layer $fill_layers {
  set space [dict get $fill_spacing $layer]
  dict lappend excluded $layer [list [dbu [expr {$keepout_x - $space}]] [dbu [expr {$keepout_y - $space}]] \
    [dbu [expr {$die_width + $space}]] [dbu [expr {$die_height + $space}]]]
}

# SRAMs, on each layer that the macro draws
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} continue
  set used {}
  foreach obstruction [$master getObstructions] {
    dict set used [[$obstruction getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        dict set used [[$geometry getTechLayer] getName] 1
      }
    }
  }
  set box [$inst getBBox]
  foreach layer [dict keys $used] {
    if {[lsearch $fill_layers $layer] < 0} continue
    set space [dbu [dict get $fill_spacing $layer]]
    dict lappend excluded $layer [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
      [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
  }
}

# signal pins, on every layer, so that the chip's wires reach them freely; only fill near the die edge is tested
set clearance [dbu $::env(FILL_PIN_CLEARANCE)]
set pin_areas {}
set edge_band 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_areas [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      set edge_band [expr {max($edge_band, max([$box getDX], [$box getDY]) + $clearance)}]
    }
  }
}
set die [$block getDieArea]

# the abstract leaves a band of one pitch open on each side of a TopMetal2 supply stripe, where the chip's
# stripe of the same net may run; fill keeps its spacing from the whole band
set stripe_layer [$tech findLayer TopMetal2]
set band [expr {[$stripe_layer getPitch] + [dbu [dict get $fill_spacing TopMetal2]]}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $stripe_layer} continue
      if {[$sbox getDX] >= [$sbox getDY]} {
        dict lappend excluded TopMetal2 [list [$sbox xMin] [expr {[$sbox yMin] - $band}] [$sbox xMax] [expr {[$sbox yMax] + $band}]]
      } else {
        dict lappend excluded TopMetal2 [list [expr {[$sbox xMin] - $band}] [$sbox yMin] [expr {[$sbox xMax] + $band}] [$sbox yMax]]
      }
    }
  }
}

# clock nets: fill near a clock wire, on its layer or the layers above and below, adds to the tree's insertion
# delay and to the port budgets that follow it
set clock_fill_clearance 2.0
set levels [dict create]
foreach layer $fill_layers {
  dict set levels [[$tech findLayer $layer] getRoutingLevel] $layer
}
set clock_areas [dict create]
foreach layer $fill_layers {
  dict set clock_areas $layer {}
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
      if {![dict exists $levels $neighbour]} continue
      set layer [dict get $levels $neighbour]
      set grow [dbu [expr {max(0.0, $clock_fill_clearance - [dict get $fill_spacing $layer])}]]
      dict lappend clock_areas $layer [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
    }
  }
}

# metal fill over the core. The fill avoids other metal by its spacing, so each area stands in as a temporary
# special wire shrunk by that spacing, which also packs the fill up to the area's edge.
set keepclear [odb::dbNet_create $block fill_keepclear]
set keepclear_wire [odb::dbSWire_create $keepclear ROUTED]
foreach layer $fill_layers {
  set space [dbu [dict get $fill_spacing $layer]]
  foreach area [concat [dict get $excluded $layer] $pin_areas] {
    lassign $area ax0 ay0 ax1 ay1
    odb::dbSBox_create $keepclear_wire [$tech findLayer $layer] [expr {$ax0 + $space}] [expr {$ay0 + $space}] \
      [expr {$ax1 - $space}] [expr {$ay1 - $space}] STRIPE
  }
  foreach area [dict get $clock_areas $layer] {
    odb::dbSBox_create $keepclear_wire [$tech findLayer $layer] {*}$area STRIPE
  }
}
density_fill -rules $rules_file
odb::dbNet_destroy $keepclear

# any fill left in an area is removed and counted
set removed [dict create]
set kept [dict create]
foreach layer $fill_layers {
  dict set removed $layer 0
  dict set kept $layer 0
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set areas [dict get $excluded $layer]
  if {$x0 - [$die xMin] < $edge_band || $y0 - [$die yMin] < $edge_band || [$die xMax] - $x1 < $edge_band || [$die yMax] - $y1 < $edge_band} {
    set areas [concat $areas $pin_areas]
  }
  set inside 0
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbFill_destroy $fill
    dict incr removed $layer
  } else {
    dict incr kept $layer
  }
}
foreach layer $fill_layers {
  puts [format "fill %-10s %8d shapes, %6d removed" $layer [dict get $kept $layer] [dict get $removed $layer]]
}

# router's check with the fill in place
set markers [report_file 6_fill_drc.rpt]
detailed_route -check_only -output_drc $markers
set handle [open $markers]
set count [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set handle [open [report_file 6_fill.txt] w]
puts $handle "router_violations $count"
puts $handle "wiring_faults [check_wiring]"
close $handle

save_stage final
