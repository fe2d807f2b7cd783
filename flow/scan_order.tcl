# Each chain keeps its flops, its clock and its last flop, and is stitched
# again once the tree exists: flops that share a leaf follow one another, and
# leaves that share a parent follow one another. A link then launches and
# captures on the same leaf, or on one a single level away, and needs little
# or no hold delay at FF.
set block [ord::get_db_block]
set chain_count [setting SCAN_CHAINS]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock net above a leaf net, or the leaf itself at a root or a gate
proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [regexp {^ICG} [[$driver getMaster] getName]]} {
    return $net
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

# CHAINS AS STITCHED
# Walk each chain from its scan_in port along SI and QN, through any buffers
# or inverter pairs that repair put into a link.
proc next_flop {net} {
  # Nets with the number of inverters passed, odd or even
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} $master] && !$inverted} {
        return $inst
      }
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set flip [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] ni $seen} {
          lappend nets [list [$output getNet] $flip]
        }
      }
    }
  }
  return NULL
}

proc chain_flops {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set next [next_flop $net]] ne "NULL"} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "chain $index: does not end"
    }
  }
  if {[llength $flops] == 0} {
    error "chain $index: no flop on scan_in\[$index\]"
  }
  return $flops
}

# ORDER
# Parents are walked like the first stitch: east along the lower half of the
# chain's band and back west along the upper half, in columns. Within a
# parent its leaves, and within a leaf its flops, go nearest first.
proc nearest_walk {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc band_walk {items} {
  set items [lsort -real -index {1 1} $items]
  set middle [expr {[llength $items] / 2}]
  set order {}
  foreach half [list [lrange $items 0 [expr {$middle - 1}]] [lrange $items $middle end]] direction {1 -1} {
    if {[llength $half] == 0} {
      continue
    }
    set height [expr {max(1.0, [lindex $half end 1 1] - [lindex $half 0 1 1])}]
    set walk {}
    foreach item $half {
      lassign [lindex $item 1] x y
      set column [expr {$direction * int($x / $height)}]
      set rise [expr {($column % 2 == 0) ? $y : -$y}]
      lappend walk [list [lindex $item 0] $column $rise]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $walk]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc leaf_order {flops start} {
  # Group by leaf, and leaves by parent
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set parents [dict create]
  dict for {leaf members} $leaves {
    set parent [[parent_net [[[lindex $members 0] findITerm CLK] getNet]] getName]
    dict lappend parents $parent $leaf
  }
  set parent_items {}
  dict for {parent leaf_names} $parents {
    set points {}
    foreach leaf $leaf_names {
      foreach flop [dict get $leaves $leaf] { lappend points [centre $flop] }
    }
    lappend parent_items [list $parent [mean_of $points]]
  }
  set order {}
  set here $start
  foreach parent [band_walk $parent_items] {
    set leaf_items [lmap leaf [dict get $parents $parent] {
      list $leaf [mean_of [lmap flop [dict get $leaves $leaf] { centre $flop }]]
    }]
    foreach leaf [nearest_walk $leaf_items $here] {
      set flop_items [lmap flop [dict get $leaves $leaf] { list $flop [centre $flop] }]
      foreach flop [nearest_walk $flop_items $here] {
        lappend order $flop
        set here [centre $flop]
      }
    }
  }
  return $order
}

# STITCH
# Every SI moves to the scan-out net of its new predecessor, and the first to
# the chain's head net. Buffers that only fed an old link are left without
# loads and go.

# A chain output register's QN is kept to its port inverter and its tap, so
# its successor links to the tap's output instead.
proc scan_out_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "[$flop getName]: QN net [$net getName] is kept but has no tap"
}

proc restitch {head order} {
  set net $head
  set freed {}
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      lappend freed $old
    }
    set net [scan_out_net $flop]
  }
  return $freed
}

proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
    set upstream [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend nets $upstream
  }
  return $removed
}

proc link_leaves {order} {
  set same 0
  set sibling 0
  set other 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set from_leaf [[$from findITerm CLK] getNet]
    set to_leaf [[$to findITerm CLK] getNet]
    if {$from_leaf eq $to_leaf} {
      incr same
    } elseif {[parent_net $from_leaf] eq [parent_net $to_leaf]} {
      incr sibling
    } else {
      incr other
    }
  }
  return [list $same $sibling $other]
}

set scan_report [open [setting STAGE_DIR]/scan_order.rpt w]
puts $scan_report [format "%-6s %6s  %-28s %-28s" chain flops "links before: same/sibling/other" "after"]
set totals {0 0 0 0 0 0}
set buffers_removed 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [chain_flops $block $index]
  set last [lindex $flops end]
  set before [link_leaves $flops]
  set port_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set start [list [$port_box xMin] [$port_box yMin]]
  set order [concat [leaf_order [lrange $flops 0 end-1] $start] [list $last]]
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
    error "chain $index: the new order does not hold the same flops"
  }
  # The chain's head stays: the net behind the scan_in port buffer
  set head [[[lindex $flops 0] findITerm SI] getNet]
  incr buffers_removed [remove_unloaded [restitch $head $order]]
  set stitched [chain_flops $block $index]
  if {$stitched ne $order} {
    error "chain $index: stitched [llength $stitched] flops, not the [llength $order] of the new order"
  }
  set after [link_leaves $stitched]
  puts $scan_report [format "%-6d %6d  %-28s %-28s" $index [llength $flops] [join $before /] [join $after /]]
  set totals [lmap total $totals value [concat $before $after] { expr {$total + $value} }]
}
puts $scan_report [format "%-6s %6s  %-28s %-28s" all "" [join [lrange $totals 0 2] /] [join [lrange $totals 3 5] /]]
puts $scan_report "buffers of old links removed: $buffers_removed"
close $scan_report
puts [exec cat [setting STAGE_DIR]/scan_order.rpt]
