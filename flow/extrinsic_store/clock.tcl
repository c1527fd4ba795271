# in shift both trees hang from scan_clk, the HCLK tree about 1.1 ns shallower than the core tree; delay
# cells ahead of the HCLK root mux bring the two within the skew limit, while functional HCLK keeps its
# short tree
proc delay_bus_scan_clock {count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_clock_delay_master]
  set mux [lindex [lmap inst [instances_of sg13g2_mux2_*] {expr {[string match $::bus_clock_mux [$inst getName]] ? $inst : [continue]}}] 0]
  if {$mux eq ""} {
    error "no instance matches $::bus_clock_mux"
  }
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  set location [$mux getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master "bus_scan_clock_delay_$index"]
    set output [odb::dbNet_create $block "bus_scan_clock_delay_$index"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    set net $output
  }
  $pin disconnect
  $pin connect $net
  puts "clock: $count delay cells ahead of [$mux getName]/A1"
}
