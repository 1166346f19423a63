# MODE
# The flow reads this file with no mode set and times the function with scan_en free, so that
# the shift paths get hold repair too. Sign-off names the mode and holds scan_en by case analysis.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {flow func shift}} { error "pacer_slice.sdc: unknown mode $mode" }
set shift [expr {$mode eq "shift"}]

# CLOCK
set period [expr {$shift ? 10000 : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# In the function scan_en is low, so the scan flops take D and the clock gates follow their enables.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
# While the chains shift scan_en is high, so the scan flops take SI and every clock gate is open.
if {$mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }

# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PORT BUDGETS
# Delays outside the slice, from the mean clock arrival at its registers. In shift the
# function ports get 40% of the period and the scan ports 5.0 ns.
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# op interface from the issue queue of the top
set op_in [expr {$shift ? 4000 : 700}]
set_input_delay {*}$clk_at -max $op_in [get_ports {op_valid op_data[*]}]
set_input_delay {*}$clk_at -min 0 [get_ports {op_valid op_data[*]}]

set op_out [expr {$shift ? 4000 : 800}]
set_output_delay {*}$clk_at -max $op_out [get_ports {op_ready op_done}]
set_output_delay {*}$clk_at -min 0 [get_ports {op_ready op_done}]

# Successor to the select of the top, which compares all four slices in the same cycle
set succ_out [expr {$shift ? 4000 : 850}]
set_output_delay {*}$clk_at -max $succ_out [get_ports {succ_valid succ_time[*] succ_flow[*]}]
set_output_delay {*}$clk_at -min 0 [get_ports {succ_valid succ_time[*] succ_flow[*]}]

# Reset, a registered copy from the top
set reset_in [expr {$shift ? 4000 : 600}]
set_input_delay {*}$clk_at -max $reset_in [get_ports rst_n]
set_input_delay {*}$clk_at -min 0 [get_ports rst_n]

# Scan
set scan_budget [expr {$shift ? 5000 : 500}]
set_input_delay {*}$clk_at -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_at -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_at -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_at -min 0 [get_ports {scan_out[*]}]
