set design extrinsic_store
# the core's instance path in the netlist: the derivative wraps the core
set core_prefix ""
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set site CoreSite

# outline
# the chip gives the block at most 3,420,000 um2 at 1.4:1 (release 1.5: 2,286.24 by 1,632.96 um of core); the largest
# core under that cap is 4,516 sites by 409 rows, and one more row breaks it, so the outline is fixed and the regions
# below trade only in pairs
set core_width 2167.68
set core_height 1546.02
set core_margin_x 9.60
set core_margin_y 7.56
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_area_limit 3420000.0
# cells and SRAMs fill about 64.5% of the core less the keep-out at global placement on this outline, and about
# 66.4% once the tree, the repairs and the spare cells are in
set starting_utilization 0.65
set utilization_limit 0.72

# keep-out for the process monitor, at the northeast corner of the die
set keepout_size 300.0
# rows stop short of the keep-out, since a cell's wells and implants reach 0.24 um past its outline
set keepout_clearance 1.92

# tracks of the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set row_height 3.78

# macros
# columns of four banks; the rows of each column are listed from south to north with their orientation
# the west region trades width only with the column gap (300.32 um together) and the south region height only with
# the two channels (671.94 um together). At the 100.16 um gap of release 1.5 the wires between the channels that
# the narrower west region no longer carried overflowed the gap by 2,774 tracks on global routes; at 140.48 um
# 8 edges are over by one track each, as in release 1.5
set west_region_width 159.84
set column_gap 140.48
set channel_a_height 186.0
set channel_b_height 186.0
# the middle banks stand back to back; one row between them keeps the p-well between their n-wells wider than
# the 1.8 um of rule NW.b1, which abutting rows (1.44 um apart) broke
set middle_gap 3.78
set macro_halo 8.0
set west_column {2 MX 6 R0 3 MX 7 R0}
set east_column {0 MX 4 R0 1 MX 5 R0}

# routing
set signal_layers Metal1-Metal5
set lowest_signal_layer Metal2
set highest_signal_layer Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set global_route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set global_route_iterations 100
# setup may miss by this much on global routes before detailed routing is refused
set global_route_slack_allowance 0.1
set detailed_route_iterations 64
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# pins
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set west_pins {det_in_data* det_in_valid det_in_ready det_phase det_out_ready det_out_valid det_out_data*}
set east_pins {dec_in_data* dec_in_valid dec_in_ready dec_phase dec_out_ready dec_out_valid dec_out_data*}
set south_west_pins {HRDATA* HREADYOUT HRESP HWDATA* HADDR* HTRANS* HSIZE* HWRITE HSEL HREADY HRESETn}
set south_clock_pins {HCLK scan_clk clk_s}
set south_east_pins {rst_n div_sync sector_start sector_done sector_error scan_mode scan_en scan_in* scan_out*}
set port_buffer_master sg13g2_buf_4

# scan
set scan_chain_count 8
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_4
# scan_en's leaves drive eight enables a few rows apart; scan_mode's loads lie far apart, where a buf_1 leaf
# broke the slew limit
set scan_leaf_buffer_master {scan_en sg13g2_buf_1 scan_mode sg13g2_buf_4}
# the tree's upper levels span the die, where a buf_4 left 3.8 ns of slew at slow
set scan_upper_buffer_master sg13g2_buf_16
set scan_tree_fanout 8
# scan_en's leaves span no gap wider than this; scan_mode's few loads lie far apart by design
set scan_tree_gap {scan_en 60.0}
# a chain that ended on a synchronizer's first stage would carry an unsynchronized value to its output
set synchronizer_first_stage *stage1*
set bus_clock_port HCLK
set core_clock_port clk_s

# clock tree
set detector_gate u_clock_reset.u_detector_gate.u_cell
set decoder_gate u_clock_reset.u_decoder_gate.u_cell
set clock_fanout 8
# the tree builder keeps to buf_1 unless told otherwise, which gave clk_s 15 levels and 2.86 ns of insertion
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_ports {clk_s HCLK scan_clk}
# the tree builder pads the free branches up to the latest branch behind a clock gate; aimed at 0.3 ns on this
# outline it put the whole clk_s tree 0.4 ns later (sign-off insertion 3.02 ns against the limit of 2.7 ns)
set clock_tree_skew 0.40
set bus_clock_mux *u_bus_mux*
set core_clock_mux *u_core_mux*
set scan_clock_delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set scan_clock_driver_master sg13g2_buf_16
# each SRAM clock pin leads its bank's flip-flops by about this much at the fast corner, and never by more than
# the limit at the slow corner, where the SRAM's input paths pay it in setup
set sram_clock_lead 0.35
set sram_clock_lead_limit 0.70
set sram_clock_reach 250.0
set sram_clock_buffer_master sg13g2_buf_4
set sram_clock_buffer_delay {slow 0.12 fast 0.05}

# repair after the tree; hold into the SRAMs needs the margin
set setup_margin 0.4
set hold_margin 0.1
# slack beyond this goes to area and power after the tree
set recovery_margin 1.0
# sign-off reads hold a few ps apart from the flow's extraction
set routed_hold_margin 0.11
set hold_uncertainty 0.05
set sram_hold_extra 0.08
set port_hold_extra 0.02
# percent of the slew and capacitance limits kept in hand; the flow's extraction reads about 12% less
# capacitance at slow than sign-off's, which left a 584 um net 16 ps over the slew limit
set design_margin 10

# placement
# cells fill about 47% of the area that the SRAMs leave free (release 1.5: 40%); at the density of 0.60 that
# served there they spread from channel B into the gap and the north margin and split the bank tiles across
# both channels
set place_density 0.70
# a shared tie cell reaches loads this far apart along its row
set tie_reach 60.0

# spare cells
# a group holds each kind (name, master, count) with its inputs tied low; every point of the rows must lie
# within spare_reach of each kind, and the grid is laid for spare_spread less, which legalization may take
set spare_group {
  inv sg13g2_inv_1 2
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 350.0
set spare_spread 30.0

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

