# CFG_CLK GATE, AFTER THE TREE
# Sourced at the end of flow/veleta/lane_clock_attach.tcl. The original cfg_clk gate drives nothing
# since flow/veleta/cfg_clock_gate.tcl moved its loads. cfg_clk is deleted before the gate goes,
# because the SDC defined it on the gate's pin; the tree stage reads the SDC again right after, which
# defines it on the remaining copies. The copy's net takes the original net name, cfg_clk.
set cfg_gate [$block findInst u_cfg_clock_gate.u_cell]
set cfg_net [[$cfg_gate findITerm GCLK] getNet]
if {[llength [$cfg_net getITerms]] != 1 || [llength [$cfg_net getBTerms]] != 0} {
  error "the original cfg_clk gate still drives [expr {[llength [$cfg_net getITerms]] - 1}] loads"
}
delete_generated_clock [get_clocks cfg_clk]
set cfg_net_name [$cfg_net getName]
odb::dbInst_destroy $cfg_gate
odb::dbNet_destroy $cfg_net
[$block findNet ${cfg_net_name}_main] rename $cfg_net_name
puts "CFG_CLK original gate removed; u_cfg_clock_gate.u_cell_main drives $cfg_net_name"
