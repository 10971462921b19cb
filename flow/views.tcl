source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
read_db $build/6_final.odb
read_timing_views $corner
set ::clock_tree_built 1
read_constraints func
read_spef $build/6_final.spef

# TIMING VIEW
# The SDC leaves set_driving_cell out here (VELETA_NO_DRIVER), because write_timing_model would add
# the clock port's driver to every arc.
write_timing_model -library_name veleta_lane_$corner -cell_name veleta_lane $build/veleta_lane_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/veleta_lane.lef
}
stage_done views_$corner
