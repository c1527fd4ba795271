set threads $::env(THREADS)
set top $::env(DESIGN)
set output_dir $::env(SYNTH_DIR)

set_thread_count $threads

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
# the kit's Liberty bars its clock gate
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers pair with the source by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates, each forced on by scan_en after synthesis
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

synthesize -stages $output_dir/stages
write_hints $output_dir/hints

report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cell_usage.txt
report_estimate > $output_dir/estimate.txt
write_netlist $output_dir/$top.v
