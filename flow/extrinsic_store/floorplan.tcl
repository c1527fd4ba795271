source flow/common.tcl
source $::env(FLOW_SETUP)
source flow/extrinsic_store/scan.tcl

read_netlist $::env(SYNTH_DIR)/$design.v $design
read_constraints func

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
set block [ord::get_db_block]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]

proc row_y {value} {
  return [expr {$::core_margin_y + [snap_down [expr {$value - $::core_margin_y}] $::row_height]}]
}

# the design's arrangement of the banks, with the blockages between them
source $::env(MACRO_SCRIPT)

# rows; the kit has no well-tap or end-cap cells, so rows are only cut around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out: no rows, no cells, no wires on the signal layers
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y || [microns [$box xMax]] <= $keepout_x} {
    continue
  }
  set origin [$row getOrigin]
  set sites [expr {([dbu [expr {$keepout_x - $keepout_clearance}]] - [lindex $origin 0]) / [$row getSpacing]}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}
odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
}

# pins
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $name $index]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# spread ports evenly between two points of an edge, on the tracks of the pin layer
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    switch $edge {
      west {
        set location [list 0 [snap $position $::track_pitch_y]]
        place_pin -pin_name $name -layer $::horizontal_pin_layer -location $location -pin_size {0.8 0.2} -force_to_die_boundary
      }
      east {
        set location [list $::die_width [snap $position $::track_pitch_y]]
        place_pin -pin_name $name -layer $::horizontal_pin_layer -location $location -pin_size {0.8 0.2} -force_to_die_boundary
      }
      south {
        set location [list [snap $position $::track_pitch_x] 0]
        place_pin -pin_name $name -layer $::vertical_pin_layer -location $location -pin_size {0.2 0.8} -force_to_die_boundary
      }
    }
    incr index
  }
}

set middle [expr {$die_width / 2.0}]
place_edge_pins [port_names $west_pins] west 40 [expr {$die_height - 40}]
place_edge_pins [port_names $east_pins] east 30 [expr {$keepout_y - 30}]
place_edge_pins [port_names $south_west_pins] south 100 [expr {$middle - 60}]
place_edge_pins [port_names $south_clock_pins] south [expr {$middle - 20}] [expr {$middle + 20}]
place_edge_pins [port_names $south_east_pins] south [expr {$middle + 60}] [expr {$die_width - 100}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

# synthesis leaves its buffer trees to the layout, which builds them anew after placement
remove_buffers

# scan flops and clock gates, before the power grid
replace_scan_flops
force_clock_gates_in_shift

# power grid; the grid stops at temporary obstructions on the top metals, so that no strap enters the keep-out
set grid_fences {}
foreach layer {TopMetal1 TopMetal2} {
  lappend grid_fences [odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]]
}
source flow/extrinsic_store/pdn.tcl
foreach fence $grid_fences {
  odb::dbObstruction_destroy $fence
}

report_design_area
save_stage 1_floorplan
