# CHAIN PORT CELLS
# Every chain port runs through cells of set masters with set names, placed
# here and fixed, so that its timing arcs do not depend on what repair chooses.
# An output is register QN, an inverter of its own and the port buffer, with
# a tap beside the register for every other load of QN. An input is the port
# buffer, CHAIN_DELAY_COUNT delay cells for hold, any gate that synthesis put
# in front of the register, and the register.
set dbu [$block getDefUnits]
set chain_cells {}
set chain_nets {}
set chain_registers {}

proc chain_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc new_cell {master_name name} {
  global block chain_cells
  set inst [odb::dbInst_create $block [chain_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot make $name"
  }
  lappend chain_cells $inst
  return $inst
}

proc new_net {name} {
  global block chain_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot make net $name"
  }
  $net setSigType SIGNAL
  lappend chain_nets $net
  return $net
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_pin {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

set register_master [setting CHAIN_REGISTER]
set driver_master [setting CHAIN_OUTPUT_DRIVER]
set tap_master [setting CHAIN_TAP_CELL]
set delay_master [setting CHAIN_DELAY_CELL]
set delay_count [setting CHAIN_DELAY_COUNT]
set chain_paths {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match chain_* $port]} {
    continue
  }
  set base [string map {[ _ ] {}} $port]
  set pin_net [$bterm getNet]
  set iterms [$pin_net getITerms]
  if {[llength $iterms] != 1} {
    error "$port: [llength $iterms] cells on the pin net"
  }
  set buffer [[lindex $iterms 0] getInst]
  $buffer setDoNotTouch 0
  $buffer rename ${base}_buffer
  lappend chain_cells $buffer
  lappend chain_nets $pin_net
  set tail {}

  # INPUT: buffer, delays, gate, register
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [[output_pin $buffer] getNet]
    set load ""
    set gate ""
    foreach iterm [$buffered getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set load $iterm
        set register $inst
        break
      }
      if {[is_register $inst]} continue
      foreach next [[[output_pin $inst] getNet] getITerms] {
        if {[is_register [$next getInst]] && [[$next getMTerm] getName] eq "D"} {
          set load $iterm
          set gate $inst
          set register [$next getInst]
        }
      }
      if {$load ne ""} break
    }
    if {$load eq ""} {
      error "$port: no register within one gate of the port buffer"
    }
    $load disconnect
    set net [new_net ${base}_buffered]
    [output_pin $buffer] connect $net
    if {[llength [$buffered getITerms]] > 0} {
      error "$port: the port buffer drives more than the register's path"
    }
    odb::dbNet_destroy $buffered
    set path [list $buffer]
    for {set index 1} {$index <= $delay_count} {incr index} {
      set delay [new_cell $delay_master ${base}_delay_$index]
      [input_pin $delay] connect $net
      set net [new_net ${base}_delayed_$index]
      [output_pin $delay] connect $net
      lappend path $delay
    }
    $load connect $net
    if {$gate ne ""} {
      set gated [[output_pin $gate] getNet]
      if {[llength [$gated getITerms]] != 2} {
        error "$port: [$gate getName] drives more than the register"
      }
      lappend chain_cells $gate
      lappend chain_nets $gated
      lappend path $gate
    }
  } else {

    # OUTPUT: register, inverter, buffer
    set buffer_input [input_pin $buffer]
    set net [$buffer_input getNet]
    set inverted 0
    for {set step 0} {$step < 4} {incr step} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        error "$port: undriven net [$net getName]"
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        if {[[$driver getMTerm] getName] ne "QN"} {
          error "$port: driven from [$inst getName] pin [[$driver getMTerm] getName]"
        }
        break
      }
      if {[regexp {^INV} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "$port: [$inst getName] is neither buffer nor inverter"
      }
      set net [[input_pin $inst] getNet]
    }
    if {![is_register $inst] || !$inverted} {
      error "$port: no register QN one inversion from the port buffer"
    }
    set register $inst
    set qn_net $net

    # Old drivers keep only their other loads; those left without any go.
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    while {$old_net ne $qn_net && [llength [$old_net getITerms]] == 1} {
      set old [[driver_iterm $old_net] getInst]
      set upstream [[input_pin $old] getNet]
      odb::dbInst_destroy $old
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
    set inverter [new_cell $driver_master ${base}_inverter]
    [input_pin $inverter] connect $qn_net
    set net [new_net ${base}_inverted]
    [output_pin $inverter] connect $net
    $buffer_input connect $net
    set path [list $buffer $inverter]

    # The scan link and the logic that QN fed move behind a tap, so that
    # their wires no longer load the port's arc. Scan ordering in the clock
    # tree stage links the register's successor through the tap as well.
    set tap [new_cell $tap_master ${base}_tap]
    set tapped [odb::dbNet_create $block ${base}_tapped]
    if {$tapped eq "NULL"} {
      error "cannot make net ${base}_tapped"
    }
    $tapped setSigType SIGNAL
    foreach iterm [$qn_net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inverter} continue
      $iterm disconnect
      $iterm connect $tapped
    }
    foreach bterm [$qn_net getBTerms] {
      $bterm disconnect
      $bterm connect $tapped
    }
    [input_pin $tap] connect $qn_net
    [output_pin $tap] connect $tapped
    lappend chain_nets $qn_net
    set tail [list $tap]
  }
  if {[[$register getMaster] getName] ne $register_master} {
    $register swapMaster [chain_master $register_master]
  }
  lappend chain_registers $register
  lappend chain_paths [list $port [$bterm getIoType] $path $register $tail]
}
puts "Chain ports: [llength $chain_paths], cells added and named: [llength $chain_cells]"


