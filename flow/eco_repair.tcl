set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]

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

proc drv_count {} {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all {VIOLATED} $text]
}

# NEW CELLS ONLY
# Every cell of 1.0 and every net without a pin on a new cell is held, so
# that repair sizes and buffers only what the import added.
set added {}
set channel [open [setting ECO_ADDED]]
foreach line [split [string trim [read $channel]] \n] {
  dict set added [lindex [split $line \t] 0] 1
}
close $channel

set held_cells {}
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set free_nets [$net getName] 1 }
    }
  } else {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} { lappend held_nets $net }
}
foreach inst $held_cells {
  $inst setDoNotTouch true
}
puts "held: [llength $held_cells] cells, then [llength $held_nets] nets for hold repair"

# TIMING ON THE ECO ROUTES
annotate_extracted
set report [open $out_dir/repair.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps, slew, capacitance and fanout misses %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [drv_count]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_before.rpt

# REPAIR
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Setup first: sizing the copied gates before any buffer goes in served
# better than repair_design first, after which repair_timing found nothing
# it would change.
global_route -start_incremental
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]

# Hold buffers go only on nets that reach a new cell, so that no path of 1.0
# changes.
foreach net $held_nets {
  $net setDoNotTouch true
}
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of the repair's new and resized cells are routed again.
set touched {}
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr repair_cells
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
puts $report "repair: $repair_cells cells added or resized, [dict size $touched] nets routed again"

annotate_extracted
set violations [drv_count]
puts $report [format "after: setup %.1f ps, hold %.1f ps, slew, capacitance and fanout misses %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] $violations]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_after.rpt

set channel [open $out_dir/repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} continue
  puts $channel "$name\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]"
}
close $channel

# Holds come off before the database is written, so that later stages see plain cells and nets.
foreach inst $held_cells {
  $inst setDoNotTouch false
}
foreach net $held_nets {
  $net setDoNotTouch false
}

# CHECKPOINT
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
close $report
if {$violations > 0} {
  error "$violations slew, capacitance or fanout misses are left after the ECO repair"
}
