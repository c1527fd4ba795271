source [file join [file dirname [info script]] load_layout.tcl]

set corner $::env(CHECK_CORNER)
set output [open $::env(CHECK_RESULT) w]
write_row $output "parasitics | $corner setup" $parasitics - info

# crossing groups as launch clocks, capture clocks, and whether the design must have such paths
set core {clk_s clk_det clk_dec}
set groups [list \
  "clk_s to clk_det" clk_s clk_det 1 \
  "clk_det to clk_s" clk_det clk_s 1 \
  "clk_s to clk_dec" clk_s clk_dec 1 \
  "clk_dec to clk_s" clk_dec clk_s 1 \
  "clk_det to clk_dec" clk_det clk_dec 0 \
  "clk_dec to clk_det" clk_dec clk_det 0 \
  "HCLK to the core" HCLK $core 1 \
  "the core to HCLK" $core HCLK 1]

foreach {group launch capture required} $groups {
  foreach {check delay} {setup max hold min} {
    # register to register only: the scan outputs and other ports are timed against a clock without crossing
    set ends {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $end startpoint]]] >= 0
          && [string first / [get_full_name [get_property $end endpoint]]] >= 0} {
        lappend ends $end
      }
    }
    if {$ends eq {}} {
      # the bus crossings have no hold check, since the clocks are asynchronous
      if {$required && $check eq "setup"} {
        error "no setup path from $launch to $capture"
      }
      write_row $output "$group | $corner $check" none - info
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    write_row $output "$group | $corner $check" [format %.3f $worst] 0.000 min
    if {$check eq "setup"} {
      write_row $output "$group | endpoints" [llength $ends] - info
    }
  }
}
close $output
