# mou scan shift mode, 64 KB derivative (specification, 64 KB derivative)

# Clocks
set shift_period 10000
set crossing_bound 1176
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]
# Scan mode takes the raw resets past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_load 3 [all_outputs]
set_load 3 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

# The tester drives and strobes every port within 40% of the shift period.
set core_in [get_ports {is0_* is1_* hw0_* hw1_* cm_* sd_data* fl_valid fl_index* fl_way* fl_beat* fl_data*
                        ev_req_valid ev_req_index* ev_req_way* ev_ready
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {is_stall ld0_* ld1_* fl_ready ev_req_ready ev_valid ev_beat* ev_data* tr_*
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out
set apb_in [get_ports {psel penable pwrite paddr* pwdata* scan_in[7]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$outside_apb -max 4000 $apb_in
set_input_delay {*}$outside_apb -min 0 $apb_in
set_output_delay {*}$outside_apb -max 4000 $apb_out
set_output_delay {*}$outside_apb -min 0 $apb_out

# Resets start at the clock edge so that their paths count as timed; the bounds below hold them.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside_apb 0 [get_ports presetn]

# The raw rst_n reaches every core register through the bypass, within one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# presetn likewise for the APB registers.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# The wires between the domains are those of the functional mode, so they keep its bound from clk to pclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# And from pclk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
