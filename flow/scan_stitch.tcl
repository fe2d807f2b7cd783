set block [ord::get_db_block]
set chain_count [setting SCAN_CHAINS]
set cfg_chain [setting SCAN_CFG_CHAIN]

# CLOCK DOMAINS
# Follow each flop's clock back through buffers, inverters and clock gates to
# its port. The tree is not built yet, so the walk is short.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set clock_of_net($net) none
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] != 1} {
        set clock_of_net($net) none
        break
      }
      set net [lindex $inputs 0]
    }
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core { lappend core_flops $inst }
    clk_cfg  { lappend cfg_flops $inst }
    default  { error "[$inst getName]: clocked from $clock, neither clk_core nor clk_cfg" }
  }
}

# RESET FLOPS
# The resets are synchronous, so a flop resets when the gate that drives its D
# has an input on a reset net. Those nets start at the register of each reset
# pipe that drives out of the pipe, and run on through buffers and inverters.
set reset_nets {}
foreach pipe [$block getModInsts] {
  if {![regexp {^gpm_reset_pipe} [[$pipe getMaster] getName]]} {
    continue
  }
  set prefix "[$pipe getName]/"
  set found 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string first $prefix [[$iterm getInst] getName]] != 0} {
        lappend reset_nets $net
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error "[$pipe getName]: no register drives the reset out of the pipe"
  }
}

# Buffers and inverters
set queue $reset_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set is_reset([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![info exists is_reset([$next getName])]} {
        lappend queue $next
      }
    }
  }
}

proc has_reset {flop} {
  global is_reset
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists is_reset([$net getName])]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [info exists is_reset([[$input getNet] getName])]} {
        return 1
      }
    }
  }
  return 0
}

