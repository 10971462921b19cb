source $::env(PROJECT_ROOT)/flow/common.tcl

# ECO STAGE, FIRST PART: ELECTRICAL REPAIR ON THE ROUTED DATABASE
# Run by flow/eco.tcl in a session of its own, on the routed database and its extraction
# (5_3_eco_before.spef). Slew and capacitance are repaired at global route, with 20% of margin, but
# routed nets can still come out longer than their global routes: the lane of run lane_fanout_hold
# reached sign-off (signoff_lane8) with three pins over the 320 ps slew limit, all on one net from a
# BUFx5 to 22 XNOR gates across the lane, and one AOI21x1 over its 23.04 fF limit at FF, driving
# loads 30 um away. Each net with a pin over 95% of a limit on the extracted parasitics, at the slow
# or the fast corner, gets one buffer:
#  - where the driver's own pin is over its capacitance or slew limit, the buffer stands beside the
#    driver and takes every load more than 3 um away, so that the driver sees the buffer's input
#    alone and the buffer drives the long wire;
#  - where only loads are over the slew limit, the buffer stands at the mean position of the far
#    loads (those beyond half the largest distance from the driver) and drives them, so that the
#    long wire is cut in two.
# The buffers are legalised with every other cell locked, and only the touched nets are routed
# again, with the rest held (flow/eco_route.tcl). The stage writes 5_3_eco_electrical.odb, which
# flow/eco.tcl extracts again before its threshold-voltage swaps.

read_db $build/5_2_route.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
source $project/flow/eco_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

set margin 0.95
set max_nets 300
set report_lines 5000
set buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]

# The pins over MARGIN of their limit in one check (max_slew or max_capacitance) at one corner,
# from the check report, which lists pins worst first. A report that is cut off while its last pin
# is still over the margin, or a line that is not understood, stops the stage.
proc pins_over {check corner} {
  global margin report_lines
  sta::redirect_string_begin
  report_check_types -$check -max_count $report_lines -scenes $corner
  set text [sta::redirect_string_end]
  set found {}
  set listed 0
  set header 1
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      error "ECO electrical: line not understood in the $check report at $corner: $line"
    }
    incr listed
    if {$value > $margin * $limit} {
      lappend found [list $pin $limit $value]
    }
  }
  if {$listed >= $report_lines && [llength $found] == $listed} {
    error "ECO electrical: all $listed pins listed in the $check report at $corner are over the margin"
  }
  return $found
}

# A pin's position is its cell's centre, which is close enough for the choice of loads.
proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center {terms} {
  set sx 0.0
  set sy 0.0
  foreach term $terms {
    lassign [term_xy $term] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NETS
# Net name -> {driver pin over a limit (0 or 1), load pins over a limit}.
set nets [dict create]
set listed {}
foreach corner {slow fast} {
  foreach check {max_slew max_capacitance} {
    foreach entry [pins_over $check $corner] {
      lassign $entry pin_name limit value
      lappend listed [format "%-9s %-6s %-50s %8.2f of %8.2f" $check $corner $pin_name $value $limit]
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} {
        puts "ECO electrical: $pin_name is a port, left to the port buffers"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      # The database's name, whose brackets may be escaped.
      set net_name [[sta::sta_to_db_net $net] getName]
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name {0 {}}
        set over_pins($net_name) $pin
      }
      lassign [dict get $nets $net_name] driver_over loads
      if {[get_property $pin direction] eq "output"} {
        set driver_over 1
      } elseif {$pin_name ni $loads} {
        lappend loads $pin_name
      }
      dict set nets $net_name [list $driver_over $loads]
    }
  }
}
puts "ECO electrical: [llength $listed] pin checks over [expr {int($margin * 100)}]% of their limit, on [dict size $nets] nets"
foreach line $listed {
  puts "  $line"
}
if {[dict size $nets] > $max_nets} {
  error "ECO electrical: [dict size $nets] nets over the margin, more than the $max_nets that this stage repairs"
}

# HOLD
# Hold misses left after routing are repaired here too, in both modes, by repair_timing, which keeps
# setup at the slow corner from getting worse on the paths it changes. The routed top of run
# top_gate_split missed hold by 20.8 ps at SS and 43.4 ps at FF on 226 scan inputs of data bank
# registers. Repair runs only where a mode misses hold at either corner, to 5 ps.
set hold_margin 5
proc worst_hold {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene fast] min],
                    [sta::worst_slack_scene [sta::find_scene slow] min]) * 1e12}]
}
set hold_func [worst_hold]
set_case_analysis 1 [get_ports scan_en]
set hold_shift [worst_hold]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO electrical: worst hold %.1f ps in the functional mode, %.1f ps in shift" $hold_func $hold_shift]

