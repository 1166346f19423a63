design = "designs/pacer_slice.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pacer_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacer_slice.sdc"]

# PORT BUDGETS
# Delays outside the slice, chosen to split each cycle with the top.
[[timing.port]]
name = ["op_valid", "op_data"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["op_ready", "op_done"]
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["succ_valid", "succ_time", "succ_flow"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into four chains after the first global placement"
