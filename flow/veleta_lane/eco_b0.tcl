source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $::env(A0_DIR)/6_final.odb
foreach file [cell_libraries typical] {
  read_liberty $file
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
set block [ord::get_db_block]
source $project/flow/eco_spares.tcl

# CELL FUNCTIONS
# Each output's Liberty function becomes a Tcl expression over all patterns at once, one bit a
# pattern.
set patterns 1024
set all_ones [expr {(1 << $patterns) - 1}]

proc cell_expression {master pin} {
  global cell_expression
  set key $master/$pin
  if {![info exists cell_expression($key)]} {
    set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
    set function [$port function]
    if {$function eq ""} {
      error "no Liberty function for $key"
    }
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$in(\1)} text
    set text [string map {! ~ * & + | ' ""} $text]
    set cell_expression($key) "($text) & \$::all_ones"
  }
  return $cell_expression($key)
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# A net is a source of the simulation when a register, a macro, a tie or a port drives it.
proc is_source {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]}]
}

# RTL name of a register, without the suffix that synthesis appends and the escapes of odb.
proc register_name {inst} {
  return [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set registers([register_name $inst]) $inst
  }
}

proc find_register {name} {
  global registers
  if {![info exists registers($name)]} {
    error "no register $name"
  }
  return $registers($name)
}

# SIMULATION
# The cone of the nets asked for is simulated back to its sources. Each source takes its value
# from source_value, which the caller defines.
proc simulate {nets} {
  global value
  set order {}
  set stack {}
  foreach net $nets {
    lappend stack [list $net 0]
  }
  array set state {}
  while {[llength $stack]} {
    lassign [lindex $stack end] net expanded
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {[info exists value($name)]} {
      continue
    }
    if {[is_source $net]} {
      set value($name) [source_value $net]
      continue
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {$expanded} {
      array unset in
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set in([[$term getMTerm] getName]) $value([[$term getNet] getName])
        }
      }
      set value($name) [expr [cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
      continue
    }
    lappend stack [list $net 1]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![info exists value([[$term getNet] getName])]} {
        lappend stack [list [$term getNet] 0]
      }
    }
  }
}

# STIMULUS
# Codes and sets are drawn from two values a pattern, so that the compares of the probe path
# see equal operands about half the time. Every other register bit is random, and the reset is off.
expr {srand(7)}
proc random_word {} {
  global patterns
  set word 0
  for {set bit 0} {$bit < $patterns} {incr bit 16} {
    set word [expr {$word | (int(rand() * 65536) << $bit)}]
  }
  return $word
}

# Slices one value a pattern into one word a bit, stored under NAME[i].
proc stimulus_vector {name bits values} {
  global stimulus patterns
  for {set bit 0} {$bit < $bits} {incr bit} {
    set word 0
    for {set pattern 0} {$pattern < $patterns} {incr pattern} {
      set word [expr {$word | ((([lindex $values $pattern] >> $bit) & 1) << $pattern)}]
    }
    set stimulus($name\[$bit\]) $word
  }
}

proc draw {pool} {
  return [lindex $pool [expr {int(rand() * [llength $pool])}]]
}

