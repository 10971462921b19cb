source $::env(PROJECT_ROOT)/flow/common.tcl

# DERATES IN THE LANE'S VIEWS
# One path from a lane input at SS on the routed lane, with the SDC's derates and without them.
# write_timing_model leaves set_timing_derate out, so the view's setup arc for that input matches
# the path without them.
read_db $build/6_final.odb
read_timing_views slow
set ::clock_tree_built 1
read_constraints func
read_spef $build/6_final.spef

set from [get_ports $::env(VIEW_INPUT)]
set to [get_pins $::env(VIEW_ENDPOINT)]
puts "DERATES with the SDC's derates"
report_checks -from $from -to $to -format full_clock_expanded -digits 1
unset_timing_derate
puts "DERATES without derates"
report_checks -from $from -to $to -format full_clock_expanded -digits 1
