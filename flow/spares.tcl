# SPARE CELLS
# Clusters of spare gates, flops and ties for metal-only changes. Each cluster
# is placed at the registers of a unit, found after global placement, and is
# fixed there before the scan chains are stitched, so that the chains take its
# flops and no later stage moves a cell of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Kind, master and count of each cluster. Only RVT, so that the SLVT share
# of the fast grade stays as it is. AO22x1 with an INVx1 stands for a
# two-input mux, which the kit lacks.
set spare_cluster {
  nand2 NAND2xp5_ASAP7_75t_R  2
  nor2  NOR2xp33_ASAP7_75t_R  2
  nand3 NAND3xp33_ASAP7_75t_R 1
  nor3  NOR3xp33_ASAP7_75t_R  2
  aoi21 AOI21xp5_ASAP7_75t_R  1
  oai21 OAI21xp5_ASAP7_75t_R  1
  aoi22 AOI22xp5_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R     2
  buf   BUFx2_ASAP7_75t_R     2
  xor2  XOR2xp5_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R    1
  hb1   HB1xp67_ASAP7_75t_R   1
  sdfh  SDFHx1_ASAP7_75t_R    2
  tielo TIELOx1_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R   1
}

# Region, the registers that set its place, their clock and the clusters
# among them
set spare_regions {
  regs_read   {u_regs/read_data*}                        clk_cfg  2
  regs        {u_regs/*}                                 clk_cfg  2
  counters    {u_counters/*}                             clk_core 1
  intake      {u_intake/*}                               clk_core 2
  sequencer   {u_sequencer/*}                            clk_core 1
  decision    {u_decision/*}                             clk_core 1
  chain_south {u_chain/south_data* u_chain/south_valid*} clk_core 1
  chain_north {u_chain/north_data* u_chain/north_valid*} clk_core 1
  eval_front  {u_eval_front/*}                           clk_core 1
  lanes       {g_lane*}                                  clk_core 1
  split_rank  {u_split_rank/*}                           clk_core 1
  blend_satd  {u_blend_satd/*}                           clk_core 1
  sram_west   {u_pred_a*/*}                              clk_core 1
  sram_east   {u_pred_b*/*}                              clk_core 1
}

# TARGET POINTS
# A region of several clusters splits its registers by position (k-means,
# started from equal slices along x), and the groups are numbered west to east.
proc register_points {patterns clock} {
  global block
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set points {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" $patterns] {
    if {![dict exists $clocked [get_full_name $cell]]} continue
    set box [[$block findInst [get_full_name $cell]] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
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

proc group_centres {points count} {
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $points] / $count}]
    set last [expr {($k + 1) * [llength $points] / $count - 1}]
    lappend centres [mean_point [lrange $points $first $last]]
  }
  set assignment {}
  for {set round 0} {$round < 100} {incr round} {
    set groups {}
    set next {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      dict lappend groups $best $point
      lappend next $best
    }
    for {set k 0} {$k < $count} {incr k} {
      if {[dict exists $groups $k]} {
        lset centres $k [mean_point [dict get $groups $k]]
      }
    }
    if {$next eq $assignment} break
    set assignment $next
  }
  return [lsort -real -index 0 $centres]
}

set targets {}
foreach {region patterns clock count} $spare_regions {
  set points [register_points $patterns $clock]
  if {[llength $points] < $count} {
    error "spare region $region: [llength $points] registers on $clock match $patterns"
  }
  set number 1
  foreach centre [group_centres $points $count] {
    lappend targets [list $region $number $clock $centre]
    incr number
  }
}

# FREE SITES
# Rows are indexed from the core's bottom and sites from its west edge. Fixed
# cells (taps) take their sites, and region boxes (the read and chain strips)
# are kept clear. Other cells are still where global placement left them and
# will be legalized around the spares.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - [$core yMin]) / $row_height}]
  set first [expr {($x - [$core xMin]) / $site_width}]
  lappend segments($index) [list $first [expr {$first + [$row getSiteCount] - 1}] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  for {set site [expr {([$box xMin] - [$core xMin]) / $site_width}]} \
      {[$core xMin] + $site * $site_width < [$box xMax]} {incr site} {
    set taken($index,$site) 1
  }
}
set keep_clear {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc segment_of {index first last} {
  global segments
  if {![info exists segments($index)]} {
    return {}
  }
  foreach segment $segments($index) {
    if {$first >= [lindex $segment 0] && $last <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

proc blocked {index site segment} {
  global taken
  return [expr {$site < [lindex $segment 0] || $site > [lindex $segment 1] || [info exists taken($index,$site)]}]
}

# A run of sites fits if it is free, clear of the strips, and leaves no gap
# of a single site beside it, which no filler can take.
proc fits {index site width} {
  global taken keep_clear core site_width row_height
  set last [expr {$site + $width - 1}]
  set segment [segment_of $index $site $last]
  if {$segment eq {}} {
    return 0
  }
  for {set step $site} {$step <= $last} {incr step} {
    if {[info exists taken($index,$step)]} {
      return 0
    }
  }
  if {![blocked $index [expr {$site - 1}] $segment] && [blocked $index [expr {$site - 2}] $segment]} {
    return 0
  }
  if {![blocked $index [expr {$last + 1}] $segment] && [blocked $index [expr {$last + 2}] $segment]} {
    return 0
  }
  set x_low [expr {[$core xMin] + $site * $site_width}]
  set x_high [expr {$x_low + $width * $site_width}]
  set y_low [expr {[$core yMin] + $index * $row_height}]
  set y_high [expr {$y_low + $row_height}]
  foreach box $keep_clear {
    lassign $box bx_low by_low bx_high by_high
    if {$x_high > $bx_low && $x_low < $bx_high && $y_high > $by_low && $y_low < $by_high} {
      return 0
    }
  }
  return 1
}

# The free run nearest to a point, by the distance of its centre. Rows are
# taken alternately below and above the point, each searched outward from it,
# until no row further off can beat the best run.
proc nearest_run {point width} {
  global core site_width row_height segments
  lassign $point x y
  set row_target [expr {int(floor(($y - [$core yMin]) / $row_height))}]
  set site_target [expr {int(round(($x - [$core xMin]) / $site_width - $width / 2.0))}]
  set best {}
  set best_cost 1e30
  for {set step 0} {$step < 800} {incr step} {
    set row_offset [expr {($step % 2) ? -($step + 1) / 2 : $step / 2}]
    if {(abs($row_offset) - 1) * $row_height >= $best_cost} break
    set index [expr {$row_target + $row_offset}]
    set dy [expr {abs([$core yMin] + ($index + 0.5) * $row_height - $y)}]
    if {$dy >= $best_cost || ![info exists segments($index)]} continue
    for {set offset 0} {$offset < 4000} {incr offset} {
      set dx [expr {min(abs([$core xMin] + ($site_target - $offset + $width / 2.0) * $site_width - $x),
                        abs([$core xMin] + ($site_target + $offset + $width / 2.0) * $site_width - $x))}]
      if {$dx + $dy >= $best_cost} break
      foreach site [list [expr {$site_target + $offset}] [expr {$site_target - $offset}]] {
        set cost [expr {abs([$core xMin] + ($site + $width / 2.0) * $site_width - $x) + $dy}]
        if {$cost < $best_cost && [fits $index $site $width]} {
          set best [list $index $site]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free run of $width sites near ([join $point {, }])"
  }
  return $best
}

# CELLS, TIES AND PLACES
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set spare_cells {}
set spare_ties {}
foreach target $targets {
  lassign $target region number clock centre
  set prefix spare_${region}_$number
  set tie_net [make_net ${prefix}_tie_low]
  lappend spare_ties $tie_net
  set cells {}
  foreach {kind master count} $spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
      set cell [make_instance ${prefix}_${kind}_$i $master]
      lappend cells $cell
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      switch $kind {
        tielo {
          connect_pin $tie_net $outputs
        }
        tiehi {}
        sdfh {
          # SI rides on scan_en until the chains are stitched.
          foreach pin $inputs {
            switch [get_property $pin lib_pin_name] {
              D   { connect_pin $tie_net $pin }
              CLK { connect_pin [get_nets -of_objects [get_ports $clock]] $pin }
              SE  { connect_pin $scan_enable $pin }
              SI  { connect_pin $scan_enable $pin }
            }
          }
        }
        default {
          foreach pin $inputs {
            connect_pin $tie_net $pin
          }
        }
      }
    }
  }

  # Widest first, so that the flops take the middle
  set by_width [lsort -integer -decreasing -index 1 [lmap cell $cells {
    list $cell [[[$block findInst [get_full_name $cell]] getMaster] getWidth]
  }]]
  foreach entry $by_width {
    lassign $entry cell width
    set inst [$block findInst [get_full_name $cell]]
    set sites [expr {$width / $site_width}]
    lassign [nearest_run $centre $sites] index site
    for {set step 0} {$step < $sites} {incr step} {
      set taken($index,[expr {$site + $step}]) 1
    }
    set orient [lindex [segment_of $index $site [expr {$site + $sites - 1}]] 2]
    $inst setOrient $orient
    $inst setLocation [expr {[$core xMin] + $site * $site_width}] [expr {[$core yMin] + $index * $row_height}]
    $inst setPlacementStatus FIRM
  }
  lappend spare_cells {*}$cells
  puts [format "spare cluster %s: %d cells at (%.2f, %.2f) um" $prefix [llength $cells] \
    {*}[lmap value $centre { expr {$value / [$block getDefUnits]} }]]
}

# READ-DATA HOOKS
# In the fast grade the read path into the low bits of u_regs' read data has
# no room for a spare gate in front of the register (run r32), so an AO22x1
# stands there in the base with both A inputs on the present input and both
# B inputs tied low. An ECO that ORs a term into one of these bits moves only
# the B inputs, and the present path keeps the delay that the base was
# repaired with.
foreach bit [setting SPARE_HOOK_BITS] {
  set register [get_cells "u_regs/read_data\\\[$bit\\\]*"]
  if {[llength $register] != 1} {
    error "read-data hook $bit: [llength $register] registers match"
  }
  set d_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
  set present [get_nets -of_objects $d_pin]
  set hook [make_instance spare_hook_read_data_$bit AO22x1_ASAP7_75t_R]
  set output [make_net spare_hook_read_data_${bit}_y]
  set inst [$block findInst [get_full_name $register]]
  lassign [$inst getLocation] x y
  set tie_low ""
  set tie_distance 0
  foreach net $spare_ties {
    if {![string match "spare_regs_read_*" [get_full_name $net]]} continue
    set driver [$block findInst [string map {_tie_low _tielo_0} [get_full_name $net]]]
    lassign [$driver getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$tie_low eq "" || $distance < $tie_distance} {
      set tie_low $net
      set tie_distance $distance
    }
  }
  if {$tie_low eq ""} {
    error "read-data hook $bit: no cluster at the read-data registers"
  }
  disconnect_pin $present $d_pin
  connect_pin $output $d_pin
  foreach pin [get_pins -of_objects $hook -filter "direction == input"] {
    switch [get_property $pin lib_pin_name] {
      A1 - A2 { connect_pin $present $pin }
      B1 - B2 { connect_pin $tie_low $pin }
    }
  }
  connect_pin $output [get_pins -of_objects $hook -filter "direction == output"]
  set hook_inst [$block findInst [get_full_name $hook]]
  set sites [expr {[[$hook_inst getMaster] getWidth] / $site_width}]
  lassign [nearest_run [list $x $y] $sites] index site
  for {set step 0} {$step < $sites} {incr step} {
    set taken($index,[expr {$site + $step}]) 1
  }
  $hook_inst setOrient [lindex [segment_of $index $site [expr {$site + $sites - 1}]] 2]
  $hook_inst setLocation [expr {[$core xMin] + $site * $site_width}] [expr {[$core yMin] + $index * $row_height}]
  $hook_inst setPlacementStatus FIRM
  lappend spare_cells $hook
  lappend spare_ties $output
  puts "read-data hook $bit: [get_full_name $register], B inputs on [get_full_name $tie_low]"
}

# DONT TOUCH
# Repair must neither size, buffer nor remove a spare gate or tie, nor split a
# tie net. The flops stay free, because a dont_touch flop stops the clock
# tree builder.
foreach cell $spare_cells {
  if {![string match SDFH* [get_property $cell ref_name]]} {
    set_dont_touch $cell
  }
}
foreach net $spare_ties {
  set_dont_touch $net
}
puts "spare cells: [llength $spare_cells] in [llength $targets] clusters"

# RECORD
# The spare report holds every later layout to these places.
set record [open [setting STAGE_DIR]/spare_cells.tsv w]
foreach cell $spare_cells {
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  puts $record [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
close $record
