source $::env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/figures.tcl

# ECO STAGE: ELECTRICAL REPAIR AND THRESHOLD-VOLTAGE SWAP ON THE ROUTED DATABASE
# The electrical repair comes first, in a session of its own (flow/eco_electrical.tcl): it adds
# buffers and routes their nets again. What follows works on its database.
# The timing misses left after routing are judged on extracted parasitics and repaired by swapping
# LVT and RVT cells on the failing paths to their SLVT twins. The kit's three flavours of a cell
# have the same size, pins and obstructions in the LEF (only the threshold implant layers differ),
# so a swap needs no placement or routing change and the router's result stands as it is.
# An earlier form of this stage repaired with buffers and sizing and routed the touched nets again;
# its detailed route worked through the whole lane and stopped on a pin without an access point
# (DRT-1231, run lane_eco), so it never reached the final stage.
# A hold phase that swapped cells on paths missing hold to RVT was tried and taken out again: on the
# routed top of make_signoff it left the worst hold unchanged, and on the top of run top_cfg_grid its
# one round read -701.9 ps of setup in the stage's incremental timing (-228.5 ps before it) and
# was undone, with the reading unchanged after the undo.

file mkdir $build/reports
set reports $build/reports

# EXTRACTED TIMING
# Extraction runs in a session of its own, because it drops the router's patches from the database
# that it reads, and this stage writes that database again.
proc extract_in_session {odb spef log} {
  global build platform
  set script $build/5_3_eco_extract.tcl
  set file [open $script w]
  puts $file "source \$::env(PROJECT_ROOT)/flow/common.tcl"
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_splash -threads $::env(THREADS) -exit $script >& $build/logs/$log.log
}
extract_in_session $build/5_2_route.odb $build/5_3_eco_before.spef 5_3_eco_extract

# ELECTRICAL REPAIR
# Buffers for the nets that routing left near or over a slew or capacitance limit, with only their
# nets routed again, in a session of its own (flow/eco_electrical.tcl); its database is extracted
# again for the swaps below.
if {[catch {exec openroad -no_splash -threads $::env(THREADS) -exit $project/flow/eco_electrical.tcl \
               >& $build/logs/5_3_eco_electrical.log} message]} {
  error "electrical repair failed, see logs/5_3_eco_electrical.log: $message"
}
extract_in_session $build/5_3_eco_electrical.odb $build/5_3_eco_electrical.spef 5_3_eco_extract_electrical

read_db $build/5_3_eco_electrical.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_electrical.spef
}
# The "before" reports are those after the electrical repair, before the swaps.
write_timing_reports 5_3_eco_before {slow fast}

proc slack_ps {corner side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc slack_text {} {
  return [format "setup %.1f ps at slow, hold %.1f ps at fast and %.1f ps at slow" \
    [slack_ps slow max] [slack_ps fast min] [slack_ps slow min]]
}
set setup_before [slack_ps slow max]
set hold_before [slack_ps fast min]
set hold_floor(fast) [expr {min(0.0, $hold_before)}]
set hold_floor(slow) [expr {min(0.0, [slack_ps slow min])}]
puts "ECO before: [slack_text]"

# CANDIDATES
# Only combinational cells and data buffers are swapped. Registers, clock gates, the clock tree's
# buffers, macros and the spares (dont_touch) keep their masters, so the clock arrivals and the
# spare pool do not change.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] || [string match ICG* $name]
      || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  global twin_cells
  if {![info exists twin_cells($base)]} {
    set twin_cells($base) [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  }
  return $twin_cells($base)
}

# The data-path cells of a path, from its endpoint back to the register or macro that launches it.
proc path_instances {path_end} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    lappend found $inst
  }
  return [lsort -unique $found]
}

# The requirements allow SLVT on at most 32% of the cells; the swaps stop at 28%. The share is
# counted once and then kept up to date swap by swap.
set slvt_cap 0.28
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
lassign [slvt_count] cell_count slvt_cells
proc slvt_share {} {
  global cell_count slvt_cells
  return [expr {double($slvt_cells) / $cell_count}]
}

