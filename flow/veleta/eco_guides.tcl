# GUIDES AND WIRES FOR THE TOP'S ECO ROUTES
# route_touched (flow/eco_route.tcl) clears the guides of every net that it holds, because the router
# rejects a guide on a special net, and the incremental global router gives no new guide to a net
# whose pins do not change. A held net that a later round routes again then gets no wire at all:
# 95 nets on the top of run top_eco_repair (signoff_top7). Taking a pin off and putting it back
# does not mark such a net for the global router either. The stages here keep every net's guides
# in memory around each route and put back those that the route cleared.

proc guide_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc save_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set saved $net $guides
    }
  }
  return $saved
}

# With ONLY_EMPTY, a net that has guides again keeps them.
proc restore_guides {saved {only_empty 0}} {
  set restored 0
  dict for {net guides} $saved {
    if {$only_empty && [llength [$net getGuides]]} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    incr restored
  }
  return $restored
}

proc nets_without_guides {} {
  set found {}
  foreach net [guide_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

# The routed database's guides for every net, then the newer guides of the nets that earlier ECO
# parts routed again. read_guides replaces every guide in the block.
proc restore_route_guides {file stage} {
  set newer [save_guides [guide_nets]]
  read_guides $file
  restore_guides $newer
  set missing [nets_without_guides]
  puts "ECO $stage: guides of the routed database read back, [dict size $newer] nets keep newer ones,\
    [llength $missing] nets with two pins or more have none: [lsort [lmap net [lrange $missing 0 19] {$net getName}]]"
  return $missing
}

# A net that has a wire but no guide, from a part that ran before guides were kept, gets one guide
# for each box of its wire, 0.5 um wider on each side.
proc guides_from_wires {nets} {
  set margin [dbu 0.5]
  set tech [[ord::get_db] getTech]
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set count 0
  foreach net $nets {
    set boxes [wire_boxes $net $layers]
    if {[llength $boxes] == 0} {
      continue
    }
    foreach shape $boxes {
      lassign $shape layer x1 y1 x2 y2
      set layer [$tech findLayer $layer]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]] 0
    }
    incr count
  }
  return $count
}

# A net to be routed whose guides miss one of its pins gets a guide over the box of its pins, 1 um
# wider on each side, on M1 to M6, beside the guides it has. The router stops on such a net
# (DRT-0218): in run top_eco_guides the second round stopped on two nets whose cells had moved.
proc cover_pins {nets} {
  set tech [[ord::get_db] getTech]
  set margin [dbu 1.0]
  set covered 0
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set missing 0
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    foreach term [$net getITerms] {
      set box [$term getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
      set hit 0
      foreach guide $boxes {
        lassign $guide gx1 gy1 gx2 gy2
        if {$gx1 <= [$box xMax] && $gx2 >= [$box xMin] && $gy1 <= [$box yMax] && $gy2 >= [$box yMin]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        set missing 1
      }
    }
    if {!$missing || [llength [$net getITerms]] < 2} {
      continue
    }
    foreach name {M1 M2 M3 M4 M5 M6} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
        [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]] 0
    }
    incr covered
    puts "ECO guides of [$net getName] missed a cell and now cover the box of its pins"
  }
  return $covered
}

proc route_keeping_guides {touched report passes} {
  cover_pins $touched
  set routed [dict create]
  foreach net $touched {
    dict set routed $net 1
  }
  set held [save_guides [lmap net [guide_nets] {expr {[dict exists $routed $net] ? [continue] : $net}}]]
  set violations [route_touched $touched $report $passes]
  restore_guides $held 1
  return $violations
}

# WIRE SHAPES
# Boxes of a net's wire on the given layers, as {layer x1 y1 x2 y2} in database units. A via stands
# as its own box on both of its layers.
proc wire_boxes {net layer_names} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
      }
      4 - 5 {
        lassign [$decoder getPoint] next_x next_y
        if {$count > 0 && [$layer getName] in $layer_names} {
          lappend boxes [list [$layer getName] [expr {min($x, $next_x) - $half}] [expr {min($y, $next_y) - $half}] \
            [expr {max($x, $next_x) + $half}] [expr {max($y, $next_y) + $half}]]
        }
        set x $next_x
        set y $next_y
        incr count
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[$via_layer getName] in $layer_names} {
            set reach [$via_layer getWidth]
            lappend boxes [list [$via_layer getName] [expr {$x - $reach}] [expr {$y - $reach}] \
              [expr {$x + $reach}] [expr {$y + $reach}]]
          }
        }
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set count 1
      }
    }
  }
  return $boxes
}

# NETS OVER NEW CELLS
# The router does not report a held net's wire that runs over a pin of a cell placed after it was
# routed: sign-off found six M2 shorts between the tie nets of added spare sets and held nets whose
# M2 ran over the XOR2x1 spare's M2 pins (signoff_top8), and the router had reported two. Every
# other net whose wire reaches into a new cell on a layer that the cell's master has shapes on
# (M1, and M2 where it has pins or obstructions there) is routed again. Candidates come from the
# guides, and their wires are then read.
proc master_layers {master} {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return [lmap name $layers {expr {$name in {M1 M2} ? $name : [continue]}}]
}

proc nets_over_cells {cells} {
  set bin [dbu 10.0]
  set areas [dict create]
  foreach inst $cells {
    set layers [master_layers [$inst getMaster]]
    set box [$inst getBBox]
    set own {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend own [$term getNet]
      }
    }
    set area [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend areas $bx,$by $area
      }
    }
  }
  set found {}
  foreach net [guide_nets] {
    set candidate 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M1 M2}} {
        continue
      }
      set box [$guide getBox]
      for {set bx [expr {[$box xMin] / $bin}]} {!$candidate && $bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {!$candidate && $by <= [$box yMax] / $bin} {incr by} {
          if {[dict exists $areas $bx,$by]} {
            set candidate 1
          }
        }
      }
      if {$candidate} {
        break
      }
    }
    if {!$candidate} {
      continue
    }
    set hit 0
    foreach shape [wire_boxes $net {M1 M2}] {
      lassign $shape layer sx1 sy1 sx2 sy2
      for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
        for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
          if {![dict exists $areas $bx,$by]} {
            continue
          }
          foreach area [dict get $areas $bx,$by] {
            lassign $area layers x1 y1 x2 y2 own
            if {$layer in $layers && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1 && $net ni $own} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