array set drawn {}
for {set pattern 0} {$pattern < $patterns} {incr pattern} {
  set codes [list [expr {int(rand() * (1 << 30))}] [expr {int(rand() * (1 << 30))}]]
  set sets [list [expr {int(rand() * 128)}] [expr {int(rand() * 128)}]]
  foreach group {probe_code class_code} {
    lappend drawn($group) [expr {[draw $codes] | ([draw $codes] << 30)}]
  }
  lappend drawn(last_code) [draw $codes]
  foreach group {probe_set class_set} {
    lappend drawn($group) [expr {[draw $sets] | ([draw $sets] << 7)}]
  }
  lappend drawn(last_set) [draw $sets]
  # A filter word holds a code, its valid bit and its pending bit for each way.
  foreach copy {0 1} {
    set word 0
    foreach way {0 1} {
      set word [expr {$word | ((([draw $codes] << 2) | int(rand() * 4)) << (32 * $way))}]
    }
    lappend drawn(filter_data_$copy) $word
  }
}
stimulus_vector u_filter.probe_code 60 $drawn(probe_code)
stimulus_vector u_classify.class_code 60 $drawn(class_code)
stimulus_vector u_classify.last_code 30 $drawn(last_code)
stimulus_vector u_filter.probe_set 14 $drawn(probe_set)
stimulus_vector u_classify.class_set 14 $drawn(class_set)
stimulus_vector u_classify.last_set 7 $drawn(last_set)
stimulus_vector filter_data_0 64 $drawn(filter_data_0)
stimulus_vector filter_data_1 64 $drawn(filter_data_1)
set stimulus(rst_n) $all_ones

proc stimulus_of {name} {
  global stimulus
  if {![info exists stimulus($name)]} {
    set stimulus($name) [random_word]
  }
  return $stimulus($name)
}

