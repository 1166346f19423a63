kind = "block"
kit = "asap7"
cells = 26000                  # twice the top estimate of 13,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.0 }   # 3 mW per active SRAM, every SRAM counted active

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs, one main clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["cmd_valid", "cmd_data", "cmd_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["timebase"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["dep_valid", "dep_data", "dep_ready"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_command"
max = 2.0

[[goal]]
figure = "bench_cycles_per_departure"
max = 5.0

# OUTLINE
# Fixed at RTL freeze: the smallest 1.5:1 die, long edge south, that holds the slice row and a
# slice above a flow-table strip, 536.652 x 357.75 um.
[[goal]]
figure = "die_area_um2"
max = 191988
