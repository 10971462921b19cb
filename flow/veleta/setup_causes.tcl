source $::env(PROJECT_ROOT)/flow/common.tcl

# SETUP MISSES BY FAMILY AND CLOCK SKEW
# A report on the final top at SS: failing endpoints grouped by launching and capturing register
# family (bit and generate indices folded), and the clock skew that the failing paths carry
# (launch latency less capture latency, so a positive figure works against setup).
read_db $build/6_final.odb
read_timing_views slow
set ::clock_tree_built 1
read_constraints func
read_spef $build/6_final.spef
set_case_analysis 0 [get_ports scan_en]

proc family {name} {
  regsub {\$.*$} $name "" name
  regsub -all {u_(bank|lane|output|data)[0-9]} $name {u_\1*} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
set skew_sum 0.0
set skew_count 0
set skew_bins [dict create]
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set key "[family [get_full_name [[[$path path] start_path] pin]]] -> [family [get_full_name [$path pin]]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  set skew [expr {[$path clk_skew] * 1e12}]
  set skew_sum [expr {$skew_sum + $skew}]
  incr skew_count
  dict incr skew_bins [expr {int(floor($skew / 50.0)) * 50}]
}
puts "SETUP [llength $paths] failing endpoints at SS"
puts [format "SETUP mean clock skew against the failing paths %.1f ps" [expr {$skew_count ? $skew_sum / $skew_count : 0.0}]]
foreach {bin count} [lsort -integer -stride 2 -index 0 $skew_bins] {
  puts [format "SETUP skew %4d to %4d ps: %5d endpoints" $bin [expr {$bin + 50}] $count]
}
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  puts [format "SETUP %5d endpoints, worst %7.1f ps: %s" {*}$value $key]
}
foreach lane [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}] {
  set name [get_full_name $lane]
  foreach {side pins} [list into [get_pins -of_objects $lane -filter "direction == input"] \
                            out_of [get_pins -of_objects $lane -filter "direction == output"]] {
    set options [expr {$side eq "into" ? "-to" : "-from"}]
    set path [lindex [find_timing_paths $options $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts [format "SETUP %s %s the lane: worst %.1f ps at %s" $name [string map {_ " "} $side] \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
report_clock_latency -clock clk
