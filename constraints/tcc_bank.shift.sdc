# Cache bank, scan shift mode

# shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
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

# Hold shift on and the reset bypass on, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester budget on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {rst_n scan_in* iss_* fill_* upd_* wbq_* rs_* ans_*}]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs

# The issue and update inputs keep the 50 ps that the top's side gives them in
# every mode, for the tag SRAMs' hold.
set_input_delay {*}$core -min 50 [get_ports -filter "direction == input" {iss_* upd_*}]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
