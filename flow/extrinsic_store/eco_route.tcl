source flow/common.tcl
source flow/extrinsic_store/setup.tcl

# the router rips up neighbours of the nets that it routes, and fixed wires stall it, so every other net is held
# as special wiring with its shapes unchanged; only the nets of eco_nets.txt are routed, on Metal2 and Metal3
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [flow_path eco_edited.def]
set block [ord::get_db_block]

set handle [open [report_file eco_nets.txt]]
set touched [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as special wiring, $boxes shapes"

set eco_bottom_layer Metal2
set eco_top_layer Metal3
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -congestion_report_file [report_file eco_congestion.rpt]
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc [report_file eco_drc.rpt] -droute_end_iter $detailed_route_iterations
puts "eco: antenna violations [check_antennas -report_file [report_file eco_antennas.rpt]]"
# the held nets leave the output, which only the routed nets are taken from; DEF has no form for some of their
# shapes as special wiring (patches of odd width)
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def [flow_path eco_routed.def]