# Each cell's master and each pin's net before any edit, so that the nets and cells that the
# repairs change can be found afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach term [$inst getITerms] {
    lappend pins [[$term getMTerm] getName] [$term getNet]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# BUFFERS
set buffers 0
set skipped {}
set routing_started 0
if {[dict size $nets] || $hold_func < 0 || $hold_shift < 0} {
  start_eco_routing
  set routing_started 1
}
dict for {net_name entry} $nets {
  lassign $entry driver_over over_loads
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    lappend skipped "$net_name (clock or supply net)"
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
  # A port on the net stays on it; a net driven by a port or a macro is left alone.
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    lappend skipped "$net_name (driven by a port or a macro)"
    continue
  }
  set origin [term_xy $driver]
  if {$driver_over} {
    set group {}
    foreach term $loads {
      if {[distance [term_xy $term] $origin] > 3 * $dbu} {
        lappend group $term
      }
    }
    if {[llength $group] == 0} {
      lappend skipped "$net_name (every load within 3 um of the driver)"
      continue
    }
    set to [center $group]
    # 1.5 um from the driver toward the loads.
    set length [expr {max(1.0, [distance $to $origin])}]
    set x [expr {[lindex $origin 0] + 1.5 * $dbu * ([lindex $to 0] - [lindex $origin 0]) / $length}]
    set y [expr {[lindex $origin 1] + 1.5 * $dbu * ([lindex $to 1] - [lindex $origin 1]) / $length}]
  } else {
    set far 0
    foreach term $loads {
      set far [expr {max($far, [distance [term_xy $term] $origin])}]
    }
    set group {}
    foreach term $loads {
      if {[distance [term_xy $term] $origin] > $far / 2} {
        lappend group $term
      }
    }
    if {[llength $group] == 0} {
      lappend skipped "$net_name (no far loads)"
      continue
    }
    lassign [center $group] x y
  }
  # The timer's pins of the chosen loads.
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $over_pins($net_name) 0]]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set load_pins [lmap term $group {dict get $sta_pins $term}]
  incr buffers
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_electrical_$buffers -net_name eco_electrical_net_$buffers]
  set inst [$block findInst [get_full_name $buffer]]
  puts [format "ECO electrical: %s driven by %s (%s), %d of %d loads moved to %s at %.2f %.2f um%s" \
    $net_name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $group] \
    [llength $loads] [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$driver_over ? ", beside the driver" : ""}]]
}
foreach line $skipped {
  puts "ECO electrical: skipped $line"
}

if {$hold_func < 0 || $hold_shift < 0} {
  set_dont_use $dont_use_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_pin_swap
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_pin_swap
  set_case_analysis 0 [get_ports scan_en]
  set hold_func_after [worst_hold]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift_after [worst_hold]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "ECO electrical: after hold repair, worst hold %.1f ps in the functional mode, %.1f ps in shift (unextracted new nets)" \
    $hold_func_after $hold_shift_after]
}

# CHANGED CELLS AND NETS
# New cells and cells with a new master are legalised with every other cell locked; every net on a
# pin whose net changed, and every net of a new or resized cell, is routed again.
set touched {}
set changed {}
proc touch_net {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    foreach term [$inst getITerms] {
      touch_net [$term getNet]
    }
    continue
  }
  lassign [dict get $before $name] master pins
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
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}

# NETS LEFT WITH A ROUTING VIOLATION
# The router's last passes can stall on a few nets, such as two top nets at the keep-out's edge in
# run top_grt_incremental. Those nets are routed again here with the others held.
set route_report $build/reports/5_2_route_drc.rpt
set file [open $route_report]
foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
  if {[string match net:* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO electrical: net $name of $route_report is not in the database"
  }
  touch_net $net
}
close $file

# LEGALISATION AND ROUTING
set violations 0
if {[llength $changed]} {
  connect_supplies
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
if {[llength $touched]} {
  if {!$routing_started} {
    start_eco_routing
  }
  set violations [route_touched $touched $build/reports/5_3_eco_electrical_drc.rpt 10]
}
puts "ECO electrical: $buffers slew and capacitance buffers, [llength $changed] cells added or resized, [llength $touched] nets routed again, $violations routing violations"
write_json $build/5_3_eco_electrical.json [list level $level nets_over [dict size $nets] \
  buffers $buffers cells_changed [llength $changed] nets_routed [llength $touched] \
  route_violations $violations skipped [llength $skipped] \
  hold_func_before_ps [format %.1f $hold_func] hold_shift_before_ps [format %.1f $hold_shift] \
  seconds [expr {[clock seconds] - $::stage_start}]]
write_db $build/5_3_eco_electrical.odb
