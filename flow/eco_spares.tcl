# SPARES
# A gate spare is free while its output drives nothing. Each gate takes the free spare of its type
# nearest the cells that it connects.
# Inputs and output of each spare type. A spare flop is free while its D pin is tied, since its
# output already drives the scan chain.
set spare_pins {NAND2x1 {{A B} Y} NOR2x1 {{A B} Y} INVx1 {A Y} AO22x1 {{A1 A2 B1 B2} Y} XOR2x1 {{A B} Y}
  BUFx2 {A Y} SDFHx1 {D QN}}
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set used {}
set touched {}
set gates 0

proc net_point {net} {
  set points {}
  foreach term [$net getITerms] {
    lappend points [[$term getInst] getLocation]
  }
  return $points
}

proc take_spare {type points} {
  global spares used spare_pins
  lassign [dict get $spare_pins $type] inputs output_pin
  set best ""
  set best_distance 1e18
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_L" || $inst in $used} {
      continue
    }
    if {$type eq "SDFHx1"} {
      if {![string match spare_*_zero_* [[[$inst findITerm D] getNet] getName]]} {
        continue
      }
    } elseif {[[$inst findITerm $output_pin] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance 0.0
    foreach point $points {
      set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $type"
  }
  lappend used $best
  return $best
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}

# A spare of the type reads the inputs in pin order (an empty entry stays on its tie) and drives
# the output net, a new one when none is given. The loads are cells that the output will reach,
# which count in the choice of spare.
proc gate {type inputs {loads {}} {output ""}} {
  global spare_pins block gates
  set points {}
  foreach net $inputs {
    if {$net ne ""} {
      lappend points {*}[net_point $net]
    }
  }
  foreach inst $loads {
    lappend points [$inst getLocation]
  }
  set inst [take_spare $type $points]
  set ::last_spare $inst
  $inst setDoNotTouch 0
  lassign [dict get $spare_pins $type] pins output_pin
  foreach pin $pins net $inputs {
    if {$net eq ""} {
      continue
    }
    set term [$inst findITerm $pin]
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
  }
  set term [$inst findITerm $output_pin]
  if {$output eq ""} {
    set output [$term getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block eco_b0_[expr {$gates + 1}]]
    }
  } else {
    touch [$term getNet]
    $term disconnect
  }
  incr gates
  $term connect $output
  touch $output
  puts [format "ECO gate %2d %-7s %-22s -> %s" $gates $type [$inst getName] [$output getName]]
  return $output
}

# Moves the driver of a net onto a new net, so that a gate can drive the net, and returns the new one.
proc redrive {net} {
  global block
  set driver [driver_of $net]
  set old [odb::dbNet_create $block [$net getName]_a0]
  $driver disconnect
  $driver connect $old
  touch $net
  touch $old
  return $old
}

# A scan pin is never moved: the cone checks of the ECO scripts run with scan off and would not see
# a broken chain.
proc move_load {term net} {
  if {[[$term getMTerm] getName] in {SI SE}} {
    error "ECO would move the scan pin [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

source $project/flow/eco_route.tcl

# Every touched net loses its wires and is routed again, the rest held (flow/eco_route.tcl). The
# router's pass limit comes from make.
proc finish_eco {} {
  global build level touched gates
  set violations [route_touched $touched $build/reports/eco_b0_drc.rpt $::env(ROUTE_PASSES)]

  # DATABASE, DEF AND NETLIST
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
  write_json $build/6_final.json [list level $level eco_gates $gates nets_touched [llength $touched] \
    drc_violations $violations seconds [expr {[clock seconds] - $::stage_start}]]
  stage_done eco_b0
}
