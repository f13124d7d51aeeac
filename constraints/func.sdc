# Coronet-PUA functional mode
# Times in ps, capacitances in fF.

# Speed grade: the core period in ps, 1000 for the 1 GHz grade and 1111 for the 900 MHz grade. A run sets
# CORE_PERIOD_PS as a Tcl or environment variable, and the flow closes the block at the 1 GHz default.
if {[info exists CORE_PERIOD_PS]} {
    set core_period $CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1000
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_unit
create_clock -name clk_unit -period 1876 [get_ports clk_unit]
set_clock_uncertainty -setup 56 [get_clocks clk_unit]
set_clock_uncertainty -hold 10 [get_clocks clk_unit]

# Hold the test controls off, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset path, as in normal operation.
set_case_analysis 0 [get_ports scan_mode]

# Port electrical environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_unit}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_unit_n sec_valid sec_data[*] sec_last sec_cfg sec_lba[*] unit_ready scan_en scan_mode scan_in[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have typical Liberty only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set unit_outside [at_mean_arrival clk_unit]

# Sector ingress
set_input_delay {*}$core_outside -max 500 [get_ports {sec_valid sec_data[*] sec_last sec_cfg sec_lba[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sec_valid sec_data[*] sec_last sec_cfg sec_lba[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports sec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sec_ready]

# Map delta
set_output_delay {*}$core_outside -max 445 [get_ports {map_valid map_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {map_valid map_data[*]}]

# Unit stream
set_input_delay {*}$unit_outside -max 940 [get_ports unit_ready]
set_input_delay {*}$unit_outside -min 0 [get_ports unit_ready]
set_output_delay {*}$unit_outside -max 940 [get_ports {unit_valid unit_data[*] unit_last unit_abort}]
set_output_delay {*}$unit_outside -min 0 [get_ports {unit_valid unit_data[*] unit_last unit_abort}]

# Test ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$unit_outside -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$unit_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$unit_outside -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$unit_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$unit_outside -max 400 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$unit_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]

# Crossings between the clocks
# The only paths from clk_core to clk_unit are the Gray write pointer into its two-flop synchronizer and the
# flag column read behind that pointer. One core period bounds the skew between pointer bits, so at most one
# bit changes while the far side samples, and hold does not apply between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_unit]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_unit]
# The only path from clk_unit to clk_core is the Gray read pointer into its two-flop synchronizer. It is held
# to the shorter period for the same reason, and hold does not apply between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_unit] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_unit] -to [get_clocks clk_core]

# Reset pins
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$unit_outside 0 [get_ports rst_unit_n]
# Both pins assert asynchronously and are released through a two-flop synchronizer in each domain, so no
# clock edge governs them. One core period bounds assertion through the synchronizers to every register,
# sec_ready and unit_valid, and hold does not apply to an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_unit_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_unit_n}]
# The same assertion clears unit_valid at once, and the receiver samples it on clk_unit. It is held to one
# unit period, of which the port's own budget takes 940 ps.
set_max_delay 1876 -ignore_clock_latency -from [get_ports {rst_core_n rst_unit_n}] -to [get_ports unit_valid]
