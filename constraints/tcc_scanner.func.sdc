# Resync scanner, function mode

# core clock
create_clock -name core_clk -period 1067 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has one typical timing view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold scan shift and the reset bypass off, as in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# payload words, straight from the top's payload pins
set_input_delay {*}$core -max 743 [get_ports pay_*]
set_input_delay {*}$core -min 0 [get_ports pay_*]

# resync starts and cancels from the banks
set_input_delay {*}$core -max 775 [get_ports -filter "direction == input" rs_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rs_*]
set_output_delay {*}$core -max 775 [get_ports rs_ready]
set_output_delay {*}$core -min 0 [get_ports rs_ready]

# answers and confirmations
set_output_delay {*}$core -max 775 [get_ports {ans_* cfm_valid cfm_conn cfm_seq cfm_timeout}]
set_output_delay {*}$core -min 0 [get_ports {ans_* cfm_valid cfm_conn cfm_seq cfm_timeout}]
set_input_delay {*}$core -max 775 [get_ports cfm_ready]
set_input_delay {*}$core -min 0 [get_ports cfm_ready]

# configuration and event pulses
set_input_delay {*}$core -max 775 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max 775 [get_ports ev_*]
set_output_delay {*}$core -min 0 [get_ports ev_*]

# reset from the top's synchronizer, registered again inside
set_input_delay {*}$core -max 775 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# The scan chains carry data only in shift mode, where they are timed at 10 ns.
# Here they keep their hold checks and take most of the period.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
