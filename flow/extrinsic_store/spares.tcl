proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the parts of lo to hi that no interval covers
proc uncovered {intervals lo hi} {
  set parts {}
  set start $lo
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    if {$from > $start + 1.0} {
      lappend parts [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$hi > $start + 1.0} {
    lappend parts [list $start $hi]
  }
  return $parts
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    if {$result ne {} && $from <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $to)}]
    } else {
      lappend result [list $from $to]
    }
  }
  return $result
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# the point of a row inside an area nearest to x y, on the site grid and at the row's middle; rows under a
# placement blockage do not count
proc nearest_row_point {rows blockages x y area} {
  lassign $area area_x0 area_y0 area_x1 area_y1
  set best {}
  set best_distance 1e30
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    set row_y [expr {($row_y0 + $row_y1) / 2.0}]
    set from [expr {max($row_x0, $area_x0)}]
    set to [expr {min($row_x1, $area_x1)}]
    if {$row_y < $area_y0 || $row_y > $area_y1 || $to <= $from} {
      continue
    }
    set row_x [expr {$row_x0 + [snap [expr {min(max($x, $from), $to) - $row_x0}] $::track_pitch_x]}]
    set blocked 0
    foreach blockage $blockages {
      if {[inside $row_x $row_y $blockage]} {
        set blocked 1
        break
      }
    }
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {!$blocked && $distance < $best_distance} {
      set best [list $row_x $row_y0]
      set best_distance $distance
    }
  }
  return $best
}

# group sites: a line of groups along the middle of each band of rows between the macro rows, spaced so that
# the band's corners lie within reach, and one group in each column of rows beside the macros at the middle
# of each macro row. A site is the lower left corner of a row position.
proc spare_grid {} {
  set block [ord::get_db_block]
  set reach [expr {$::spare_reach - $::spare_spread}]
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set rows [lmap row [$block getRows] {box_microns [$row getBBox]}]
  set blockages [lmap blockage [$block getBlockages] {box_microns [$blockage getBBox]}]
  set macro_xs {}
  set macro_ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      lappend macro_xs [list [expr {$x0 - $::macro_halo}] [expr {$x1 + $::macro_halo}]]
      lappend macro_ys [list [expr {$y0 - $::macro_halo}] [expr {$y1 + $::macro_halo}]]
    }
  }

  set sites {}
  foreach band [uncovered $macro_ys $core_y0 $core_y1] {
    lassign $band y0 y1
    set x0 1e30
    set x1 -1e30
    foreach row $rows {
      set row_y [expr {([lindex $row 1] + [lindex $row 3]) / 2.0}]
      if {$row_y > $y0 && $row_y < $y1} {
        set x0 [expr {min($x0, [lindex $row 0])}]
        set x1 [expr {max($x1, [lindex $row 2])}]
      }
    }
    if {$x1 <= $x0} {
      continue
    }
    set spacing [expr {2.0 * ($reach - ($y1 - $y0) / 2.0)}]
    if {$spacing <= 0} {
      error [format "spares: the band from y %.2f to %.2f is too tall for a reach of %.0f um" $y0 $y1 $reach]
    }
    set count [expr {int(ceil(($x1 - $x0) / $spacing))}]
    set pitch [expr {($x1 - $x0) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set site [nearest_row_point $rows $blockages [expr {$x0 + ($i + 0.5) * $pitch}] [expr {($y0 + $y1) / 2.0}] \
        [list $x0 $y0 $x1 $y1]]
      if {$site ne {}} {
        lappend sites $site
      }
    }
  }

  foreach column [uncovered $macro_xs $core_x0 $core_x1] {
    lassign $column x0 x1
    foreach macro_row [merged $macro_ys] {
      set y0 [expr {[lindex $macro_row 0] + $::macro_halo}]
      set y1 [expr {[lindex $macro_row 1] - $::macro_halo}]
      set site [nearest_row_point $rows $blockages [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
        [list $x0 $y0 $x1 $y1]]
      if {$site ne {}} {
        lappend sites $site
      }
    }
  }
  return $sites
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# spare groups on the grid, named spare_GROUP_KIND_N with their ties spare_tie_GROUP_N. The cells stand side by
# side from the site for detailed placement to legalize. Logic gates are kept from repair; the flop is not,
# because the tree builder stops on a kept instance (ODB-0370), and its clock pin is tied like its other inputs.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $::spare_tie_master]
  set group 0
  set area 0.0
  foreach site [spare_grid] {
    lassign $site x y
    set cells {}
    foreach {kind master count} $::spare_group {
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_${kind}_$n"]
      }
    }
    set inputs {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set start 0} {$start < [llength $inputs]} {incr start $::spare_tie_fanout} {
      set index [llength $ties]
      set tie [odb::dbInst_create $block $tie_master "spare_tie_${group}_$index"]
      set net [odb::dbNet_create $block "spare_low_${group}_$index"]
      [output_pin $tie] connect $net
      foreach iterm [lrange $inputs $start [expr {$start + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
    foreach inst [concat $cells $ties] {
      if {[[$inst getMaster] getName] ne [spare_master flop]} {
        $inst setDoNotTouch 1
      }
    }
    set cells [concat $cells $ties]

    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set site_width [dbu $::track_pitch_x]
    set left [expr {[dbu $x] - $width / 2 / $site_width * $site_width}]
    set left [expr {max($left, [[$block getCoreArea] xMin])}]
    foreach inst $cells {
      $inst setLocation $left [dbu $y]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts [format "spares: group %d at %.2f %.2f, %d cells and %d ties" $group $x $y [expr {[llength $cells] - [llength $ties]}] [llength $ties]]
    incr group
  }
  puts [format "spares: %d groups, %.0f um2" $group $area]
}

# spare logic cells by name, ties aside
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_tie_* $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_master {kind} {
  foreach {name master count} $::spare_group {
    if {$name eq $kind} {
      return $master
    }
  }
  return $kind
}

# a spare is unused while its output has no load
proc spare_unused {inst} {
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  set net [$output getNet]
  if {[$net getBTerms] ne {}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

# unused spares of a master or kind, each with the centre of its outline in um
proc spare_candidates {kind} {
  set master [spare_master $kind]
  set found {}
  foreach inst [spare_cells] {
    if {[[$inst getMaster] getName] eq $master && [spare_unused $inst]} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      lappend found [list $inst [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
  return $found
}

# the unused spare of a master or kind nearest to a point in um, by Manhattan distance, as the instance and
# its distance; the candidates of spare_candidates can be given for repeated queries of one database
proc nearest_spare {kind x y {candidates {}}} {
  if {$candidates eq {}} {
    set candidates [spare_candidates $kind]
  }
  set best NULL
  set best_distance -1
  foreach candidate $candidates {
    lassign $candidate inst spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# a spare taken for an edit: free of its ties and no longer kept, so that its pins can be connected
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
  }
}
