# the northern pair stands just below the keep-out so that channel B runs clear of it to the east edge;
# going south come channel B, the two middle banks back to back, and channel A
set top_y [row_y $keepout_y]
set row_positions [list $top_y]
set row_above $top_y
foreach gap [list $channel_b_height $middle_gap $channel_a_height] {
  set y [row_y [expr {$row_above - $gap - $sram_height}]]
  set row_positions [linsert $row_positions 0 $y]
  set row_above $y
}

set west_x [expr {$core_margin_x + [snap $west_region_width $track_pitch_x]}]
set east_x [expr {$west_x + [snap [expr {$sram_width + $column_gap}] $track_pitch_x]}]
if {$east_x + $sram_width > $keepout_x - $macro_halo + 1e-6} {
  error "east column reaches the keep-out"
}

set banks {}
foreach inst [instances_of $sram_master] {
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] SRAMs, expected 8"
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

# the column gap beside the middle pair carries every wire between the two channels; a soft blockage keeps
# the placer's cells out of it so that its vertical tracks stay free
set gap_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $sram_width}]] [dbu [lindex $row_positions 1]] \
  [dbu $east_x] [dbu [expr {[lindex $row_positions 2] + $sram_height}]]]
$gap_blockage setSoft
