source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# MACROS BY QUERY
# Each side's prediction tiles are in a pair of 256 x 128 macros (pairs), or in
# one 256 x 256 macro (single) in the derivative wide.
set macro_plan pairs
if {[info exists ::env(MACRO_PLAN)]} {
  set macro_plan [setting MACRO_PLAN]
}
if {$macro_plan eq "pairs"} {
  set macro_masters {
    u_pred_a0 fakeram_256x128
    u_pred_a1 fakeram_256x128
    u_pred_b0 fakeram_256x128
    u_pred_b1 fakeram_256x128
    u_source  fakeram7_64x256
    u_weight  fakeram7_64x256
  }
  set west_lower {u_pred_a0 u_pred_a1}
  set east_lower {u_pred_b0 u_pred_b1}
} elseif {$macro_plan eq "single"} {
  set macro_masters {
    u_pred_a  fakeram7_256x256
    u_pred_b  fakeram7_256x256
    u_source  fakeram7_64x256
    u_weight  fakeram7_64x256
  }
  set west_lower {u_pred_a}
  set east_lower {u_pred_b}
} else {
  error "MACRO_PLAN is pairs or single, not $macro_plan"
}
foreach {role master_name} $macro_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$role: expected one $master_name instance, found [llength $found]"
  }
  set macro($role) [lindex $found 0]
}

set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_count
  }
}
if {$block_count != [array size macro]} {
  error "$block_count macros in the netlist, [array size macro] planned"
}

# OUTLINE
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_name [setting PLACE_SITE]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Rows come in groups whose height is a whole number of M4 pitches, so that the
# macros flush with the top and bottom of the core keep their M4 pins on track.
set m4_pitch [[$tech findLayer M4] getPitch]
set row_group 1
while {($row_group * [$site getHeight]) % $m4_pitch != 0} {
  incr row_group
}