# A chain's last flop needs a reset, and a QN that drives no other port, even
# through buffers and inverters. The chain port stage moves every other load of
# a chain port register's QN behind a tap, and scan_out's buffer is kept.
proc drives_port {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_port [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc can_end {flop} {
  set net [[$flop findITerm QN] getNet]
  return [expr {$net ne "NULL" && ![drives_port $net 3] && [has_reset $flop]}]
}

proc distance {inst box} {
  set inst_box [$inst getBBox]
  return [expr {abs([$inst_box xMin] - [$box xMin]) + abs([$inst_box yMin] - [$box yMin])}]
}

# ORDER BY LOCATION
# A chain covers a horizontal band. It runs east along the lower half of the
# band and back west along the upper half, so that it starts and ends near its
# scan ports on the west edge. Each half is walked in columns as wide as the
# half is tall, up one column and down the next.
proc band_order {flops} {
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 2 $points]
  set middle [expr {[llength $points] / 2}]
  set order {}
  foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] direction {1 -1} {
    if {[llength $half] == 0} {
      continue
    }
    set height [expr {max(1, [lindex $half end 2] - [lindex $half 0 2])}]
    set walk {}
    foreach point $half {
      set column [expr {$direction * ([lindex $point 1] / $height)}]
      set rise [expr {($column % 2 == 0) ? [lindex $point 2] : -[lindex $point 2]}]
      lappend walk [list [lindex $point 0] $column $rise]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# LAST FLOP
# scan_out is read in functional mode too, so it must be known once reset
# ends: a chain ends on its flop with a reset nearest the port, and the rest
# keep their order by location.
proc last_flop {block index flops} {
  set port [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set last NULL
  foreach flop $flops {
    if {[can_end $flop] && ($last eq "NULL" || [distance $flop $port] < [distance $last $port])} {
      set last $flop
    }
  }
  if {$last eq "NULL"} {
    error "chain $index: no flop with a reset can drive scan_out\[$index\]"
  }
  return $last
}

proc chain_order {block index flops} {
  set last [last_flop $block $index $flops]
  set others [lsearch -all -inline -exact -not $flops $last]
  return [concat [band_order $others] [list $last]]
}

proc stitch {block index flops} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $net
    }
  }

  # Drop the tie-off that held the port low in the RTL once nothing else uses it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set users [$tie_net getITerms]
    if {[llength $users] == 1 && [regexp {^TIE} [[[[lindex $users 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $users 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    } elseif {[$tie_net getName] eq "scan_out\[$index\]"} {
      # Synthesis may share the constant with other logic under the port's name.
      $tie_net rename "scan_out_${index}_constant"
    }
  }
  $scan_out connect $net

  # Port to port, as the chain's wire would run without detours
  set boxes [list [[lindex [$scan_in getBPins] 0] getBBox]]
  foreach flop $flops {
    lappend boxes [$flop getBBox]
  }
  lappend boxes [[lindex [$scan_out getBPins] 0] getBBox]
  set length 0
  foreach from [lrange $boxes 0 end-1] to [lrange $boxes 1 end] {
    incr length [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
  }
  return [list [llength $flops] [expr {$length / [$block getDbUnitsPerMicron]}] [[lindex $flops end] getName]]
}

# CHAINS
# Chain 0 takes every clk_cfg flop. The clk_core flops are cut into bands of
# equal count, and the lowest band goes to the chain whose scan_in is lowest.
set core_chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  if {$i != $cfg_chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    lappend core_chains [list $i [$box yMin]]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]

set by_height {}
foreach flop $core_flops {
  set box [$flop getBBox]
  lappend by_height [list $flop [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_height [lsort -integer -index 1 $by_height]

set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %9s  %s" chain clock flops "wire um" "last flop"]
puts $report [format "%-6s %-9s %6d %9d  %s" $cfg_chain clk_cfg {*}[stitch $block $cfg_chain [chain_order $block $cfg_chain $cfg_flops]]]

set bands [llength $core_chains]
set total [llength $by_height]
set band_flops {}
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $total / $bands}]
  set last [expr {($band + 1) * $total / $bands - 1}]
  lappend band_flops [lmap point [lrange $by_height $first $last] {lindex $point 0}]
}

# RESET FLOP TRADES
# Only control flops have a reset, and they gather mid-core, so a band may
# have none. Such a band takes the one nearest its scan_out from a band that
# has two or more. Each band in between hands its edge flop on towards the
# donor, so that every band keeps its count and stays compact.
proc ends_of {flops} {
  set ends {}
  foreach flop $flops {
    if {[can_end $flop]} {
      lappend ends $flop
    }
  }
  return $ends
}

for {set band 0} {$band < $bands} {incr band} {
  set last_of($band) NULL
}
for {set band 0} {$band < $bands} {incr band} {
  if {[llength [ends_of [lindex $band_flops $band]]] > 0} {
    continue
  }
  set chain [lindex $core_chains $band 0]
  set port [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set end_flop NULL
  for {set other 0} {$other < $bands} {incr other} {
    set ends [ends_of [lindex $band_flops $other]]
    if {[llength $ends] < 2} {
      continue
    }
    foreach flop $ends {
      if {$end_flop eq "NULL" || [distance $flop $port] < [distance $end_flop $port]} {
        set end_flop $flop
        set donor $other
      }
    }
  }
  if {$end_flop eq "NULL"} {
    error "chain $chain: no flop with a reset in its band, and no band has one to spare"
  }
  lset band_flops $donor [lsearch -all -inline -exact -not [lindex $band_flops $donor] $end_flop]
  set last_of($band) $end_flop

  # Hand on, lowest or highest first
  set step [expr {$donor > $band ? 1 : -1}]
  for {set from $band} {$from != $donor} {incr from $step} {
    set flops [lindex $band_flops $from]
    set to [expr {$from + $step}]
    if {$step > 0} {
      lset band_flops $from [lrange $flops 0 end-1]
      lset band_flops $to [linsert [lindex $band_flops $to] 0 [lindex $flops end]]
    } else {
      lset band_flops $from [lrange $flops 1 end]
      lset band_flops $to [concat [lindex $band_flops $to] [list [lindex $flops 0]]]
    }
  }
  puts "Scan stitch: chain $chain ends on [$end_flop getName] from chain [lindex $core_chains $donor 0]"
}

for {set band 0} {$band < $bands} {incr band} {
  set chain [lindex $core_chains $band 0]
  set flops [lindex $band_flops $band]
  if {$last_of($band) ne "NULL"} {
    set order [concat [band_order $flops] [list $last_of($band)]]
  } else {
    set order [chain_order $block $chain $flops]
  }
  puts $report [format "%-6s %-9s %6d %9d  %s" $chain clk_core {*}[stitch $block $chain $order]]
}
close $report
