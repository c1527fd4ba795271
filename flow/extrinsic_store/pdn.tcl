# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 and TopMetal2 straps, block pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps cross the Metal4 supply pins. VDD! lies in a band along the pin edge and VDDARRAY!
# over the array, so three pairs cover the band and two VDD straps the array, which leaves most of
# Metal5 over each bank to the channel buses.
set sram_pin_band 38.8
foreach orientation {R0 MX} {
  if {$orientation eq "R0"} {
    set band_offset 3.0
    set array_offset 90.0
  } else {
    set band_offset [expr {$sram_height - $sram_pin_band + 3.0}]
    set array_offset [expr {$sram_height - 140.0 - 2.0}]
  }
  define_pdn_grid -name sram_$orientation -macro -cells $sram_master -orient $orientation -halo {2 2 2 2} -grid_over_boundary
  add_pdn_stripe -grid sram_$orientation -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset $band_offset -number_of_straps 3
  add_pdn_stripe -grid sram_$orientation -layer Metal5 -width 2.0 -pitch 50.0 -offset $array_offset -number_of_straps 2 -nets VDD
  add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen
