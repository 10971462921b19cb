source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl
source $project/flow/veleta/trials/tree_report.tcl

# TREE TRIAL AT GLOBAL ROUTE
# The trial tree is routed globally as flow/global_route.tcl routes the top, without repair, and
# then read with the clocks propagated and ideal.
read_db $build/5_1_cts_tree.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
dict for {layer adjustment} {M2 0.35 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 40 -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing
tree_report grt

proc register_paths {tag} {
  set registers [all_registers]
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -scenes slow]
  set total 0.0
  set worst 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack]}]
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  puts [format "TREE %s register to register: %d failing, WNS %.1f ps, TNS %.1f ns" $tag [llength $paths] \
    $worst [expr {$total * 1e9}]]
}
register_paths propagated
set_ideal_network [get_nets -of_objects [all_registers -clock_pins]]
unset_propagated_clock [all_clocks]
register_paths ideal
