read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -width 1400 {*}$options $::env(IMAGE_FILE)
