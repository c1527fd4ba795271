# core clock
# The clk_s period is the constraints' one variable, CLK_S_PERIOD in ns, given by each sign-off configuration's
# modes and by the flow: 8.695 for the 115 MHz grade of the specification, 8.0 for the 125 MHz speed grade. The
# divided periods, the uncertainties and every port delay below are derived from it.
if {![info exists ::env(CLK_S_PERIOD)] || ![string is double -strict $::env(CLK_S_PERIOD)]} {
    error "CLK_S_PERIOD (the clk_s period in ns) is not set"
}
set core_period $::env(CLK_S_PERIOD)
create_clock -name clk_s -period $core_period [get_ports clk_s]

# divided clocks
# clk_det: the detector clock gate passes the high phase of every second clk_s cycle
create_generated_clock -name clk_det -source [get_ports clk_s] -edges {1 2 5} [get_pins *u_detector_gate*/GCLK]
# clk_dec: the decoder clock gate passes the high phase of every fourth clk_s cycle
create_generated_clock -name clk_dec -source [get_ports clk_s] -edges {1 2 9} [get_pins *u_decoder_gate*/GCLK]
set detector_period [expr {2 * $core_period}]
set decoder_period [expr {4 * $core_period}]

# bus clock
set bus_period 15.15
create_clock -name HCLK -period $bus_period [get_ports HCLK]

# mode
# function mode: the root muxes pass clk_s and HCLK, the reset synchronizers act and the SRAMs are enabled
set_case_analysis 0 [get_ports scan_mode]
# scan flip-flops take their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# uncertainty
# setup: 3% of each clock's period, rounded to 10 ps (0.26, 0.52 and 1.04 ns at 115 MHz; 0.24, 0.48 and 0.96 ns at
# 125 MHz; 0.45 ns on HCLK); hold: 50 ps
proc setup_uncertainty {period} {
    return [expr {round(3.0 * $period) / 100.0}]
}
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_s]
set_clock_uncertainty -setup [setup_uncertainty $detector_period] [get_clocks clk_det]
set_clock_uncertainty -setup [setup_uncertainty $decoder_period] [get_clocks clk_dec]
set_clock_uncertainty -setup [setup_uncertainty $bus_period] [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

# between the core clocks, whose edges coincide, the setup uncertainty is that of clk_s
foreach launch {clk_s clk_det clk_dec} {
    foreach capture {clk_s clk_det clk_dec} {
        if {$launch ne $capture} {
            set_clock_uncertainty -setup [setup_uncertainty $core_period] -from [get_clocks $launch] -to [get_clocks $capture]
            set_clock_uncertainty -hold 0.05 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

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

# detector port, west edge
set outside [at_mean_arrival clk_det]
set budget [expr {0.45 * $detector_period}]
set inputs [get_ports {det_in_data[*] det_in_valid det_out_ready}]
set outputs [get_ports {det_in_ready det_out_data[*] det_out_valid}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# decoder port, east edge
set outside [at_mean_arrival clk_dec]
set budget [expr {0.55 * $decoder_period}]
set inputs [get_ports {dec_in_data[*] dec_in_valid dec_out_ready}]
set outputs [get_ports {dec_in_ready dec_out_data[*] dec_out_valid}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# divider phases, west and east edges
set outside [at_mean_arrival clk_s]
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports det_phase]
set_output_delay {*}$outside -max [expr {0.55 * $core_period}] [get_ports dec_phase]
set_output_delay {*}$outside -min 0 [get_ports {det_phase dec_phase}]

# strobes, south edge
set budget [expr {0.45 * $core_period}]
set inputs [get_ports {div_sync sector_start}]
set outputs [get_ports {sector_done sector_error}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports, south edge
set budget [expr {0.5 * $core_period}]
set inputs [get_ports {scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# AHB-Lite, south edge
set outside [at_mean_arrival HCLK]
set budget [expr {0.35 * $bus_period}]
set inputs [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set outputs [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# resets
# rst_n and HRESETn are asynchronous. They clear the reset synchronizers (HRESETn also the AHB response
# registers) or enter the first stage of those that the handshakes use. One clk_s period bounds their spread,
# and it also keeps each handshake's copy of a reset ahead of any toggle that the reset moves on the other side,
# which has one synchronizer stage more to pass.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n HRESETn}]
# asynchronous pins have no removal check, since the synchronizers decide when the release is seen
set_false_path -hold -from [get_ports {rst_n HRESETn}]

# bus crossings
# HCLK is asynchronous to the core clocks. Every crossing is a toggle into a three-flop synchronizer or a held word
# that is read only after its toggle has passed the synchronizer, so each path is bounded by one clk_s period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks HCLK] -to [get_clocks clk_s]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_s]
# the same bound towards HCLK, less than one HCLK period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_s] -to [get_clocks HCLK]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks HCLK]
