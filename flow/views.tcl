source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
# VIEWS_SOURCE = 5_1_cts writes early views from the tree's database, with placement parasitics, so
# that the top can be placed while the lane routes. Only views from 6_final count for sign-off.
set source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
read_db $build/$source.odb
read_timing_views $corner
set ::clock_tree_built 1
read_constraints func
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  set_parasitics_model
  estimate_parasitics -placement
}

# TIMING VIEW
# The SDC leaves set_driving_cell out here (VELETA_NO_DRIVER), because write_timing_model would add
# the clock port's driver to every arc.
write_timing_model -library_name veleta_lane_$corner -cell_name veleta_lane $build/veleta_lane_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/veleta_lane.lef
}
stage_done views_$corner
