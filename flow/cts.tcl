# Scan enable left free, so that repair covers the shift paths too
set ::scan_free 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set vt [setting CTS_VT]
set root_cell BUFx16f_ASAP7_75t_$vt
set trunk_cell BUFx24_ASAP7_75t_$vt

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc microns {point} {
  global dbu
  return [lmap value $point { expr {$value / $dbu} }]
}

proc box_centre {points} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SRAM CLOCK PINS
# The tree builder puts macros on a separate tree, clocked well before their read registers.
# Take the SRAM clock pins off the clock net now and hang them on the register tree afterwards.
# A macro whose clock runs through a gate keeps the gate beside its pin, and
# the gate's clock pin is the one taken off and hung on the tree.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [clock_pin_of [get_cells [$inst getName]]]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [string match ICG* [get_property [get_property $driver instance] ref_name]]} {
    set gate [get_property $driver instance]
    lassign [microns [location [$block findITerm [get_full_name $pin]]]] x y
    place_inst -name [get_full_name $gate] -location [list $x $y] -status PLACED
    lappend sram_gates [get_full_name $gate]
    set pin [get_pins -of_objects $gate -filter "is_clock"]
    set net [get_nets -of_objects $pin]
  }
  lappend sram_pins [list [get_full_name $pin] [get_full_name $net]]
  disconnect_pin $net $pin
}

# CLOCK GATES
# Each gate heads its own branch and stands at the centre of its registers.
# The clk_core gates take their clock from the end of the trunk, where the
# tree builder drives them as sinks. The clk_cfg gates stay on the clk_cfg tree.
proc place_gate {gate} {
  global block
  set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set sinks [lmap pin [get_pins -of_objects $gated_net -filter "direction == input"] {
    location [$block findITerm [get_full_name $pin]]
  }]
  lassign [microns [mean_point $sinks]] x y
  place_inst -name [get_full_name $gate] -location [list $x $y] -status PLACED
  return [get_full_name $gated_net]
}

set gates {}
set gated_nets {}
set cfg_gated_nets {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  if {[get_full_name $gate] in $sram_gates} continue
  set clock_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "is_clock"]]]
  if {$clock_net eq [get_full_name [get_nets -of_objects [get_ports clk_core]]]} {
    lappend gates $gate
    lappend gated_nets [place_gate $gate]
  } elseif {$clock_net eq [get_full_name [get_nets -of_objects [get_ports clk_cfg]]]} {
    lappend cfg_gated_nets [place_gate $gate]
  } else {
    error "[get_full_name $gate]: clock gate on $clock_net, neither clk_core nor clk_cfg"
  }
}
puts "clock gates: [llength $gates] on clk_core, [llength $cfg_gated_nets] on clk_cfg, [llength $sram_gates] before SRAM clock pins"

