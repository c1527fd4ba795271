read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/common.tcl
source $::env(FLOW_SETUP)
source $::env(SPARE_SCRIPT)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# the reach holds for the grid as placed; once an ECO takes spares, what remains is reported and does not fail
set notes {}
proc short_of_reach {message} {
  if {$::in_use eq {}} {
    fail $message
  } else {
    lappend ::notes $message
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# every spare by group, kind and place
set kinds [dict create]
foreach {kind master count} $spare_group {
  dict set kinds $master $kind
}
set listing [open $::env(SPARE_LIST) w]
puts $listing [format "%-20s %-6s %-18s %10s %10s  %s" name kind master x y output]
set area 0.0
set found [dict create]
set ties 0
set in_use {}
set used_kinds [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $spares] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  if {[string match spare_tie_* $name]} {
    set kind tie
    incr ties
  } elseif {[dict exists $kinds $master]} {
    set kind [dict get $kinds $master]
  } else {
    set kind unknown
    fail "$name is a $master, which no spare kind uses"
  }
  dict set found $name $inst
  set output [expr {$kind eq "tie" ? "-" : ([spare_unused $inst] ? "unused" : "used")}]
  if {$output eq "used"} {
    lappend in_use $name
    dict set used_kinds $name $kind
  }
  puts $listing [format "%-20s %-6s %-18s %10.2f %10.2f  %s" $name $kind $master [expr {($x0 + $x1) / 2.0}] \
    [expr {($y0 + $y1) / 2.0}] $output]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    fail "$name is not placed"
  }
}
close $listing

# the grid of the flow, each group with its whole mix
set groups [llength [spare_grid]]
set expected 0
set used 0
for {set group 0} {$group < $groups} {incr group} {
  foreach {kind master count} $spare_group {
    for {set n 0} {$n < $count} {incr n} {
      incr expected
      set name "spare_${group}_${kind}_$n"
      if {![dict exists $found $name]} {
        fail "$name is missing"
        continue
      }
      set inst [dict get $found $name]
      if {[[$inst getMaster] getName] ne $master} {
        fail "$name is a [[$inst getMaster] getName], not a $master"
      }
      if {![spare_unused $inst]} {
        incr used
        continue
      }

      # each input of an unused spare on a net that a spare tie cell drives, within the fanout limit
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          fail "$pin is not tied"
          continue
        }
        set driver [driver_pin $net]
        if {$driver eq "NULL" || ![string match spare_tie_* [[$driver getInst] getName]]
            || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          fail "$pin is on [$net getName], which no spare tie cell drives"
          continue
        }
        set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
        if {$loads > $spare_tie_fanout} {
          fail "[[$driver getInst] getName] drives $loads inputs, more than $spare_tie_fanout"
        }
      }
    }
  }
}
set logic [expr {[dict size $found] - $ties}]
if {$logic > $expected} {
  fail "[expr {$logic - $expected}] spare cells lie outside the grid's $groups groups"
}

# spares in use against the ECO's list, whose first column names each spare it took
set listed {}
set list_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$list_file ne "" && ![file exists $list_file]} {
  fail "the list of used spares $list_file is missing"
} elseif {$list_file ne ""} {
  set stream [open $list_file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} {
      continue
    }
    if {$name in $listed} {
      fail "$name is listed twice"
    }
    lappend listed $name
  }
  close $stream
  foreach name $listed {
    if {![dict exists $found $name] || [string match spare_tie_* $name]} {
      fail "$name is on the list, but no spare logic cell has that name"
    } elseif {$name ni $in_use} {
      fail "$name is on the list, but not in use"
    }
  }
  foreach name $in_use {
    if {$name ni $listed} {
      fail "$name is in use, but not on the list"
    }
  }
}

# each spare in use with the loads of its output
set used_lines {}
foreach name $in_use {
  set inst [dict get $found $name]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set net [[output_pin $inst] getNet]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set loads [concat $loads [lmap bterm [$net getBTerms] {$bterm getName}]]
  set shown [join [lrange [lsort $loads] 0 3] " "]
  if {[llength $loads] > 4} {
    append shown " and [expr {[llength $loads] - 4}] more"
  }
  lappend used_lines [format "in use  %-20s %-6s %9.2f %9.2f  %s, %d load%s: %s" $name [dict get $used_kinds $name] \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [$net getName] \
    [llength $loads] [expr {[llength $loads] == 1 ? "" : "s"}] $shown]
}

