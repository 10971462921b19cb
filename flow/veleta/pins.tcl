set block [ord::get_db_block]

proc port_names {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return $names
}

# The cfg_ ports enter at the channel between L1 and L3, with the clock and reset ports beside
# them, and run west in that channel to the registers in the spine.
set north_east [[$block findInst u_lane1] getBBox]
set south_east [[$block findInst u_lane3] getBBox]
set channel_bottom [microns [$south_east yMax]]
set channel_top [microns [$north_east yMin]]

set_io_pin_constraint -pin_names [port_names row_*] -region left:*
set_io_pin_constraint -pin_names [port_names mem_*] -region bottom:*
set_io_pin_constraint -pin_names [concat [port_names cfg_*] clk clk_phase rst_n cfg_rst_n] \
  -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [concat [port_names scan_*] test_mode] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
