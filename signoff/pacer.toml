include = "signoff/pacer.limits.toml"
design = "design.json"

[files]
synth = "build/pacer_top/synth.v"
def = "build/pacer_top/final.def"
gds = "build/pacer_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pacer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacer.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "pacer_slice"
lef = "build/pacer_slice/pacer_slice.lef"
gds = "build/pacer_slice/final.gds"
lib = { slow = "build/pacer_slice/pacer_slice_slow.lib", typical = "build/pacer_slice/pacer_slice_typical.lib", fast = "build/pacer_slice/pacer_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two clk chains and one pclk chain after the first global placement; the slices bring their own chains"

# CROSSINGS IN SHIFT
# Every crossing is judged in the function alone. While the chains shift, scan_en opens every
# clock gate and the scan flops take SI, so no crossing scheme holds there.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_handshake.request_toggle", "u_handshake.acknowledge_toggle", "u_handshake.pclk_in_reset", "init_done"]
modes = ["shift"]
reason = "in shift the crossings carry no function: each chain shifts on one clock, and no chain crosses between clk and pclk"

# RESETS
# The pins reach only the four reset synchronizers. The copy of each reset in the other domain
# passes two ordinary flops there before any logic reads it, so it asserts synchronously there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a two-flop reset synchronizer in each of the two domains"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request_toggle", "u_handshake.acknowledge_toggle", "u_handshake.pclk_in_reset", "init_done"]
modes = ["func"]
reason = "request and acknowledge toggles, the registered reset of the handshake's pclk end and the init done level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.request_write", "u_handshake.request_index", "u_handshake.request_value", "u_handshake.u_read_value.q"]
modes = ["func"]
reason = "held stable from the request toggle until the acknowledge returns, and read only after the synchronized toggle"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
  "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
  "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
  "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
  "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
  "pwdata[31]"
]
reason = "registers are decoded from paddr[11:2] and CTRL holds only bit 0, so the byte address and the other write data bits are ignored, as the APB register table says"