# every spare and spare tie where the base DEF places it, with the same master and orientation
set base_file [expr {[info exists ::env(SPARE_BASE_DEF)] ? $::env(SPARE_BASE_DEF) : ""}]
set base [dict create]
set in_place 0
if {$base_file ne "" && ![file exists $base_file]} {
  fail "the base DEF $base_file is missing"
} elseif {$base_file ne ""} {
  set stream [open $base_file]
  set scale 1.0
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
    } elseif {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (spare_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
        -> name master x y orient]} {
      set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
      dict set base $name [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient]
    }
  }
  close $stream
  if {[dict size $base] == 0} {
    fail "$base_file places no spare"
  }
  dict for {name place} $base {
    lassign $place master x y orient
    if {![dict exists $found $name]} {
      fail "$name is missing, the base places it at [microns $x] [microns $y]"
      continue
    }
    set inst [dict get $found $name]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {$now ne $place} {
      fail [format "%s moved from %s %.3f %.3f %s to %s %.3f %.3f %s" $name $master [microns $x] [microns $y] $orient \
        [lindex $now 0] [microns [lindex $now 1]] [microns [lindex $now 2]] [lindex $now 3]]
    } else {
      incr in_place
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $base $name]} {
      fail "$name is not in the base DEF"
    }
  }
}

# reach: points along every second row at a 10 um step and at both ends of each row, outside placement
# blockages, each to the nearest unused spare of every kind
set blockages [lmap blockage [$block getBlockages] {box_microns [$blockage getBBox]}]
set points {}
set index 0
foreach row [$block getRows] {
  if {[incr index] % 2} {
    continue
  }
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  set xs {}
  for {set x $x0} {$x < $x1} {set x [expr {$x + 10.0}]} {
    lappend xs $x
  }
  lappend xs $x1
  foreach x $xs {
    set blocked 0
    foreach blockage $blockages {
      if {[inside $x $y $blockage]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] == 0} {
  fail "no row gave a sample point"
}

set worst_all 0.0
set worst_place {0 0}
set distances {}
foreach {kind master count} $spare_group {
  set candidates($kind) [spare_candidates $kind]
  set worst($kind) 0.0
  if {$candidates($kind) eq {}} {
    short_of_reach "no unused $kind spare ($master) is left"
  }
}
foreach point $points {
  lassign $point x y
  set farthest 0.0
  foreach {kind master count} $spare_group {
    if {$candidates($kind) eq {}} {
      continue
    }
    set distance [lindex [nearest_spare $kind $x $y $candidates($kind)] 1]
    set worst($kind) [expr {max($worst($kind), $distance)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  lappend distances $farthest
  if {$farthest > $worst_all} {
    set worst_all $farthest
    set worst_place [list $x $y]
  }
}
set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
set ninety [lindex $distances [expr {int(0.9 * [llength $distances])}]]

set output [open $::env(CHECK_RESULT) w]
puts $output [format "groups on the grid           %d" $groups]
puts $output [format "spare cells                  %d of %d expected, %d in use" $logic $expected $used]
puts $output [format "spare tie cells              %d" $ties]
puts $output [format "spare area                   %.0f um2" $area]
puts $output [format "spares by place and kind     %s" $::env(SPARE_LIST)]
puts $output [format "spares in use                %d, %s" [llength $in_use] \
  [expr {$list_file eq "" ? "no list given" : "[llength $listed] on the list $list_file"}]]
puts $output [format "spares where the base is     %s" \
  [expr {$base_file eq "" ? "not compared" : "$in_place of [dict size $base] in $base_file"}]]
foreach line $used_lines {
  puts $output $line
}
puts $output [format "sample points                %d" [llength $points]]
foreach {kind master count} $spare_group {
  puts $output [format "farthest from spare %-6s    %6.1f um" $kind $worst($kind)]
}
puts $output [format "farthest from some kind      %6.1f um at %.1f %.1f, limit %.0f um" $worst_all {*}$worst_place $spare_reach]
puts $output [format "median and 90th percentile   %6.1f um, %.1f um" $median $ninety]
if {$worst_all > $spare_reach} {
  short_of_reach [format "a point at %.1f %.1f lies %.1f um from the nearest spare of some kind, beyond %.0f um" \
    {*}$worst_place $worst_all $spare_reach]
}
if {$groups == 0} {
  fail "the grid has no group"
}
foreach note $notes {
  puts $output "with [llength $in_use] in use, $note"
}
foreach failure $failures {
  puts $output "FAIL $failure"
}
if {$failures eq {} && $in_use eq {}} {
  puts $output [format "spare-report: PASS, %d groups of %d cells, every row point within %.1f um of each kind (limit %.0f um)" \
    $groups [expr {$expected / $groups}] $worst_all $spare_reach]
} elseif {$failures eq {}} {
  puts $output [format "spare-report: PASS, %d groups of %d cells, %d in use %s, every row point within %.1f um of each kind left" \
    $groups [expr {$expected / $groups}] [llength $in_use] [expr {$list_file eq "" ? "with no list" : "as listed"}] $worst_all]
} else {
  puts $output "spare-report: FAIL, [llength $failures] finding[expr {[llength $failures] > 1 ? "s" : ""}]"
}
close $output
