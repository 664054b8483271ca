# Cache bank, function mode

# core clock
create_clock -name core_clk -period 1067 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical timing view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Hold scan shift and the reset bypass off, as in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# issue slot, whose valid and set index reach the tag SRAMs unregistered
set_input_delay {*}$core -max 775 [get_ports -filter "direction == input" iss_*]
# The issue and update pins reach the tag SRAMs with little logic, and the SRAMs
# need 50 ps of hold. The top's register and wire before these pins give at
# least 50 ps, which the top's own hold check at the bank's pins holds it to.
set_input_delay {*}$core -min 50 [get_ports -filter "direction == input" iss_*]
set_output_delay {*}$core -max 775 [get_ports {req_replay req_replay_eng stop}]
set_output_delay {*}$core -min 0 [get_ports {req_replay req_replay_eng stop}]

# fill writes
set_input_delay {*}$core -max 775 [get_ports fill_*]
set_input_delay {*}$core -min 0 [get_ports fill_*]

# responses
set_output_delay {*}$core -max 775 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# updates and confirmations
set_input_delay {*}$core -max 775 [get_ports -filter "direction == input" upd_*]
set_input_delay {*}$core -min 50 [get_ports -filter "direction == input" upd_*]
set_output_delay {*}$core -max 775 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# write-back and fill-request queue
set_input_delay {*}$core -max 775 [get_ports wbq_ready]
set_input_delay {*}$core -min 0 [get_ports wbq_ready]
set_output_delay {*}$core -max 775 [get_ports -filter "direction == output" wbq_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" wbq_*]

# resync starts and answers
set_input_delay {*}$core -max 775 [get_ports {rs_ready ans_*}]
set_input_delay {*}$core -min 0 [get_ports {rs_ready ans_*}]
set_output_delay {*}$core -max 775 [get_ports -filter "direction == output" rs_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rs_*]

# event pulses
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
