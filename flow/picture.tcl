source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $build/4_place.odb

# Supply nets are left out, because the straps would hide the cells.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
