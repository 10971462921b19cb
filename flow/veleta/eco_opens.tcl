source $::env(PROJECT_ROOT)/flow/common.tcl

# ECO STAGE AT THE TOP: NETS LEFT WITHOUT A WIRE, AND A LAST ROUTE
# The last check of the ECO stage's routes. In run top_eco_repair, the routing rounds of
# flow/veleta/eco_repair.tcl left 95 nets without a wire (signoff_top7), because route_touched had
# cleared their guides when it held them; the rounds now keep every net's guides
# (flow/veleta/eco_guides.tcl). Any signal net with two pins or more and no wire still gets a guide
# over the box of its pins, 1 um wider on each side, on M1 to M7. The nets named in the fast
# session's router report are routed again too, on their own guides and with no cell moved, since
# each repair session routes once. Every other net is held. Cells added late get their supplies
# first.

read_db $build/5_3_eco_repair_fast.odb
source $project/flow/eco_route.tcl
source $project/flow/veleta/eco_guides.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $build/reports

# SUPPLY PINS OF LATE CELLS
# global_connect skips dont_touch cells, and the spare sets that the repair's slow session added
# were dont_touch before it connected the supplies (signoff_top7: 420 supply pins on no net).
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unconnected $inst
      break
    }
  }
}
foreach inst $unconnected {
  $inst setDoNotTouch 0
}
connect_supplies
foreach inst $unconnected {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
puts "ECO opens: supplies connected on [llength $unconnected] cells"

# OPEN NETS
set opens {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend opens $net
  }
}
puts "ECO opens: [llength $opens] signal nets with two pins or more and no wire: [lsort [lmap net $opens {$net getName}]]"

# GUIDES
set margin [dbu 1.0]
set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
foreach net $opens {
  set x1 1e18
  set y1 1e18
  set x2 -1e18
  set y2 -1e18
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  $net clearGuides
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
      [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]] 0
  }
}

# LAST ROUTE
set again {}
set file [open $build/reports/5_3_eco_repair_fast_drc.rpt]
set text [read $file]
close $file
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO opens: net $name of the fast session's report is not in the database"
  }
  if {[$net getSigType] ni {POWER GROUND} && $net ni $again && $net ni $opens} {
    lappend again $net
  }
}
cover_pins $again
puts "ECO opens: [llength $again] nets of the fast session's router report routed again"

# ROUTING
# As in route_touched of flow/eco_route.tcl, but with the guides above in place of an incremental
# global route.
set violations 0
set report $build/reports/5_3_eco_opens_drc.rpt
set routed [concat $opens $again]
if {[llength $routed]} {
  foreach net $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set held_guides [save_guides [lmap net [guide_nets] {expr {$net in $routed ? [continue] : $net}}]]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend held $net NULL NULL
    } else {
      lappend held $net [hold_net $net] $wire
      $wire detach
    }
    $net setSpecial
  }
  set indices {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      $term clearPrefAccessPoints
    }
    if {[$inst getPinAccessIdx] ni $indices} {
      lappend indices [$inst getPinAccessIdx]
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index $indices {
        $master clearPinAccess $index
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach point [$pin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
  foreach {net swire wire} $held {
    $net clearSpecial
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
      $wire attach $net
    }
  }
  restore_guides $held_guides 1
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
} else {
  close [open $report w]
}

set still 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    incr still
    puts "ECO opens: [$net getName] still has no wire"
  }
}
puts "ECO opens: [llength $opens] open nets and [llength $again] reported nets routed, $still still without a wire,\
  $violations routing violations"
write_json $build/5_3_eco_opens.json [list level $level supply_cells [llength $unconnected] \
  open_nets [llength $opens] reported_nets [llength $again] still_open $still \
  route_violations $violations seconds [expr {[clock seconds] - $::stage_start}]]
if {$still} {
  error "ECO opens: $still nets still have no wire"
}
write_db $build/5_3_eco.odb
stage_done eco_opens
