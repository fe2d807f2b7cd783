set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set block [ord::get_db_block]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]

# INCREMENTAL GLOBAL ROUTE
# Only the nets that the import touched lose their wires, so every other wire
# of 1.0 stays as it is.
global_route -start_incremental
set count 0
set channel [open [setting ECO_TOUCHED]]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
close $channel
global_route -end_incremental
puts "nets routed again: $count"

# DETAILED ROUTE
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

# CHECKPOINT
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

set report [open $out_dir/route.rpt w]
puts $report "nets routed again: $count"
puts $report "antenna violations: $antennas"
close $report