# PLACEMENT IN THE CHAIN STRIPS
# Each port's cells, its register and any tap go side by side in one run,
# buffer first, in the free span nearest the pin and in the rows at the edge
# first, so that every port of a kind sees the same wires. A row further in
# costs as much as a micron along the edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cost $dbu
foreach side {south north} {
  set box [lindex [[$block findRegion chain_$side] getBoundaries] 0]
  set strip($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    lappend rows [list [$row_box yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  if {$side eq "north"} {
    set rows [lreverse $rows]
  }
  set strip_rows($side) [lmap entry $rows { lindex $entry 1 }]
}

# Sites of fixed cells (taps) are taken.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach side {south north} {
    lassign $strip($side) x_low y_low x_high y_high
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    set index 0
    foreach row $strip_rows($side) {
      set row_box [$row getBBox]
      if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
        set origin [lindex [$row getOrigin] 0]
        for {set site [expr {([$box xMin] - $origin) / $site_width}]} \
            {$origin + $site * $site_width < [$box xMax]} {incr site} {
          set taken($side,$index,$site) 1
        }
      }
      incr index
    }
  }
}

proc place_run {side cells target} {
  global strip strip_rows site_width row_cost taken
  set width 0
  foreach inst $cells {
    incr width [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  lassign $strip($side) x_low - x_high -
  set best ""
  set best_cost 1e30
  set index 0
  foreach row $strip_rows($side) {
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, ($x_low - $origin + $site_width - 1) / $site_width)}]
    set last [expr {min([$row getSiteCount], ($x_high - $origin) / $site_width) - $width}]
    for {set site $first} {$site <= $last} {incr site} {
      set cost [expr {abs($origin + $site * $site_width - $target) + $index * $row_cost}]
      if {$cost >= $best_cost} continue
      set free 1
      for {set step 0} {$step < $width} {incr step} {
        if {[info exists taken($side,$index,[expr {$site + $step}])]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $index $row $site]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "chain strip $side is full"
  }
  lassign $best index row site
  set x [expr {[lindex [$row getOrigin] 0] + $site * $site_width}]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    for {set step 0} {$step < $sites} {incr step} {
      set taken($side,$index,[expr {$site + $step}]) 1
    }
    incr site $sites
    incr x [expr {$sites * $site_width}]
  }
}

set chain_paths [lsort -index 0 -dictionary $chain_paths]
foreach entry $chain_paths {
  lassign $entry port direction path register tail
  set side [expr {[string match chain_s_* $port] ? "south" : "north"}]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set buffer_width [[[lindex $path 0] getMaster] getWidth]
  place_run $side [concat $path [list $register] $tail] [expr {$pin_x - $buffer_width / 2}]
}

# DONT TOUCH
# The registers are kept from repair in this stage only: a dont_touch flop
# stops the clock tree builder, so the clock tree stage keeps them again once
# its tree and scan order are done.
foreach inst $chain_cells {
  $inst setDoNotTouch 1
}
foreach net $chain_nets {
  $net setDoNotTouch 1
}
foreach inst $chain_registers {
  $inst setDoNotTouch 1
}

# RECORD
# The final stage checks its layout against this list.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set record [open $stage_dir/chain_cells.tsv w]
foreach inst [concat $chain_cells $chain_registers] {
  lassign [$inst getLocation] x y
  puts $record [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
foreach net $chain_nets {
  set members [lmap iterm [$net getITerms] { pin_name $iterm }]
  foreach bterm [$net getBTerms] {
    lappend members PIN/[$bterm getName]
  }
  puts $record [join [concat net [$net getName] [lsort $members]] \t]
}
foreach entry $chain_paths {
  lassign $entry port direction path register
  if {$direction eq "OUTPUT"} {
    puts $record [join [list joins [pin_name [$register findITerm QN]] [pin_name [[lindex $path 1] findITerm A]]] \t]
  }
}
close $record
