# shift clock
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# mode
# shift mode: both root muxes select scan_clk, the reset synchronizers are bypassed and the SRAMs are held idle
set_case_analysis 1 [get_ports scan_mode]
# scan flip-flops take their chain inputs and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# uncertainty
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# outside drivers, left out where timing views are written (WITHOUT_PORT_DRIVERS)
if {![info exists ::env(WITHOUT_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# outside loads
set_load 0.025 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# in shift the tester drives and strobes every port against scan_clk
set outside [at_mean_arrival scan_clk]
set budget [expr {0.5 * $scan_period}]
set inputs [get_ports {
    scan_in[*] scan_en div_sync sector_start
    det_in_data[*] det_in_valid det_out_ready dec_in_data[*] dec_in_valid dec_out_ready
    HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY
}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# rst_n and HRESETn are asynchronous. In shift they bypass the synchronizers and clear the flip-flops directly,
# and the tester changes them only between shifts, so half a scan_clk period is a safe bound.
set_max_delay -ignore_clock_latency $budget -from [get_ports {rst_n HRESETn}]
# asynchronous pins have no removal check, since the tester releases them between shifts
set_false_path -hold -from [get_ports {rst_n HRESETn}]
