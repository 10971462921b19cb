# Every port sits on the east edge, the one that faces the spine. M4 is the horizontal layer that
# the lane owns, and the top reaches it there.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude top:* -exclude bottom:*
