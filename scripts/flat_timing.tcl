# common.tcl is written for openroad, which has set_thread_count at the global level.
interp alias {} set_thread_count {} sta::set_thread_count
source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
set lane_run [file normalize $::env(LANE_RUN)]
set top_run [expr {$level eq "veleta" ? [file normalize $::env(TOP_RUN)] : ""}]
set sdc [file normalize $::env(SDC)]
file mkdir $build/liberty

set failures {}
proc fail {text} {
  puts "FLAT FAIL $text"
  lappend ::failures $text
}

proc stop {text} {
  puts "FLAT ERROR $text"
  exit 1
}

proc must_exist {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc ps {value} {
  return [format %.1f $value]
}

# LIBERTY
# The clock gates' falling-only arc carries the condition (ENA) + (!ENA * SE), which disables its
# default arc, so a gate that is held open would pass no rising edge. The SEQ files are read as
# copies without that condition, as sign-off reads them.
suppress_msg 1212
foreach file [concat [cell_libraries $corner] [lmap master {fakeram7_256x32 fakeregfile_128x64 fakeram_256x128} {
    string cat $platform/lib/NLDM/$master.lib }]] {
  must_exist $file
  if {[string match *_SEQ_* [file tail $file]]} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      stop "$file has no clock-gate condition to remove"
    }
    set file $build/liberty/[file tail $file]
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
  }
  if {[catch {read_liberty $file} message]} {
    stop "read_liberty $file: $message"
  }
}

set_cmd_units -time ps

# NETLISTS
# Both levels come as sign-off writes them. The lane is linked as its netlist, so no lane Liberty
# view is read.
set netlists [list [must_exist $lane_run/layout/final.v]]
if {$level eq "veleta"} {
  lappend netlists [must_exist $top_run/layout/final.v]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $level} message] || !$message} {
  stop "link_design $level failed: $message"
}

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 2]"
}

set lanes {}
if {$level eq "veleta"} {
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set instance [get_cells -quiet $name]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
      stop "$name is not linked as the lane's netlist"
    }
    lappend lanes $name
  }
}

# PARASITICS
set spef_name [dict get {slow SS fast FF} $corner].spef
set parasitics [list [list "" [must_exist $lane_run/parasitics/$spef_name]]]
if {$level eq "veleta"} {
  set parasitics [list [list "" [must_exist $top_run/parasitics/$spef_name]]]
  foreach lane $lanes {
    lappend parasitics [list $lane [must_exist $lane_run/parasitics/$spef_name]]
  }
}

# Sign-off writes the divider as | when the flat names hold slashes, and the reader takes the
# network's divider, so it is set to the file's own for each read.
proc read_parasitics {} {
  foreach entry $::parasitics {
    lassign $entry path file
    set stream [open $file]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $stream
    set option [expr {$path eq "" ? {} : [list -path $path]}]
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$option $file} message]
    sta::set_path_divider /
    if {$failed} {
      stop "read_spef $option $file: $message"
    }
  }
}
read_parasitics

# CONSTRAINTS
# The SDC measures the port budgets from the mean clock arrival, so it is read on parasitics and
# with the tree taken as built.
set ::clock_tree_built 1
cd $project
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# The top SDC derates only the top's SRAMs, so the lanes' regfiles get the lane SDC's 10% here.
if {$level eq "veleta"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# The SDC's set_load reaches a net's reduced model only when the parasitics are read again.
read_parasitics

# In sta the helper cannot tell macros from registers, so the mean arrival that places the port
# budgets also counts SRAM clock pins and, at the top, the lanes' registers. Only paths to and from
# ports move with it.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "FLAT reference $key"
}

# ANNOTATION
# A driver counts only when its net has a load, since spare outputs and unused SRAM outputs carry
# no wire. Beyond those, a few nets are allowed.
set unannotated_limit 5
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  stop "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads -1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads 0
  } else {
    stop "cannot find the unannotated driver $name"
  }
  if {$net ni {"" NULL}} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
set stream [open $build/unannotated_$corner.rpt w]
puts $stream [join $unannotated \n]
close $stream
puts "FLAT annotation $corner: [llength $unannotated] drivers of loaded nets lack parasitics (at most $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] drivers of loaded nets lack parasitics at $corner, such as [lrange $unannotated 0 2]"
}

# SLACK
# Each search is made once, and its path ends are written in both formats.
proc write_paths {ends format file} {
  set options [list -format $format -digits 1 -fields {slew cap fanout}]
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# Setup is judged at slow, hold at slow and fast.
set checks [dict get {slow {max min} fast min} $corner]
set boundary [expr {[llength $lanes] ? [get_pins [lmap lane $lanes { string cat $lane /* }]] : {}}]
foreach side $checks {
  set kind [dict get {max setup min hold} $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e6} {
    stop "no $kind check is timed at $corner"
  }
  puts "FLAT $kind $corner: WNS [ps $worst] ps, TNS [ps $total] ps [expr {$worst < 0 ? "FAIL" : "pass"}]"
  if {$worst < 0} {
    fail "$kind slack at $corner is [ps $worst] ps"
  }
  set report $build/${kind}_$corner.rpt
  file delete $report
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack]
  write_paths $ends end $report
  write_paths [lrange $ends 0 4] full $report

  # Paths across a lane boundary
  if {[llength $boundary]} {
    set report $build/${kind}_${corner}_across.rpt
    file delete $report
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -sort_by_slack]
    if {![llength $ends]} {
      stop "no $kind path crosses a lane boundary"
    }
    puts "FLAT $kind $corner across lanes: worst [ps [get_property [lindex $ends 0] slack]] ps"
    write_paths $ends end $report
    write_paths [lrange $ends 0 4] full $report
    foreach end [lrange $ends 0 4] {
      puts "  [ps [get_property $end slack]] ps [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
}

# B0 MARGIN
# B0 change (a) adds gates on each lane's probe path, from the probe registers and the filter
# regfiles to the classify registers, and the specification's ECO plan keeps 120 ps of setup slack
# there at the slow corner. Each lane copy is judged in place.
if {$corner eq "slow"} {
  set b0_limit 120.0
  set prefixes [expr {[llength $lanes] ? [lmap lane $lanes { string cat $lane / }] : [list ""]}]
  foreach prefix $prefixes {
    set from [concat [get_cells -quiet ${prefix}u_filter.probe_*] [get_cells -quiet ${prefix}u_filter.g_copy*u_macro]]
    set to [get_cells -quiet ${prefix}u_classify.*]
    if {![llength $from] || ![llength $to]} {
      stop "no probe registers, filter regfiles or classify registers under '$prefix'"
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      stop "no path from the probe registers and filter regfiles to the classify registers under '$prefix'"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts "FLAT B0 margin [expr {$prefix eq "" ? $level : [string trimright $prefix /]}]: [ps $slack] ps\
      (at least [ps $b0_limit]) [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    if {$slack < $b0_limit} {
      fail "B0 probe-path margin under '$prefix' is [ps $slack] ps, under [ps $b0_limit] ps"
    }
  }
}

if {[llength $failures]} {
  puts "FLAT FAIL $level $corner: [llength $failures] failed"
  exit 1
}
puts "FLAT PASS $level $corner"