set swapped [dict create]
# The cells of every path are listed before the first swap: a swap rebuilds the cell's timing arcs,
# which the path objects that OpenSTA returned still point to.
proc swap_paths {path_ends} {
  global swapped slvt_cap slvt_cells
  set groups [lmap path_end $path_ends { path_instances $path_end }]
  set count 0
  foreach group $groups {
    foreach inst $group {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      if {[slvt_share] >= $slvt_cap} {
        puts "ECO SLVT share reached [format %.1f [expr {[slvt_share] * 100}]]%, swaps stop"
        return -1
      }
      dict set swapped $name [[$inst getMaster] getName]
      replace_cell [get_cells $name] $twin
      incr slvt_cells
      incr count
    }
  }
  return $count
}

# B0 MARGIN
# The lane's change (a) adds gates on the probe path: from the probe registers and the filter
# regfiles to the classify registers, which must keep 120 ps at the slow corner in A0. The stage
# measures it before any swap, and swaps toward 130 ps there after the setup rounds.
set b0_figures {}
if {$level eq "veleta_lane"} {
  set b0_from [concat [get_cells u_filter.probe_*] [get_cells -hierarchical u_filter.g_copy*u_macro]]
  set b0_to [get_cells u_classify.*]
  proc b0_margin {} {
    global b0_from b0_to
    set path_ends [find_timing_paths -from $b0_from -to $b0_to -path_delay max -scenes slow \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] != 1} {
      error "no path from the probe registers and filter regfiles to the classify registers"
    }
    return [expr {[[lindex $path_ends 0] slack] * 1e12}]
  }
  set b0_before [b0_margin]
  puts [format "ECO B0 margin before: %.1f ps" $b0_before]
}

# SETUP
# Every path that misses 5 ps of setup at the slow corner, worst first, in rounds until no path
# has a cell left to swap. find_timing_paths takes slack in the SDC's unit, ps.
set setup_margin 5
for {set round 1} {$round <= 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set count [swap_paths $path_ends]
  puts "ECO setup round $round: [llength $path_ends] paths under $setup_margin ps, $count cells swapped, [slack_text]"
  if {$count <= 0} {
    break
  }
}

# B0 SWAPS
if {$level eq "veleta_lane"} {
  for {set round 1} {$round <= 10} {incr round} {
    set path_ends [find_timing_paths -from $b0_from -to $b0_to -path_delay max -scenes slow \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max 130]
    set count [swap_paths $path_ends]
    puts [format "ECO B0 round %d: %d paths under 130 ps, %d cells swapped, B0 margin %.1f ps" \
      $round [llength $path_ends] $count [b0_margin]]
    if {$count <= 0} {
      break
    }
  }
  set b0_figures [list b0_margin_before_ps [format %.1f $b0_before] b0_margin_ps [format %.1f [b0_margin]]]
}

# HOLD GUARD
# A faster cell can break hold on a path that it shares. Swaps on a path that misses hold at
# either corner by more than the worst miss before the stage are undone, in rounds, until no
# swapped cell lies on such a path.
set reverted 0
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  set groups {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max [expr {$hold_floor($corner) - 0.05}]] {
      lappend groups [path_instances $path_end]
    }
  }
  foreach group $groups {
    foreach inst $group {
      set name [$inst getName]
      if {[dict exists $swapped $name] && [dict get $swapped $name] ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict set swapped $name ""
        incr slvt_cells -1
        incr count
      }
    }
  }
  incr reverted $count
  if {$count == 0} {
    break
  }
}
lassign [slvt_count] cell_count slvt_cells
set swaps 0
dict for {name master} $swapped {
  if {$master ne ""} {
    incr swaps
  }
}
puts [format "ECO after: %d cells swapped to SLVT (%d undone for hold), SLVT %.2f%% of cells, %s" \
  $swaps $reverted [expr {[slvt_share] * 100}] [slack_text]]
if {[llength $b0_figures]} {
  puts "ECO B0 margin [dict get $b0_figures b0_margin_ps] ps, from [dict get $b0_figures b0_margin_before_ps] ps"
}

write_timing_reports 5_3_eco {slow fast}
write_json $build/5_3_eco.json [concat [list level $level swapped_cells $swaps hold_reverted $reverted \
  slvt_share [format %.4f [slvt_share]] \
  setup_before_ns [format %.4f [expr {$setup_before / 1000.0}]] \
  hold_before_ns [format %.4f [expr {$hold_before / 1000.0}]]] $b0_figures \
  [timing_figures {slow fast}] [layout_figures] \
  [list seconds [expr {[clock seconds] - $::stage_start}]]]

write_db $build/5_3_eco.odb
stage_done eco
