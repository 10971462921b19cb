# INCREMENTAL ROUTING ON A ROUTED DATABASE
# Shared by the ECO stages: the electrical repair of flow/eco_electrical.tcl on A0 and the B0 ECOs
# of flow/eco_spares.tcl. start_eco_routing comes before the first edit, route_touched after the
# last one.

# INCREMENTAL ROUTING
# The global router takes the routed database as it is, with the adjustments of the global route
# stage, before any pin moves.
proc start_eco_routing {} {
  global level signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} [dict get {
    veleta_lane {M2 0.3 M3 0.15 M4 0.1 M5 0.1}
    veleta {M2 0.35 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
  } $level] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# HELD NETS
# On a routed block the router rebuilds pin access and searches every net: at the lane it spent
# 11 minutes in pin access and had not ended its first pass 40 minutes later. Each net that the
# ECO leaves alone is therefore made special for the router, with a copy of its wire as special
# boxes, so that it stands as a fixed obstacle and only the touched nets are accessed and routed.
# The wire itself is detached meanwhile and attached again afterwards, because the router drops
# every wire of a special net when it writes its result.
# Boxes are truncated at their ends (type STRIPE), because the wire's extensions are already in them.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set count 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        if {$op == 1 && [dict exists $points [$decoder getJunctionValue]]} {
          lassign [dict get $points [$decoder getJunctionValue]] x y
        }
      }
      11 {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      4 - 5 {
        if {$op == 5} {
          lassign [$decoder getPoint_ext] next_x next_y next_ext
        } else {
          lassign [$decoder getPoint] next_x next_y
          set next_ext $half
        }
        if {$count > 0} {
          set x1 [expr {min($x, $next_x)}]
          set x2 [expr {max($x, $next_x)}]
          set y1 [expr {min($y, $next_y)}]
          set y2 [expr {max($y, $next_y)}]
          set low [expr {($x < $next_x || $y < $next_y) ? $ext : $next_ext}]
          set high [expr {($x < $next_x || $y < $next_y) ? $next_ext : $ext}]
          if {$x1 == $x2 && $y1 == $y2} {
            set low [set high [expr {max($ext, $next_ext)}]]
            odb::dbSBox_create $swire $layer [expr {$x1 - $low}] [expr {$y1 - $half}] \
              [expr {$x2 + $high}] [expr {$y2 + $half}] STRIPE
          } elseif {$y1 == $y2} {
            odb::dbSBox_create $swire $layer [expr {$x1 - $low}] [expr {$y1 - $half}] \
              [expr {$x2 + $high}] [expr {$y2 + $half}] STRIPE
          } else {
            odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $low}] \
              [expr {$x2 + $half}] [expr {$y2 + $high}] STRIPE
          }
        }
        set x $next_x
        set y $next_y
        set ext $next_ext
        incr count
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        odb::dbSBox_create $swire $via $x $y STRIPE
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set ext $half
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      8 {
        # getRect has no Tcl binding for its results, so the offsets are read from the wire's data.
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] left bottom right top
        odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}] STRIPE
      }
    }
  }
  return $swire
}

# Every touched net loses its wires and is routed again, the rest held. Returns the router's
# violations, which it writes to REPORT. PASSES bounds the router's repair passes.
proc route_touched {touched report passes} {
  global build
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO [llength $touched] nets touched: [lsort [lmap net $touched {$net getName}]]"
  global_route -end_incremental

  # The held nets' guides from A0 go too, since the router rejects a guide on a special net.
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || $net in $touched} {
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
  puts "ECO [expr {[llength $held] / 3}] other nets held for the router"

  # A0's access points are removed, because the router crashed in dbITerm::setAccessPoint when it
  # wrote its own back over them for a block with held nets. It makes new ones for the touched nets.
  set block [ord::get_db_block]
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
  file mkdir $build/reports
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $passes
  foreach {net swire wire} $held {
    $net clearSpecial
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
      $wire attach $net
    }
  }
  set violations 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  puts "ECO $violations routing violations remain, see [file tail $report]"
  return $violations
}
