source $::env(PROJECT_ROOT)/flow/common.tcl

set database $::env(CHECK_DB)
read_db $database
read_timing_views slow
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
read_constraints func
set sdc_log [utl::teeStringEnd]
foreach line [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $sdc_log] {
  lappend failures "sdc: $line"
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [regexp -all -line -inline {^Warning: .*$} $setup_log] {
  lappend failures "timing: $line"
}

# MACROS
# Every macro is fixed in place, inside the core, on the manufacturing grid, in R0 or MY, and clear
# of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Cells are not legal yet after global placement, so the grid check leaves them out and the pins
# are checked by their nets instead.
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid check failed: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
puts "CHECK [file tail $database]: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
