source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Code bank turned to R0 in its place, so that its pins face the west edge
set bank [lindex [instances_of fakeram7_256x32] 0]
set box [$bank getBBox]
set left [$box xMin]
set bottom [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $left $bottom
$bank setPlacementStatus FIRM

# row_valid moved to the north edge
set die [$block getDieArea]
place_pin -pin_name row_valid -layer M5 -location [list [microns [expr {[$die xMax] / 2}]] [microns [$die yMax]]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Every spare XOR removed
foreach inst [$block getInsts] {
  if {[string match spare_*_XOR2x1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# Every spare NOR2x1 taken, as by an ECO
foreach inst [$block getInsts] {
  if {[string match spare_*_NOR2x1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect [odb::dbNet_create $block [$inst getName]_taken]
  }
}

# Chain 2 cut after its scan input
foreach pin [[[$block findBTerm scan_in\[2\]] getNet] getITerms] {
  $pin disconnect
}

write_db $::env(BAD_DB)
