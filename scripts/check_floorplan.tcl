set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS: $message"
}

# SETTINGS
# A grade's or derivative's settings file follows flow/config.mk and overrides it.
set config_files flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_files $::env(FLOW_CONFIG)
}
foreach config_file $config_files {
  set channel [open $config_file]
  while {[gets $channel line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      set config($name) $value
    }
  }
  close $channel
}

# DESIGN
if {[info exists ::env(PLACE_DB)]} {
  read_db $::env(PLACE_DB)
} elseif {[info exists ::env(PLACE_DEF)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(PLACE_DEF)
} else {
  puts "MISS: give the placed design as PLACE_DEF (with LEF_FILES) or PLACE_DB"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# OUTLINE
# The top places the die, so the ratio is the die's, and its width steps by
# whole M7 track groups so that an instance on the top's grid keeps them.
# The width is the one nearest to the ratio on its step, the smallest that is
# whole sites and whole M7 track groups.
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set m7_group [expr {[[$tech findLayer M7] getPitch] * $config(M7_RESERVED_EVERY)}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set width_step $site_step
while {$width_step % $m7_group != 0} {
  incr width_step $site_step
}
set width_off [expr {abs([$die dx] - [$die dy] * $config(DIE_ASPECT_RATIO))}]
if {2 * $width_off > $width_step} {
  miss "die [um [$die dx]] x [um [$die dy]] um is [format %.4f $die_ratio]:1, more than half a [um $width_step] um step from $config(DIE_ASPECT_RATIO):1"
}
if {[$die dx] % $m7_group != 0} {
  miss "die width [um [$die dx]] um is not a whole number of [um $m7_group] um M7 track groups"
}
set site [[lindex [$block getRows] 0] getSite]
set row_count [expr {[$core dy] / [$site getHeight]}]
set site_count [expr {[$core dx] / [$site getWidth]}]
if {$row_count != $config(CORE_ROWS) || $site_count != $config(CORE_SITES)} {
  miss "core of $row_count rows of $site_count sites, the frozen outline has $config(CORE_ROWS) rows of $config(CORE_SITES)"
}
puts "outline: die [um [$die dx]] x [um [$die dy]] um ([format %.4f $die_ratio]:1), [format %.0f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]] um2"

# ROUTING LAYERS
if {$config(MIN_ROUTING_LAYER) ne "M2" || $config(MAX_ROUTING_LAYER) ne "M7"} {
  miss "routing layers are $config(MIN_ROUTING_LAYER) to $config(MAX_ROUTING_LAYER), not M2 to M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  set high_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $high_layers] > 0} {
    miss "[$net getName] has supply metal on [lsort -unique $high_layers]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# UTILIZATION
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / [$core area]}]
lassign $config(UTILIZATION_BAND) band_low band_high
if {$utilization < $band_low || $utilization > $band_high} {
  miss "utilization [format %.1f $utilization] % is outside $band_low to $band_high %"
}

# MACROS
if {[info exists config(MACRO_PLAN)] && $config(MACRO_PLAN) eq "single"} {
  set macro_plan {
    u_pred_a  fakeram7_256x256 MY west  bottom 0
    u_source  fakeram7_64x256  MY west  top    0
    u_pred_b  fakeram7_256x256 R0 east  bottom 0
    u_weight  fakeram7_64x256  R0 east  top    0
  }
} else {
  set macro_plan {
    u_pred_a0 fakeram_256x128 MY west  bottom 0
    u_pred_a1 fakeram_256x128 R0 west  bottom 1
    u_source  fakeram7_64x256 MY west  top    0
    u_pred_b0 fakeram_256x128 R0 east  bottom 0
    u_pred_b1 fakeram_256x128 MY east  bottom 1
    u_weight  fakeram7_64x256 R0 east  top    0
  }
}
set channel_width [expr {round($config(MACRO_PIN_CHANNEL) * $dbu)}]
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set planned [expr {[llength $macro_plan] / 6}]
if {[llength $macros] != $planned} {
  miss "[llength $macros] macros, $planned planned"
}
foreach {role master_name orient side edge slot} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "$role: [llength $found] $master_name instances"
    continue
  }
  set inst [lindex $found 0]
  set macro($role) $inst
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]

  if {$side eq "west"} {
    set x [expr {[$core xMin] + $slot * ($width + $channel_width)}]
  } else {
    set x [expr {[$core xMax] - $width - $slot * ($width + $channel_width)}]
  }
  if {$edge eq "bottom"} {
    set y_gap [expr {[$box yMin] - [$core yMin]}]
  } else {
    set y_gap [expr {[$core yMax] - [$box yMax]}]
  }
  if {[$inst getOrient] ne $orient} {
    miss "$role is [$inst getOrient], planned $orient"
  }
  if {[$box xMin] != $x || $y_gap < 0 || $y_gap >= [$m4 getPitch]} {
    miss "$role at ([um [$box xMin]] [um [$box yMin]]), planned at x [um $x], flush with the $edge of the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$role is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $m4_tracks $centre] < 0} {
      miss "$role pin [[$iterm getMTerm] getName] at y [um $centre] is off the M4 tracks"
      break
    }
  }
}

