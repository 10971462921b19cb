# Every flop is replaced by its scan twin under the same name. SE goes to scan_en now, and SI is
# connected when the chains are stitched after global placement. Reset synchronizers stay out of the
# chains, because a scan input on a first stage is a second path into it from another domain.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> base vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *reset_sync* $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "SCAN swapped $swapped flops to scan flops"
