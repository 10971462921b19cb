source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical_views
read_verilog $build/1_synth.v
link_design veleta
set block [ord::get_db_block]

# SIZE FROM THE LANE
set lane_master [[ord::get_db] findMaster veleta_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set inset 8.0
set channel 10.0
set south_band 40.0
set aspect 1.3

# The die is 1.3 times as wide as it is high, and the spine takes what the lanes leave of the width.
set die_height [snap_up [expr {2 * $lane_height + $channel + $south_band + $inset}] 2.16]
set die_width [snap_up [expr {$aspect * $die_height}] 0.432]
set spine_left [expr {$inset + $lane_width}]
set spine_right [expr {$die_width - $inset - $lane_width}]
set spine_width [expr {$spine_right - $spine_left}]

set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# LANES
# L0 and L2 sit west in R0 and L1 and L3 east in MY, so each pin edge faces the spine.
set lane_south [expr {$south_band}]
set lane_north [expr {$south_band + $lane_height + $channel}]
set lane_east [expr {$die_width - $inset - $lane_width}]
set lane_places [dict create \
  u_lane0 [list $inset $lane_north R0] \
  u_lane1 [list $lane_east $lane_north MY] \
  u_lane2 [list $inset $lane_south R0] \
  u_lane3 [list $lane_east $lane_south MY]]
foreach inst [instances_of veleta_lane] {
  lassign [dict get $lane_places [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# CACHE BANKS
# The data banks stand at the south end of the spine in two facing pairs (MY, channel, R0), so the
# pins of each pair face one 15 um logic channel. Each offset bank sits above its data bank, aligned
# on the pin side. The banks block M1 to M4, so where the two middle banks stood back to back (run
# top_cfg_grid) only M6 crossed their 33 um, and global routing overflowed by 1,751 at placement
# over them and the pocket between their offset banks. A 10 um gap between them, taken from the two
# channels (20 um before), brought that to 1,061 in a trial from the same netlist, and setup at
# placement from -95.8 to -66.3 ps; one bank a channel (five 16 um gaps) gave 1,053 and -104.2 ps.
set data_banks [instances_of fakeram_256x128]
set offset_banks [instances_of fakeram7_256x32]
set bank_width [microns [[[lindex $data_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $data_banks 0] getMaster] getHeight]]
set offset_width [microns [[[lindex $offset_banks 0] getMaster] getWidth]]
set bank_channel 15.0
set bank_middle 10.0
set pair_width [expr {4 * $bank_width + 2 * $bank_channel + $bank_middle}]
set bank_left [snap_down [expr {$spine_left + ($spine_width - $pair_width) / 2}] 0.432]
set bank_bottom [snap_up [expr {$south_band + 2.0}] 2.16]
set offset_bottom [snap_up [expr {$bank_bottom + $bank_height + 2.0}] 2.16]
set bank_x [list $bank_left \
  [expr {$bank_left + $bank_width + $bank_channel}] \
  [expr {$bank_left + 2 * $bank_width + $bank_channel + $bank_middle}] \
  [expr {$bank_left + 3 * $bank_width + 2 * $bank_channel + $bank_middle}]]
foreach data $data_banks offset $offset_banks x $bank_x orientation {MY R0 MY R0} {
  place_macro -macro_name [$data getName] -location [list $x $bank_bottom] -orientation $orientation
  set offset_x [expr {$orientation eq "MY" ? $x + $bank_width - $offset_width : $x}]
  place_macro -macro_name [$offset getName] -location [list $offset_x $offset_bottom] -orientation $orientation
}
foreach inst [concat [instances_of veleta_lane] $data_banks $offset_banks] {
  $inst setPlacementStatus FIRM
}

# MONITOR KEEP-OUT
# The monitor is fed from M7 and above, so the 25 x 25 um window gets no cells and no routing on
# M1 to M6. It is centred in the spine at three quarters of the die height.
set keepout_size 25.0
set keepout_left [snap_down [expr {$spine_left + ($spine_width - $keepout_size) / 2}] 0.432]
set keepout_bottom [snap_down [expr {0.75 * $die_height - $keepout_size / 2}] 2.16]
set keepout [list $keepout_left $keepout_bottom [expr {$keepout_left + $keepout_size}] [expr {$keepout_bottom + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# TAPS
# Rows are cut around the macros and the keep-out. Two rows more on each side of the window are cut
# too, because the rails on its edges are blocked and would leave cells there without a supply.
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [microns [$box yMin]]
  set row_top [microns [$box yMax]]
  set left [$box xMin]
  set right [$box xMax]
  set cut_left [dbu [expr {$keepout_left - 1.0}]]
  set cut_right [dbu [expr {[lindex $keepout 2] + 1.0}]]
  if {$row_top <= $keepout_bottom - 0.54 || $row_bottom >= [lindex $keepout 3] + 0.54 ||
      $right <= $cut_left || $left >= $cut_right} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  odb::dbRow_destroy $row
  if {$cut_left > $left} {
    set sites [expr {($cut_left - $left) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $left [$box yMin] $orient HORIZONTAL $sites $site_width
  }
  if {$cut_right < $right} {
    set start [expr {$left + int(ceil(double($cut_right - $left) / $site_width)) * $site_width}]
    set sites [expr {($right - $start) / $site_width}]
    odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS
source $project/flow/$level/pins.tcl

# SCAN FLOPS
source $project/flow/scan_swap.tcl

# SIZE FIGURES
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

write_db $build/2_floorplan.odb
write_json $build/floorplan.json [list \
  level $level \
  lane_width_um $lane_width lane_height_um $lane_height \
  die_width_um [format %.3f $die_width] die_height_um [format %.3f $die_height] \
  aspect [format %.3f [expr {$die_width / $die_height}]] \
  spine_width_um [format %.3f $spine_width] \
  channel_um $channel south_band_um $south_band inset_um $inset \
  keepout_llx_um [format %.3f $keepout_left] keepout_lly_um [format %.3f $keepout_bottom] keepout_size_um $keepout_size \
  cell_area_um2 [format %.2f $cell_area] macro_area_um2 [format %.2f $macro_area]]
puts [format "FLOOR die %.3f x %.3f um (%.3f:1), spine %.3f um, lanes %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_width $lane_width $lane_height]
stage_done floorplan
