source $::env(PROJECT_ROOT)/flow/common.tcl

# ECO STAGE, LAST PART AT THE TOP: ONE-CORNER REPAIR AND ROUTE CLEAN-UP
# Runs after flow/eco.tcl, once with CORNER=slow and then once with CORNER=fast, each in a session
# with that corner alone (mk/flow.mk). It exists for findings on the top of run top_grt_incremental
# (sign-off run signoff_top6) and of run top_eco_repair (signoff_top7 and signoff_top8):
#  - Hold into cfg_clk: the two-corner sessions of the flow leave hold checks into cfg_clk to
#    sign-off (constraints/veleta.func.sdc, VELETA_TWO_CORNERS), because with both corners loaded
#    OpenSTA gives the generated clock the slow latency at the fast corner too. Sign-off, one corner
#    at a time, found 4 endpoints missing hold by up to 65.9 ps at SS and 38 by up to 55.0 ps at FF,
#    all scan inputs of configuration registers whose launch and capture flops hang on different
#    copies of the split cfg_clk gate. Here, with one corner loaded and without that false path,
#    repair_timing sees and repairs them, in both modes.
#  - Slew: 25 pins over the 320 ps limit at SS after the earlier ECO parts. The slow session buffers
#    the clock nets among them and runs repair_design on the extracted routes.
#  - Order: the slow session comes first, so that the fast session repairs hold on the extracted
#    routes of the slow session's clock buffer. In the reverse order the buffer came after the hold
#    repair and delayed a capture clock (-42.4 ps at FF in signoff_top8).
#  - Routing: the electrical part's route of 2,329 touched nets, with every other net held, ended
#    with 109 violations, 89 of them M2 shorts between a new hold buffer's net and a held net that
#    runs over the new cell's pins. Every net named in a violation, held or not, is routed again
#    here with its wires destroyed, in rounds, so that the router may move both sides. Every net
#    keeps its guides through the rounds (flow/veleta/eco_guides.tcl), and every net whose wire
#    reaches into a new cell's pin layers is routed again with it.
#  - The keep-out: two nets whose M6 and M2 ends touch the monitor keep-out's left edge (at
#    x = 168.48 um) stayed in violation through 20 router passes. The global route of net23737 runs
#    M6 through the gcell column that holds the window's edge, so its V6 via lands on the M7 track
#    nearest the edge and its M6 end reaches 0.011 um into the window. While this stage routes, a
#    strip around the window (0.9 um to the sides, 0.5 um above and below, inside the rows that the
#    floorplan cut) is blocked on M1 to M6 as well, before the incremental global router starts, so
#    that no guide runs along the edge below M7. The strip is removed before the database is
#    written. The incremental global router keeps the guide of a net whose pins do not change,
#    though, so a net routed into the keep-out across the window also gets a buffer at the window's
#    corner (KEEP-OUT DETOURS below).
#  - Spares: the hold buffers took the spare share to 1.95% of cell area, under 2%. The slow session
#    adds sets of the six gate types (no flop, which would need a clock leaf and a scan chain),
#    each at the placeable point farthest from a free spare NAND2, until the share is 2.1%.
# New and resized cells are legalised with one free site on each side, because the hold buffers of
# the electrical part that ended in M2 shorts sat against a neighbour whose pin access took the
# same M2 track.
# Inputs come from the environment: ECO_INPUT (database), ECO_SPEF (its extraction), ECO_DRC_IN
# (the previous part's router report), ECO_GUIDES (the routed database's guides), ECO_OUTPUT
# (database written), ECO_NAME (report prefix).

set corner $::env(CORNER)
set name $::env(ECO_NAME)
read_db $::env(ECO_INPUT)
read_timing_views [list $corner]
set ::clock_tree_built 1
read_constraints func
read_spef $::env(ECO_SPEF)
source $project/flow/eco_route.tcl
source $project/flow/veleta/eco_guides.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $build/reports

set hold_margin 5
# One round: in run top_eco_guides a second round, after a cell on a net in violation had moved,
# stopped on nets whose guides missed its pins (DRT-0218). Each session routes once, and the fast
# session routes again what the slow one left.
set rounds 1

proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
proc slack_pair {} {
  set_case_analysis 0 [get_ports scan_en]
  set func_setup [worst max]
  set func_hold [worst min]
  set_case_analysis 1 [get_ports scan_en]
  set shift_hold [worst min]
  set_case_analysis 0 [get_ports scan_en]
  return [list $func_setup $func_hold $shift_hold]
}
lassign [slack_pair] setup_before hold_func_before hold_shift_before
puts [format "ECO %s: before, setup %.1f ps, hold %.1f ps in the functional mode and %.1f ps in shift, at %s" \
  $name $setup_before $hold_func_before $hold_shift_before $corner]

# Each cell's master and each pin's net before any edit.
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach term [$inst getITerms] {
    lappend pins [[$term getMTerm] getName] [$term getNet]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# KEEP-OUT STRIP
# The window is the placement blockage that the floorplan made.
set window ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] == [dbu 25.0] && [$box yMax] - [$box yMin] == [dbu 25.0]} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$window eq ""} {
  error "ECO $name: no 25 um keep-out blockage in the database"
}
lassign $window wx1 wy1 wx2 wy2
set strip_x [dbu 0.9]
set strip_y [dbu 0.5]
set strips {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set tech_layer [$tech findLayer $layer]
  foreach box [list \
      [list [expr {$wx1 - $strip_x}] [expr {$wy1 - $strip_y}] $wx1 [expr {$wy2 + $strip_y}]] \
      [list $wx2 [expr {$wy1 - $strip_y}] [expr {$wx2 + $strip_x}] [expr {$wy2 + $strip_y}]] \
      [list $wx1 [expr {$wy1 - $strip_y}] $wx2 $wy1] \
      [list $wx1 $wy2 $wx2 [expr {$wy2 + $strip_y}]]] {
    lappend strips [odb::dbObstruction_create $block $tech_layer {*}$box]
  }
}

# GUIDES
set unguided [restore_route_guides $::env(ECO_GUIDES) $name]
puts "ECO $name: [guides_from_wires $unguided] nets without guides get them from their wires"

start_eco_routing
set_dont_use $dont_use_cells

