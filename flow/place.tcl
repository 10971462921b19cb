source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $build/4_1_global.odb
read_timing_views slow
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
# Scan flops and clock gates are barred from synthesis only. Repair may size them, because the
# x1 flops that the scan swap leaves are too weak for the long nets at the top.
unset_dont_use [get_lib_cells {*/SDFH* */ICG*}]
file mkdir $build/reports

# REPAIR
estimate_parasitics -placement
report_worst_slack -max > $build/reports/4_place_before_repair.rpt
report_tns >> $build/reports/4_place_before_repair.rpt

# repair_design leaves nets under case analysis alone, so the test ports are freed while it buffers
# the scan enable, which reaches every flop, and held again for timing repair.
# The libraries set no fanout limit. With the lane placed at 0.60, an unbuffered compare operand
# (u_filter.probe_set, 61 sinks over half the lane) took 220 ps of wire and 666 ps of slew to its far
# sink once global routing had laid it on M2 and M3, and the lane fell from +3 ps after its tree to
# -661 ps at global route. Nets are split at 24 sinks and 60 um here, where the placer can still
# make room for the buffers.
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
# Every signal port gets its own buffer, so that a port drives one pin of known size.
buffer_ports -inputs -outputs
repair_design -max_wire_length 60
set_case_analysis 0 [get_ports {scan_en test_mode}]
# No pin swaps: the first routed lane failed sign-off's equivalence on two registers
# (u_order.out_data[40] and [168]) and its gate-level bench. A SAT check of their D cones over
# every pair of stage netlists found no change, so the cause is open; swaps stay off meanwhile.
repair_timing -setup -repair_tns 100 -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# TIMING REPORTS
set reports $build/reports
report_worst_slack -max > $reports/4_place_slack.rpt
report_tns >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/4_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# FIGURES
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

write_json $build/4_place.json [list \
  level $level \
  setup_wns_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
  setup_tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
  cells $cells \
  slvt_cells $slvt \
  slvt_share [format %.4f [expr {double($slvt) / $cells}]] \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
  seconds [expr {[clock seconds] - $::stage_start}]]

write_db $build/4_place.odb
stage_done place
