# Written by scripts/b0_config.py from signoff/veleta_lane.toml; make b0-configs writes it again.
# The B0 layout is A0's routed database with the spares rewired, and the B0 RTL synthesized
# beside it is what the equivalence proof compares it with.
include = "signoff/veleta_lane.limits.toml"
design = "designs/veleta_lane_b0.json"

[files]
synth = "build/b0/veleta_lane/1_synth.v"
odb = "build/b0/veleta_lane/6_final.odb"
gds = "build/b0/veleta_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veleta_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veleta_lane.shift.sdc"]

# The lane's own port budgets. The row-ID link reaches the lane unregistered from the west ports,
# so it gets 380 ps at the top plus 220 ps for the port buffer and the wire over a lane and the spine.
# Every input changes no earlier than 50 ps after the registers' clock: the top drives each one
# from a register, an SRAM or a port buffer (constraints/veleta_lane.func.sdc).
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.05, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# The lane is tested where it stands, in the top's bench, which also holds the data banks.
[[macro]]
name = "fakeram_256x128"

# Scan stitching puts a lockup latch (DLLx1) where a chain passes from one clock branch to another.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, between chain segments on different clock branches"

# Every clock gate in the lane opens on scan_en. test_mode is on the lane's port list, as the
# interface fixes it, but only the top's cfg_clk gate reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates open on scan_en; test_mode is read only by the top's cfg_clk gate"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

# Metal-only revision: A0's cells, places, pins and clock tree stay, and only routing above them moves.
[frozen]
start = "build/veleta_lane/6_final.odb"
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
