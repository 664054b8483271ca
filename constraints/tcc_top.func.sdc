# Context cache top, function mode

# core clock
create_clock -name core_clk -period 1067 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 32 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift and the reset bypass off, as in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# lookups
set_input_delay {*}$core -max 427 [get_ports -filter "direction == input" {rx_lkp_* tx_lkp_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {rx_lkp_* tx_lkp_*}]
set_output_delay {*}$core -max 427 [get_ports {rx_lkp_ready tx_lkp_ready}]
set_output_delay {*}$core -min 0 [get_ports {rx_lkp_ready tx_lkp_ready}]

# responses, base revision
set_output_delay {*}$core -max 480 [get_ports {rx_rsp_* tx_rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {rx_rsp_* tx_rsp_*}]

# record-advance updates
set_input_delay {*}$core -max 427 [get_ports -filter "direction == input" {rx_upd_* tx_upd_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {rx_upd_* tx_upd_*}]
set_output_delay {*}$core -max 427 [get_ports {rx_upd_ready tx_upd_ready}]
set_output_delay {*}$core -min 0 [get_ports {rx_upd_ready tx_upd_ready}]

# payload tap
set_input_delay {*}$core -max 533 [get_ports rx_pay_*]
set_input_delay {*}$core -min 0 [get_ports rx_pay_*]

# context link
set_input_delay {*}$core -max 427 [get_ports -filter "direction == input" ctx_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ctx_*]
set_output_delay {*}$core -max 427 [get_ports -filter "direction == output" ctx_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ctx_*]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata apb_pready apb_pslverr}]

# The scan ports carry data only in shift mode, where they are timed at 10 ns.
# Here chains 0 to 7 keep their hold checks and take most of the period, and
# chain 8 takes the APB budget.
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Both resets are asserted asynchronously and reach only the clear pins of their
# synchronizers, so each is bounded by one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1067
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 10000
set_false_path -hold -from [get_ports apb_presetn]

# The two clocks are asynchronous. Every crossing passes a synchronizer or is a held word
# that a synchronized flag qualifies two destination cycles later, so it is bounded by one
# period of its destination clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 1067
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