proc source_value {net} {
  global all_ones
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm ne "" && [$bterm getIoType] eq "INPUT"} {
    return [stimulus_of [$bterm getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[string match TIEHI* [$master getName]]} {
    return $all_ones
  }
  if {[string match TIELO* [$master getName]]} {
    return 0
  }
  if {[$master isBlock]} {
    if {[regexp {g_copy\[([01])\]} [string map {\\ ""} [$inst getName]] -> copy] && [regexp {^rdata_out\[([0-9]+)\]$} $pin -> bit]} {
      return [stimulus_of filter_data_$copy\[$bit\]]
    }
    return [stimulus_of [$inst getName]/$pin]
  }
  set word [stimulus_of [register_name $inst]]
  return [expr {$pin eq "QN" ? ~$word & $all_ones : $word}]
}

# WORD OPERATIONS
proc R {name} {
  return [stimulus_of $name]
}
proc inverse {word} {
  return [expr {~$word & $::all_ones}]
}
proc choose {select one zero} {
  return [expr {($select & $one) | (~$select & $zero & $::all_ones)}]
}
proc equal {first second bits} {
  set result $::all_ones
  for {set bit 0} {$bit < $bits} {incr bit} {
    set result [expr {$result & ~([lindex $first $bit] ^ [lindex $second $bit])}]
  }
  return [expr {$result & $::all_ones}]
}
proc vector {name from bits} {
  set words {}
  for {set bit $from} {$bit < $from + $bits} {incr bit} {
    lappend words [R $name\[$bit\]]
  }
  return $words
}
proc d_net {name} {
  return [[[find_register $name] findITerm D] getNet]
}

# A0 CONE
# The cone of every register that change (a) touches, back to registers, macros and ports.
set touched_registers {u_classify.class_insert_way[0] u_classify.class_insert_way[1] u_classify.class_insert_enable[0]
  u_classify.class_insert_enable[1] u_classify.class_duplicate[0] u_classify.class_duplicate[1] u_classify.last_valid
  u_classify.last_way u_filter.probe_age[0] u_filter.probe_age[1]}
set cone_nets {}
foreach name $touched_registers {
  lappend cone_nets [d_net $name]
}
set advance_nets {}
foreach inst [$block getInsts] {
  if {[string match {u_classify.u_class_gate*} [string map {\\ ""} [$inst getName]]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend advance_nets [[$inst findITerm ENA] getNet]
  }
}
if {![llength $advance_nets]} {
  error "no clock gate of the classify register"
}
lappend cone_nets {*}$advance_nets

# The cone is simulated twice, the second time with the reset random, so that a net that also
# depends on the reset is never taken for one that does not.
simulate $cone_nets
array set value_reset_off [array get value]
array unset value
set stimulus(rst_n) [random_word]
simulate $cone_nets
array set value_reset_random [array get value]
array set value [array get value_reset_off]
set reset_word $stimulus(rst_n)
set stimulus(rst_n) $all_ones

proc value_of {net} {
  return $::value([$net getName])
}

# Nets with a word, or with its inverse when polarity is -1, that do not depend on the reset.
proc nets_with {word {polarity 1}} {
  global value value_reset_random
  if {$polarity < 0} {
    set word [inverse $word]
  }
  set found {}
  foreach {name bits} [array get value] {
    if {$bits == $word && $value_reset_random($name) == $bits} {
      lappend found [[ord::get_db_block] findNet $name]
    }
  }
  return $found
}

# REFERENCE WORDS
# The probe path of the RTL, computed from the same register words. The classify stage's null
# flags are the registers write_null, its output name.
set insert_fire [value_of [d_net u_classify.last_valid]]
set unique_first [expr {[R u_classify.class_valid[0]] & ~[R u_classify.write_null[0]] & ~[R u_classify.class_duplicate[0]] & $all_ones}]
set alloc_slot [inverse $unique_first]
set insert_set {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend insert_set [choose $alloc_slot [R u_classify.class_set[[expr {7 + $bit}]]] [R u_classify.class_set[$bit]]]
}
set insert_code {}
for {set bit 0} {$bit < 30} {incr bit} {
  lappend insert_code [choose $alloc_slot [R u_classify.class_code[[expr {30 + $bit}]]] [R u_classify.class_code[$bit]]]
}
set last_valid [R u_classify.last_valid]
set last_way [R u_classify.last_way]
set class_way(0) [R u_classify.class_insert_way[0]]
set class_way(1) [R u_classify.class_insert_way[1]]
set second_taken [expr {$last_valid & [equal [vector u_classify.last_set 0 7] [vector u_classify.class_set 7 7] 7] & ~($last_way ^ $class_way(1)) & $all_ones}]
set second_way [expr {$class_way(1) ^ $second_taken}]
set insert_way [choose $alloc_slot $second_way $class_way(0)]
set taken [expr {$alloc_slot & $second_taken}]

# The compare of one slot for a given insert, as words: duplicate, insert enable and insert way,
# the last two as A0 or B0 choose them.
proc probe_words {slot insert_fire insert_way revision} {
  global insert_set insert_code last_valid last_way all_ones
  set probe_set [vector u_filter.probe_set [expr {7 * $slot}] 7]
  set probe_code [vector u_filter.probe_code [expr {30 * $slot}] 30]
  set here [expr {$insert_fire & [equal $insert_set $probe_set 7]}]
  set insert_equal [equal $insert_code $probe_code 30]
  set last_equal [equal [vector u_classify.last_code 0 30] $probe_code 30]
  set last_here [expr {$last_valid & [equal [vector u_classify.last_set 0 7] $probe_set 7]}]
  foreach way {0 1} {
    set insert_on [expr {$here & ($way ? $insert_way : ~$insert_way) & $all_ones}]
    set last_on [expr {$last_here & ($way ? $last_way : ~$last_way) & $all_ones}]
    set stored_valid [R filter_data_$slot\[[expr {32 * $way + 1}]\]]
    set stored_hit [expr {$stored_valid & [equal [vector filter_data_$slot [expr {32 * $way + 2}] 30] $probe_code 30]}]
    set hit($way) [choose $insert_on $insert_equal [choose $last_on $last_equal $stored_hit]]
    set valid($way) [expr {$insert_on | $last_on | $stored_valid}]
    set in_flight($way) [expr {$insert_on | [R u_filter.probe_in_flight[[expr {2 * $slot + $way}]]]}]
  }
  set age [choose $here $insert_way [R u_filter.probe_age[$slot]]]
  set duplicate [expr {($hit(0) & $in_flight(0)) | ($hit(1) & $in_flight(1))}]
  set enable [inverse $duplicate]
  set last_choice [inverse $age]
  if {$revision eq "b0"} {
    set enable [expr {$enable & ~($in_flight(0) & $in_flight(1)) & $all_ones}]
    set last_choice [choose [expr {$in_flight(0) ^ $in_flight(1)}] $in_flight(0) $last_choice]
  }
  set way [choose $hit(0) 0 [choose $hit(1) $all_ones [choose [inverse $valid(0)] 0 [choose [inverse $valid(1)] $all_ones $last_choice]]]]
  return [list duplicate $duplicate enable $enable way $way here $here]
}

foreach slot {0 1} {
  set words [probe_words $slot $insert_fire $insert_way a0]
  set here($slot) [dict get $words here]
  if {[dict get $words duplicate] != [value_of [d_net u_classify.class_duplicate[$slot]]]
      || [dict get $words enable] != [value_of [d_net u_classify.class_insert_enable[$slot]]]} {
    error "the reference words do not match A0's compare in slot $slot"
  }
}

# NETS OF THE CHANGE
# A net with the word, in the polarity asked for. Among several, the one nearest the root of its
# buffer tree is taken, so that the ECO loads no long buffer chain.
proc net_with {what word polarity} {
  set found [nets_with $word $polarity]
  if {![llength $found]} {
    error "no net carries $what"
  }
  set best ""
  set best_depth 1e9
  foreach net $found {
    set depth 0
    set driver [driver_of $net]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] && $depth < 20} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      incr depth
    }
    if {$depth < $best_depth || ($depth == $best_depth && [$net getName] < [$best getName])} {
      set best $net
      set best_depth $depth
    }
  }
  return $best
}