# TRUNK
# clk_core enters in the west corridor. A root buffer beside the pin drives a
# trunk on M5 and M6 to the centre of the sinks, where two buffers split
# it: one heads the register tree and the other feeds the clock gates.
set core_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"]
set core_points [lmap pin $core_loads { location [$block findITerm [get_full_name $pin]] }]
foreach entry $sram_pins {
  if {[lindex $entry 1] eq "clk_core"} { lappend core_points [location [$block findITerm [lindex $entry 0]]] }
}
set sink_centre [microns [box_centre $core_points]]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {[$core_box xMin] / double($dbu) + 2.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set root [insert_buffer -net clk_core -buffer_cell $root_cell -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
set gate_pins [lmap gate $gates { get_full_name [get_pins -of_objects $gate -filter "is_clock"] }]
set gate_root [insert_buffer -load_pins [get_pins $gate_pins] -buffer_cell $trunk_cell -location $sink_centre \
  -buffer_name clk_core_gates -net_name clk_core_gates]
set register_pins [lmap pin [get_pins -of_objects $trunk_net -filter "direction == input"] {
  if {[get_property $pin instance] eq $gate_root} continue
  get_full_name $pin
}]
set tree_root [insert_buffer -load_pins [get_pins $register_pins] -buffer_cell $trunk_cell -location $sink_centre \
  -buffer_name clk_core_tree -net_name clk_core_tree]
set tree_net [get_full_name [get_nets -of_objects [get_pins -of_objects $tree_root -filter "direction == output"]]]
set trunk_cells [list $root $gate_root $tree_root]

# TRUNK REPEATERS
# Driven by the root alone, the run of about 120 um to the sink centre reached
# 130 ps of slew at ss, and repair then chained small buffers into it for about
# 110 ps of insertion. Repeaters at even steps along the route's path (east
# along the corridor, then north or south to the centre) keep each segment
# short. The one nearest the centre goes in first, each on the root's net.
lassign $sink_centre centre_x centre_y
set trunk_east [expr {$centre_x - $root_x}]
set trunk_length [expr {abs($trunk_east) + abs($centre_y - $root_y)}]
set repeater_count [expr {int(ceil($trunk_length / [setting CLOCK_TRUNK_SEGMENT])) - 1}]
for {set k $repeater_count} {$k >= 1} {incr k -1} {
  set along [expr {$trunk_length * $k / ($repeater_count + 1)}]
  if {$along <= abs($trunk_east)} {
    set point [list [expr {$root_x + ($trunk_east < 0 ? -$along : $along)}] $root_y]
  } else {
    set rest [expr {$along - abs($trunk_east)}]
    set point [list $centre_x [expr {$root_y + ($centre_y < $root_y ? -$rest : $rest)}]]
  }
  set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
  lappend trunk_cells [insert_buffer -net [get_full_name $root_net] -buffer_cell $trunk_cell -location $point \
    -buffer_name clk_core_repeater -net_name clk_core_trunk]
}
set trunk_nets {}
foreach cell [concat [list $root] [lrange $trunk_cells 3 end]] {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}
puts [format "trunk: %.1f um from the root to the sink centre, %d repeaters" $trunk_length $repeater_count]

# clk_cfg gets a root beside its pin too. Its balance buffers go ahead of
# that root, where the wire is short: at the end of the net they would drive
# the whole run from the pin to the tree (63 ps at ss).
set cfg_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set cfg_y [expr {([$cfg_box yMin] + [$cfg_box yMax]) / 2.0 / $dbu}]
set cfg_root [insert_buffer -net clk_cfg -buffer_cell $root_cell -location [list $root_x $cfg_y] \
  -buffer_name clk_cfg_root -net_name clk_cfg_trunk]
set cfg_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cfg_root -filter "direction == output"]]]
lappend trunk_cells $cfg_root
foreach cell $trunk_cells { set_dont_touch $cell }

# The width tables of M5 and M6 allow no double width (the next widths, 0.12
# and 0.16 um, need wide cut classes that the router does not make), so the
# trunk keeps the normal width and gets double spacing.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_routing_layers -clock [setting CLOCK_TRUNK_LAYERS]
puts "trunk $trunk_nets from ($root_x, $root_y) to ([join $sink_centre {, }])"

# TREE
set buffers [lmap size {4 6f 8 12f 16f} { string cat BUFx$size _ASAP7_75t_ $vt }]
# The builder would take the SDC's clock-path slew limit as its aim, and
# leaves built to that limit miss it once routed. A sink limit keeps the aim
# at 4/5 of it; -max_slew instead builds deeper trees with fuller leaves.
set gate_net [get_full_name [get_nets -of_objects [get_pins -of_objects $gate_root -filter "direction == output"]]]
# No tree waits for a later one to spare hold cells. At 800 ps the builder made
# every tree up to 53 ps later for that, which took clk_core's insertion past
# 350 ps; hold repair mends those paths instead.
# PNR_CTS_OPTIONS keeps the builder from spending skew on purpose. At 888.9 ps
# it had delayed parts of the lanes' gated branches by up to 37 ps against
# their siblings, which took clk_core's skew to 66 ps.
clock_tree_synthesis -clk_nets [concat $tree_net $gate_net $gated_nets $cfg_net $cfg_gated_nets] \
  -buf_list $buffers -root_buf $root_cell -max_skew [setting CTS_MAX_SKEW] -max_sink_slew [setting CTS_SINK_SLEW] \
  -no_tree_balance {*}[setting PNR_CTS_OPTIONS]
set_propagated_clock [all_clocks]
foreach cell $trunk_cells { unset_dont_touch $cell }

