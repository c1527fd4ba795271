source flow/common.tcl
source $::env(FLOW_SETUP)

set views [flow_path views]
file mkdir $views
load_stage final

if {$::env(VIEW_STEP) eq "layout"} {
  # abstract; scripts/rewrite_abstract.py replaces its obstructions and antenna data
  write_abstract_lef -bloat_occupied_layers [file join $views $design.tool.lef]

  # netlists without fill, with and without the supply connections
  write_verilog -remove_cells $fill_cells [file join $views $design.v]
  write_verilog -include_pwr_gnd -remove_cells $fill_cells [file join $views ${design}_pg.v]
} else {
  # One mode in this session, timed at both corners with sign-off's parasitics. The port delays then count from
  # a register at the mean arrival of the signed-off tree, and the file stands alone.
  set mode $::env(VIEW_MODE)
  read_spef -corner slow $::env(SIGNOFF_SLOW_SPEF)
  read_spef -corner fast $::env(SIGNOFF_FAST_SPEF)

  # parasitics of this layout: every driver has them, but for the inputs that drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set idle 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      incr idle
    }
  }
  # and the spare cells' outputs, which drive nothing
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1)} {
        incr idle
      }
    }
  }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> missing partial]
      || $missing != $idle || $partial != 0} {
    error "sign-off's parasitics belong to another layout: $annotation"
  }

  set ::clock_tree_built 1
  read_constraints $mode

  # the constraints are the grade's, in a folder of its own
  set sdc [file join $::env(VIEW_FOLDER) ${design}_$mode.sdc]
  write_sdc -digits 6 $sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle

  # Sign-off times each corner alone, picks each clock's register there, and counts a -max budget from its late
  # arrival and a -min one from its early arrival. Its picks at slow and fast differ, and the root muxes give
  # their late arrivals different spreads, so no one register stands for both. The budgets count from the
  # register whose arrivals keep the steadiest gap to sign-off's at both corners, and the values take the mean
  # gap. A register more than reference_reach from sign-off's at either corner is passed over: its gaps agree at
  # slow and fast by a chance of two different mixes of wire and cell delay, and need not at typical (a clk_s
  # register 77 ps off at both corners of the derivative was 6 ps off at typical). The arrivals come from
  # sign-off's timer (VIEW_REFERENCES_SLOW and VIEW_REFERENCES_FAST), because this session's timer leaves the
  # held scan_mode nets without slew and so moves the late arrivals behind the muxes.
  set reference_reach 0.020
  set picks [dict create]
  set arrivals [dict create]
  foreach corner {slow fast} {
    set handle [open $::env(VIEW_REFERENCES_[string toupper $corner])]
    foreach line [split [string trim [read $handle]] "\n"] {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        reference { dict set picks $corner [lindex $fields 1] [lindex $fields 2] }
        arrival { dict set arrivals $corner [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4] }
      }
    }
    close $handle
  }

  set choices [dict create]
  dict for {clock slow_pick} [dict get $picks slow] {
    lassign [dict get $arrivals slow $clock $slow_pick] slow_early slow_late
    lassign [dict get $arrivals fast $clock [dict get $picks fast $clock]] fast_early fast_late
    set best {}
    dict for {register times} [dict get $arrivals slow $clock] {
      if {![dict exists $arrivals fast $clock $register]} {
        continue
      }
      set late_slow [expr {[lindex $times 1] - $slow_late}]
      set early_slow [expr {[lindex $times 0] - $slow_early}]
      lassign [dict get $arrivals fast $clock $register] early late
      set late_fast [expr {$late - $fast_late}]
      set early_fast [expr {$early - $fast_early}]
      if {max(abs($late_slow), abs($early_slow), abs($late_fast), abs($early_fast)) > $reference_reach} {
        continue
      }
      set residual [expr {max(abs($late_slow - $late_fast), abs($early_slow - $early_fast)) / 2}]
      if {$best eq {} || $residual < [lindex $best 3]} {
        set best [list $register [expr {($late_slow + $late_fast) / 2}] [expr {($early_slow + $early_fast) / 2}] $residual]
      }
    }
    if {$best eq {}} {
      error "no register of $clock lies within [expr {$reference_reach * 1000}] ps of sign-off's reference at slow and fast"
    }
    dict set choices $clock $best
  }

  # an input budget is moved against the gap and an output budget with it
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{)\S+(\}\].*)$} $line -> kind value head clock tail]} {
      if {![dict exists $choices $clock]} {
        error "sign-off's timing names no register for the budgets of $clock"
      }
      lassign [dict get $choices $clock] register late early
      if {[regexp { -max } $line]} {
        set gap $late
      } elseif {[regexp { -min } $line]} {
        set gap $early
      } else {
        error "$sdc: a port budget is neither -max nor -min: $line"
      }
      set value [expr {$kind eq "input" ? $value - $gap : $value + $gap}]
      set line "set_${kind}_delay [format %.6f $value] $head$register$tail"
    }
    lappend lines $line
  }
  set text [join $lines "\n"]
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  dict for {clock choice} $choices {
    lassign $choice register late early residual
    puts [format "constraints: %s, %s from %s, gaps of %+.2f ps (late) and %+.2f ps (early) in the values, %.2f ps left at slow and fast" \
      $mode $clock $register [expr {$late * 1000}] [expr {$early * 1000}] [expr {$residual * 1000}]]
  }
  if {[regexp -line {^\s*source\M|/opt/|at_mean_arrival|mean_clock_arrival|set_driving_cell} $text found]} {
    error "$sdc sources a file or names a library: $found"
  }
  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
  if {$delays == 0 || $referenced != $delays} {
    error "$sdc: $referenced of $delays port delays count from a register of the tree"
  }
  puts "constraints: $mode, $delays port delays, each from a register of the tree"
}