# The aspect ratio is the die's, since the top places the die. Its width is
# a whole number of M7 track groups and of sites, so that an instance placed
# on the top's grid keeps the reserved tracks and the rows keep their sites.
set aspect [setting DIE_ASPECT_RATIO]
set margin [setting CORE_MARGIN]
set m7_group [expr {double([[$tech findLayer M7] getPitch]) * [setting M7_RESERVED_EVERY] / $dbu}]
set width_step [expr {$site_width}]
while {abs($width_step / $m7_group - round($width_step / $m7_group)) > 1e-6} {
  set width_step [expr {$width_step + $site_width}]
}
set core_area [expr {$design_area * 100.0 / [setting CORE_UTILIZATION]}]
set core_height [expr {(-2.0 * $margin * ($aspect - 1.0) + sqrt(4.0 * $margin * $margin * ($aspect - 1.0) ** 2
                        + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# The prediction pair and the corner macro above it share one edge of the core,
# with a corridor between them for the clock entry, intake and register file.
set stack_height 0.0
foreach {lower upper} [list [lindex $west_lower 0] u_source [lindex $east_lower 0] u_weight] {
  set height [expr {double([[$macro($lower) getMaster] getHeight] + [[$macro($upper) getMaster] getHeight]) / $dbu
                    + [setting CORRIDOR_MIN]}]
  set stack_height [expr {max($stack_height, $height)}]
}
if {$core_height < $stack_height} {
  puts "Core height [format %.1f $core_height] um from utilization is under the macro stack, raised to [format %.1f $stack_height] um"
  set core_height $stack_height
}

# Whole rows, then the die width nearest to the ratio on the width step
set rows [expr {int(ceil($core_height / $row_height / $row_group)) * $row_group}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {round($die_height * $aspect / $width_step) * $width_step}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]

# The outline is frozen with the RTL, so a later netlist keeps it.
if {[setting CORE_ROWS] ne ""} {
  puts "Outline from utilization: $rows rows of $sites sites; frozen outline: [setting CORE_ROWS] rows of [setting CORE_SITES] sites"
  set rows [setting CORE_ROWS]
  set sites [setting CORE_SITES]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $::env(TRACKS_FILE)

# The top routes on every third M7 track counted from the die's west edge
# (x = 0.016 + 0.192 n um). Only the other two tracks of each group exist here,
# so neither the router nor the supply straps can take the top's.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $m7_grid
set x_origin [expr {[[$block getDieArea] xMin] + round([setting M7_TRACK_OFFSET] * $dbu)}]
set x_step [$m7 getPitch]
set x_count [expr {([[$block getDieArea] xMax] - $x_origin) / $x_step + 1}]
set every [setting M7_RESERVED_EVERY]
set m7_grid [odb::dbTrackGrid_create $block $m7]
for {set k 1} {$k < $every} {incr k} {
  set count [expr {($x_count - $k + $every - 1) / $every}]
  $m7_grid addGridPatternX [expr {$x_origin + $k * $x_step}] $count [expr {$every * $x_step}]
}
$m7_grid addGridPatternY $y_origin $y_count $y_step

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# MACRO PLACEMENT
# The fakeram signal pins all lie on the LEF's west edge (x = 0) on M4. R0 keeps
# them on the west side of the placed macro and MY turns them to the east.
#   u_pred_a0  MY  south-west corner, pins east into the pin channel
#   u_pred_a1  R0  across the channel, pins west facing u_pred_a0
#   u_source   MY  north-west corner, pins east towards the logic
#   u_pred_b0  R0  south-east corner, pins west into the pin channel
#   u_pred_b1  MY  across the channel, pins east facing u_pred_b0
#   u_weight   R0  north-east corner, pins west towards the logic
# With one prediction macro a side, u_pred_a (MY) and u_pred_b (R0) take the
# south corners under the corner macros, pins facing the centre.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set channel [expr {round([setting MACRO_PIN_CHANNEL] * $dbu)}]
set pred_width [[$macro([lindex $west_lower 0]) getMaster] getWidth]
set m4_origin [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 0]

if {$macro_plan eq "pairs"} {
  set macro_places [list \
    u_pred_a0 MY $core_left bottom \
    u_pred_a1 R0 [expr {$core_left + $pred_width + $channel}] bottom \
    u_source  MY $core_left top \
    u_pred_b0 R0 [expr {$core_right - $pred_width}] bottom \
    u_pred_b1 MY [expr {$core_right - 2 * $pred_width - $channel}] bottom \
    u_weight  R0 [expr {$core_right - [[$macro(u_weight) getMaster] getWidth]}] top]
} else {
  set macro_places [list \
    u_pred_a  MY $core_left bottom \
    u_source  MY $core_left top \
    u_pred_b  R0 [expr {$core_right - $pred_width}] bottom \
    u_weight  R0 [expr {$core_right - [[$macro(u_weight) getMaster] getWidth]}] top]
}
foreach {role orient x_edge y_edge} $macro_places {
  set master [$macro($role) getMaster]

  # Snap the macro into the core until its first signal pin sits on an M4 track.
  set pin_offset 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_offset [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]
      break
    }
  }
  if {$y_edge eq "bottom"} {
    set y $core_bottom
    set misfit [expr {($y + $pin_offset - $m4_origin) % $m4_pitch}]
    if {$misfit} {
      incr y [expr {$m4_pitch - $misfit}]
    }
  } else {
    set y [expr {$core_top - [$master getHeight]}]
    incr y [expr {-(($y + $pin_offset - $m4_origin) % $m4_pitch)}]
  }

  place_macro -macro_name [$macro($role) getName] -location [list [expr {double($x_edge) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $macro($role) setPlacementStatus FIRM
}

# ROWS, HALOS AND TAPS
set halo [setting MACRO_HALO]
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL] \
  -endcap_master [setting TAP_CELL] \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/pdn.tcl

# PINS
proc free_tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "y"} {
          lappend straps [$box yMin] [$box yMax]
        } else {
          lappend straps [$box xMin] [$box xMax]
        }
      }
    }
  }

  set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set slots {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach {strap_low strap_high} $straps {
      if {$track + $keepout > $strap_low && $track - $keepout < $strap_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots $track
    }
  }
  return $slots
}

proc pick_evenly {slots count} {
  set free [llength $slots]
  if {$free < 2 * $count} {
    error "$free free tracks for $count pins"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $free / $count)}]]
  }
  return $picked
}

