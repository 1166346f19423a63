kind = "block"
kit = "asap7"
cells = 50000                  # twice the slice estimate of 25,000 cells

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0 }   # 3 mW per active SRAM, every SRAM counted active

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
name = "*"
uncertainty_ns = [0.008, 0.035]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_op"
max = 2.0

[[goal]]
figure = "bench_op_latency_cycles"
max = 13

# OUTLINE
# Fixed at RTL freeze from 52% utilization of the frozen slice netlist: 101.088 x 176.04 um.
[[goal]]
figure = "die_area_um2"
max = 17796
