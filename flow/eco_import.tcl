set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell of 1.0 with its place, so that nothing of it moves
set old_status {}
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}

# PLAN
set net_of {}
set new_nets {}
set new_cells {}
set new_flops {}
set connections {}
set rewires {}
set clocks {}
set channel [open [setting ECO_PLAN]]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net     { lappend new_nets [lindex $fields 1] }
    gate    { lappend new_cells [lrange $fields 1 2] }
    flop    { lappend new_flops [lrange $fields 1 2] }
    connect { lappend connections [lrange $fields 1 3] }
    rewire  { lappend rewires [lrange $fields 1 3] }
    clock   { lappend clocks [lrange $fields 1 3] }
    default { error "unparsed plan line: $line" }
  }
}
close $channel
puts "plan: [llength $new_cells] gates, [llength $new_flops] flops, [llength $rewires] changed register pins"

# NEW NETS AND CELLS
set created {}
foreach name $new_nets {
  dict set net_of new:$name [odb::dbNet_create $block $name]
}
foreach cell $new_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  lappend created [odb::dbInst_create $block $master $name]
}

# New flops are scan flops from the start: SDFH is the twin of DFFHQN, with QN alone.
set flop_insts {}
foreach flop $new_flops {
  lassign $flop name master_name
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "$name: $master_name has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master $name]
  lappend created $inst
  lappend flop_insts $inst
}

# A port's logic hangs on the net after its port buffer, which keeps the pin's load as signed off.
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

proc key_net {key} {
  global block net_of
  if {[dict exists $net_of $key]} {
    return [dict get $net_of $key]
  }
  if {[regexp {^port:(.+)$} $key -> port]} {
    set net [port_net $port]
  } elseif {[regexp {^pin:(.+):([^:]+)$} $key -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name in the database" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_net_[string map {/ _ \\ {} [ _ ] _ $ _} $inst_name]_$pin"]
      $iterm connect $net
    }
  } else {
    error "unknown net $key"
  }
  dict set net_of $key $net
  return $net
}

set touched {}
foreach connection $connections {
  lassign $connection inst_name pin key
  set net [key_net $key]
  [[$block findInst $inst_name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# CHANGED REGISTERS
set loose {}
foreach rewire $rewires {
  lassign $rewire inst_name pin key
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  lappend loose $old_net
  set net [key_net $key]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# DEAD GATES
# Gates that drive nothing once the changed registers take their new cones
# are removed, back through their inputs.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set loose [lmap net $loose {$net getName}]
while {[llength $loose] > 0} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL"} continue
  if {[has_load $net]} {
    dict set touched [$net getName] 1
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL"} {
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAP|FILL|DECAP)} $master_name] || [llength [$driver getITerms]] == 0} {
      error "[$driver getName] ($master_name) would be left without loads"
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        lappend loose [$input getName]
      }
    }
    lappend removed [list [$driver getName] $master_name]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "removed: [llength $removed] gates"

# CLOCK ROOTS
# Back from a clock net through buffers, inverters and clock gates to its
# port, noting whether a gate was passed.
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
  set start $net
  set gated 0
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      set clock_root_of($start) [list [[lindex [$net getBTerms] 0] getName] $gated]
      return $clock_root_of($start)
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  set clock_root_of($start) [list none $gated]
  return $clock_root_of($start)
}

# Flops of 1.0 by clock, outside the read and chain strips, whose leaves belong to their own branches
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $created $inst] >= 0} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  lassign [clock_root $clock_net] port gated
  dict lappend free_flops $port:$gated:[expr {[$inst getRegion] eq "NULL"}] $inst
}

proc nearest {candidates x y} {
  set best NULL
  set best_distance 1e18
  foreach inst $candidates {
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# PLACEMENT TARGETS
# Each new cell starts at the mean place of the cells that it connects to,
# over nets of up to 64 pins, and the mean is taken again until it settles.
# A cell that only such nets join to the rest goes to the mean of the others.
set position {}
foreach inst $created {
  set neighbors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend neighbors [$other getInst] }
    }
    foreach bterm [$net getBTerms] {
      lappend neighbors $bterm
    }
  }
  dict set neighbors_of $inst $neighbors
}