# SRAM CLOCK LEAVES
# An SRAM clock pin loads as much as fifty registers, so each one gets a leaf
# of its own: a copy of the leaf buffer of the nearest ungated register of its
# clock. The macros need 50 ps of hold on every input, and their write and
# address paths had 286 ps of setup to spare at SS (r14), so the leaf is
# driven from SRAM_CLOCK_LEAD levels above that register's leaf, and the macro
# clocks ahead of the registers that launch into it. Its read paths gain the same.
proc behind_gate {net} {
  while 1 {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return 0 }
    set cell [get_property $driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} { return 1 }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { return 0 }
    set net [get_nets -of_objects $inputs]
  }
}

set core_registers [lmap pin [all_registers -clock clk_core -clock_pins] {
  if {[[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} continue
  set pin
}]
set cfg_registers [all_registers -clock clk_cfg -clock_pins]
foreach entry $sram_pins {
  lassign $entry pin_name source_net
  set sram_iterm [$block findITerm $pin_name]
  lassign [location $sram_iterm] x y
  set best ""
  set best_distance 1e30
  foreach pin [expr {$source_net eq "clk_core" ? $core_registers : $cfg_registers}] {
    lassign [location [$block findITerm [get_full_name $pin]]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance && ![behind_gate [get_nets -of_objects $pin]]} {
      set best $pin
      set best_distance $distance
    }
  }
  set leaf [get_property [get_pins -of_objects [get_nets -of_objects $best] -filter "direction == output"] instance]
  set parent [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
  # Up the tree by SRAM_CLOCK_LEAD levels, no further than the tree's root
  for {set level 0} {$level < [setting SRAM_CLOCK_LEAD]} {incr level} {
    set driver [get_pins -of_objects $parent -filter "direction == output"]
    if {$driver eq "" || [get_full_name $parent] in [list $tree_net $cfg_net]} break
    set inputs [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set parent [get_nets -of_objects $inputs]
  }
  # From more than one level up, the parent is a net that spans a quarter of
  # the block, and the macros at its edges stretched it: the wide derivative's
  # three gates on one such net read 60.8 ps of clock slew at SS in sign-off's
  # extraction (run r46). So the pin takes a copy of the parent's driver,
  # beside that driver on its input net, and the parent keeps the loads that
  # the tree builder gave it. The pin's clock passes as many stages as before.
  set feed $parent
  set copied ""
  set parent_driver [get_pins -of_objects $parent -filter "direction == output"]
  if {[setting SRAM_CLOCK_LEAD] > 1 && $parent_driver ne "" && [get_full_name $parent] ni [list $tree_net $cfg_net]} {
    set copied [get_property $parent_driver instance]
    set copied_inputs [get_pins -of_objects $copied -filter "direction == input"]
    if {[llength $copied_inputs] == 1} {
      set feed [get_nets -of_objects $copied_inputs]
    } else {
      set copied ""
    }
  }
  connect_pin $feed [get_pins $pin_name]
  # The copy is a tree buffer like the one it copies, which the global-route
  # stage may resize for slew.
  if {$copied ne ""} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [get_property $copied ref_name] \
      -location [microns [location [$block findITerm [get_full_name $parent_driver]]]] \
      -buffer_name sram_parent -net_name sram_parent
  }
  # A macro's clock gate stands in for the leaf: it goes midway from that
  # register to the macro, and a driver beside the macro's pin takes its load.
  # An ICGx4 driving the pin itself reached 92 ps of slew on extracted routes.
  set gate [get_property [get_pins $pin_name] instance]
  if {[get_full_name $gate] in $sram_gates} {
    set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set macro_pin [get_pins -of_objects $gated_net -filter "direction == input"]
    set macro_point [location [$block findITerm [get_full_name $macro_pin]]]
    place_inst -name [get_full_name $gate] -status PLACED \
      -location [microns [mean_point [list [location [$block findITerm [get_full_name $best]]] $macro_point]]]
    lappend trunk_cells [insert_buffer -load_pins $macro_pin -buffer_cell [setting SRAM_CLOCK_CELL]_$vt \
      -location [microns $macro_point] -buffer_name sram_clock -net_name sram_clock]
  } else {
    lappend trunk_cells [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [get_property $leaf ref_name] \
      -location [microns [location [$block findITerm [get_full_name $best]]]] \
      -buffer_name sram_clock -net_name sram_clock]
  }
  set through [expr {$copied eq "" ? "" : ", through a copy of [get_full_name $copied]"}]
  puts "$pin_name: own leaf beside [get_full_name $leaf], under [get_full_name $parent],\
 [format %.1f [expr {$best_distance / $dbu}]] um from the nearest register$through"
}
estimate_parasitics -placement
set register_span(clk_core) [arrival_stats $core_registers ss]
set register_span(clk_cfg) [arrival_stats $cfg_registers ss]
foreach entry $sram_pins {
  lassign $entry pin_name source_net
  lassign $register_span($source_net) first mean last
  puts [format "%s: %.1f ps at ss; registers of %s %.1f to %.1f ps, mean %.1f (placement estimate)" $pin_name \
    [arrival [get_pins $pin_name] ss] $source_net $first $last $mean]
}

proc worst_load_slew {cell corner} {
  set worst 0.0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    sta::with_output_to_variable text { report_slews -corner $corner $pin }
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall]} {
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}

# BRANCH BALANCE
# The register tree, each gated branch and clk_cfg are built apart, so each is
# delayed at its root until its mean arrival is within the tolerance of the
# latest clk_core branch.
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      set cell [get_property $pin instance]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] == 1 && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
        lappend nets [get_full_name [get_nets -of_objects $output]]
      }
    }
  }
  return $sinks
}

