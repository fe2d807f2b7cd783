source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, so that the top sees
# one small load and the block's own wiring stays inside. The buffers and their
# pin nets are kept from repair: resized to hold cells, the output drivers gave
# an abutted neighbor's input slews near the end of the Liberty tables, and a
# rebuffered input pin carried the wire to its register. Hold delay goes inside.
buffer_ports -inputs -buffer_cell [setting PORT_INPUT_BUFFER]
buffer_ports -outputs -buffer_cell [setting PORT_OUTPUT_BUFFER]

set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[$bterm getName] in [setting PORT_BUFFERS_FREE]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] in [list [setting PORT_INPUT_BUFFER] [setting PORT_OUTPUT_BUFFER]]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
  }
}
puts "Port buffers kept from repair: $port_buffers"

# CHAIN PORT CELLS
source [file join [file dirname [info script]] chain_ports.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
repair_setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# SUPPLY
global_connect
check_power_grid -net VDD -error_file $stage_dir/grid_vdd.rpt
check_power_grid -net VSS -error_file $stage_dir/grid_vss.rpt

# The clock tree builder needs the chain registers free.
foreach inst $chain_registers {
  $inst setDoNotTouch 0
}

# CHECKPOINT
write_db $stage_dir/[setting DESIGN_NAME].odb
write_def $stage_dir/[setting DESIGN_NAME].def
write_verilog $stage_dir/[setting DESIGN_NAME].v

# TIMING
estimate_parasitics -placement
set report $stage_dir/detail_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 >> $report

# CONGESTION
# A trial global route shows where the placement crowds the wires. It is not
# kept: the database above is written before it.
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose

exit
