set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# SWAP
# SDFH has only QN, like DFFHQN, so the function keeps its polarity and the
# chains invert. SI rides on scan_en until the chains are stitched after global
# placement: scan_en is 0 in func, and the placer sees no extra high-fanout net.
set swapped 0
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "$name: no SDFHx${drive}_ASAP7_75t_$vt for [[$flop getMaster] getName]"
  }

  set connections {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped DFFHQN flops now SDFH"

# Every flop must have gone to a scan twin, or a chain will miss it.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "[$inst getName]: $master_name has no scan twin"
  }
}