# Roots are the nets of a word, in either polarity, whose driver reads no net of that word: every
# other net of the word is buffered or inverted from a root.
proc roots_of {what word} {
  set members [concat [nets_with $word 1] [nets_with $word -1]]
  set roots {}
  foreach net $members {
    set driver [driver_of $net]
    set inner 0
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] in $members} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend roots [list $net [expr {[value_of $net] == $word ? 1 : -1}]]
    }
  }
  if {![llength $roots]} {
    error "no net carries $what"
  }
  return $roots
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc qn {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

set not_slot_net [net_with "the inverse of alloc_slot" $alloc_slot -1]
set second_way_nets [concat [nets_with $second_way 1] [nets_with $second_way -1]]
if {![llength $second_way_nets]} {
  error "no net carries the second row's way"
}
set advance_net [lindex $advance_nets 0]
set reset_net ""
foreach {name bits} [array get value_reset_random] {
  if {$bits == $reset_word} {
    set reset_net [$block findNet $name]
  }
}
if {$reset_net eq ""} {
  error "no net carries the reset"
}
set owns_roots [roots_of alloc_owns [choose $alloc_slot [R u_classify.class_insert_enable[1]] [R u_classify.class_insert_enable[0]]]]
set way_roots [roots_of insert_way $insert_way]

# SECOND ROW'S SET COMPARE
# Pins in the cone of a net that read a word, each with the word's polarity, and the cells between.
proc cone_reads {net word} {
  set reads {}
  set cells {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[is_source $net]} {
      continue
    }
    set inst [[driver_of $net] getInst]
    if {$inst in $cells} {
      continue
    }
    lappend cells $inst
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set bits [value_of [$term getNet]]
      if {$bits == $word} {
        lappend reads [list $term 1]
      } elseif {$bits == [inverse $word]} {
        lappend reads [list $term -1]
      } else {
        lappend stack [$term getNet]
      }
    }
  }
  return [list $reads $cells]
}

set same_set [expr {$last_valid & [equal [vector u_classify.last_set 0 7] [vector u_classify.class_set 7 7] 7]}]
set not_same_set_net [net_with "the inverse of the last insert's match with the second row's set" $same_set -1]
lassign [cone_reads $not_same_set_net $last_valid] last_valid_reads compare_cells
if {[llength $last_valid_reads] != 1} {
  error "the second row's set compare reads last_valid on [llength $last_valid_reads] pins, not one"
}
lassign [lindex $last_valid_reads 0] last_valid_term last_valid_polarity