proc mean_late {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set branches [dict create]
foreach net [concat $tree_net $gated_nets clk_cfg $cfg_gated_nets] {
  dict set branches $net [branch_sinks $net]
}
set target 0.0
foreach net [concat $tree_net $gated_nets] {
  set target [expr {max($target, [mean_late [dict get $branches $net]])}]
}
# Each delay buffer takes the size that brings the branch nearest to the
# target without passing it by more than the tolerance, since an overshoot
# sets the block's insertion.
set delay_cells [lmap size {2 3 4 6f 8 12f} { string cat BUFx$size _ASAP7_75t_ $vt }]
set slew_aim [expr {0.8 * [setting CTS_SINK_SLEW]}]
dict for {net sinks} $branches {
  set added 0
  while {$target - [mean_late $sinks] > [setting CTS_BRANCH_TOLERANCE] && $added < 16} {
    set buffer [insert_buffer -net $net -buffer_cell [lindex $delay_cells 0] -buffer_name clock_balance -net_name clock_balance]
    estimate_parasitics -placement
    set best ""
    set best_gap 1e9
    foreach size $delay_cells {
      replace_cell $buffer [lindex [get_lib_cells */$size] 0]
      set gap [expr {[mean_late $sinks] - $target}]
      if {$gap > [setting CTS_BRANCH_TOLERANCE] || [worst_load_slew $buffer ss] > $slew_aim} continue
      if {abs($gap) < abs($best_gap)} {
        set best $size
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer [lindex [get_lib_cells */$best] 0]
    lappend trunk_cells $buffer
    incr added
  }
  puts [format "branch %-40s %5d sinks, mean late arrival %6.1f ps, %d delay buffers" $net [llength $sinks] [mean_late $sinks] $added]
}

# CHAIN REGISTERS
# The south chain registers must clock no later than their north twins and at
# most 25 ps earlier, or the abutted path between two instances loses its hold
# or setup margin. Leaves of the main tree differ by more than that window, so
# each side gets a branch of its own from the tree root: a tap at the root, a
# head at the edge and a few leaves, matched between the sides group by group.
proc chain_registers_off {pins} {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    # A chain port register behind a clock gate would lose its gate here.
    set net_driver [get_pins -of_objects $net -filter "direction == output"]
    if {$net_driver ne "" && [string match ICG* [get_property [get_property $net_driver instance] ref_name]]} {
      error "chain port register [get_full_name $pin] is clocked through a clock gate"
    }
    disconnect_pin $net $pin
    # Drop leaves left without loads, and their parents in turn.
    while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {$driver eq ""} break
      set cell [get_property $driver instance]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      remove_buffers [list $cell]
    }
  }
}

proc chain_branch {groups name source_net tap_point} {
  global block vt
  set leaves {}
  set points {}
  foreach group $groups {
    set group_points [lmap pin $group { location [$block findITerm [get_full_name $pin]] }]
    lappend points {*}$group_points
    foreach pin $group { connect_pin [get_nets $source_net] $pin }
    lappend leaves [insert_buffer -load_pins $group -buffer_cell BUFx12f_ASAP7_75t_$vt \
      -location [microns [mean_point $group_points]] -buffer_name ${name}_leaf -net_name ${name}_leaf]
  }
  set leaf_inputs [lmap leaf $leaves { get_pins -of_objects $leaf -filter "direction == input" }]
  set head_point [microns [mean_point $points]]
  set head [insert_buffer -load_pins $leaf_inputs -buffer_cell BUFx16f_ASAP7_75t_$vt \
    -location $head_point -buffer_name ${name}_head -net_name ${name}_head]

  # The run from the tap at the trunk's end to the edge gets repeaters at the
  # trunk's step, or the branch comes out later than the core's registers.
  lassign $tap_point tap_x tap_y
  lassign $head_point head_x head_y
  set distance [expr {abs($head_x - $tap_x) + abs($head_y - $tap_y)}]
  set count [expr {max(0, int(ceil($distance / [setting CLOCK_TRUNK_SEGMENT])) - 1)}]
  set repeaters {}
  set first $head
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set point [list [expr {$tap_x + ($head_x - $tap_x) * $share}] [expr {$tap_y + ($head_y - $tap_y) * $share}]]
    set first [insert_buffer -load_pins [get_pins -of_objects $first -filter "direction == input"] \
      -buffer_cell BUFx16f_ASAP7_75t_$vt -location $point -buffer_name ${name}_repeater -net_name ${name}_repeater]
    lappend repeaters $first
  }
  set tap [insert_buffer -load_pins [get_pins -of_objects $first -filter "direction == input"] \
    -buffer_cell BUFx16f_ASAP7_75t_$vt -location $tap_point -buffer_name ${name}_tap -net_name ${name}_tap]
  return [concat $leaves [list $head] $repeaters [list $tap]]
}

