# MODE
# The flow reads this file with no mode set and times the function with scan_en free, so that
# the shift paths get hold repair too. Sign-off names the mode and holds scan_en by case analysis.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {flow func shift}} { error "pacer.sdc: unknown mode $mode" }
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 10000 : 1250}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# The flow-table SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks are asynchronous. Every crossing ends in a two-flop synchronizer or is data held
# stable behind the APB handshake, so only the wire delay of a crossing is bounded, by one clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side, for the request toggle and the CTRL copy
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the crossing, since the edges of the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and release through the reset synchronizers of both
# domains, so their wires get the bound of a crossing.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn}]
# No hold check from the reset pins, which have no clock of their own
set_false_path -hold -from [get_ports {rst_n presetn}]

# PORT BUDGETS
# Delays outside the pacer, from the mean clock arrival at its registers. In shift the function
# ports get 40% of the period and the scan ports 4.0 ns.
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]

# Command interface from the transmit scheduler
set cmd_budget [expr {$shift ? 4000 : 500}]
set_input_delay {*}$clk_at -max $cmd_budget [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$clk_at -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$clk_at -max $cmd_budget [get_ports cmd_ready]
set_output_delay {*}$clk_at -min 0 [get_ports cmd_ready]

# Departure interface to the transmit scheduler
set dep_budget [expr {$shift ? 4000 : 560}]
set_input_delay {*}$clk_at -max $dep_budget [get_ports dep_ready]
set_input_delay {*}$clk_at -min 0 [get_ports dep_ready]
set_output_delay {*}$clk_at -max $dep_budget [get_ports {dep_valid dep_data[*]}]
set_output_delay {*}$clk_at -min 0 [get_ports {dep_valid dep_data[*]}]

# Timebase from the time unit of the NIC, the far neighbour
set timebase_budget [expr {$shift ? 4000 : 680}]
set_input_delay {*}$clk_at -max $timebase_budget [get_ports {timebase[*]}]
set_input_delay {*}$clk_at -min 0 [get_ports {timebase[*]}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_at -max 5000 $apb_inputs
set_input_delay {*}$pclk_at -min 0 $apb_inputs
set_output_delay {*}$pclk_at -max 5000 $apb_outputs
set_output_delay {*}$pclk_at -min 0 $apb_outputs

# Scan. Chains 0 to 17 shift on clk and chain 18 on pclk; no chain mixes the clocks.
set scan_budget [expr {$shift ? 4000 : 500}]
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$clk_at -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_at -min 0 $clk_scan_inputs
set_output_delay {*}$clk_at -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_at -min 0 $clk_scan_outputs

set_input_delay {*}$pclk_at -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$pclk_at -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$pclk_at -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$pclk_at -min 0 [get_ports {scan_out[18]}]