# Keep-outs: no row and no cell may come within the halo of a macro.
set halo [expr {round($config(MACRO_HALO) * $dbu) - 1}]
proc overlaps {box keepout} {
  return [expr {[$box xMax] > [lindex $keepout 0] && [$box xMin] < [lindex $keepout 2]
                && [$box yMax] > [lindex $keepout 1] && [$box yMin] < [lindex $keepout 3]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set rows_in 0
  foreach row [$block getRows] {
    incr rows_in [overlaps [$row getBBox] $keepout]
  }
  set cells_in 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
      incr cells_in [overlaps [$cell getBBox] $keepout]
    }
  }
  if {$rows_in > 0 || $cells_in > 0} {
    miss "$rows_in rows and $cells_in cells lie within the halo of [$inst getName]"
  }
}

# PINS
proc pin_shape {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Corridors are the stretches of the west and east core edges with no macro.
foreach side {west east} {
  set blocked($side) {}
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set side west
  } else {
    set side east
  }
  lappend blocked($side) [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]
}

set side_extent(west) {}
set side_extent(east) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set shape [pin_shape $bterm]
  if {$shape eq {}} {
    miss "port $name is not placed"
    continue
  }
  lassign $shape layer x_low y_low x_high y_high
  if {[regexp {^(job_|scan_|clk_core$|clk_cfg$|rst_core_n$)} $name]} {
    set side west
  } elseif {[regexp {^(s_axi_|rst_cfg_n$)} $name]} {
    set side east
  } elseif {[regexp {^chain_s_} $name]} {
    set side south
  } elseif {[regexp {^chain_n_} $name]} {
    set side north
  } else {
    miss "port $name has no planned edge"
    continue
  }

  switch $side {
    west  { set on_edge [expr {$x_low == [$die xMin]}] }
    east  { set on_edge [expr {$x_high == [$die xMax]}] }
    south { set on_edge [expr {$y_low == [$die yMin]}] }
    north { set on_edge [expr {$y_high == [$die yMax]}] }
  }
  if {!$on_edge} {
    miss "port $name is not on the $side edge"
  }

  if {$side in {south north}} {
    if {$layer ne $config(PIN_LAYER_CHAIN)} {
      miss "port $name is on $layer, not $config(PIN_LAYER_CHAIN)"
    }
    set chain_x($name) [expr {($x_low + $x_high) / 2}]
    continue
  }

  if {$layer eq $config(PIN_LAYER_SIDE)} {
    lappend side_extent($side) $y_low $y_high
  } elseif {$layer eq $config(PIN_LAYER_CORRIDOR)} {
    foreach {low high} $blocked($side) {
      if {$y_high > $low && $y_low < $high} {
        miss "port $name is on $layer beside a macro, outside the corridor"
      }
    }
  } else {
    miss "port $name is on $layer, not $config(PIN_LAYER_SIDE) or $config(PIN_LAYER_CORRIDOR)"
  }
}

# Side pins spread along the whole edge, not bunched at the logic, or fill
# the band of the corridor when the settings put them there.
foreach side {west east} {
  if {[llength $side_extent($side)] == 0} {
    miss "no $config(PIN_LAYER_SIDE) pins on the $side edge"
    continue
  }
  set low [tcl::mathfunc::min {*}$side_extent($side)]
  set high [tcl::mathfunc::max {*}$side_extent($side)]
  if {[info exists config(PIN_SIDE_BAND)] && $config(PIN_SIDE_BAND) eq "corridor"} {
    set band_low [$core yMin]
    set band_high [$core yMax]
    foreach {blocked_low blocked_high} $blocked($side) {
      if {$blocked_high < ([$core yMin] + [$core yMax]) / 2} {
        set band_low [expr {max($band_low, $blocked_high)}]
      } else {
        set band_high [expr {min($band_high, $blocked_low)}]
      }
    }
    if {$low < $band_low || $high > $band_high} {
      miss "$side pins on $config(PIN_LAYER_SIDE) run from [um $low] to [um $high] um, outside the corridor band [um $band_low] to [um $band_high] um"
    } elseif {$high - $low < 0.8 * ($band_high - $band_low)} {
      miss "$side pins on $config(PIN_LAYER_SIDE) span [um [expr {$high - $low}]] um of a [um [expr {$band_high - $band_low}]] um corridor band"
    }
  } elseif {$high - $low < 0.8 * [$core dy]} {
    miss "$side pins on $config(PIN_LAYER_SIDE) span [um [expr {$high - $low}]] um of a [um [$core dy]] um edge"
  }
}