proc place_edge_pins {names layer_name edge positions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length [setting PIN_LENGTH]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  foreach name $names position $positions {
    set track [expr {double($position) / $dbu}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $track] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track] }
      south { set location [list $track [expr {[$die yMin] / double($dbu) + $length / 2}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    }
    if {$edge in {west east}} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend port_names [$bterm getName]
  }
}
set port_names [lsort -dictionary $port_names]

# West: control and clocks on M4 in the corridor, the job beat and scan pairs on M6
set west_corridor {clk_core clk_cfg rst_core_n job_valid job_ready job_last scan_en}
set job_data [lsearch -all -inline -glob $port_names {job_data\[*}]
set scan_in [lsearch -all -inline -glob $port_names {scan_in\[*}]
set scan_out [lsearch -all -inline -glob $port_names {scan_out\[*}]
set west_side {}
set group [expr {[llength $job_data] / [llength $scan_in]}]
foreach in_pin $scan_in out_pin $scan_out {
  lappend west_side $in_pin $out_pin {*}[lrange $job_data 0 [expr {$group - 1}]]
  set job_data [lrange $job_data $group end]
}
lappend west_side {*}$job_data

# Side pins spread along the whole edge, or in a band on the corridor where
# the corridor is tall enough to hold them (PIN_SIDE_BAND = corridor). East
# ports named by PIN_CORRIDOR_EXTRA join the handshakes on the corridor layer.
set side_band edge
if {[info exists ::env(PIN_SIDE_BAND)]} {
  set side_band [setting PIN_SIDE_BAND]
}
set corridor_extra {}
if {[info exists ::env(PIN_CORRIDOR_EXTRA)]} {
  set corridor_extra [setting PIN_CORRIDOR_EXTRA]
}
set corridor_bottom [expr {[tcl::mathfunc::max {*}[lmap role $west_lower {[$macro($role) getBBox] yMax}]] + round($halo * $dbu)}]
set corridor_top [expr {[[$macro(u_source) getBBox] yMin] - round($halo * $dbu)}]
set slots [free_tracks [setting PIN_LAYER_CORRIDOR] y $corridor_bottom $corridor_top]
place_edge_pins $west_corridor [setting PIN_LAYER_CORRIDOR] west [pick_evenly $slots [llength $west_corridor]]
if {$side_band eq "corridor"} {
  set slots [free_tracks [setting PIN_LAYER_SIDE] y $corridor_bottom $corridor_top]
} else {
  set slots [free_tracks [setting PIN_LAYER_SIDE] y $core_bottom $core_top]
}
place_edge_pins $west_side [setting PIN_LAYER_SIDE] west [pick_evenly $slots [llength $west_side]]

# East: handshakes, reset and the extra ports on M4 in the corridor, the other
# addresses and data on M6
set east_corridor {rst_cfg_n}
set east_side {}
foreach name [lsearch -all -inline -glob $port_names {s_axi_*}] {
  set extra 0
  foreach pattern $corridor_extra {
    if {[string match $pattern $name]} {
      set extra 1
    }
  }
  if {[regexp {(valid|ready)$} $name] || $extra} {
    lappend east_corridor $name
  } else {
    lappend east_side $name
  }
}

set corridor_bottom [expr {[tcl::mathfunc::max {*}[lmap role $east_lower {[$macro($role) getBBox] yMax}]] + round($halo * $dbu)}]
set corridor_top [expr {[[$macro(u_weight) getBBox] yMin] - round($halo * $dbu)}]
set slots [free_tracks [setting PIN_LAYER_CORRIDOR] y $corridor_bottom $corridor_top]
place_edge_pins $east_corridor [setting PIN_LAYER_CORRIDOR] east [pick_evenly $slots [llength $east_corridor]]
if {$side_band eq "corridor"} {
  set slots [free_tracks [setting PIN_LAYER_SIDE] y $corridor_bottom $corridor_top]
} else {
  set slots [free_tracks [setting PIN_LAYER_SIDE] y $core_bottom $core_top]
}
place_edge_pins $east_side [setting PIN_LAYER_SIDE] east [pick_evenly $slots [llength $east_side]]

# South and north: each chain output directly above its input twin
set chain_data [lsearch -all -inline -glob $port_names {chain_s_data\[*}]
set half [expr {[llength $chain_data] / 2}]
set chain_south [concat [lrange $chain_data 0 [expr {$half - 1}]] chain_s_valid chain_s_credit [lrange $chain_data $half end]]
set chain_north [string map {chain_s_ chain_n_} $chain_south]

set m5 [$tech findLayer [setting PIN_LAYER_CHAIN]]
set step [expr {[setting PIN_CHAIN_STEP] * [$m5 getPitch]}]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set reach [expr {[llength $chain_south] * $step}]
set positions {}
foreach track [free_tracks [setting PIN_LAYER_CHAIN] x [expr {$centre - $reach}] [expr {$centre + $reach}]] {
  if {$track < $centre - $reach / 2 - $step} {
    continue
  }
  if {[llength $positions] == 0 || $track - [lindex $positions end] >= $step} {
    lappend positions $track
  }
  if {[llength $positions] == [llength $chain_south]} {
    break
  }
}
if {[llength $positions] < [llength $chain_south]} {
  error "[llength $positions] free [setting PIN_LAYER_CHAIN] tracks for [llength $chain_south] chain pins"
}
place_edge_pins $chain_south [setting PIN_LAYER_CHAIN] south $positions
place_edge_pins $chain_north [setting PIN_LAYER_CHAIN] north $positions

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

# READ REGISTERS
# The flops that take a macro's rd_out sit in a strip along its pin edge, so
# that the macro's slow clock-to-output sees a short wire. The strip is sized
# for the flops at READ_STRIP_FILL and leaves the rest of the channel to hold
# buffers and logic. The strip is never narrower than a few flops side by side.
set halo_dbu [expr {round($halo * $dbu)}]

proc feeds_only {flop target} {
  # Loads that may share a holder's output: the macro, one inverter in front
  # of it, and a gate whose output returns to the holder's own D (an enable
  # multiplexer).
  set own_d [[$flop findITerm D] getNet]
  set cells [list $flop]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_cell [$load getInst]
          if {$load eq $output || $load_cell eq $target || $load_cell eq $flop || $load_cell in $next} {
            continue
          }
          set returns 0
          foreach pin [$load_cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] eq $own_d} {
              set returns 1
            }
          }
          if {$returns} {
            continue
          }
          if {$depth == 1 || [llength [[$load_cell getMaster] getMTerms]] > 4} {
            return 0
          }
          lappend next $load_cell
        }
      }
    }
    set cells $next
  }
  return 1
}

