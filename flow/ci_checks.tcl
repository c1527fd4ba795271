source flow/common.tcl
source $::env(FLOW_SETUP)

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# the log between these lines holds the messages of the constraints
puts "check: constraints begin"
read_constraints $mode
puts "check: constraints end"

# unconstrained endpoints; one that the timer lists but a set_max_delay bounds counts as constrained
set listing [report_file ${stage}_${mode}_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set handle [open $listing]
set listed [lmap line [split [read $handle] "\n"] {expr {[string match "  *" $line] ? [string trim $line] : [continue]}}]
close $handle
set bounded {}
if {$listed ne {}} {
  set bounded_listing [report_file ${stage}_${mode}_bounded.txt]
  report_checks -path_delay max -to [get_pins $listed] -format end -group_path_count [llength $listed] -endpoint_path_count 1 > $bounded_listing
  set handle [open $bounded_listing]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+) .*\((MET|VIOLATED)\)} $line -> pin]} {
      lappend bounded $pin
    }
  }
  close $handle
}
set endpoints [lmap pin $listed {expr {$pin in $bounded ? [continue] : $pin}}]
if {$bounded ne {}} {
  puts "check: $mode: [llength $bounded] endpoints bounded by a delay limit alone, such as [lindex $bounded 0]"
}
if {$endpoints ne {}} {
  fail "$mode: [llength $endpoints] unconstrained endpoints, such as [lindex $endpoints 0] (list in $listing)"
}

if {$mode eq "func"} {
  # macros: inside the core, on the manufacturing and row grids, apart from each other
  set core [$block getCoreArea]
  set grid [dbu 0.005]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] % [dbu $track_pitch_x] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
      fail "macro $name is off the site and row grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # supply pins; a global placement is legalized in memory first, so that cells sit on the rails
  detailed_placement
  write_def [flow_path ${stage}_legal.def]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$open_pins == 0} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 1} {
    fail "$open_pins supply pins in all are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid of $net: $message"
    }
  }
}

puts "check: $stage $mode, $failures failures"
if {$failures > 0} {
  exit 1
}
