source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl

read_db $build/5_1_cts.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/SDFH* */ICG*}]
file mkdir $build/reports
set reports $build/reports

# GLOBAL ROUTE
# M2 is kept the most free, because it carries the pin access to the M1 pins of every row. At the
# top, adjustments of 0.45, 0.3 and 0.2 overflowed by 1,731 around the spine's SRAMs; 0.35, 0.2 and
# 0.1 left 97 after five extra passes, in scattered single gcells, so the router gets more passes.
set adjustments [dict get {
  veleta_lane {M2 0.3 M3 0.15 M4 0.1 M5 0.1}
  veleta {M2 0.35 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
} $level]
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The top's global route took a minute a pass beside another run and had not converged after 12
# of 30 passes. With -allow_congestion it then took the tree's double-spaced rule off one clock net
# per round of passes (GRT-0273) and began the passes again, round after round. At the top the
# clock nets therefore route without that rule. With the banks' sparser M6 the placed top of run
# top_bank_m6 overflowed by 142 after 5 passes and by none after 11, so the router gets 40 passes;
# it still ends with a database and its overflow, which flow/route.tcl refuses.
# At the top the router does not favour timing-critical nets (-critical_nets_percentage 0): on the
# tree database of run top_grt_rebuild the default 5% gave -629.1 ps at the first global route in
# 22 minutes, and none gave -490.0 ps in 14.7.
set grt_options [dict get {veleta_lane {-congestion_iterations 30} veleta {-congestion_iterations 40 -allow_congestion -critical_nets_percentage 0}} $level]
if {$level eq "veleta"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "NDR taken off $cleared clock nets"
}
if {[catch {global_route {*}$grt_options -congestion_report_file $reports/5_2_congestion.rpt \
               -verbose} message]} {
  write_db $build/5_2_grt_overflow.odb
  error "global route overflows, see $reports/5_2_congestion.rpt and 5_2_grt_overflow.odb: $message"
}

estimate_parasitics -global_routing
write_timing_reports 5_2_global {slow fast}

# REPAIR AFTER GLOBAL ROUTE
# Slew and capacitance are repaired from the global routes, at both levels: the first routed lane
# carried 403 pins over the 320 ps slew limit into sign-off, where the routes ran longer than
# placement estimated, and the first routed top 1,245. scan_en and test_mode are freed meanwhile, as
# at placement, since repair_design leaves nets under case analysis alone: the lane's clock gates'
# SE pins on scan_en reached 393 ps of slew in run lane_freeze.
# Repair runs on the global routes' parasitics outside incremental routing, and the global route is
# then made again in full (27 s at the lane): in incremental routing, repair_timing stopped with
# GRT-0228 (an edge usage of 65535).
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "GLOBAL setup %.1f ps at slow, hold %.1f ps at fast" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
# Routed nets came out longer than their global routes: after repair here the lane of run
# make_signoff still carried 22 pins over the 320 ps slew limit into sign-off. Repair therefore
# works to 20% under the slew and capacitance limits.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
# No pin swaps: the first routed lane failed sign-off's equivalence on two registers
# (u_order.out_data[40] and [168]) and its gate-level bench. A SAT check of their D cones over
# every pair of stage netlists found no change, so the cause is open; swaps stay off meanwhile.
if {$level eq "veleta_lane"} {
  # Timing repair runs only for a miss, with the hold passes of the tree stage. The margin is
  # 12 ps: with 8 the lane of run lane_freeze came out of extraction 8.5 ps short at FF.
  if {$setup_slack < 0 || $hold_slack < 12e-12} {
    repair_timing -setup -repair_tns 10 -max_iterations 100 -skip_pin_swap
    repair_timing -hold -hold_margin 12 -max_buffer_percent 50
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 12 -max_buffer_percent 50
    set_case_analysis 0 [get_ports scan_en]
  }

  # The SRAM inputs need about 50 ps of hold, and their paths lost up to 15 ps from here to the
  # extracted layout: in run lane_tree_split addr_in[1] of code bank 0 came out at -2.7 ps at FF.
  # For this repair only, the SRAM clock pins carry 20 ps more of hold uncertainty.
  set sram_clock_pins {}
  foreach inst [instances_of $sram_masters] {
    foreach name {clk rclk wclk} {
      set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$name]
      if {[llength $pin]} {
        lappend sram_clock_pins $pin
      }
    }
  }
  set_clock_uncertainty -hold 20 $sram_clock_pins
  repair_timing -hold -hold_margin 12 -max_buffer_percent 50
  unset_clock_uncertainty -hold $sram_clock_pins
} else {
  # At the top, setup repair is bounded: on the tree database of run top_freeze, repair_design
  # took 4.6 minutes and this repair 3.6 on 4 threads, from -415 to -244 ps on the global routes.
  # Hold at the top is repaired after the tree and again on the routed database, in the ECO stage
  # (flow/eco_electrical.tcl), in both modes. A hold repair here, with at most 5% of buffers, had
  # not ended its first iteration after 40 minutes on the global routes of run top_bank_m6 (2,628
  # endpoints under 15 ps), so there is none.
  # The top keeps the routes that its repair was judged on. The resizer routes each net it changes
  # again as it goes; the cells that legalisation moves are then routed incrementally, and only
  # those, as the stock flow does. In run top_grt_rebuild a fresh global route after repair found
  # new detours and took setup from -148.4 back to -425.8 ps.
  proc route_moved_cells {report} {
    upvar 1 grt_options grt_options
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$grt_options -congestion_report_file $report -verbose
  }
  route_moved_cells $reports/5_2_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  puts [format "GLOBAL setup %.1f ps at slow after repair_design" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
  repair_timing -setup -repair_tns 0 -max_iterations 200 -skip_pin_swap
}
if {$level eq "veleta_lane"} {
  detailed_placement
  check_placement -verbose
  global_route {*}$grt_options -congestion_report_file $reports/5_2_congestion_repair.rpt -verbose
} else {
  route_moved_cells $reports/5_2_congestion_repair.rpt
  check_placement -verbose
}
estimate_parasitics -global_routing
write_timing_reports 5_2_global_repair {slow fast}

# ANTENNAS
# The ASAP7 LEFs have no antenna rules and no diode, so both commands find nothing on this kit.
repair_antennas
check_antennas -report_file $reports/5_2_antennas_global.rpt

# OVERFLOW
# The congestion report lists each overflowing gcell edge with its overflow. Detailed routing
# starts only from a global route with none left (flow/route.tcl).
proc report_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
      }
    }
    close $file
  }
  return $overflow
}
set overflow [report_overflow $reports/5_2_congestion_repair.rpt]
puts "GLOBAL overflow $overflow after repair"

write_json $build/5_2_grt.json [concat [list level $level overflow $overflow] \
  [timing_figures {slow fast}] [layout_figures] \
  [list seconds [expr {[clock seconds] - $::stage_start}]]]
write_db $build/5_2_grt.odb
stage_done grt
