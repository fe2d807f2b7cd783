set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set step [setting ECO_STEP]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE CELLS
# Every spare is named spare_<region>_<n>_<kind>_<i>, and the inputs of the
# cluster's spares hang on its tie net spare_<region>_<n>_tie_low. A spare is
# free while no pin of it is on a net other than that tie net.
proc spare_kind {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc spare_free {inst} {
  set flop [regexp {^SDFH} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    # A spare flop's clock, scan pins and QN are in use from the start.
    if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net ne "NULL" && ![string match "spare_*_tie_low" [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc inst_point {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![regexp {^TIE} [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "the database holds no spare cells"
}
puts "spare cells other than ties: [llength $spares]"

# CHANGE RECORD
# Each edit is done and written to the plan, so that the route stage can
# apply the same edits inside its incremental global route.
set plan {}
set touched {}
set shortened {}
set used {}

proc eco_net {name} {
  global block plan
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend plan [list net $name]
  return $name
}

proc eco_connect {inst_name pin net_name} {
  global block plan touched shortened
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $inst_name/$pin or no net $net_name"
  }
  # Spares, their tie nets and the chain cells are dont_touch, which also
  # stops odb's edits: the flags are lifted for the edit and set again.
  set kept {}
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    dict set shortened [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  dict set touched $net_name 1
  lappend plan [list connect $inst_name $pin $net_name]
}

# QUERIES FOR THE CHANGE
proc eco_pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is on no net"
  }
  return [$net getName]
}

# An input port's net inside the block: the output of the port's buffer.
proc eco_port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "port $port has [llength $loads] loads, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "the buffer of port $port drives no net"
}

# An output port's net inside the block: the input of the port's buffer.
proc eco_output_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  error "port $port has no buffer"
}

# The mean place of the pins of the nets given, for choosing a spare.
proc eco_centre {net_names} {
  global block
  set xs 0.0
  set ys 0.0
  set count 0
  foreach name $net_names {
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [inst_point [$iterm getInst]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no pins on nets $net_names"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# A free spare of the kind, in the regions given (glob patterns), nearest to
# the point.
proc eco_spare {kind regions point} {
  global spares used
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $spares {
    if {[spare_kind $inst] ne $kind || [dict exists $used [$inst getName]] || ![spare_free $inst]} continue
    set region_ok 0
    foreach region $regions {
      if {[string match "spare_${region}_*" [$inst getName]]} {
        set region_ok 1
      }
    }
    if {!$region_ok} continue
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind in regions $regions"
  }
  dict set used [$best getName] [format "%s %.1f um from the centre of its nets" $kind $best_distance]
  return [$best getName]
}

# The cluster of a region (spare_<region>_<n>_...) nearest to the point that
# still has a free spare of each kind listed, a kind once for each spare
# needed. Its name, such as regs_2, serves as the region of eco_gate.
proc eco_cluster {region kinds point} {
  global spares used
  lassign $point x y
  set clusters {}
  foreach inst $spares {
    if {![regexp "^spare_(${region}_\\d+)_" [$inst getName] -> cluster]} continue
    dict lappend clusters $cluster $inst
  }
  set best ""
  set best_distance 0
  dict for {cluster members} $clusters {
    set free {}
    set xs 0.0
    set ys 0.0
    foreach inst $members {
      lassign [inst_point $inst] sx sy
      set xs [expr {$xs + $sx}]
      set ys [expr {$ys + $sy}]
      if {![dict exists $used [$inst getName]] && [spare_free $inst]} {
        dict incr free [spare_kind $inst]
      }
    }
    set enough 1
    foreach kind $kinds {
      if {![dict exists $free $kind] || [dict get $free $kind] == 0} {
        set enough 0
        break
      }
      dict incr free $kind -1
    }
    if {!$enough} continue
    set distance [expr {abs($xs / [llength $members] - $x) + abs($ys / [llength $members] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no cluster of region $region has free spares of kinds $kinds"
  }
  return $best
}

# A gate on a spare: the inputs are pin-net pairs, the output goes on a new net.
proc eco_gate {name kind regions inputs output_pin} {
  set nets {}
  foreach {pin net} $inputs {
    lappend nets $net
  }
  set inst [eco_spare $kind $regions [eco_centre $nets]]
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set net [eco_net $name]
  eco_connect $inst $output_pin $net
  return $net
}

# Hands a register's D input to a new net and returns the net that drove it.
proc eco_take_input {inst_name pin new_net} {
  set old [eco_pin_net $inst_name $pin]
  eco_connect $inst_name $pin $new_net
  return $old
}

proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
}

# MAP
if {$step eq "map"} {
  source [setting ECO_CHANGE]
  write_lines $out_dir/plan.tsv $plan
  write_lines $out_dir/touched_nets.txt [dict keys $touched]
  set lines {}
  dict for {name text} $used {
    lappend lines [list $name $text]
  }
  write_lines $out_dir/spares_used.txt $lines
  puts "[dict size $used] spares used, [dict size $touched] nets touched"

  # Timing of the changed paths on placement estimates, before any routing
  estimate_parasitics -placement
  set report $out_dir/map.rpt
  set channel [open $report w]
  puts $channel [format "worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $channel
  foreach name $eco_endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    report_checks -to $pin -path_delay max -digits 1 >> $report
    report_checks -to $pin -path_delay min -digits 1 >> $report
  }
  write_db $out_dir/$design.odb
  puts [exec cat $report]
  exit
}

# ROUTE
# The plan's edits go into the base database inside an incremental global
# route, whose guides for the touched nets stay between the ECO's layers.
# Nothing but the touched nets is ripped up.
if {$step ne "route"} {
  error "ECO_STEP is map or route, not $step"
}
set_routing_layers -signal [setting ECO_BOTTOM_LAYER]-[setting ECO_TOP_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]
read_guides [setting ROUTE_GUIDES]
global_route -start_incremental

set channel [open [setting ECO_PLAN]]
set edits [split [string trim [read $channel]] \n]
close $channel
foreach line $edits {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net     { eco_net [lindex $fields 1] }
    connect { eco_connect {*}[lrange $fields 1 3] }
    default { error "unknown edit in the plan: $line" }
  }
}
# A net that only gained a pin keeps its wires, and the router adds the
# branch to the new pin, so that a long net of the base (the read address
# runs on M6 and M7) keeps its route. A net that lost a pin is routed anew.
dict for {name flag} $shortened {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_lines $out_dir/touched_nets.txt [dict keys $touched]
global_route -end_incremental
# The router keeps the base's layers: with a lower top layer it would route
# anew every net that has wire above it (3,286 nets in run r31). The touched
# nets' guides already stop at ECO_TOP_LAYER.
detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the ECO's routes, see $out_dir/antenna.rpt"
}

# FILL
# No cell has moved, so the base's fill stands and no gap is left for more.
set before [llength [$block getInsts]]
filler_placement [setting FILL_CELLS]
set added [expr {[llength [$block getInsts]] - $before}]
if {$added != 0} {
  error "fill found $added gaps to fill after the ECO, so a cell has moved"
}
global_connect
check_placement

# CHECKPOINT
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# REPORTS
detailed_route -check_only -output_drc $out_dir/drc_filled.rpt
set violations 0
set channel [open $out_dir/drc_filled.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type*" [string trim $line]]} { incr violations }
}
close $channel
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations are left, see $out_dir/drc_filled.rpt"
}
exit
