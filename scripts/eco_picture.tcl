read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the nets that the ECO routed, highlighted over Metal1 to Metal3, in the box that holds them
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set units [$block getDbUnitsPerMicron]
set margin 20.0
set area [list [expr {$x0 / $units - $margin}] [expr {$y0 / $units - $margin}] [expr {$x1 / $units + $margin}] \
  [expr {$y1 / $units + $margin}]]

set options {}
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -area $area -width 1400 {*}$options $::env(IMAGE_FILE)
exit