# SLEW AND CAPACITANCE (slow session)
# Clock nets first, which repair_design leaves alone: in signoff_top6 the clock net from wire26468
# (a BUFx16f at x = 110 um) ran 105 um west to the output stages' reply clock gates and four leaf
# buffers, and reached 391 ps of slew at TT on clkbuf_leaf_111_clk/A. Each clock net with a pin
# over the limit gets a buffer of the tree's leaf type at the mean position of its far loads (those
# within 40 um of the load farthest from the driver), which then drives them.
proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc slew_pins_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 5000
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin]} {
      error "ECO: line not understood in the slew report: $line"
    }
    lappend found $pin
  }
  return $found
}
set electrical_before 0
set clock_buffers 0
if {$corner eq "slow"} {
  set electrical_before [sta::max_slew_violation_count]
  puts "ECO $name: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits before repair"
  set clock_buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
  set clock_nets {}
  foreach pin_name [slew_pins_over] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK" && $net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {$driver eq ""} {
      puts "ECO $name: clock net [$net getName] has no cell driver, left alone"
      continue
    }
    set origin [term_xy $driver]
    set far 0
    foreach term $loads {
      if {[distance [term_xy $term] $origin] >= $far} {
        set far [distance [term_xy $term] $origin]
        set farthest [term_xy $term]
      }
    }
    set group {}
    set sx 0.0
    set sy 0.0
    foreach term $loads {
      if {[distance [term_xy $term] $farthest] <= [dbu 40.0]} {
        lappend group $term
        lassign [term_xy $term] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set x [expr {$sx / [llength $group] / [$block getDbUnitsPerMicron]}]
    set y [expr {$sy / [llength $group] / [$block getDbUnitsPerMicron]}]
    set load_pins [lmap term $group {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
    incr clock_buffers
    set buffer [insert_buffer -buffer_cell $clock_buffer_cell -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
    puts [format "ECO %s: clock net %s from %s, %d of %d loads moved to %s at %.2f %.2f um" \
      $name [$net getName] [[$driver getInst] getName] [llength $group] [llength $loads] \
      [$buffer_inst getName] $x $y]
  }
  repair_design -slew_margin 5 -cap_margin 5
  puts "ECO $name: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits after (new nets unextracted)"
}

# HOLD, both modes
foreach mode_case {0 1} {
  set_case_analysis $mode_case [get_ports scan_en]
  if {[worst min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_pin_swap
  }
}
set_case_analysis 0 [get_ports scan_en]
lassign [slack_pair] setup_after hold_func_after hold_shift_after
puts [format "ECO %s: after repair, setup %.1f ps, hold %.1f ps in the functional mode and %.1f ps in shift (new nets unextracted)" \
  $name $setup_after $hold_func_after $hold_shift_after]

# SPARE TOP-UP (slow session)
proc spare_share {} {
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]] && ![string match TIE* [$master getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [expr {$spare_area / $cell_area}]
}
set spare_share_before [spare_share]
set spare_sets 0
if {$corner eq "slow"} {
  set spare_types {NAND2x1 NOR2x1 INVx1 AO22x1 XOR2x1 BUFx2}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set free_nands {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_NAND2x1_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend free_nands [list [microns $x] [microns $y]]
    }
  }
  # B0 takes seven NAND2x1 and seven NOR2x1 near the status register's read path, and the reach
  # after B0 missed there (38.2 um to a free NAND2x1 on the top of run top_eco_repair). The eight
  # free NAND2x1 nearest to that path's tie count as taken here.
  set b0_tie [$block findInst u_control.u_over_limit_tie]
  if {$b0_tie eq "NULL"} {
    error "ECO $name: no tie u_control.u_over_limit_tie"
  }
  lassign [$b0_tie getLocation] tie_x tie_y
  set free_nands [lrange [lsort -real -index 2 [lmap point $free_nands {
    list {*}$point [expr {hypot([lindex $point 0] - [microns $tie_x], [lindex $point 1] - [microns $tie_y])}]
  }]] 8 end]
  set core [$block getCoreArea]
  set samples {}
  for {set y [expr {[microns [$core yMin]] + 3.0}]} {$y < [microns [$core yMax]] - 3.0} {set y [expr {$y + 2.0}]} {
    for {set x [expr {[microns [$core xMin]] + 3.0}]} {$x < [microns [$core xMax]] - 3.0} {set x [expr {$x + 2.0}]} {
      set clear 1
      foreach box $obstacles {
        lassign $box left bottom right top
        if {$x > $left - 3.0 && $x < $right + 3.0 && $y > $bottom - 3.0 && $y < $top + 3.0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set reach 1e9
        foreach point $free_nands {
          set reach [expr {min($reach, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
        lappend samples [list $x $y $reach]
      }
    }
  }
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  while {[spare_share] < 0.021} {
    lassign [lindex [lsort -real -decreasing -index 2 $samples] 0] x y reach
    set cluster spare_eco_$spare_sets
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_0]
    set tie_net [odb::dbNet_create $block ${cluster}_zero_0]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach type $spare_types {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster ${type}_ASAP7_75t_L] ${cluster}_${type}_0]
      foreach pin [$spare getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [[$pin getMTerm] getIoType] eq "INPUT"} {
          $pin connect $tie_net
        }
      }
      $spare setLocation [dbu $x] [dbu $y]
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
    }
    puts [format "ECO %s: spare set %s at %.1f %.1f um, %.1f um from the nearest free NAND2x1 before" $name $cluster $x $y $reach]
    incr spare_sets
    set samples [lmap sample $samples {
      lassign $sample sample_x sample_y sample_reach
      list $sample_x $sample_y [expr {min($sample_reach, hypot($x - $sample_x, $y - $sample_y))}]
    }]
  }
  connect_supplies
  puts [format "ECO %s: %d spare sets added, spare share %.2f%% of cell area, from %.2f%%" \
    $name $spare_sets [expr {100 * [spare_share]}] [expr {100 * $spare_share_before}]]
}

# KEEP-OUT DETOURS
# A net named in a violation against an obstruction at the monitor keep-out, whose driver and some
# loads lie on opposite sides of the window, gets a buffer 3 um out from the window's corner that
# makes the shortest detour, and those loads move to it. Its two new nets then get fresh global
# routes; the incremental global router keeps the old guide of a net whose pins do not change, and
# net23737's guide ran M6 through the gcell column that holds the window's west edge.
proc window_crossed {a b} {
  global wx1 wy1 wx2 wy2
  lassign $a ax ay
  lassign $b bx by
  return [expr {max($ax, $bx) > $wx1 && min($ax, $bx) < $wx2 && max($ay, $by) > $wy1 && min($ay, $by) < $wy2}]
}
set file [open $::env(ECO_DRC_IN)]
set text [read $file]
close $file
set keepout_nets {}
foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  if {![string match *obstruction:* $sources] || [dbu $x2] < $wx1 - [dbu 1.0] || [dbu $x1] > $wx2 + [dbu 1.0]
      || [dbu $y2] < $wy1 - [dbu 1.0] || [dbu $y1] > $wy2 + [dbu 1.0]} {
    continue
  }
  foreach {match net_name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$net_name ni $keepout_nets} {
      lappend keepout_nets $net_name
    }
  }
}
set detours 0
set detour_buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set margin_dbu [dbu 3.0]
foreach net_name $keepout_nets {
  set net [$block findNet $net_name]
  set sta_net [get_nets -quiet $net_name]
  if {$net eq "NULL" || [llength $sta_net] == 0} {
    puts "ECO $name: keep-out net $net_name not found by name, left to the router"
    continue
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq ""} {
    puts "ECO $name: keep-out net $net_name has no cell driver, left to the router"
    continue
  }
  set origin [term_xy $driver]
  set crossing {}
  foreach term $loads {
    if {[window_crossed $origin [term_xy $term]]} {
      lappend crossing $term
    }
  }
  if {[llength $crossing] == 0} {
    puts "ECO $name: keep-out net $net_name has no load across the window, left to the router"
    continue
  }
  set best ""
  foreach window_corner [list [list [expr {$wx1 - $margin_dbu}] [expr {$wy1 - $margin_dbu}]] \
                              [list [expr {$wx2 + $margin_dbu}] [expr {$wy1 - $margin_dbu}]] \
                              [list [expr {$wx1 - $margin_dbu}] [expr {$wy2 + $margin_dbu}]] \
                              [list [expr {$wx2 + $margin_dbu}] [expr {$wy2 + $margin_dbu}]]] {
    set length [distance $origin $window_corner]
    foreach term $crossing {
      set length [expr {$length + [distance $window_corner [term_xy $term]]}]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length {*}$window_corner]
    }
  }
  lassign $best length x y
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects $sta_net] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  incr detours
  set buffer [insert_buffer -buffer_cell $detour_buffer_cell \
    -load_pins [lmap term $crossing {dict get $sta_pins $term}] \
    -location [list [microns $x] [microns $y]] -buffer_name eco_keepout_$detours -net_name eco_keepout_net_$detours]
  puts [format "ECO %s: keep-out net %s, %d of %d loads moved to %s at %.2f %.2f um" $name $net_name \
    [llength $crossing] [llength $loads] [get_full_name $buffer] [microns $x] [microns $y]]
}

