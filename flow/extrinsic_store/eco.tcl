source flow/common.tcl
source flow/extrinsic_store/setup.tcl
source flow/extrinsic_store/spares.tcl

# a metal-only ECO on the finished database of the frozen design (ECO_BASE): the edits of ECO_EDITS rewire spare
# cells and set eco_touched_nets, eco_spares, eco_estimates and eco_slacks; the touched nets lose their wires
# here and eco_route.tcl routes them again
read_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_modes
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -for_timing
report_scene_slacks [report_file eco_timing_before.txt]

source $::env(ECO_EDITS)

# record of the spares and the estimate before routing
set handle [open [report_file eco_spares.txt] w]
puts $handle [format "# %-18s %-14s %9s %9s %10s %11s %10s %13s %13s" spare master x_um y_um data_um clear_um load_um \
  data_delay_ns clear_delay_ns]
foreach estimate $eco_estimates {
  lassign $estimate name master x y from_data from_clear to_load data_delay clear_delay
  puts $handle [format "%-20s %-14s %9.2f %9.2f %10.1f %11.1f %10.1f %13.3f %13.3f" $name $master $x $y $from_data \
    $from_clear $to_load $data_delay $clear_delay]
}
foreach entry $eco_slacks {
  puts $handle [format "# slack before, slow setup: %-48s %s" {*}$entry]
}
close $handle

set handle [open [report_file eco_nets.txt] w]
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  puts $handle $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle

write_def [flow_path eco_edited.def]
