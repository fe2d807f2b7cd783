set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]
read_guides [setting ROUTE_GUIDES]

# EXTRACTED PARASITICS
# Hold repair on global routes reads the fast corner's hold about 10 ps
# better than extraction does, on wire-heavy input and scan paths. This round
# repairs hold once more on the extracted routes.
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach corner [setting CORNERS] {
  write_spef $out_dir/${design}_$corner.spef
}
foreach corner [setting CORNERS] {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}
set report [open $out_dir/hold_eco.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR
# Only new and resized cells may move, so that every other wire stays.
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
puts $report [format "after repair, on the old routes' parasitics: hold %.1f ps" [sta::worst_slack -min]]

# Nets of new and resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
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
puts $report "[dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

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