# CHANGED CELLS AND NETS
set touched {}
set changed {}
proc touch_net {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $before $inst_name]} {
    lappend changed $inst
    foreach term [$inst getITerms] {
      touch_net [$term getNet]
    }
    continue
  }
  lassign [dict get $before $inst_name] master pins
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
    foreach term [$inst getITerms] {
      touch_net [$term getNet]
    }
    continue
  }
  foreach term [$inst getITerms] {
    set old [dict get $pins [[$term getMTerm] getName]]
    if {[$term getNet] ne $old} {
      touch_net $old
      touch_net [$term getNet]
    }
  }
}
set changed_cells [llength $changed]

# Nets named in a router report, every source of each violation. A name that is not in the
# database stops the stage.
proc report_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: net $name of $report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $found} {
      lappend found $net
    }
  }
  return $found
}
set previous [report_nets $::env(ECO_DRC_IN)]
puts "ECO $name: [llength $previous] nets named in [file tail $::env(ECO_DRC_IN)]"
foreach net $previous {
  touch_net $net
}

# LEGALISATION
if {[llength $changed]} {
  connect_supplies
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set over [nets_over_cells $changed]
  puts "ECO $name: [llength $over] nets run into the pin layers of new or resized cells and are routed again"
  foreach net $over {
    touch_net $net
  }
}

