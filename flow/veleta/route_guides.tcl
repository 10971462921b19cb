source $::env(PROJECT_ROOT)/flow/common.tcl

# GUIDES OF THE ROUTED DATABASE
# The ECO stage's parts read them back (flow/veleta/eco_guides.tcl).
read_db $build/5_2_route.odb
set guides 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr nets
    incr guides [llength [$net getGuides]]
  }
}
if {$guides == 0} {
  error "5_2_route.odb holds no guides"
}
write_guides $build/5_2_route.guide
puts "GUIDES $guides guides of $nets nets written"
stage_done route_guides
