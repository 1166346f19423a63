include = "signoff/pacer.limits.toml"
design = "design.json"

[files]
synth = "build/pacer_top/synth.v"
def = "build/pacer_top/final.def"
gds = "build/pacer_top/final.gds"

# SUPPLY BUMPS
# Each rail is fed from 16 um bumps on M9 every 50 um, the VSS grid 25 um east of the VDD grid.
# A bump stands over the nearest M9 strap of its net and feeds it at its centre and 6 um
# either side, the reach of the pad along the strap.
[power]
sources.VDD = [
  ["M9", 29.88, 19.0], ["M9", 29.88, 25.0], ["M9", 29.88, 31.0],
  ["M9", 29.88, 69.0], ["M9", 29.88, 75.0], ["M9", 29.88, 81.0],
  ["M9", 29.88, 119.0], ["M9", 29.88, 125.0], ["M9", 29.88, 131.0],
  ["M9", 29.88, 169.0], ["M9", 29.88, 175.0], ["M9", 29.88, 181.0],
  ["M9", 29.88, 219.0], ["M9", 29.88, 225.0], ["M9", 29.88, 231.0],
  ["M9", 29.88, 269.0], ["M9", 29.88, 275.0], ["M9", 29.88, 281.0],
  ["M9", 29.88, 319.0], ["M9", 29.88, 325.0], ["M9", 29.88, 331.0],
  ["M9", 73.08, 19.0], ["M9", 73.08, 25.0], ["M9", 73.08, 31.0],
  ["M9", 73.08, 69.0], ["M9", 73.08, 75.0], ["M9", 73.08, 81.0],
  ["M9", 73.08, 119.0], ["M9", 73.08, 125.0], ["M9", 73.08, 131.0],
  ["M9", 73.08, 169.0], ["M9", 73.08, 175.0], ["M9", 73.08, 181.0],
  ["M9", 73.08, 219.0], ["M9", 73.08, 225.0], ["M9", 73.08, 231.0],
  ["M9", 73.08, 269.0], ["M9", 73.08, 275.0], ["M9", 73.08, 281.0],
  ["M9", 73.08, 319.0], ["M9", 73.08, 325.0], ["M9", 73.08, 331.0],
  ["M9", 116.28, 19.0], ["M9", 116.28, 25.0], ["M9", 116.28, 31.0],
  ["M9", 116.28, 69.0], ["M9", 116.28, 75.0], ["M9", 116.28, 81.0],
  ["M9", 116.28, 119.0], ["M9", 116.28, 125.0], ["M9", 116.28, 131.0],
  ["M9", 116.28, 169.0], ["M9", 116.28, 175.0], ["M9", 116.28, 181.0],
  ["M9", 116.28, 219.0], ["M9", 116.28, 225.0], ["M9", 116.28, 231.0],
  ["M9", 116.28, 269.0], ["M9", 116.28, 275.0], ["M9", 116.28, 281.0],
  ["M9", 116.28, 319.0], ["M9", 116.28, 325.0], ["M9", 116.28, 331.0],
  ["M9", 181.08, 19.0], ["M9", 181.08, 25.0], ["M9", 181.08, 31.0],
  ["M9", 181.08, 69.0], ["M9", 181.08, 75.0], ["M9", 181.08, 81.0],
  ["M9", 181.08, 119.0], ["M9", 181.08, 125.0], ["M9", 181.08, 131.0],
  ["M9", 181.08, 169.0], ["M9", 181.08, 175.0], ["M9", 181.08, 181.0],
  ["M9", 181.08, 219.0], ["M9", 181.08, 225.0], ["M9", 181.08, 231.0],
  ["M9", 181.08, 269.0], ["M9", 181.08, 275.0], ["M9", 181.08, 281.0],
  ["M9", 181.08, 319.0], ["M9", 181.08, 325.0], ["M9", 181.08, 331.0],
  ["M9", 224.28, 19.0], ["M9", 224.28, 25.0], ["M9", 224.28, 31.0],
  ["M9", 224.28, 69.0], ["M9", 224.28, 75.0], ["M9", 224.28, 81.0],
  ["M9", 224.28, 119.0], ["M9", 224.28, 125.0], ["M9", 224.28, 131.0],
  ["M9", 224.28, 169.0], ["M9", 224.28, 175.0], ["M9", 224.28, 181.0],
  ["M9", 224.28, 219.0], ["M9", 224.28, 225.0], ["M9", 224.28, 231.0],
  ["M9", 224.28, 269.0], ["M9", 224.28, 275.0], ["M9", 224.28, 281.0],
  ["M9", 224.28, 319.0], ["M9", 224.28, 325.0], ["M9", 224.28, 331.0],
  ["M9", 267.48, 19.0], ["M9", 267.48, 25.0], ["M9", 267.48, 31.0],
  ["M9", 267.48, 69.0], ["M9", 267.48, 75.0], ["M9", 267.48, 81.0],
  ["M9", 267.48, 119.0], ["M9", 267.48, 125.0], ["M9", 267.48, 131.0],
  ["M9", 267.48, 169.0], ["M9", 267.48, 175.0], ["M9", 267.48, 181.0],
  ["M9", 267.48, 219.0], ["M9", 267.48, 225.0], ["M9", 267.48, 231.0],
  ["M9", 267.48, 269.0], ["M9", 267.48, 275.0], ["M9", 267.48, 281.0],
  ["M9", 267.48, 319.0], ["M9", 267.48, 325.0], ["M9", 267.48, 331.0],
  ["M9", 332.28, 19.0], ["M9", 332.28, 25.0], ["M9", 332.28, 31.0],
  ["M9", 332.28, 69.0], ["M9", 332.28, 75.0], ["M9", 332.28, 81.0],
  ["M9", 332.28, 119.0], ["M9", 332.28, 125.0], ["M9", 332.28, 131.0],
  ["M9", 332.28, 169.0], ["M9", 332.28, 175.0], ["M9", 332.28, 181.0],
  ["M9", 332.28, 219.0], ["M9", 332.28, 225.0], ["M9", 332.28, 231.0],
  ["M9", 332.28, 269.0], ["M9", 332.28, 275.0], ["M9", 332.28, 281.0],
  ["M9", 332.28, 319.0], ["M9", 332.28, 325.0], ["M9", 332.28, 331.0],
  ["M9", 375.48, 19.0], ["M9", 375.48, 25.0], ["M9", 375.48, 31.0],
  ["M9", 375.48, 69.0], ["M9", 375.48, 75.0], ["M9", 375.48, 81.0],
  ["M9", 375.48, 119.0], ["M9", 375.48, 125.0], ["M9", 375.48, 131.0],
  ["M9", 375.48, 169.0], ["M9", 375.48, 175.0], ["M9", 375.48, 181.0],
  ["M9", 375.48, 219.0], ["M9", 375.48, 225.0], ["M9", 375.48, 231.0],
  ["M9", 375.48, 269.0], ["M9", 375.48, 275.0], ["M9", 375.48, 281.0],
  ["M9", 375.48, 319.0], ["M9", 375.48, 325.0], ["M9", 375.48, 331.0],
  ["M9", 418.68, 19.0], ["M9", 418.68, 25.0], ["M9", 418.68, 31.0],
  ["M9", 418.68, 69.0], ["M9", 418.68, 75.0], ["M9", 418.68, 81.0],
  ["M9", 418.68, 119.0], ["M9", 418.68, 125.0], ["M9", 418.68, 131.0],
  ["M9", 418.68, 169.0], ["M9", 418.68, 175.0], ["M9", 418.68, 181.0],
  ["M9", 418.68, 219.0], ["M9", 418.68, 225.0], ["M9", 418.68, 231.0],
  ["M9", 418.68, 269.0], ["M9", 418.68, 275.0], ["M9", 418.68, 281.0],
  ["M9", 418.68, 319.0], ["M9", 418.68, 325.0], ["M9", 418.68, 331.0],
  ["M9", 483.48, 19.0], ["M9", 483.48, 25.0], ["M9", 483.48, 31.0],
  ["M9", 483.48, 69.0], ["M9", 483.48, 75.0], ["M9", 483.48, 81.0],
  ["M9", 483.48, 119.0], ["M9", 483.48, 125.0], ["M9", 483.48, 131.0],
  ["M9", 483.48, 169.0], ["M9", 483.48, 175.0], ["M9", 483.48, 181.0],
  ["M9", 483.48, 219.0], ["M9", 483.48, 225.0], ["M9", 483.48, 231.0],
  ["M9", 483.48, 269.0], ["M9", 483.48, 275.0], ["M9", 483.48, 281.0],
  ["M9", 483.48, 319.0], ["M9", 483.48, 325.0], ["M9", 483.48, 331.0],
  ["M9", 526.68, 19.0], ["M9", 526.68, 25.0], ["M9", 526.68, 31.0],
  ["M9", 526.68, 69.0], ["M9", 526.68, 75.0], ["M9", 526.68, 81.0],
  ["M9", 526.68, 119.0], ["M9", 526.68, 125.0], ["M9", 526.68, 131.0],
  ["M9", 526.68, 169.0], ["M9", 526.68, 175.0], ["M9", 526.68, 181.0],
  ["M9", 526.68, 219.0], ["M9", 526.68, 225.0], ["M9", 526.68, 231.0],
  ["M9", 526.68, 269.0], ["M9", 526.68, 275.0], ["M9", 526.68, 281.0],
  ["M9", 526.68, 319.0], ["M9", 526.68, 325.0], ["M9", 526.68, 331.0],
]
sources.VSS = [
  ["M9", 48.28, 19.0], ["M9", 48.28, 25.0], ["M9", 48.28, 31.0],
  ["M9", 48.28, 69.0], ["M9", 48.28, 75.0], ["M9", 48.28, 81.0],
  ["M9", 48.28, 119.0], ["M9", 48.28, 125.0], ["M9", 48.28, 131.0],
  ["M9", 48.28, 169.0], ["M9", 48.28, 175.0], ["M9", 48.28, 181.0],
  ["M9", 48.28, 219.0], ["M9", 48.28, 225.0], ["M9", 48.28, 231.0],
  ["M9", 48.28, 269.0], ["M9", 48.28, 275.0], ["M9", 48.28, 281.0],
  ["M9", 48.28, 319.0], ["M9", 48.28, 325.0], ["M9", 48.28, 331.0],
  ["M9", 91.48, 19.0], ["M9", 91.48, 25.0], ["M9", 91.48, 31.0],
  ["M9", 91.48, 69.0], ["M9", 91.48, 75.0], ["M9", 91.48, 81.0],
  ["M9", 91.48, 119.0], ["M9", 91.48, 125.0], ["M9", 91.48, 131.0],
  ["M9", 91.48, 169.0], ["M9", 91.48, 175.0], ["M9", 91.48, 181.0],
  ["M9", 91.48, 219.0], ["M9", 91.48, 225.0], ["M9", 91.48, 231.0],
  ["M9", 91.48, 269.0], ["M9", 91.48, 275.0], ["M9", 91.48, 281.0],
  ["M9", 91.48, 319.0], ["M9", 91.48, 325.0], ["M9", 91.48, 331.0],
  ["M9", 156.28, 19.0], ["M9", 156.28, 25.0], ["M9", 156.28, 31.0],
  ["M9", 156.28, 69.0], ["M9", 156.28, 75.0], ["M9", 156.28, 81.0],
  ["M9", 156.28, 119.0], ["M9", 156.28, 125.0], ["M9", 156.28, 131.0],
  ["M9", 156.28, 169.0], ["M9", 156.28, 175.0], ["M9", 156.28, 181.0],
  ["M9", 156.28, 219.0], ["M9", 156.28, 225.0], ["M9", 156.28, 231.0],
  ["M9", 156.28, 269.0], ["M9", 156.28, 275.0], ["M9", 156.28, 281.0],
  ["M9", 156.28, 319.0], ["M9", 156.28, 325.0], ["M9", 156.28, 331.0],
  ["M9", 199.48, 19.0], ["M9", 199.48, 25.0], ["M9", 199.48, 31.0],
  ["M9", 199.48, 69.0], ["M9", 199.48, 75.0], ["M9", 199.48, 81.0],
  ["M9", 199.48, 119.0], ["M9", 199.48, 125.0], ["M9", 199.48, 131.0],
  ["M9", 199.48, 169.0], ["M9", 199.48, 175.0], ["M9", 199.48, 181.0],
  ["M9", 199.48, 219.0], ["M9", 199.48, 225.0], ["M9", 199.48, 231.0],
  ["M9", 199.48, 269.0], ["M9", 199.48, 275.0], ["M9", 199.48, 281.0],
  ["M9", 199.48, 319.0], ["M9", 199.48, 325.0], ["M9", 199.48, 331.0],
  ["M9", 242.68, 19.0], ["M9", 242.68, 25.0], ["M9", 242.68, 31.0],
  ["M9", 242.68, 69.0], ["M9", 242.68, 75.0], ["M9", 242.68, 81.0],
  ["M9", 242.68, 119.0], ["M9", 242.68, 125.0], ["M9", 242.68, 131.0],
  ["M9", 242.68, 169.0], ["M9", 242.68, 175.0], ["M9", 242.68, 181.0],
  ["M9", 242.68, 219.0], ["M9", 242.68, 225.0], ["M9", 242.68, 231.0],
  ["M9", 242.68, 269.0], ["M9", 242.68, 275.0], ["M9", 242.68, 281.0],
  ["M9", 242.68, 319.0], ["M9", 242.68, 325.0], ["M9", 242.68, 331.0],
  ["M9", 307.48, 19.0], ["M9", 307.48, 25.0], ["M9", 307.48, 31.0],
  ["M9", 307.48, 69.0], ["M9", 307.48, 75.0], ["M9", 307.48, 81.0],
  ["M9", 307.48, 119.0], ["M9", 307.48, 125.0], ["M9", 307.48, 131.0],
  ["M9", 307.48, 169.0], ["M9", 307.48, 175.0], ["M9", 307.48, 181.0],
  ["M9", 307.48, 219.0], ["M9", 307.48, 225.0], ["M9", 307.48, 231.0],
  ["M9", 307.48, 269.0], ["M9", 307.48, 275.0], ["M9", 307.48, 281.0],
  ["M9", 307.48, 319.0], ["M9", 307.48, 325.0], ["M9", 307.48, 331.0],
  ["M9", 350.68, 19.0], ["M9", 350.68, 25.0], ["M9", 350.68, 31.0],
  ["M9", 350.68, 69.0], ["M9", 350.68, 75.0], ["M9", 350.68, 81.0],
  ["M9", 350.68, 119.0], ["M9", 350.68, 125.0], ["M9", 350.68, 131.0],
  ["M9", 350.68, 169.0], ["M9", 350.68, 175.0], ["M9", 350.68, 181.0],
  ["M9", 350.68, 219.0], ["M9", 350.68, 225.0], ["M9", 350.68, 231.0],
  ["M9", 350.68, 269.0], ["M9", 350.68, 275.0], ["M9", 350.68, 281.0],
  ["M9", 350.68, 319.0], ["M9", 350.68, 325.0], ["M9", 350.68, 331.0],
  ["M9", 393.88, 19.0], ["M9", 393.88, 25.0], ["M9", 393.88, 31.0],
  ["M9", 393.88, 69.0], ["M9", 393.88, 75.0], ["M9", 393.88, 81.0],
  ["M9", 393.88, 119.0], ["M9", 393.88, 125.0], ["M9", 393.88, 131.0],
  ["M9", 393.88, 169.0], ["M9", 393.88, 175.0], ["M9", 393.88, 181.0],
  ["M9", 393.88, 219.0], ["M9", 393.88, 225.0], ["M9", 393.88, 231.0],
  ["M9", 393.88, 269.0], ["M9", 393.88, 275.0], ["M9", 393.88, 281.0],
  ["M9", 393.88, 319.0], ["M9", 393.88, 325.0], ["M9", 393.88, 331.0],
  ["M9", 458.68, 19.0], ["M9", 458.68, 25.0], ["M9", 458.68, 31.0],
  ["M9", 458.68, 69.0], ["M9", 458.68, 75.0], ["M9", 458.68, 81.0],
  ["M9", 458.68, 119.0], ["M9", 458.68, 125.0], ["M9", 458.68, 131.0],
  ["M9", 458.68, 169.0], ["M9", 458.68, 175.0], ["M9", 458.68, 181.0],
  ["M9", 458.68, 219.0], ["M9", 458.68, 225.0], ["M9", 458.68, 231.0],
  ["M9", 458.68, 269.0], ["M9", 458.68, 275.0], ["M9", 458.68, 281.0],
  ["M9", 458.68, 319.0], ["M9", 458.68, 325.0], ["M9", 458.68, 331.0],
  ["M9", 501.88, 19.0], ["M9", 501.88, 25.0], ["M9", 501.88, 31.0],
  ["M9", 501.88, 69.0], ["M9", 501.88, 75.0], ["M9", 501.88, 81.0],
  ["M9", 501.88, 119.0], ["M9", 501.88, 125.0], ["M9", 501.88, 131.0],
  ["M9", 501.88, 169.0], ["M9", 501.88, 175.0], ["M9", 501.88, 181.0],
  ["M9", 501.88, 219.0], ["M9", 501.88, 225.0], ["M9", 501.88, 231.0],
  ["M9", 501.88, 269.0], ["M9", 501.88, 275.0], ["M9", 501.88, 281.0],
  ["M9", 501.88, 319.0], ["M9", 501.88, 325.0], ["M9", 501.88, 331.0],
]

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
