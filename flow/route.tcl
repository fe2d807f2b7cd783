set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]
read_guides $out_dir/$design.guide

# DETAILED ROUTE
# The reserved M7 tracks have no track in the database, so the router cannot
# take them; -spread_off_track would let wires leave the tracks and is not used.
detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}

# FILL
# Every row is filled, decap first where it fits, because the layout checks
# want no gaps between cells.
filler_placement [setting FILL_CELLS]
global_connect
check_placement

# CHECKPOINT
# Written before any extraction, which drops the router's patches.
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
set report [open $out_dir/route.rpt w]
puts $report "router violations after fill: $violations"
puts $report "antenna violations: $antennas"
close $report
if {$violations > 0} {
  error "$violations router violations are left, see $out_dir/drc_filled.rpt"
}
