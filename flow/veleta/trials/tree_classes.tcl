# TREE CLASSES
# Clock latency at SS of each register, by whether a clock gate copy drives it, on TREE_DB with
# placement parasitics, or global-route parasitics with TREE_GRT set.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl
read_db $::env(TREE_DB)
read_timing_views slow
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
if {[info exists ::env(TREE_GRT)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set classes [dict create]
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match veleta_lane* $master]} {
    set class lane
  } elseif {[string match fake* $master]} {
    set class memory
  } else {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set class ungated
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set class gated
    }
  }
  dict lappend classes $class [expr {[lindex [dict values $corners] 0] * 1e12}]
}

dict for {class values} $classes {
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "CLASS %-8s %6d mean %.1f min %.1f p10 %.1f p50 %.1f p90 %.1f max %.1f ps" $class $count \
    [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values 0] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]] [lindex $values end]]
}
