source $::env(FLOW_SETUP)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set output [open $::env(CHECK_RESULT) w]

# kinds by the names that synthesis, scan, the tree builder and repair give their cells; masters come first, so
# that a tie cell named after its load counts as a tie cell, but spare cells and their ties count apart
set kinds {
  "fill and decap" {^sg13g2_(fill|decap)} master
  "spare cells" {^spare_} name
  "tie cells" {^sg13g2_tie} master
  "antenna diodes" {^sg13g2_antenna} master
  "SRAMs" {^RM_IHPSG13_} master
  "lock-up latches" {^lockup_} name
  "port buffers" {^(input|output)[0-9]+$|_port_buffer[0-9]*$|^scan_out_buffer_} name
  "scan_en and scan_mode trees" {^scan_(en|mode)_tree_} name
  "clock tree buffers" {^clkbuf_|^sram_clock_buffer_|^clkgate_enable[0-9]+$} name
  "copies of clock muxes" {^clone_[0-9]+_} name
  "shift clock delay cells" {^(bus|core)_scan_clock_delay_} name
  "placement repair (timing-driven placement)" {^rebuffer[0-9]+$} name
  "electrical repair (fanout, slew, capacitance)" {^(fanout|load_slew|max_cap|max_length|wire)[0-9]+} name
  "setup repair (buffers, split, rebuilt logic)" {^(split|remap|gate_clone|sizeup)[0-9]*} name
  "hold repair" {^hold[0-9]+} name
  "ECO cells" {^eco_} name
  "cells from synthesis" {^_[0-9]+_$|\.} name
  "others" {.} name
}

# setup repair names its buffers as the placer does; a rebuffer that global placement did not leave is one of them
set placed_def [file join [file dirname $::env(CHECK_DEF)] 2_global.def]
if {[info exists ::env(GLOBAL_DEF)]} {
  set placed_def $::env(GLOBAL_DEF)
}
if {![file exists $placed_def]} {
  error "no global placement DEF $placed_def, which tells the placer's buffers from setup repair's"
}
set placer_buffers [dict create]
set handle [open $placed_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*-\s+(rebuffer[0-9]+)\s} $line -> name]} {
    dict set placer_buffers $name 1
  }
}
close $handle
if {[dict size $placer_buffers] == 0} {
  error "$placed_def holds no rebuffer cell"
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind pattern field} $::kinds {
    if {[regexp $pattern [expr {$field eq "name" ? $name : $master}]]} {
      if {[string match "placement repair*" $kind] && ![dict exists $::placer_buffers $name]} {
        return [lsearch -inline -glob $::kinds "setup repair*"]
      }
      return $kind
    }
  }
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $size}]
}
set total 0
foreach {kind pattern field} $kinds {
  if {![dict exists $count $kind]} {
    dict set count $kind 0
    dict set area $kind 0.0
  }
  puts $output [join [list "$kind | cells" [dict get $count $kind] - info] "\t"]
  puts $output [join [list "$kind | area (um2)" [format %.0f [dict get $area $kind]] - info] "\t"]
  if {$kind ni {"fill and decap" SRAMs "spare cells"}} {
    incr total [dict get $count $kind]
  }
}
puts $output [join [list "cells without fill, SRAMs and spares | cells" $total - info] "\t"]

# hold buffers by the class of the pin at the end of their chain
proc chain_end {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          return [chain_end [$pin getNet]]
        }
      }
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return ""
}

set classes {
  "SRAM inputs" {memory\.depth_[0-9]+\.memory/A_}
  "staging FIFO entries" {u_bank_tile\.(detector|decoder)_entry}
  "read data registers" {u_bank_tile\.return_data}
  "other bank tile registers" {u_bank_tile\.}
  "reorder buffers" {_reorder\.}
  "detector port registers" {^u_detector_port\.}
  "decoder port registers" {^u_decoder_port\.}
  "AHB registers" {^u_registers\.}
  "half_iteration_control" {^u_control\.}
  "clock_reset" {^u_clock_reset\.}
  "output ports" {^(output[0-9]+|scan_out_buffer_)}
}
# the derivative's units stand under its wrapper
set classes [string map [list ^u_ "^[string map {. \\.} $core_prefix]u_"] $classes]
set held [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set end [chain_end [$pin getNet]]
    }
  }
  set class "other"
  foreach {name pattern} $classes {
    if {[regexp $pattern $end]} {
      set class $name
      break
    }
  }
  dict incr held $class
}
foreach {name pattern} [concat $classes {other {}}] {
  puts $output [join [list "hold buffers ending at $name | cells" [expr {[dict exists $held $name] ? [dict get $held $name] : 0}] - info] "\t"]
}
close $output
