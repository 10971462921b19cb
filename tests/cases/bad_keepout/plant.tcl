read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc unrouted_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return [odb::dbWire_create $net]
}

# KEEP-OUT WINDOW
set window {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == [dbu 25] && [$box getDY] == [dbu 25]} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$window eq {}} {
  error "no 25 x 25 um placement blockage in $::env(SOURCE_DB)"
}
lassign $window left bottom right top
set middle [expr {($bottom + $top) / 2}]
set encoder [odb::dbWireEncoder]

# PLANTED MISSES
# ret_offset[19] on M2 0.62 um into the window, up a VIA23 to an M3 stub with a patch on it
$encoder begin [unrouted_net $block {ret_offset\[19\]}]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$left - [dbu 2]}] $middle
$encoder addPoint [expr {$left + [dbu 0.62]}] $middle
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [expr {$left + [dbu 0.62]}] [expr {$middle + [dbu 0.4]}]
$encoder addRect [dbu -0.009] [dbu -0.06] [dbu 0.009] [dbu 0.06]
$encoder end

# VSS strap on M5 through the window
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M5] [expr {$left + [dbu 8]}] [expr {$bottom - [dbu 2]}] \
  [expr {$left + [dbu 8.096]}] [expr {$top + [dbu 2]}] STRIPE

# An inverter outside the spares
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {$left + [dbu 12]}] [expr {$bottom + [dbu 12.96]}]
    $inst setPlacementStatus PLACED
    puts "PLANT moved [$inst getName] into the keep-out"
    break
  }
}

# ALLOWED SHAPES
# ret_offset[18] on M2 up to the west edge, whose end extension just touches it
set half [expr {[[$tech findLayer M2] getWidth] / 2}]
$encoder begin [unrouted_net $block {ret_offset\[18\]}]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$left - [dbu 2]}] [expr {$middle + [dbu 2]}]
$encoder addPoint [expr {$left - $half}] [expr {$middle + [dbu 2]}]
$encoder end

# ret_offset[17] across the window on M7
$encoder begin [unrouted_net $block {ret_offset\[17\]}]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {$left + [dbu 5]}] [expr {$bottom - [dbu 3]}]
$encoder addPoint [expr {$left + [dbu 5]}] [expr {$top + [dbu 3]}]
$encoder end

write_db $::env(BAD_DB)
