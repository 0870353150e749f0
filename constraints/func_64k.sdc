# mou functional mode, 64 KB derivative (specification, 64 KB derivative)

# Clocks
set core_period 1176
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and the reset bypass are off whenever the core runs.
set_case_analysis 0 [get_ports scan_en]
# Scan mode selects the raw resets only on the tester.
set_case_analysis 0 [get_ports scan_mode]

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

# Issue and hit-way ports
set issue_in [get_ports {is0_* is1_*}]
set_input_delay {*}$outside -max 530 $issue_in
set_input_delay {*}$outside -min 0 $issue_in
set hit_in [get_ports {hw0_* hw1_* cm_*}]
set_input_delay {*}$outside -max 650 $hit_in
set_input_delay {*}$outside -min 0 $hit_in

# The issue unit holds the bundle in the same cycle, so it needs is_stall early.
set_output_delay {*}$outside -max 650 [get_ports is_stall]
set_output_delay {*}$outside -min 0 [get_ports is_stall]

# Load and store data
set_input_delay {*}$outside -max 470 [get_ports sd_data*]
set_input_delay {*}$outside -min 0 [get_ports sd_data*]
set load_out [get_ports {ld0_* ld1_*}]
set_output_delay {*}$outside -max 590 $load_out
set_output_delay {*}$outside -min 0 $load_out

# Fill and eviction
set line_in [get_ports {fl_valid fl_index* fl_way* fl_beat* fl_data* ev_req_valid ev_req_index* ev_req_way* ev_ready}]
set_input_delay {*}$outside -max 410 $line_in
set_input_delay {*}$outside -min 0 $line_in
set line_out [get_ports {fl_ready ev_req_ready ev_valid ev_beat* ev_data*}]
set_output_delay {*}$outside -max 410 $line_out
set_output_delay {*}$outside -min 0 $line_out

# Traps
set_output_delay {*}$outside -max 650 [get_ports tr_*]
set_output_delay {*}$outside -min 0 [get_ports tr_*]

# The peripheral bridge gives the APB a budget of 40% of its period each way.
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_apb -max 4000 $apb_in
set_input_delay {*}$outside_apb -min 0 $apb_in
set_output_delay {*}$outside_apb -max 4000 $apb_out
set_output_delay {*}$outside_apb -min 0 $apb_out

# Nothing drives or reads the chains in this mode, so their ports only get a third of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 400 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$outside_apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[7]}]

# Resets start at the clock edge so that their paths count as timed; the bounds below hold them.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside_apb 0 [get_ports presetn]

# rst_n is asserted asynchronously and released through its synchronizer, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# presetn likewise, bounded by one APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Words that cross from clk to pclk are held by a handshake, so one core period bounds their wires.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Mode bits and toggles from pclk to clk are held alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