foreach slot {0 1} {
  # Synthesis may keep only one polarity of the word; the missing one is made by a spare inverter
  # below, after the routing has started.
  set here_net($slot) ""
  set not_here_net($slot) ""
  if {[llength [nets_with $here($slot) 1]]} {
    set here_net($slot) [net_with "the insert's set in slot $slot" $here($slot) 1]
  }
  if {[llength [nets_with $here($slot) -1]]} {
    set not_here_net($slot) [net_with "the inverse of the insert's set in slot $slot" $here($slot) -1]
  }
  if {$here_net($slot) eq "" && $not_here_net($slot) eq ""} {
    error "no net carries the insert's set in slot $slot in either polarity"
  }
}

# Registers that a pin reaches through logic, up to a limit.
proc reached_registers {term {limit 400}} {
  set found {}
  set nets {}
  set stack [list $term]
  while {[llength $stack] && [llength $nets] < $limit} {
    set inst [[lindex $stack end] getInst]
    set stack [lrange $stack 0 end-1]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend found [register_name $inst]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [$output getNet] in $nets} {
        continue
      }
      lappend nets [$output getNet]
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend stack $load
        }
      }
    }
  }
  if {[llength $stack]} {
    return {}
  }
  return [lsort -unique $found]
}

# Pins that read the age flop and reach only the way registers, each with its net and that net's
# polarity (-1 on the flop's QN). Where a buffer or inverter also feeds other registers, such as the
# age flop's own next state, its loads are searched instead. Flop pins are skipped, because the QN
# also drives the scan chain.
proc age_loads {net polarity} {
  set loads {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    set reached [reached_registers $term]
    if {[llength $reached] && ![llength [lsearch -all -inline -not -glob $reached u_classify.class_insert_way*]]} {
      lappend loads [list $term $net $polarity]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [[[$term getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[age_loads $output [expr {[string match INV* [$master getName]] ? -$polarity : $polarity}]]
      }
    }
  }
  return $loads
}

start_eco_routing

# CLASSIFY STAGE
# B0 reads class_insert_way[1] wherever A0 reads the second row's way, in the insert way's select
# and in the register's own hold. Those pins move to the register, which takes the set compare off
# the insert way.
set way_register(-1) [qn u_classify.class_insert_way[1]]
foreach net $second_way_nets {
  set polarity [expr {[value_of $net] == $second_way ? 1 : -1}]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [output_of [$term getInst]] in $second_way_nets} {
      continue
    }
    if {![info exists way_register($polarity)]} {
      set way_register($polarity) [gate INVx1 [list $way_register(-1)]]
    }
    move_load $term $way_register($polarity)
  }
}