# Each chain output must leave at the x of its input twin, around the centre line.
set pair_count 0
set x_sum 0
foreach name [array names chain_x chain_s_*] {
  set twin [string map {chain_s_ chain_n_} $name]
  if {![info exists chain_x($twin)]} {
    miss "$name has no twin $twin"
  } elseif {$chain_x($twin) != $chain_x($name)} {
    miss "$twin at x [um $chain_x($twin)] is not above $name at x [um $chain_x($name)]"
  }
  incr pair_count
  incr x_sum $chain_x($name)
}
if {$pair_count > 0} {
  set offset [expr {$x_sum / $pair_count - ([$die xMin] + [$die xMax]) / 2}]
  if {abs($offset) > 0.05 * [$die dx]} {
    miss "chain pins are centred [um $offset] um off the centre line"
  }
}

# RESERVED M7 TRACKS
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set period [expr {$config(M7_RESERVED_EVERY) * $pitch}]
set first [expr {[$die xMin] + round($config(M7_TRACK_OFFSET) * $dbu)}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
proc on_reserved_track {x_low x_high} {
  global first period clearance
  set k [expr {int(floor(double($x_low - $clearance - $first) / $period)) + 1}]
  set track [expr {$first + $k * $period}]
  return [expr {$track - $clearance < $x_high}]
}

foreach x [[$block findTrackGrid $m7] getGridX] {
  if {($x - $first) % $period == 0} {
    miss "M7 track at x [um $x] is one of the top's"
    break
  }
}

set m7_hits 0
set routed_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7 && [on_reserved_track [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]} {
            incr m7_hits
          }
        }
      } elseif {[$box getTechLayer] eq $m7 && [on_reserved_track [$box xMin] [$box xMax]]} {
        incr m7_hits
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$m7_hits > 0} {
  miss "$m7_hits supply shapes on M7 lie on the top's tracks"
}

# Signal wires are not traced here: a routed design must be checked otherwise.
if {$routed_nets > 0} {
  miss "$routed_nets nets are routed, and their M7 wires are not checked against the top's tracks"
}

# TAPS
# A cell must have a tap within reach along the well it shares with the row
# above and the one it shares with the row below.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {$config(TAP_REACH) * $dbu}]
array set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps($row) $x
  } else {
    lappend cells [list [$inst getName] $row $x]
  }
}
foreach row [array names taps] {
  set taps($row) [lsort -integer $taps($row)]
}
proc nearest_tap {row x} {
  global taps
  if {![info exists taps($row)]} {
    return 1e12
  }
  set index [lsearch -sorted -integer -bisect $taps($row) $x]
  set best 1e12
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $taps($row)]} {
      set best [expr {min($best, abs([lindex $taps($row) $i] - $x))}]
    }
  }
  return $best
}
set far_cells 0
set farthest 0
foreach cell $cells {
  lassign $cell name row x
  set own [nearest_tap $row $x]
  set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
  set farthest [expr {max($farthest, $below, $above)}]
  if {$below > $reach || $above > $reach} {
    incr far_cells
    if {$far_cells <= 10} {
      miss "$name is [um [expr {max($below, $above)}]] um from a tap along one of its wells"
    }
  }
}
if {$far_cells > 10} {
  miss "[expr {$far_cells - 10}] more cells are beyond $config(TAP_REACH) um of a tap"
}

# SCAN CHAINS
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return none
    }
    set net [lindex $inputs 0]
  }
  return none
}

# Scan inputs reached from a net, through any buffers and inverters that repair put in.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    miss "[$inst getName] is a $master_name, not a scan flop"
  }
}

set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$config(SCAN_CHAINS) != 8 || $scan_ports != 8} {
  miss "$config(SCAN_CHAINS) chains in the settings and $scan_ports scan_in ports, eight planned"
}

set chained 0
set core_lengths {}
for {set i 0} {$i < $config(SCAN_CHAINS)} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    miss "scan_in\[$i\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      miss "chain $i forks into [llength $loads] scan inputs after $length flops"
      break
    }
    set flop [lindex $loads 0]
    if {[info exists in_chain($flop)]} {
      miss "[$flop getName] is in chains $in_chain($flop) and $i"
      break
    }
    set in_chain($flop) $i
    incr length
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      miss "chain $i stops at [$flop getName], whose QN is open"
      break
    }
  }
  if {"scan_out\[$i\]" ni $ports} {
    miss "chain $i does not end at scan_out\[$i\]"
  }
  incr chained $length

  set expected [expr {$i == $config(SCAN_CFG_CHAIN) ? "clk_cfg" : "clk_core"}]
  if {[dict size $clocks] != 1 || ![dict exists $clocks $expected]} {
    miss "chain $i is clocked by [dict keys $clocks], planned $expected only"
  }
  if {$i != $config(SCAN_CFG_CHAIN)} {
    lappend core_lengths $length
  }
  puts [format "chain %d: %5d flops on %s" $i $length [dict keys $clocks]]
}
if {$chained != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - $chained}] of [llength $scan_flops] scan flops are in no chain"
}
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  miss "clk_core chains are unbalanced: $core_lengths"
}

# VERDICT
puts "Utilization [format %.1f $utilization] %, [llength $macros] macros, [llength $scan_flops] scan flops, cells at most [um $farthest] um from a tap"
if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
