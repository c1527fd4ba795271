set ::clock_tree_built 1
source [file join [file dirname [info script]] load_layout.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set block [ord::get_db_block]

# interfaces as input and output port patterns
set interfaces {
  detector {det_in_data[*] det_in_valid det_out_ready} {det_in_ready det_out_data[*] det_out_valid}
  decoder {dec_in_data[*] dec_in_valid dec_out_ready} {dec_in_ready dec_out_data[*] dec_out_valid}
  phases {} {det_phase dec_phase}
  strobes {div_sync sector_start} {sector_done sector_error}
  AHB {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY} {HRDATA[*] HREADYOUT HRESP}
}

proc pin_location {port} {
  set box [[$::block findBTerm [get_full_name $port]] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc register_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells [instance_of $pin]]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# worst path of each port, its register and the distance between pin and register
set output [open $::env(CHECK_RESULT) w]
write_row $output "parasitics | $corner" $parasitics - info
foreach {name inputs outputs} $interfaces {
  foreach {direction patterns} [list in $inputs out $outputs] {
    if {$patterns eq ""} {
      continue
    }
    set worst ""
    set farthest 0.0
    set total 0.0
    set count 0
    foreach port [get_ports $patterns] {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      if {$paths eq ""} {
        continue
      }
      set path [lindex $paths 0]
      set register [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
      set span [distance [pin_location $port] [register_location $register]]
      set farthest [expr {max($farthest, $span)}]
      set total [expr {$total + $span}]
      incr count
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $port] [get_full_name $register] $span]
      }
    }
    if {$count == 0} {
      error "$name $direction: no timed path at $corner in $mode"
    }
    lassign $worst slack port register span
    write_row $output "$name $direction | $corner $check" [format %.3f $slack] - info
    write_row $output "$name $direction | $corner worst path, pin to register (um)" "$port [format %.0f $span]" - info
    if {$corner eq "slow"} {
      write_row $output "$name $direction | pin to register, mean and largest (um)" \
        "[format %.0f [expr {$total / $count}]] [format %.0f $farthest]" - info
    }
  }
}
close $output