proc place_of {item} {
  global position
  if {[dict exists $position $item]} { return [dict get $position $item] }
  if {[string match *dbBTerm* $item]} {
    set box [$item getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[$item getPlacementStatus] eq "NONE" || [$item getPlacementStatus] eq "UNPLACED"} { return {} }
  return [$item getLocation]
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbors_of $inst] {
      set place [place_of $other]
      if {$place eq {}} continue
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
set sum_x 0
set sum_y 0
foreach {inst place} $position {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
if {[dict size $position] == 0} { error "no new cell connects to a placed cell" }
foreach inst $created {
  if {![dict exists $position $inst]} {
    puts "[$inst getName] goes to the mean place of the new cells"
    dict set position $inst [list [expr {$sum_x / [dict size $position]}] [expr {$sum_y / [dict size $position]}]]
  }
}

# CLOCK LEAVES
# A new flop takes the leaf net of the nearest 1.0 flop on the same clock,
# ungated and outside the strips, so that it joins an existing branch.
# A leaf takes at most ECO_LEAF_FLOPS new flops, so that its slew and
# arrival stay close to what the tree was built for.
set leaf_load {}
foreach clock $clocks {
  lassign $clock inst_name pin port
  set inst [$block findInst $inst_name]
  lassign [dict get $position $inst] x y
  if {![dict exists $free_flops $port:0:1]} { error "no ungated flop on $port outside the strips" }
  set candidates [dict get $free_flops $port:0:1]
  while 1 {
    set neighbor [nearest $candidates $x $y]
    if {$neighbor eq "NULL"} { error "no clock leaf on $port has room for $inst_name" }
    set leaf [[$neighbor findITerm CLK] getNet]
    if {![dict exists $leaf_load [$leaf getName]] || [dict get $leaf_load [$leaf getName]] < [setting ECO_LEAF_FLOPS]} break
    set candidates [lsearch -all -inline -not -exact $candidates $neighbor]
  }
  dict incr leaf_load [$leaf getName]
  [$inst findITerm $pin] connect $leaf
  dict set touched [$leaf getName] 1
  dict set clock_leaf_of $inst_name [list [$leaf getName] [$neighbor getName]]
}
puts "clock leaves taken: [dict size $leaf_load]"

# SCAN
# The new flops of each clock go into the chain of the nearest 1.0 flop of
# that clock, right after it, in nearest-neighbor order. SDFH has QN alone,
# so the chain inverts once more for each new flop, which the scan check
# works out from the netlist.
set flops_by_clock {}
foreach clock $clocks {
  lassign $clock inst_name pin port
  dict lappend flops_by_clock $port [$block findInst $inst_name]
}
set stitches {}
dict for {port flops} $flops_by_clock {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [dict get $position $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]

  # The anchor must feed the next flop's SI straight from its QN net.
  set candidates {}
  foreach key [dict keys $free_flops $port:*] {
    lappend candidates {*}[dict get $free_flops $key]
  }
  set anchor NULL
  while {[llength $candidates] > 0} {
    set candidate [nearest $candidates $center_x $center_y]
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
    set chain_net [[$candidate findITerm QN] getNet]
    set next_si {}
    foreach iterm [$chain_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next_si $iterm
      }
    }
    if {[llength $next_si] == 1} {
      set anchor $candidate
      break
    }
  }
  if {$anchor eq "NULL"} { error "no flop on $port to stitch after" }

  set order {}
  set remaining $flops
  lassign [$anchor getLocation] x y
  while {[llength $remaining] > 0} {
    set next NULL
    set best 1e18
    foreach flop $remaining {
      lassign [dict get $position $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best} {
        set best $distance
        set next $flop
      }
    }
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    lassign [dict get $position $next] x y
  }

  set scan_enable [[$anchor findITerm SE] getNet]
  set previous $chain_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    dict set touched [$previous getName] 1
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "eco_scan_[string map {/ _ \\ {} [ _ ] _ $ _} [$flop getName]]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set next_si [lindex $next_si 0]
  $next_si disconnect
  $next_si connect $previous
  dict set touched [$previous getName] 1
  dict set touched [$scan_enable getName] 1
  lappend stitches [list $port [$anchor getName] [[$next_si getInst] getName] [llength $order]]
  puts "scan: [llength $order] flops on $port after [$anchor getName], before [[$next_si getInst] getName]"
}

# ROOM FOR THE NEW CELLS
# Fill and decap cells come out until the fill stage puts them back. Where no
# new cell went, the same gaps take the same fill cells again.
remove_fillers

foreach inst [$block getInsts] {
  if {[lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $created {
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}
# The new cells are spread among the locked ones for short wires, from
# their targets, before they are legalized.
global_placement -incremental -density [setting ECO_PLACE_DENSITY]
detailed_placement -max_displacement {40 10}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_status $name]} {
    $inst setPlacementStatus [dict get $old_status $name]
  }
}
check_placement

set moved 0
foreach inst $created {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts "largest distance of a new cell from its first target: [expr {$moved / 1000.0}] um"

# TOUCHED NETS
# Nets with a new or lost pin lose their wires, and the route stage routes them again.
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set channel [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $channel $name
}
close $channel

# LISTS
set channel [open $out_dir/removed_cells.txt w]
foreach cell $removed {
  puts $channel [join $cell \t]
}
close $channel
set channel [open $out_dir/added_cells.txt w]
foreach inst $created {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]"
}
close $channel
set channel [open $out_dir/new_flops.txt w]
dict for {name leaf} $clock_leaf_of {
  puts $channel "$name\t[join $leaf \t]"
}
close $channel
set channel [open $out_dir/import.rpt w]
puts $channel "gates added: [llength $new_cells]"
puts $channel "flops added: [llength $new_flops]"
puts $channel "register pins rewired: [llength $rewires]"
puts $channel "gates removed: [llength $removed]"
puts $channel "clock leaves taken: [dict size $leaf_load]"
puts $channel "nets touched: [dict size $touched]"
puts $channel "largest distance of a new cell from its first target: [expr {$moved / 1000.0}] um"
foreach stitch $stitches {
  puts $channel "scan: [lindex $stitch 3] flops on [lindex $stitch 0] after [lindex $stitch 1], before [lindex $stitch 2]"
}
close $channel

# CHECKPOINT
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
