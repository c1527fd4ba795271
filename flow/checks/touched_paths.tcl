set ::clock_tree_built 1
source [file join [file dirname [info script]] load_layout.tcl]

set corner $::env(CHECK_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# worst path into and out of each changed register, at this corner of the functional mode
set output [open $::env(CHECK_RESULT) w]
set found 0
foreach register $::env(TOUCHED_REGISTERS) {
  foreach cell [lsort [lmap cell [get_cells -quiet "${register}*"] {get_full_name $cell}]] {
    incr found
    set base [string map {\\ {}} [lindex [split $cell {$}] 0]]
    foreach {direction pin} {in D out Q} {
      set object [get_pins -of_objects [get_cells $cell] -filter "name == $pin"]
      # the path ends live only as long as the list that holds them
      if {$direction eq "in"} {
        set ends [find_timing_paths -to $object -path_delay $delay]
      } else {
        set ends [find_timing_paths -through $object -path_delay $delay]
      }
      if {$ends eq {}} {
        error "$base $direction: no timed path at $corner"
      }
      write_row $output "$base | $corner $check $direction" [format %.3f [get_property [lindex $ends 0] slack]] 0.0 min
    }
  }
}
if {$found == 0} {
  error "no register matches $::env(TOUCHED_REGISTERS)"
}
close $output
