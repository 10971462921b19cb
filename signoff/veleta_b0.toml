# Written by scripts/b0_config.py from signoff/veleta.toml; make b0-configs writes it again.
# The B0 layout is A0's routed database with the spares rewired, and the B0 RTL synthesized
# beside it is what the equivalence proof compares it with.
include = "signoff/veleta.limits.toml"
design = "designs/veleta_b0.json"

[files]
synth = "build/b0/veleta/1_synth.v"
odb = "build/b0/veleta/6_final.odb"
gds = "build/b0/veleta/6_final.gds"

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
lef = "build/b0/veleta_lane/veleta_lane.lef"
gds = "build/b0/veleta_lane/6_final.gds"
lib = { slow = "build/b0/veleta_lane/veleta_lane_slow.lib", typical = "build/b0/veleta_lane/veleta_lane_typical.lib", fast = "build/b0/veleta_lane/veleta_lane_fast.lib" }
model = [
  "build/b0/rtl/veleta_clock_gate.sv",
  "build/b0/rtl/veleta_sram_256x32.sv",
  "build/b0/rtl/veleta_sram_128x64.sv",
  "build/b0/rtl/veleta_lane_intake.sv",
  "build/b0/rtl/veleta_lane_dispatch.sv",
  "build/b0/rtl/veleta_lane_code_buffer.sv",
  "build/b0/rtl/veleta_lane_victim.sv",
  "build/b0/rtl/veleta_lane_filter.sv",
  "build/b0/rtl/veleta_lane_classify.sv",
  "build/b0/rtl/veleta_lane_pending.sv",
  "build/b0/rtl/veleta_lane_order.sv",
  "build/b0/rtl/veleta_lane.sv",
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

# Bumps on a 50 um grid, VDD and VSS alternating, each as three points on every M9 strap of its net
# whose centre lies under its 16 um pad (two or three straps at the 6 um pitch). Generated:
# flow/veleta/pdn.tcl writes these points for the current die to build/veleta/power_sources.toml,
# from which they are copied here.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.160, 19.000], ["M9", 18.160, 25.000], ["M9", 18.160, 31.000], ["M9", 24.160, 19.000],
  ["M9", 24.160, 25.000], ["M9", 24.160, 31.000], ["M9", 30.160, 19.000], ["M9", 30.160, 25.000],
  ["M9", 30.160, 31.000], ["M9", 18.160, 119.000], ["M9", 18.160, 125.000], ["M9", 18.160, 131.000],
  ["M9", 24.160, 119.000], ["M9", 24.160, 125.000], ["M9", 24.160, 131.000], ["M9", 30.160, 119.000],
  ["M9", 30.160, 125.000], ["M9", 30.160, 131.000], ["M9", 18.160, 219.000], ["M9", 18.160, 225.000],
  ["M9", 18.160, 231.000], ["M9", 24.160, 219.000], ["M9", 24.160, 225.000], ["M9", 24.160, 231.000],
  ["M9", 30.160, 219.000], ["M9", 30.160, 225.000], ["M9", 30.160, 231.000], ["M9", 72.160, 69.000],
  ["M9", 72.160, 75.000], ["M9", 72.160, 81.000], ["M9", 78.160, 69.000], ["M9", 78.160, 75.000],
  ["M9", 78.160, 81.000], ["M9", 72.160, 169.000], ["M9", 72.160, 175.000], ["M9", 72.160, 181.000],
  ["M9", 78.160, 169.000], ["M9", 78.160, 175.000], ["M9", 78.160, 181.000], ["M9", 72.160, 269.000],
  ["M9", 72.160, 275.000], ["M9", 72.160, 275.489], ["M9", 78.160, 269.000], ["M9", 78.160, 275.000],
  ["M9", 78.160, 275.489], ["M9", 120.160, 19.000], ["M9", 120.160, 25.000], ["M9", 120.160, 31.000],
  ["M9", 126.160, 19.000], ["M9", 126.160, 25.000], ["M9", 126.160, 31.000], ["M9", 132.160, 19.000],
  ["M9", 132.160, 25.000], ["M9", 132.160, 31.000], ["M9", 120.160, 119.000], ["M9", 120.160, 125.000],
  ["M9", 120.160, 131.000], ["M9", 126.160, 119.000], ["M9", 126.160, 125.000], ["M9", 126.160, 131.000],
  ["M9", 132.160, 119.000], ["M9", 132.160, 125.000], ["M9", 132.160, 131.000], ["M9", 120.160, 219.000],
  ["M9", 120.160, 225.000], ["M9", 120.160, 231.000], ["M9", 126.160, 219.000], ["M9", 126.160, 225.000],
  ["M9", 126.160, 231.000], ["M9", 132.160, 219.000], ["M9", 132.160, 225.000], ["M9", 132.160, 231.000],
  ["M9", 168.160, 69.000], ["M9", 168.160, 75.000], ["M9", 168.160, 81.000], ["M9", 174.160, 69.000],
  ["M9", 174.160, 75.000], ["M9", 174.160, 81.000], ["M9", 180.160, 69.000], ["M9", 180.160, 75.000],
  ["M9", 180.160, 81.000], ["M9", 168.160, 169.000], ["M9", 168.160, 175.000], ["M9", 168.160, 181.000],
  ["M9", 174.160, 169.000], ["M9", 174.160, 175.000], ["M9", 174.160, 181.000], ["M9", 180.160, 169.000],
  ["M9", 180.160, 175.000], ["M9", 180.160, 181.000], ["M9", 168.160, 269.000], ["M9", 168.160, 275.000],
  ["M9", 168.160, 275.489], ["M9", 174.160, 269.000], ["M9", 174.160, 275.000], ["M9", 174.160, 275.489],
  ["M9", 180.160, 269.000], ["M9", 180.160, 275.000], ["M9", 180.160, 275.489], ["M9", 222.160, 19.000],
  ["M9", 222.160, 25.000], ["M9", 222.160, 31.000], ["M9", 228.160, 19.000], ["M9", 228.160, 25.000],
  ["M9", 228.160, 31.000], ["M9", 222.160, 119.000], ["M9", 222.160, 125.000], ["M9", 222.160, 131.000],
  ["M9", 228.160, 119.000], ["M9", 228.160, 125.000], ["M9", 228.160, 131.000], ["M9", 222.160, 219.000],
  ["M9", 222.160, 225.000], ["M9", 222.160, 231.000], ["M9", 228.160, 219.000], ["M9", 228.160, 225.000],
  ["M9", 228.160, 231.000], ["M9", 270.160, 69.000], ["M9", 270.160, 75.000], ["M9", 270.160, 81.000],
  ["M9", 276.160, 69.000], ["M9", 276.160, 75.000], ["M9", 276.160, 81.000], ["M9", 282.160, 69.000],
  ["M9", 282.160, 75.000], ["M9", 282.160, 81.000], ["M9", 270.160, 169.000], ["M9", 270.160, 175.000],
  ["M9", 270.160, 181.000], ["M9", 276.160, 169.000], ["M9", 276.160, 175.000], ["M9", 276.160, 181.000],
  ["M9", 282.160, 169.000], ["M9", 282.160, 175.000], ["M9", 282.160, 181.000], ["M9", 270.160, 269.000],
  ["M9", 270.160, 275.000], ["M9", 270.160, 275.489], ["M9", 276.160, 269.000], ["M9", 276.160, 275.000],
  ["M9", 276.160, 275.489], ["M9", 282.160, 269.000], ["M9", 282.160, 275.000], ["M9", 282.160, 275.489],
  ["M9", 318.160, 19.000], ["M9", 318.160, 25.000], ["M9", 318.160, 31.000], ["M9", 324.160, 19.000],
  ["M9", 324.160, 25.000], ["M9", 324.160, 31.000], ["M9", 330.160, 19.000], ["M9", 330.160, 25.000],
  ["M9", 330.160, 31.000], ["M9", 318.160, 119.000], ["M9", 318.160, 125.000], ["M9", 318.160, 131.000],
  ["M9", 324.160, 119.000], ["M9", 324.160, 125.000], ["M9", 324.160, 131.000], ["M9", 330.160, 119.000],
  ["M9", 330.160, 125.000], ["M9", 330.160, 131.000], ["M9", 318.160, 219.000], ["M9", 318.160, 225.000],
  ["M9", 318.160, 231.000], ["M9", 324.160, 219.000], ["M9", 324.160, 225.000], ["M9", 324.160, 231.000],
  ["M9", 330.160, 219.000], ["M9", 330.160, 225.000], ["M9", 330.160, 231.000]
]
sources.VSS = [
  ["M9", 21.160, 69.000], ["M9", 21.160, 75.000], ["M9", 21.160, 81.000], ["M9", 27.160, 69.000],
  ["M9", 27.160, 75.000], ["M9", 27.160, 81.000], ["M9", 21.160, 169.000], ["M9", 21.160, 175.000],
  ["M9", 21.160, 181.000], ["M9", 27.160, 169.000], ["M9", 27.160, 175.000], ["M9", 27.160, 181.000],
  ["M9", 21.160, 269.000], ["M9", 21.160, 275.000], ["M9", 21.160, 275.489], ["M9", 27.160, 269.000],
  ["M9", 27.160, 275.000], ["M9", 27.160, 275.489], ["M9", 69.160, 19.000], ["M9", 69.160, 25.000],
  ["M9", 69.160, 31.000], ["M9", 75.160, 19.000], ["M9", 75.160, 25.000], ["M9", 75.160, 31.000],
  ["M9", 81.160, 19.000], ["M9", 81.160, 25.000], ["M9", 81.160, 31.000], ["M9", 69.160, 119.000],
  ["M9", 69.160, 125.000], ["M9", 69.160, 131.000], ["M9", 75.160, 119.000], ["M9", 75.160, 125.000],
  ["M9", 75.160, 131.000], ["M9", 81.160, 119.000], ["M9", 81.160, 125.000], ["M9", 81.160, 131.000],
  ["M9", 69.160, 219.000], ["M9", 69.160, 225.000], ["M9", 69.160, 231.000], ["M9", 75.160, 219.000],
  ["M9", 75.160, 225.000], ["M9", 75.160, 231.000], ["M9", 81.160, 219.000], ["M9", 81.160, 225.000],
  ["M9", 81.160, 231.000], ["M9", 117.160, 69.000], ["M9", 117.160, 75.000], ["M9", 117.160, 81.000],
  ["M9", 123.160, 69.000], ["M9", 123.160, 75.000], ["M9", 123.160, 81.000], ["M9", 129.160, 69.000],
  ["M9", 129.160, 75.000], ["M9", 129.160, 81.000], ["M9", 117.160, 169.000], ["M9", 117.160, 175.000],
  ["M9", 117.160, 181.000], ["M9", 123.160, 169.000], ["M9", 123.160, 175.000], ["M9", 123.160, 181.000],
  ["M9", 129.160, 169.000], ["M9", 129.160, 175.000], ["M9", 129.160, 181.000], ["M9", 117.160, 269.000],
  ["M9", 117.160, 275.000], ["M9", 117.160, 275.489], ["M9", 123.160, 269.000], ["M9", 123.160, 275.000],
  ["M9", 123.160, 275.489], ["M9", 129.160, 269.000], ["M9", 129.160, 275.000], ["M9", 129.160, 275.489],
  ["M9", 171.160, 19.000], ["M9", 171.160, 25.000], ["M9", 171.160, 31.000], ["M9", 177.160, 19.000],
  ["M9", 177.160, 25.000], ["M9", 177.160, 31.000], ["M9", 171.160, 119.000], ["M9", 171.160, 125.000],
  ["M9", 171.160, 131.000], ["M9", 177.160, 119.000], ["M9", 177.160, 125.000], ["M9", 177.160, 131.000],
  ["M9", 171.160, 219.000], ["M9", 171.160, 225.000], ["M9", 171.160, 231.000], ["M9", 177.160, 219.000],
  ["M9", 177.160, 225.000], ["M9", 177.160, 231.000], ["M9", 219.160, 69.000], ["M9", 219.160, 75.000],
  ["M9", 219.160, 81.000], ["M9", 225.160, 69.000], ["M9", 225.160, 75.000], ["M9", 225.160, 81.000],
  ["M9", 231.160, 69.000], ["M9", 231.160, 75.000], ["M9", 231.160, 81.000], ["M9", 219.160, 169.000],
  ["M9", 219.160, 175.000], ["M9", 219.160, 181.000], ["M9", 225.160, 169.000], ["M9", 225.160, 175.000],
  ["M9", 225.160, 181.000], ["M9", 231.160, 169.000], ["M9", 231.160, 175.000], ["M9", 231.160, 181.000],
  ["M9", 219.160, 269.000], ["M9", 219.160, 275.000], ["M9", 219.160, 275.489], ["M9", 225.160, 269.000],
  ["M9", 225.160, 275.000], ["M9", 225.160, 275.489], ["M9", 231.160, 269.000], ["M9", 231.160, 275.000],
  ["M9", 231.160, 275.489], ["M9", 267.160, 19.000], ["M9", 267.160, 25.000], ["M9", 267.160, 31.000],
  ["M9", 273.160, 19.000], ["M9", 273.160, 25.000], ["M9", 273.160, 31.000], ["M9", 279.160, 19.000],
  ["M9", 279.160, 25.000], ["M9", 279.160, 31.000], ["M9", 267.160, 119.000], ["M9", 267.160, 125.000],
  ["M9", 267.160, 131.000], ["M9", 273.160, 119.000], ["M9", 273.160, 125.000], ["M9", 273.160, 131.000],
  ["M9", 279.160, 119.000], ["M9", 279.160, 125.000], ["M9", 279.160, 131.000], ["M9", 267.160, 219.000],
  ["M9", 267.160, 225.000], ["M9", 267.160, 231.000], ["M9", 273.160, 219.000], ["M9", 273.160, 225.000],
  ["M9", 273.160, 231.000], ["M9", 279.160, 219.000], ["M9", 279.160, 225.000], ["M9", 279.160, 231.000],
  ["M9", 321.160, 69.000], ["M9", 321.160, 75.000], ["M9", 321.160, 81.000], ["M9", 327.160, 69.000],
  ["M9", 327.160, 75.000], ["M9", 327.160, 81.000], ["M9", 321.160, 169.000], ["M9", 321.160, 175.000],
  ["M9", 321.160, 181.000], ["M9", 327.160, 169.000], ["M9", 327.160, 175.000], ["M9", 327.160, 181.000],
  ["M9", 321.160, 269.000], ["M9", 321.160, 275.000], ["M9", 321.160, 275.489], ["M9", 327.160, 269.000],
  ["M9", 327.160, 275.000], ["M9", 327.160, 275.489]
]

# Metal-only revision: A0's cells, places, pins and clock tree stay, and only routing above them moves.
[frozen]
start = "build/veleta/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B0 reuses A0's base masks; only spare cells are rewired and their nets routed again"

# A metal-only revision adds, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
