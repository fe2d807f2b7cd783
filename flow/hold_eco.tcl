set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]
read_guides [setting ROUTE_GUIDES]

proc annotate_extracted {} {
  global design out_dir
  extract_parasitics -ext_model_file [setting RCX_RULES]
  foreach corner [setting CORNERS] {
    write_spef $out_dir/${design}_$corner.spef
  }
  foreach corner [setting CORNERS] {
    read_spef -corner $corner $out_dir/${design}_$corner.spef
  }
}

# Every cell that is placed now is locked, so that only new cells move.
proc lock_cells {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Nets of new and resized cells lose their wires and are routed again.
proc route_changes {locked} {
  global block out_dir
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -verbose 1
  set ::masters {}
  return [dict size $touched]
}

proc drv_count {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all {VIOLATED} $text]
}

# HOLD ON EXTRACTED ROUTES
# Hold repair on global routes reads the fast corner's hold about 10 ps
# better than extraction does, on wire-heavy input and scan paths. This round
# repairs hold once more on the extracted routes.
annotate_extracted
source [file join [file dirname [info script]] hold_endpoints.tcl]
write_hold_endpoints $out_dir/hold_endpoints.tsv ff 60
set report [open $out_dir/hold_eco.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers

# SETUP ON EXTRACTED ROUTES
# Setup repair on global routes can leave a few picoseconds that extraction
# shows at SS. Such a layout gets one round of sizing, buffering and flavour
# swaps here. Pin swaps and gate copies are left out, because they move loads
# between nets whose wires would stay. A resized cell is freed to be legalized,
# and only the changed cells' nets are routed again.
if {[sta::worst_slack -max] < [setting ECO_SETUP_MARGIN]} {
  set locked [lock_cells]
  global_route -start_incremental
  repair_setup -setup_margin [setting ECO_SETUP_MARGIN] -sequence size,buffer,vt_swap
  foreach inst $locked {
    if {[dict get $::masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts $report [format "after setup repair, on the old routes' parasitics: setup %.1f ps" [sta::worst_slack -max]]
  puts $report "[route_changes $locked] nets routed again"
  annotate_extracted
  puts $report [format "after setup repair, extracted: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

set locked [lock_cells]
global_route -start_incremental
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
puts $report [format "after hold repair, on the old routes' parasitics: hold %.1f ps" [sta::worst_slack -min]]
puts $report "[route_changes $locked] nets routed again"

# SLEW AND LOAD ON THE NEW ROUTES
# A hold buffer sees no wire on its new net while it is chosen, so one placed
# far from its load can break the slew and capacitance limits (an HB1xp67
# before an SRAM pin reached 544 ps). Those are repaired on the new routes.
annotate_extracted
set violations [drv_count]
puts $report "slew, capacitance and fanout misses on the new routes: $violations"
if {$violations > 0} {
  set locked [lock_cells]
  global_route -start_incremental
  repair_design
  puts $report "[route_changes $locked] nets routed again after repair_design"
  annotate_extracted
  set violations [drv_count]
  puts $report "slew, capacitance and fanout misses after repair_design: $violations"
  if {$violations > 0} {
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "$violations slew, capacitance or fanout misses are left after the hold ECO"
  }
}
puts $report [format "after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# FILL
filler_placement [setting FILL_CELLS]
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
puts $report "router violations after fill: $violations"
close $report
if {$violations > 0} {
  error "$violations router violations are left, see $out_dir/drc_filled.rpt"
}
exit
