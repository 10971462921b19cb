source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl
source $project/flow/veleta/trials/tree_report.tcl

# LEAF BALANCING ON GLOBAL ROUTES
# The trial tree is routed globally, and every leaf buffer whose registers arrive early at SS gets
# buffers in series ahead of it, so that its registers come up to the target arrival. Arrivals are
# read on global-route parasitics, because the tree's latency grew by 30% from placement to global
# route, and unevenly per branch. Gated registers count through their gate.
read_db $build/5_1_cts_tree.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set block [ord::get_db_block]
dict for {layer adjustment} {M2 0.35 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 40 -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing
tree_report before

set target_percentile [expr {[info exists ::env(BALANCE_PERCENTILE)] ? $::env(BALANCE_PERCENTILE) : 0.9}]
set step_ps 20.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# Registers behind each leaf net, directly or through a clock gate.
proc leaf_registers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} {
          lappend found "[[$gated getInst] getName]/[[$gated getMTerm] getName]"
        }
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend found "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return $found
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set times {}
  foreach pin [leaf_registers $net] {
    set arrival [arrival $pin]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {[llength $times]} {
    lappend leaves [list [$driver getInst] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
set sorted [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set target [lindex $sorted [expr {int($target_percentile * ([llength $sorted] - 1))}]]
# Arrivals come in the session's unit, ps.
puts [format "BALANCE %d leaves, mean register arrival %.1f to %.1f ps, target %.1f ps" [llength $leaves] \
  [lindex $sorted 0] [lindex $sorted end] $target]

# The buffers are made in the database, because insert_buffer stopped in the legaliser here
# (signal 8 in dpl::Opendp::pointOffMacro).
set inserted 0
set padded 0
foreach leaf $leaves {
  lassign $leaf inst arrival
  set deficit [expr {$target - $arrival}]
  set count [expr {int(floor($deficit / $step_ps))}]
  if {$count < 1} {
    continue
  }
  incr padded
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  set feed [$input getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master [$inst getName]_pad$index]
    set net [odb::dbNet_create $block [$inst getName]_pad_net$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
    incr inserted
  }
  $input disconnect
  $input connect $feed
}
connect_supplies
puts "BALANCE $inserted buffers ahead of $padded leaves"
detailed_placement
global_route -congestion_iterations 40 -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing
tree_report after
write_db $build/5_1_cts_balanced.odb
