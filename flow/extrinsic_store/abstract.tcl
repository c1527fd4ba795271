source flow/common.tcl
source flow/extrinsic_store/setup.tcl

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
