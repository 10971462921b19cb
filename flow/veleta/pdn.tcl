source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $build/2_floorplan.odb

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID AND MESH
# Rails on M1 and M2, straps on M5 and M6 for the spine and the bands, and a mesh on M7 to M9
# over the whole die. M8 and M9 carry nothing but power, so they are as dense as their rules allow.
# The deck allows M9 up to 2 um wide (M9.W.5) and wants 1 um between edges of 1 um or longer
# (M9.S.8): 10 um straps in run top_cfg_grid broke the width rule 24 times. M9 therefore runs
# 2 um straps 1 um apart, VDD and VSS alternating at a 6 um pitch, so that every bump pad of 16 um
# stands over two or three straps of its own net wherever it lies.
# With 1.6 um straps every 25 um on both layers, the bumps' spreading and M8 took 22 mV of the
# 51 mV at u_lane1 on VDD, and M8 straps up to 13 um from a lane's middle added up to 15 mV on M7.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches from the V6, V7 and V8 spacing rules: pdngen's default arrays break them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# A lane brings its grid up to M5 straps, which M6 straps cross. Over the lanes M6 runs at half the
# top's pitch and M7 at a third. Sign-off draws a lane's 61 mA at the middles of its 18 M5 pins, and
# at the top's pitch those middles lay up to 2 um from a V5 via, which cost 16 mV on VDD and 18 mV
# on VSS in the upper lanes on V5 and the pins alone. The denser M7 takes VSS from 2.35% to 2.13%.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells veleta_lane -halo {1 1 1 1}
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 2.0
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# SRAM GRID
# The banks' signal pins are M4 squares on one edge, reached from outside on M4 or through V4. Where
# the cell grid's M5 strap ran 0.04 um outside the second data bank's pin edge (run top_gate_split),
# its via stacks down to the M2 rails stood beside the pins, and 480 of the router's 601 violations
# lay along that edge. Each bank therefore has M5 straps of its own, placed from its edges, and the
# cell grid's straps stop at its 1.5 um halo, so no strap comes nearer a pin edge than 1.2 um
# whatever the bank's place or orientation. The check after pdngen holds every bank to that.
# The banks block M1 to M4, so over them M6 is the only horizontal signal layer, and global routing
# overflowed there: 528 with the cell grid's M6 pitch of 5.4 um over the banks, 202 at 10.8 um and
# 142 at 21.6 um, on the placed top of this netlist. The data banks' own M6 straps therefore stand
# 21.6 um apart. An offset bank is too narrow for M7 straps of both nets to cross its own M6, which
# left its VDD unconnected (PSM-0069), so over the offset banks the cell grid's M6 stays.
# A data bank draws 11 mW, which climbs its M5 straps to M6 and runs along M6 to the M7 strap of
# its net. With 0.12 um M5 straps and the cell grid's M7 the banks dropped 3.06% on VDD. Wider M5
# straps, and a pair of M7 straps right over each M5 pair, took them to 1.78% and 1.70% in run
# top_ir_grid, and leave M6, the banks' only horizontal signal layer, as it was.
set strap_clearance 1.2
define_pdn_grid -name data_banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid data_banks -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid data_banks -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid data_banks -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.416
add_pdn_connect -grid data_banks -layers {M4 M5}
add_pdn_connect -grid data_banks -layers {M5 M6}
add_pdn_connect -grid data_banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid data_banks -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name offset_banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid offset_banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid offset_banks -layers {M4 M5}
add_pdn_connect -grid offset_banks -layers {M5 M6}

pdngen

# CHECKS
# M8 and M9 have no resistance in the platform, which stops the grid checks (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# STRAP CLEARANCE AT THE BANKS
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {microns $value}]
      }
    }
  }
}
foreach inst [instances_of {fakeram7_256x32 fakeram_256x128}] {
  set box [$inst getBBox]
  set edge [microns [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
  set nearest 1e9
  foreach strap $straps {
    lassign $strap left right bottom top
    if {$bottom < [microns [$box yMax]] && $top > [microns [$box yMin]]} {
      set nearest [expr {min($nearest, max($left - $edge, $edge - $right))}]
    }
  }
  puts [format "PDN [$inst getName] pin edge at x %.3f um, nearest M5 strap %.3f um" $edge $nearest]
  if {$nearest < $strap_clearance} {
    error "an M5 strap stands [format %.3f $nearest] um from the pin edge of [$inst getName]"
  }
}

# BUMP FEEDS
# Bumps stand on a 50 um grid with VDD and VSS alternating. Each is modelled as three points along
# each M9 strap of its net whose centre lies under its 16 um pad, which sign-off takes as the
# [power] sources.
set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [format %.3f [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]]
        set strap_top [microns [$box yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set sources [dict create VDD {} VSS {}]
for {set column 0} {25.0 + 50.0 * $column < [microns [$die xMax]]} {incr column} {
  for {set row 0} {25.0 + 50.0 * $row < [microns [$die yMax]]} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {25.0 + 50.0 * $column}]
    set bump_y [expr {25.0 + 50.0 * $row}]
    set under {}
    foreach strap_x [lsort -real -unique [dict get $straps $net_name]] {
      if {abs($strap_x - $bump_x) <= 8.0} {
        lappend under $strap_x
      }
    }
    if {[llength $under] == 0} {
      error "no $net_name strap on M9 under the bump at ($bump_x, $bump_y)"
    }
    # A pad of the top row reaches past the straps' ends; its points stay on the straps.
    foreach strap_x $under {
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {min($bump_y + $offset, $strap_top - 1.0)}]
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
set file [open $build/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $file

write_db $build/3_pdn.odb
stage_done pdn
