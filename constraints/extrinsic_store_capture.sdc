# scan clock
# In capture the tester pulses scan_clk once between two shifts. Both root muxes select on scan_mode alone, so the
# capture edge is a scan_clk edge in every domain: clk_s, clk_det, clk_dec and HCLK registers alike. No generated
# clock is created, so every register-to-register path is one scan_clk period, which is pessimistic for the divided
# domains and exact for the tester.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# mode
# capture mode: both root muxes select scan_clk, the reset synchronizers are bypassed and the SRAMs are held idle
set_case_analysis 1 [get_ports scan_mode]
# scan_en is not held: the scan flip-flops take their functional data while it is low, and every clock gate follows
# its functional enable, whose flip-flop holds what the chains loaded; scan_en is timed below like any other input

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

# in capture the tester drives and strobes every port against scan_clk, half a period outside
set outside [at_mean_arrival scan_clk]
set budget [expr {0.5 * $scan_period}]
set inputs [get_ports {
    scan_in[*] div_sync sector_start
    det_in_data[*] det_in_valid det_out_ready dec_in_data[*] dec_in_valid dec_out_ready
    HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY
}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en changes between the capture pulse and the first shift edge, and reaches every scan flip-flop's SE pin and
# every clock gate's test enable through its buffer tree: setup and hold are checked there against scan_clk
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# resets
# rst_n and HRESETn are asynchronous. In capture, as in shift, they bypass the synchronizers and clear the
# flip-flops directly, and the tester changes them only between patterns, so half a scan_clk period is a safe bound.
set_max_delay -ignore_clock_latency $budget -from [get_ports {rst_n HRESETn}]
# asynchronous pins have no removal check, since the tester releases them between patterns
set_false_path -hold -from [get_ports {rst_n HRESETn}]