# ROUTING IN ROUNDS
# Round 1 routes the touched nets; each later round the nets named in the last round's report.
set history {}
set report $build/reports/${name}_drc.rpt
set violations -1
if {[llength $touched]} {
  set violations [route_keeping_guides $touched $build/reports/${name}_drc_1.rpt 10]
  lappend history [llength $touched] $violations
  file copy -force $build/reports/${name}_drc_1.rpt $report
  for {set round 2} {$round <= $rounds && $violations > 0} {incr round} {
    set again [report_nets $build/reports/${name}_drc_[expr {$round - 1}].rpt]
    if {$round > 2 && [lsort [lmap net $again {$net getName}]] eq [lsort [lmap net $last_again {$net getName}]]} {
      puts "ECO $name: round [expr {$round - 1}] left the same nets in violation, rounds stop"
      break
    }
    set last_again $again
    # The global router records moves only while it is in incremental mode.
    start_eco_routing
    # Buffers of the earlier ECO parts move too: the electrical part's hold32914 sat with its input
    # pin beside a VSS via stack, and the M3 spacing to it stayed through every round.
    set moved {}
    foreach net $again {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set earlier [expr {[string match hold* [$inst getName]] || [string match eco_* [$inst getName]]}]
        if {($inst in $changed || $earlier) && ![$inst isDoNotTouch] && $inst ni $moved} {
          lappend moved $inst
        }
      }
    }
    if {[llength $moved]} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      foreach inst $moved {
        dpl::set_padding_inst $inst 2 2
      }
      detailed_placement
      foreach inst $moved {
        dpl::set_padding_inst $inst 0 0
      }
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      foreach inst $moved {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $again} {
            lappend again $net
          }
        }
      }
      foreach net [nets_over_cells $moved] {
        if {$net ni $again} {
          lappend again $net
        }
      }
      puts "ECO $name: round $round places [llength $moved] new cells again with two free sites on each side"
    }
    # Every net of a later round has a wire from the round before, and takes its guides from that
    # wire: in run top_eco_guides the second round stopped on two such nets whose guides the
    # router found unconnected (DRT-0218), and the incremental global router had given them none.
    foreach net $again {
      $net clearGuides
    }
    guides_from_wires $again
    set violations [route_keeping_guides $again $build/reports/${name}_drc_$round.rpt 10]
    lappend history [llength $again] $violations
    file copy -force $build/reports/${name}_drc_$round.rpt $report
  }
} else {
  set file [open $report w]
  close $file
  set violations 0
}
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
puts "ECO $name: routing rounds (nets routed, violations left): $history"
puts "ECO $name: $changed_cells cells added or resized, [llength $touched] nets in the first round, $violations routing violations"

write_json $build/$name.json [list level $level corner $corner cells_changed $changed_cells \
  nets_first_round [llength $touched] route_violations $violations rounds [expr {[llength $history] / 2}] \
  slew_pins_before $electrical_before clock_buffers $clock_buffers spare_sets $spare_sets \
  keepout_detours $detours \
  spare_share_percent [format %.2f [expr {100 * [spare_share]}]] \
  setup_before_ps [format %.1f $setup_before] hold_func_before_ps [format %.1f $hold_func_before] \
  hold_shift_before_ps [format %.1f $hold_shift_before] \
  setup_after_ps [format %.1f $setup_after] hold_func_after_ps [format %.1f $hold_func_after] \
  hold_shift_after_ps [format %.1f $hold_shift_after] \
  seconds [expr {[clock seconds] - $::stage_start}]]
write_db $::env(ECO_OUTPUT)

# EXTRACTION for the next session, in a session of its own (see flow/eco.tcl).
if {[info exists ::env(ECO_EXTRACT)]} {
  set script $build/${name}_extract.tcl
  set file [open $script w]
  puts $file "source \$::env(PROJECT_ROOT)/flow/common.tcl"
  puts $file "read_db $::env(ECO_OUTPUT)"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $file "write_spef $::env(ECO_EXTRACT)"
  close $file
  exec openroad -no_splash -threads $::env(THREADS) -exit $script >& $build/logs/${name}_extract.log
}
stage_done $name
