# LANE CLOCK TAPS
# A lane's registers see its clock pin plus the lane's own insertion delay, so the pin is fed from
# the point of the top's tree whose arrival is the top's register latency less that delay. Each lane
# gets its own buffer beside its clock pin, driven from that point.
# The lane's delay is taken from its slow timing view, as scripts/lane_clock_latency.py reads it (the
# mean of the earliest and latest rising clock tree paths that write_timing_model gave the clock
# pin). The lane's own figure (its JSON) counts the port's driving cell of the lane's SDC, which the
# top's own buffer replaces.
set lane_latency [expr {[exec python3 $project/scripts/lane_clock_latency.py \
  $lane_views/veleta_lane_slow.lib] * 1e-12}]

estimate_parasitics -placement
# The mean comes in the session's unit, ps.
set top_latency [expr {[mean_clock_arrival clk slow] * 1e-12}]
set target [expr {$top_latency - $lane_latency}]
puts [format "LANE CLOCK top latency %.1f ps, lane latency %.1f ps, tap target %.1f ps" \
  [expr {$top_latency * 1e12}] [expr {$lane_latency * 1e12}] [expr {$target * 1e12}]]

# Candidate taps are the root and the outputs of the tree's buffers.
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set vertex [lindex [[sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk slow]} {
    continue
  }
  set arrival [dict get $times clk slow]
  lappend taps [list $net $arrival [$driver getInst]]
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach pin $lane_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  # The buffer adds about 25 ps, and every 100 um of distance is weighed like 10 ps of arrival.
  set best {}
  foreach tap $taps {
    lassign $tap net arrival inst
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set score [expr {abs($arrival + 25e-12 - $target) + $distance * 1e-13}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival]
    }
  }
  lassign $best score net arrival
  set lane [$pin getInst]
  set buffer [odb::dbInst_create $block $buffer_master [$lane getName]_clock_buffer]
  set lane_net [odb::dbNet_create $block [$lane getName]_clock]
  $lane_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lane_net
  $pin connect $lane_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "LANE CLOCK [$lane getName] from [$net getName] at %.1f ps" [expr {$arrival * 1e12}]]
}
connect_supplies
detailed_placement
