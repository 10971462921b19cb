source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl

read_db $build/5_3_eco.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
file mkdir $build/reports
set reports $build/reports

# LANE ABSTRACT
# The top may have been placed and routed on the lane's early views (make's TOP_LANE_VIEWS, early by
# default). Its database then holds the early abstract, which must equal the routed lane's in every
# line but comments: same pins, same blocked layers (flow/views.tcl widens the obstructions to the
# die). Were they different, the top would have to be built again from its floorplan.
if {$level eq "veleta"} {
  proc lef_body {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*#}]
    close $file
    return $lines
  }
  set built_on $::env(TOP_LANE_LEF)
  if {[lef_body $built_on] ne [lef_body $lane_build/veleta_lane.lef]} {
    error "the top was built on $built_on, which differs from the routed lane's abstract"
  }
  puts "LANE ABSTRACT the top's lane abstract equals the routed lane's"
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