proc arrival_mean {pins corner} {
  return [lindex [arrival_stats $pins $corner] 1]
}

# Delay buffers ahead of the tap until the branch's mean arrival at ss reaches
# the aim; returns the new first cell of the branch.
proc delay_branch {first pins aim tap_point} {
  global vt
  set added {}
  while {[arrival_mean $pins ss] < $aim && [llength $added] < 8} {
    set first [insert_buffer -load_pins [get_pins -of_objects $first -filter "direction == input"] \
      -buffer_cell BUFx4_ASAP7_75t_$vt -location $tap_point -buffer_name chain_delay -net_name chain_delay]
    lappend added $first
    estimate_parasitics -placement
  }
  return $added
}


# Worst distance of a set of pairs from the middle of the window at ss, with
# time outside the window counted four times.
proc pair_cost {pairs} {
  lassign [setting CTS_CHAIN_LEAD] least most
  set cost 0.0
  foreach pair $pairs {
    lassign $pair south north
    set lead [expr {[arrival $north ss] - [arrival $south ss]}]
    set outside [expr {max(0.0, $least - $lead, $lead - $most)}]
    set cost [expr {max($cost, abs($lead - ($least + $most) / 2.0) + 3.0 * $outside)}]
  }
  return $cost
}

# Pairs in pin order along the edge; twins share their x.
set chain_pairs {}
foreach port [get_ports {chain_s_*}] {
  set south_port [get_full_name $port]
  set south [port_registers [list $south_port]]
  set x [lindex [location [$block findITerm [get_full_name $south]]] 0]
  lappend chain_pairs [list $south [port_registers [list [string map {chain_s_ chain_n_} $south_port]]] $x]
}
set chain_pairs [lmap pair [lsort -real -index 2 $chain_pairs] { lrange $pair 0 1 }]
set south_pins [lmap pair $chain_pairs { lindex $pair 0 }]
set north_pins [lmap pair $chain_pairs { lindex $pair 1 }]
set core_mean [arrival_mean $core_registers ss]
chain_registers_off [concat $south_pins $north_pins]

set group_size [expr {int(ceil([llength $chain_pairs] / double([setting CTS_CHAIN_LEAVES])))}]
set south_groups {}
set north_groups {}
for {set first 0} {$first < [llength $chain_pairs]} {incr first $group_size} {
  lappend south_groups [lrange $south_pins $first [expr {$first + $group_size - 1}]]
  lappend north_groups [lrange $north_pins $first [expr {$first + $group_size - 1}]]
}
# The branches start from the trunk's end, ahead of the tree's root buffer:
# from the tree's root they came out 20 ps later than the core's mean, which
# set the block's insertion. Delay buffers make up any lead.
set trunk_end [get_full_name [get_nets -of_objects [get_pins -of_objects $tree_root -filter "direction == input"]]]
set south_cells [chain_branch $south_groups chain_south $trunk_end $sink_centre]
set north_cells [chain_branch $north_groups chain_north $trunk_end $sink_centre]
estimate_parasitics -placement

