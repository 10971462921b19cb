# CFG_CLK GATE, BEFORE THE TREE
# Sourced by flow/veleta/lane_clock_detach.tcl, after the SDC is read and before the clock gates are
# split. The SDC defines cfg_clk on the output of the cfg_clk gate (u_cfg_clock_gate.u_cell*/GCLK).
# The tree stage deletes that clock before the build, yet in signoff_top2 the tree builder still
# skipped the original gate's output net: its 30 loads, among them 23 register-file clock gates,
# got no tree (913 ps of slew at the registers, hold -411 ps at SS), while the three split copies,
# made after the SDC was read, got theirs. A scratch run of the stage on the placed top of
# make_signoff showed both: the original net left out as before, and with the loads moved to a new
# copy of the gate, that copy, its splits and all 34 register-file gates behind them in the
# builder's list.
# So every load moves to a copy of the gate, u_cfg_clock_gate.u_cell_main, which the split treats
# like any other gate. The original stays in place without a load, its output on the net cfg_clk
# alone. It cannot be removed in this stage: once the tree stands, the SDC's port budgets may take its
# clock pin as their reference register, and OpenSTA crashed when that pin was deleted (ORD-2018 in a
# scratch run of the stage).
set cfg_gate [$block findInst u_cfg_clock_gate.u_cell]
if {$cfg_gate eq "NULL"} {
  error "the cfg_clk gate u_cfg_clock_gate.u_cell is missing"
}
set cfg_net [[$cfg_gate findITerm GCLK] getNet]
set cfg_main [odb::dbInst_create $block [$cfg_gate getMaster] u_cfg_clock_gate.u_cell_main]
set cfg_main_net [odb::dbNet_create $block [$cfg_net getName]_main]
$cfg_main_net setSigType CLOCK
foreach name {CLK ENA SE} {
  [$cfg_main findITerm $name] connect [[$cfg_gate findITerm $name] getNet]
}
[$cfg_main findITerm GCLK] connect $cfg_main_net
set cfg_loads 0
foreach pin [$cfg_net getITerms] {
  if {[$pin getInst] ne $cfg_gate} {
    $pin disconnect
    $pin connect $cfg_main_net
    incr cfg_loads
  }
}
$cfg_main setLocation {*}[$cfg_gate getLocation]
$cfg_main setOrient [$cfg_gate getOrient]
$cfg_main setPlacementStatus PLACED
puts "CFG_CLK $cfg_loads loads moved from [$cfg_gate getName] to [$cfg_main getName]"
