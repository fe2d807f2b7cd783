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

proc stitch {block index flops} {
  # The scan output must come from a flop whose QN drives no other port.
  set last [lindex $flops end]
  set position [expr {[llength $flops] - 1}]
  while {[llength [[[$last findITerm QN] getNet] getBTerms]] > 0 || [[$last findITerm QN] getNet] eq "NULL"} {
    incr position -1
    if {$position < 0} {
      error "chain $index: no flop can drive scan_out\[$index\]"
    }
    set last [lindex $flops $position]
  }
  set flops [concat [lreplace $flops $position $position] [list $last]]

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
  set scan_out [$block findBTerm "scan_out\[$index\]"]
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
  return [list [llength $flops] [expr {$length / [$block getDbUnitsPerMicron]}]]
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
puts $report [format "%-6s %-9s %6s %9s" chain clock flops "wire um"]
puts $report [format "%-6s %-9s %6d %9d" $cfg_chain clk_cfg {*}[stitch $block $cfg_chain [band_order $cfg_flops]]]

set bands [llength $core_chains]
set total [llength $by_height]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $total / $bands}]
  set last [expr {($band + 1) * $total / $bands - 1}]
  set flops [lmap point [lrange $by_height $first $last] {lindex $point 0}]
  set chain [lindex $core_chains $band 0]
  puts $report [format "%-6s %-9s %6d %9d" $chain clk_core {*}[stitch $block $chain [band_order $flops]]]
}
close $report