# A cell whose outputs reach no register, macro or port within a few cells.
proc drives_nothing {inst {depth 6}} {
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]]} {
      return 0
    }
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] && ![drives_nothing [$term getInst] [expr {$depth - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

# Every cell from the last_valid pin up to the compare changes its word below, so each may feed only
# the compare or logic that the moves above left without a load.
proc check_private {inst compare_net cells} {
  set net [output_of $inst]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set load [$term getInst]
    if {$net ne $compare_net && $load in $cells} {
      check_private $load $compare_net $cells
    } elseif {![drives_nothing $load]} {
      error "[$net getName] in the second row's set compare also feeds [$load getName]"
    }
  }
}
check_private [$last_valid_term getInst] $not_same_set_net $compare_cells

# The compare becomes second_taken where it reads last_valid, which now reads last_valid and the
# ways' match. Both come from registers, so the set's path gains no gate.
set compare_cell [$last_valid_term getInst]
set differ_net [gate XOR2x1 [list [qn u_classify.last_way] [qn u_classify.class_insert_way[1]]] [list $compare_cell]]
if {$last_valid_polarity > 0} {
  set ready_net [gate NOR2x1 [list [qn u_classify.last_valid] $differ_net] [list $compare_cell]]
} else {
  set ready_net [gate AO22x1 [list [qn u_classify.last_valid] [qn u_classify.last_valid] $differ_net $differ_net] [list $compare_cell]]
}
move_load $last_valid_term $ready_net
set not_taken_net $not_same_set_net

# A taken second row owns no insert. One spare gate joins the compare to alloc_owns in front of
# insert_fire.
foreach root $owns_roots {
  lassign $root net polarity
  if {$polarity < 0} {
    error "alloc_owns has an inverted root, [$net getName]"
  }
  set old [redrive $net]
  set loads [lmap term [$net getITerms] {$term getInst}]
  gate AO22x1 [list $not_taken_net $old $not_slot_net $old] $loads $net
}

# LAST INSERT
# advance comes from a clock gate's enable. A net found by its word is not safe here: one in the
# probe path matched it on every pattern and differs from it only when the code buffer's words
# compare equal. The enables are buffered copies of advance, and each register reads the copy whose
# pins lie nearest, so that its spares stay beside it.
proc advance_near {inst} {
  global advance_nets
  lassign [$inst getLocation] x y
  set best ""
  foreach net $advance_nets {
    set points [net_point $net]
    set distance 0.0
    foreach point $points {
      set distance [expr {$distance + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    set distance [expr {$distance / [llength $points]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set register [find_register u_classify.last_valid]
set hold_net [gate NOR2x1 [list [qn u_classify.last_valid] [advance_near $register]] [list $register]]
set data_net [gate AO22x1 [list $reset_net $hold_net [d_net u_classify.last_valid] [d_net u_classify.last_valid]] [list $register]]
move_load [$register findITerm D] $data_net

# VICTIM SELECT, EACH SLOT
# A way in flight is never evicted. When only one way of the set is in flight, the last-inserted
# flag that the victim select reads is replaced by the way that is in flight, so the select picks
# the other way. An insert in this cycle needs no such term, because the flag then already names
# the inserted way. With both ways in flight the insert is disabled.
foreach slot {0 1} {
  set flight0 [qn u_filter.probe_in_flight[[expr {2 * $slot}]]]
  set flight1 [qn u_filter.probe_in_flight[[expr {2 * $slot + 1}]]]
  set loads [age_loads [qn u_filter.probe_age[$slot]] -1]
  if {![llength $loads]} {
    error "no pin of u_filter.probe_age\[$slot\] reaches only the way registers"
  }
  set apart_net [gate XOR2x1 [list $flight0 $flight1]]
  set together_net [gate INVx1 [list $apart_net]]

  # With one way in flight, a load of the inverted age reads in_flight[0] (flight1, a QN) and a
  # load of the true age reads in_flight[1] (flight0).
  foreach age [lsort -unique [lmap load $loads {lindex $load 1}]] {
    set terms [lmap load [lsearch -exact -index 1 -all -inline $loads $age] {lindex $load 0}]
    set polarity [lindex [lsearch -exact -index 1 -inline $loads $age] 2]
    set flight [expr {$polarity < 0 ? $flight1 : $flight0}]
    set age_net [gate AO22x1 [list $apart_net $flight $together_net $age] [lmap term $terms {$term getInst}]]
    foreach term $terms {
      move_load $term $age_net
    }
  }

  set register [find_register u_classify.class_insert_enable[$slot]]
  set way_net [lindex [lsearch -index 1 -inline -all $way_roots 1] 0 0]
  set not_way_net [lindex [lsearch -index 1 -inline -all $way_roots -1] 0 0]
  if {$way_net eq ""} {
    set way_net [net_with insert_way $insert_way 1]
  }
  if {$not_way_net eq ""} {
    if {[llength [nets_with $insert_way -1]]} {
      set not_way_net [net_with "the inverse of insert_way" $insert_way -1]
    } else {
      set not_way_net [gate INVx1 [list $way_net] [list $register]]
    }
  }
  if {$not_here_net($slot) eq ""} {
    set not_here_net($slot) [gate INVx1 [list $here_net($slot)] [list $register]]
  }
  if {$here_net($slot) eq ""} {
    set here_net($slot) [gate INVx1 [list $not_here_net($slot)] [list $register]]
  }

  # Routing workarounds for this A0 database. The enable is a NAND2 and an inverter beside the
  # register. As an AO22 in the next spare cluster it ran slot 1's insert_enable about 25 um beside
  # the probe-age logic, and the coupling took a path into u_filter.probe_age[0] from 8.7 ps to
  # -2.9 ps. either takes its spare before other, because the other order left a router short in
  # slot 1.
  set either_net [gate AO22x1 [list $flight0 $flight0 $flight1 $flight1] [list $register]]
  set other_net [gate AO22x1 [list $way_net $flight0 $not_way_net $flight1] [list $register]]
  set free_net [gate AO22x1 [list $here_net($slot) $other_net $not_here_net($slot) $either_net] [list $register]]
  set not_enable_net [gate NAND2x1 [list [d_net u_classify.class_insert_enable[$slot]] $free_net] [list $register]]
  set enable_net [gate INVx1 [list $not_enable_net] [list $register]]
  move_load [$register findITerm D] $enable_net
}
puts "ECO change (a): $gates gates"
if {$gates > 30} {
  error "change (a) takes $gates gates, over 30"
}

# CHECK OF THE PATCHED CONE
# The patched cone is simulated again from the same stimulus and compared with the B0 reference.
array unset value
set cone_nets $advance_nets
foreach name $touched_registers {
  lappend cone_nets [d_net $name]
}
foreach root [concat $owns_roots $way_roots] {
  lappend cone_nets [lindex $root 0]
}
simulate $cone_nets
set advance [value_of $advance_net]
set insert_fire_b0 [expr {$insert_fire & ~$taken & $all_ones}]
set insert_way_b0 [choose $alloc_slot $class_way(1) $class_way(0)]
set expected [dict create u_classify.last_valid [expr {$insert_fire_b0 | ($last_valid & ~$advance & $all_ones)}] \
  u_classify.last_way [choose $insert_fire_b0 $insert_way_b0 $last_way]]
foreach slot {0 1} {
  set words [probe_words $slot $insert_fire_b0 $insert_way_b0 b0]
  dict set expected u_classify.class_duplicate[$slot] [dict get $words duplicate]
  dict set expected u_classify.class_insert_enable[$slot] [dict get $words enable]
  dict set expected u_classify.class_insert_way[$slot] [choose $advance [dict get $words way] $class_way($slot)]
}
dict for {name word} $expected {
  if {[value_of [d_net $name]] != $word} {
    error "after the ECO, $name does not follow B0"
  }
}

# The roots of alloc_owns and insert_way also reach the filter's age and way registers, which the
# registers above do not cover.
set owns_b0 [choose $alloc_slot [expr {[R u_classify.class_insert_enable[1]] & ~$second_taken & $all_ones}] \
  [R u_classify.class_insert_enable[0]]]
foreach {roots word} [list $owns_roots $owns_b0 $way_roots $insert_way_b0] {
  foreach root $roots {
    lassign $root net polarity
    if {[value_of $net] != ($polarity > 0 ? $word : [inverse $word])} {
      error "after the ECO, [$net getName] does not follow B0"
    }
  }
}
puts "ECO the patched cone follows B0 in [dict size $expected] registers and [expr {[llength $owns_roots] + [llength $way_roots]}] insert roots over $patterns patterns"

finish_eco
