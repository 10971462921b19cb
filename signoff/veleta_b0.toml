include = "signoff/veleta.limits.toml"
design = "designs/veleta_b0.json"

# The B0 layout is A0's routed database with the spares rewired, and the B0 RTL synthesized beside it
# is what the equivalence proof compares it with.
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

# Metal-only revision: A0's cells, places, pins and clock tree stay, and only routing above them moves.
[frozen]
start = "build/veleta/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "B0 reuses A0's base masks; only spare cells are rewired and their nets routed again"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "veleta_lane"
# The B0 lane keeps A0's abstract (make b0 checks that its own equals it) and brings its own GDS and
# timing views.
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