# Delay aims: the south registers half the middle lead ahead of the core mean,
# the north ones at least the window's floor behind the south.
lassign [setting CTS_CHAIN_LEAD] least most
lappend south_cells {*}[delay_branch [lindex $south_cells end] $south_pins \
  [expr {$core_mean - ($least + $most) / 4.0}] $sink_centre]
lappend north_cells {*}[delay_branch [lindex $north_cells end] $north_pins \
  [expr {[arrival_mean $south_pins ss] + $least}] $sink_centre]
set chain_cells [concat $south_cells $north_cells]
lappend trunk_cells {*}$chain_cells

# Each leaf is sized for the pairs it clocks, the heads, taps and delays for all.
foreach cell $chain_cells {
  set output_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  set cell_pairs($cell) [lmap pair $chain_pairs {
    if {[get_full_name [get_nets -of_objects [lindex $pair 0]]] ne $output_net &&
        [get_full_name [get_nets -of_objects [lindex $pair 1]]] ne $output_net} continue
    set pair
  }]
  if {![llength $cell_pairs($cell)]} { set cell_pairs($cell) $chain_pairs }
}
# Slowest first at the loads of these leaves, whatever the names say.
set chain_sizes [lmap size {4 8 16f 6f 12f} { string cat BUFx$size _ASAP7_75t_ $vt }]
set slew_aim [expr {0.8 * [setting CTS_SINK_SLEW]}]
# Wires stay as placed, so a new size needs no new estimate.
for {set sweep 0} {$sweep < 3} {incr sweep} {
  set changed 0
  foreach cell $chain_cells {
    set kept [get_property $cell ref_name]
    set best $kept
    set best_cost [pair_cost $cell_pairs($cell)]
    foreach size $chain_sizes {
      if {$size eq $kept} continue
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      if {[worst_load_slew $cell ss] > $slew_aim} continue
      set cost [pair_cost $cell_pairs($cell)]
      if {$cost < $best_cost - 0.2} {
        set best $size
        set best_cost $cost
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $kept} { incr changed }
  }
  set leads [lsort -real [lmap pair $chain_pairs {
    expr {[arrival [lindex $pair 1] ss] - [arrival [lindex $pair 0] ss]}
  }]]
  puts [format "chain sweep %d: %d cells resized, south leads north by %.1f to %.1f ps" \
    $sweep $changed [lindex $leads 0] [lindex $leads end]]
  if {!$changed} break
}
puts [format "chain branches: south mean %.1f, north mean %.1f, core mean %.1f ps at ss" \
  [arrival_mean $south_pins ss] [arrival_mean $north_pins ss] $core_mean]

# SCAN CHAINS IN TREE ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
# Timing repair must leave the hand-built parts of the tree as they are.
foreach cell $trunk_cells { set_dont_touch $cell }
foreach net $trunk_nets { [$block findNet $net] setDoNotTouch 1 }
# The chain registers keep their master from here on, as their ports' cells do.
foreach pin [concat $south_pins $north_pins] { set_dont_touch [get_property $pin instance] }
detailed_placement
estimate_parasitics -placement
if {[setting CTS_SETUP_REPAIR]} {
  repair_setup -setup_margin [setting SETUP_MARGIN]
}
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report [open $out_dir/$design.rpt w]
clock_figures $report [setting CORNERS]
set masters [lmap inst [$block getInsts] { [$inst getMaster] getName }]
puts $report [format "cells %d, SLVT %d" [llength $masters] [llength [lsearch -all -regexp $masters {_SL$}]]]
sta::with_output_to_variable slack { report_worst_slack -max; report_worst_slack -min; report_tns }
puts -nonewline $report $slack
close $report
puts [exec cat $out_dir/$design.rpt]

report_clock_latency > $out_dir/latency.rpt
report_clock_skew > $out_dir/skew.rpt
report_cts -out_file $out_dir/tree.rpt
report_checks -path_delay max -group_path_count 5 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold.rpt

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
