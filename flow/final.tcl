source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl

read_db $build/5_2_route.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
file mkdir $build/reports
set reports $build/reports

# LANE ABSTRACT
# The top may have been placed and routed on the lane's early views (make lane-views-early). Each lane
# instance is moved to the routed lane's abstract here, so that the database and GDS carry the LEF
# that sign-off compares. The pins and the blocked layers are the same in both.
if {$level eq "veleta"} {
  # The copy stays out of the DEF's folder, where KLayout would read it as a second veleta_lane.
  file mkdir $build/lane_abstract
  file copy -force $lane_build/veleta_lane.lef $build/lane_abstract/routed_lane.lef
  read_lef $build/lane_abstract/routed_lane.lef
  set routed_lane [[[ord::get_db] findLib routed_lane] findMaster veleta_lane]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "veleta_lane" && ![$inst swapMaster $routed_lane]} {
      error "[$inst getName] does not take the routed lane's abstract"
    }
  }
}

# FILL
# Plain fillers only: decaps carry M1 shapes, which could break spacing to the routed pin access.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches from the database.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# EXTRACTION
# The platform has one set of rules, so the same SPEF is read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# REPORTS
write_timing_reports 6_final {slow fast}
write_clock_reports 6_final {slow fast}

write_json $build/6_final.json [concat [list level $level] \
  [timing_figures {slow fast}] [clock_figures clk] [layout_figures] \
  [list seconds [expr {[clock seconds] - $::stage_start}]]]
stage_done final
