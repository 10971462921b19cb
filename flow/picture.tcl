source $::env(PROJECT_ROOT)/flow/common.tcl

# The placed database by default; PICTURE_DB names another stage's.
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/4_place.odb"}]

# The picture is 1800 pixels wide whatever the level, because save_image leaves out cells that are
# smaller than a pixel. Supply nets are left out, since the straps would hide the cells.
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[microns [$die dx]] / 1800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
