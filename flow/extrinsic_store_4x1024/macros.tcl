# the upper row reaches the core's north edge, or stands below the keep-out
switch $bank_arrangement {
  north { set upper_top [expr {$core_margin_y + $core_height}] }
  below_keepout { set upper_top [expr {$keepout_y - $macro_halo}] }
  default { error "bank_arrangement is $bank_arrangement, not north or below_keepout" }
}
set upper_y [row_y [expr {$upper_top - $sram_height}]]
set lower_y [row_y [expr {$upper_y - $channel_height - $sram_height}]]
set row_positions [list $lower_y $upper_y]

set west_x [expr {$core_margin_x + [snap $west_region_width $track_pitch_x]}]
set east_x [expr {$west_x + [snap [expr {$sram_width + $column_gap}] $track_pitch_x]}]
if {$bank_arrangement eq "north" && $east_x + $sram_width > $keepout_x - $macro_halo + 1e-6} {
  error "east column reaches the keep-out"
}

set banks {}
foreach inst [instances_of $sram_master] {
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 4} {
  error "found [dict size $banks] SRAMs, expected 4"
}

foreach column [list $west_column $east_column] x [list $west_x $east_x] {
  set row 0
  foreach {bank orientation} $column {
    set inst [dict get $banks $bank]
    set y [lindex $row_positions $row]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "bank %d %-2s at %.2f %.2f (%s)" $bank $orientation $x $y [$inst getName]]
    incr row
  }
}
puts [format "channel %.2f um, south region %.2f um, north strip %.2f um" \
  [expr {$upper_y - $lower_y - $sram_height}] [expr {$lower_y - $core_margin_y}] \
  [expr {$core_margin_y + $core_height - $upper_y - $sram_height}]]

# the column gap holds only the halos and the power straps, since no wire passes between channels
set gap_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $sram_width}]] [dbu $lower_y] \
  [dbu $east_x] [dbu [expr {$upper_y + $sram_height}]]]
