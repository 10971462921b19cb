proc layout_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match BUFx* [$master getName]]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list \
    cells $cells \
    buffers $buffers \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization [format %.4f [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]]
}

proc timing_figures {corners} {
  set figures {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend figures ${check}_wns_${corner}_ns [format %.4f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      lappend figures ${check}_tns_${corner}_ns [format %.4f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
  return $figures
}

# Latency is the mean of early and late arrival at each register, as the port budgets take it,
# and skew is the spread of that over all registers.
proc clock_figures {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set figures {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend figures clock_latency_${corner}_ns [format %.4f [expr {$mean * 1e9}]]
    lappend figures clock_skew_${corner}_ns [format %.4f [expr {($high - $low) * 1e9}]]
  }
  return $figures
}

proc write_timing_reports {stage corners} {
  global build
  set reports $build/reports
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  set file [open $reports/${stage}_slack.rpt w]
  foreach {name value} [timing_figures $corners] {
    puts $file [format "%-22s %10s" $name $value]
  }
  close $file

  report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay max -scenes $slow -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/${stage}_setup_endpoints.rpt
  report_checks -path_delay min -scenes $fast -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/${stage}_hold_paths.rpt
  report_checks -path_delay min -scenes $fast -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/${stage}_hold_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

proc write_clock_reports {stage corners} {
  global build
  set file $build/reports/${stage}_clock.rpt
  report_clock_skew -setup > $file
  report_clock_skew -hold >> $file
  foreach corner $corners {
    report_clock_latency -scenes $corner >> $file
  }
}