foreach {role master_name} $macro_masters {
  set readers {}
  set reader_area 0
  foreach iterm [$macro($role) getITerms] {
    if {![regexp {^rd_out} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[regexp {^SDFH} [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D" && $flop ni $readers} {
        lappend readers $flop
        incr reader_area [expr {[[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
      }
    }
  }
  if {[llength $readers] == 0} {
    error "$role: no flop takes its read data"
  }

  # A 256 x 256 macro has no write mask, so its wrapper holds the first half
  # of a tile in flops that feed only this macro's wd_in, directly or through
  # one inverter. They join the strip, so that the macro's input hold is
  # repaired on short wires.
  set holders 0
  if {$macro_plan eq "single" && [string match u_pred_* $role]} {
    foreach iterm [$macro($role) getITerms] {
      if {![regexp {^wd_in} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver ""
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver ne "" && ![regexp {^SDFH} [[$driver getMaster] getName]]
          && [llength [[$driver getMaster] getMTerms]] <= 4} {
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
        set driver ""
        if {[llength $inputs] == 1} {
          foreach pin [[lindex $inputs 0] getITerms] {
            if {[$pin isOutputSignal]} {
              set driver [$pin getInst]
            }
          }
        }
      }
      if {$driver eq "" || ![regexp {^SDFH} [[$driver getMaster] getName]] || $driver in $readers
          || ![feeds_only $driver $macro($role)]} {
        continue
      }
      lappend readers $driver
      incr reader_area [expr {[[$driver getMaster] getWidth] * [[$driver getMaster] getHeight]}]
      incr holders
    }
  }

  set box [$macro($role) getBBox]
  set width [expr {max($reader_area / ([setting READ_STRIP_FILL] * [$box dy]), [setting READ_STRIP_MIN] * $dbu)}]
  set width [expr {int(ceil($width / [$site getWidth])) * [$site getWidth]}]
  if {[$macro($role) getOrient] eq "MY"} {
    set strip [list [expr {[$box xMax] + $halo_dbu}] [$box yMin] [expr {[$box xMax] + $halo_dbu + $width}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $halo_dbu - $width}] [$box yMin] [expr {[$box xMin] - $halo_dbu}] [$box yMax]]
  }
  set region [odb::dbRegion_create $block ${role}_read]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  foreach flop $readers {
    $region addInst $flop
  }
  puts "$role: [llength $readers] read flops ($holders holding a half) in a [format %.2f [expr {double($width) / $dbu}]] um strip"
  if {$macro_plan eq "single" && [string match u_pred_* $role] && $holders != 128} {
    error "$role: $holders flops hold a half of its wd_in, 128 planned"
  }
}

# CHAIN REGISTERS
# Each side's chain registers sit in a strip at the pins, so that the wire
# between two abutted instances ends at a port buffer beside its register.
# Placed freely, the south ones went next to the FIFO, 90 um from their pins.
proc port_register {bterm} {
  set net [$bterm getNet]
  # An input may reach its register through a gate or two (a valid is masked
  # until the first credit).
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set step 0} {$step < 3} {incr step} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              return $inst
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    return ""
  }
  # An output may leave its register through an inverter, since SDFH has only QN.
  for {set step 0} {$step < 3} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^SDFH} [[$driver getMaster] getName]]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

foreach {side pattern} {south chain_s_* north chain_n_*} {
  set flops {}
  set flop_area 0
  set x_low [$die xMax]
  set x_high [$die xMin]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set flop [port_register $bterm]
    if {$flop eq ""} {
      error "[$bterm getName]: no register at the pin"
    }
    if {$flop ni $flops} {
      lappend flops $flop
      incr flop_area [expr {[[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x_low [expr {min($x_low, [$pin_box xMin])}]
    set x_high [expr {max($x_high, [$pin_box xMax])}]
  }
  set margin_dbu [expr {round([setting CHAIN_STRIP_MARGIN] * $dbu)}]
  set x_low [expr {$x_low - $margin_dbu}]
  set x_high [expr {$x_high + $margin_dbu}]
  set depth [expr {double($flop_area) / ([setting CHAIN_STRIP_FILL] * ($x_high - $x_low))}]
  set depth [expr {int(ceil($depth / [$site getHeight])) * [$site getHeight]}]
  if {$side eq "south"} {
    set strip [list $x_low [$core yMin] $x_high [expr {[$core yMin] + $depth}]]
  } else {
    set strip [list $x_low [expr {[$core yMax] - $depth}] $x_high [$core yMax]]
  }
  set region [odb::dbRegion_create $block chain_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  foreach flop $flops {
    $region addInst $flop
  }
  puts [format "chain %s: %d registers in a strip %.2f x %.2f um" $side [llength $flops] \
    [expr {double($x_high - $x_low) / $dbu}] [expr {double($depth) / $dbu}]]
}

# CHECKPOINT
write_db $stage_dir/[setting DESIGN_NAME].odb
write_def $stage_dir/[setting DESIGN_NAME].def

set report [open $stage_dir/floorplan.rpt w]
puts $report "Die [format {%.3f x %.3f} [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] um, core [format {%.3f x %.3f} [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] um, $rows rows of $sites sites"
puts $report "Synthesized area [format %.1f $design_area] um2, [format %.1f [expr {100.0 * $design_area * $dbu * $dbu / [$core area]}]] % of the core"
foreach {role master_name} $macro_masters {
  set box [$macro($role) getBBox]
  puts $report [format "%-10s %-16s %-3s (%.3f %.3f) (%.3f %.3f)" $role $master_name [$macro($role) getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
report_design_area >> $stage_dir/floorplan.rpt

exit
