include = "signoff/veleta.limits.toml"
design = "designs/veleta.json"

[files]
synth = "build/veleta/1_synth.v"
odb = "build/veleta/6_final.odb"
gds = "build/veleta/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veleta.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veleta.shift.sdc"]

# Scan stitching puts a lockup latch (DLLx1) where a chain passes from one clock branch to another.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, between chain segments on different clock branches"

# Fixed fields of the AXI4 interfaces, as the interface specification defines them
[[allow]]
what = "constant_output"
names = ["mem_arlen*", "mem_arsize*", "mem_arburst*", "mem_awlen*", "mem_awsize*", "mem_awburst*", "mem_wlast"]
reason = "fills are 8-beat INCR bursts of 32 bytes, writes single 32-byte INCR beats, so length, size, burst and wlast are fixed"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_araddr[6]", "mem_araddr[7]"]
reason = "every fill reads one 256-byte page or heap line, and HEAP_BASE and DICT_BASE hold address bits 31:8 only"

[[allow]]
what = "constant_output"
names = ["mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]"]
reason = "the write master writes whole 32-byte beats at aligned addresses; byte positions go on mem_wstrb"

[[allow]]
what = "constant_output"
names = ["cfg_bresp*", "cfg_rresp*"]
reason = "the register slave answers every access OKAY"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words; the byte offset within a word is not decoded"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "veleta_lane"
lef = "build/veleta_lane/veleta_lane.lef"
gds = "build/veleta_lane/6_final.gds"
lib = { slow = "build/veleta_lane/veleta_lane_slow.lib", typical = "build/veleta_lane/veleta_lane_typical.lib", fast = "build/veleta_lane/veleta_lane_fast.lib" }
model = [
  "rtl/veleta_clock_gate.sv",
  "rtl/veleta_sram_256x32.sv",
  "rtl/veleta_sram_128x64.sv",
  "rtl/veleta_lane_intake.sv",
  "rtl/veleta_lane_dispatch.sv",
  "rtl/veleta_lane_code_buffer.sv",
  "rtl/veleta_lane_victim.sv",
  "rtl/veleta_lane_filter.sv",
  "rtl/veleta_lane_classify.sv",
  "rtl/veleta_lane_pending.sv",
  "rtl/veleta_lane_order.sv",
  "rtl/veleta_lane.sv",
]

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains, through the lanes, are stitched after global placement; stitching rewires each lane's scan_in pins from their ties to the chains, and inside the lane they reach only scan flops' SI pins, which scan_en = 0 deselects"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, which stay out of the scan chains"

# Bumps on a 50 um grid, VDD and VSS alternating, each as three points on the M9 strap of its net
# under its 16 um pad. flow/veleta/pdn.tcl writes these points for the current die to
# build/veleta/power_sources.toml.
[power]
mode = "func"
sources.VDD = [
  ["M9", 19.660, 19.000], ["M9", 19.660, 25.000], ["M9", 19.660, 31.000], ["M9", 19.660, 119.000],
  ["M9", 19.660, 125.000], ["M9", 19.660, 131.000], ["M9", 19.660, 219.000], ["M9", 19.660, 225.000],
  ["M9", 19.660, 231.000], ["M9", 69.660, 69.000], ["M9", 69.660, 75.000], ["M9", 69.660, 81.000],
  ["M9", 69.660, 169.000], ["M9", 69.660, 175.000], ["M9", 69.660, 181.000], ["M9", 119.660, 19.000],
  ["M9", 119.660, 25.000], ["M9", 119.660, 31.000], ["M9", 119.660, 119.000], ["M9", 119.660, 125.000],
  ["M9", 119.660, 131.000], ["M9", 119.660, 219.000], ["M9", 119.660, 225.000], ["M9", 119.660, 231.000],
  ["M9", 169.660, 69.000], ["M9", 169.660, 75.000], ["M9", 169.660, 81.000], ["M9", 169.660, 169.000],
  ["M9", 169.660, 175.000], ["M9", 169.660, 181.000], ["M9", 219.660, 19.000], ["M9", 219.660, 25.000],
  ["M9", 219.660, 31.000], ["M9", 219.660, 119.000], ["M9", 219.660, 125.000], ["M9", 219.660, 131.000],
  ["M9", 219.660, 219.000], ["M9", 219.660, 225.000], ["M9", 219.660, 231.000], ["M9", 269.660, 69.000],
  ["M9", 269.660, 75.000], ["M9", 269.660, 81.000], ["M9", 269.660, 169.000], ["M9", 269.660, 175.000],
  ["M9", 269.660, 181.000], ["M9", 319.660, 19.000], ["M9", 319.660, 25.000], ["M9", 319.660, 31.000],
  ["M9", 319.660, 119.000], ["M9", 319.660, 125.000], ["M9", 319.660, 131.000], ["M9", 319.660, 219.000],
  ["M9", 319.660, 225.000], ["M9", 319.660, 231.000],
]
sources.VSS = [
  ["M9", 32.160, 69.000], ["M9", 32.160, 75.000], ["M9", 32.160, 81.000], ["M9", 32.160, 169.000],
  ["M9", 32.160, 175.000], ["M9", 32.160, 181.000], ["M9", 82.160, 19.000], ["M9", 82.160, 25.000],
  ["M9", 82.160, 31.000], ["M9", 82.160, 119.000], ["M9", 82.160, 125.000], ["M9", 82.160, 131.000],
  ["M9", 82.160, 219.000], ["M9", 82.160, 225.000], ["M9", 82.160, 231.000], ["M9", 132.160, 69.000],
  ["M9", 132.160, 75.000], ["M9", 132.160, 81.000], ["M9", 132.160, 169.000], ["M9", 132.160, 175.000],
  ["M9", 132.160, 181.000], ["M9", 182.160, 19.000], ["M9", 182.160, 25.000], ["M9", 182.160, 31.000],
  ["M9", 182.160, 119.000], ["M9", 182.160, 125.000], ["M9", 182.160, 131.000], ["M9", 182.160, 219.000],
  ["M9", 182.160, 225.000], ["M9", 182.160, 231.000], ["M9", 232.160, 69.000], ["M9", 232.160, 75.000],
  ["M9", 232.160, 81.000], ["M9", 232.160, 169.000], ["M9", 232.160, 175.000], ["M9", 232.160, 181.000],
  ["M9", 282.160, 19.000], ["M9", 282.160, 25.000], ["M9", 282.160, 31.000], ["M9", 282.160, 119.000],
  ["M9", 282.160, 125.000], ["M9", 282.160, 131.000], ["M9", 282.160, 219.000], ["M9", 282.160, 225.000],
  ["M9", 282.160, 231.000], ["M9", 332.160, 69.000], ["M9", 332.160, 75.000], ["M9", 332.160, 81.000],
  ["M9", 332.160, 169.000], ["M9", 332.160, 175.000], ["M9", 332.160, 181.000],
]
