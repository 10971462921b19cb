# TREE REPORT
# Latency and spread at the registers, timing at SS, and the mean clock skew that the failing paths
# carry (launch less capture latency).
proc tree_report {tag} {
  puts "TREE $tag [clock_figures clk]"
  puts "TREE $tag [timing_figures {slow}]"
  set_case_analysis 0 [get_ports scan_en]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -scenes slow]
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + [$path clk_skew]}]
  }
  puts [format "TREE %s %d failing endpoints, mean skew against them %.1f ps" $tag [llength $paths] \
    [expr {[llength $paths] ? $sum / [llength $paths] * 1e12 : 0.0}]]
}
