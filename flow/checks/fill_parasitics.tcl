read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The extraction reads fill as no metal at all. As shapes of VSS it couples to every wire as grounded metal,
# which is the upper bound for floating fill.
set fills [$block getFills]
if {[llength $fills] == 0 && $::env(FILL_AS_GROUND) eq "1"} {
  error "$::env(CHECK_DEF) holds no fill"
}
if {$::env(FILL_AS_GROUND) eq "1"} {
  set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $ground [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  }
}
puts "fill shapes [llength $fills], grounded $::env(FILL_AS_GROUND)"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(FILL_SPEF)
