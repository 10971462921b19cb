# LANE CLOCK PINS
# The lanes carry their own trees, so they leave the clock net while the top's tree is built and are
# hung on it afterwards at the point that lines their registers up with the top's.
set lane_clock_pins {}
foreach lane [instances_of veleta_lane] {
  set pin [$lane findITerm clk]
  lappend lane_clock_pins $pin
  $pin disconnect
}

# The cfg_clk gate's loads move to a copy that the tree builder does not skip.
source $project/flow/veleta/cfg_clock_gate.tcl
