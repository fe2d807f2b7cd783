set ::clock_tree_built 1
# Scan enable left free, so that repair covers the shift paths too
set ::scan_free 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]

# LAYERS
# Clock nets above the leaves keep to M5 and M6, where the trunk's rule lives.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_TRUNK_LAYERS]
foreach {layer adjustment} [setting ROUTE_LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow that is left, so
# detailed routing never starts on a congested placement.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# CLK_CFG BALANCE ON GLOBAL ROUTES
# The tree was balanced on placement estimates, which price the wires of
# clk_core's tree higher than the routes do. clk_cfg owes much of its delay to
# the balance buffers at its root and so comes out late. As many of those
# buffers are taken out as bring its mean arrival nearest to that of clk_core.
set cfg_port_net [get_nets -of_objects [get_ports clk_cfg]]
set balance {}
set net $cfg_port_net
while 1 {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} break
  set cell [get_property [lindex $loads 0] instance]
  if {![string match clock_balance* [get_full_name $cell]]} break
  lappend balance $cell
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
set core_pins [all_registers -clock clk_core -clock_pins]
set cfg_pins [all_registers -clock clk_cfg -clock_pins]
set late_by [expr {[lindex [arrival_stats $cfg_pins ss] 1] - [lindex [arrival_stats $core_pins ss] 1]}]
foreach cell $balance { unset_dont_touch $cell }
set removed 0
foreach cell $balance {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set delay [expr {[arrival $output ss] - [arrival $input ss]}]
  if {$late_by < $delay / 2} break
  set upstream [get_nets -of_objects $input]
  set downstream [get_nets -of_objects $output]
  foreach load [get_pins -of_objects $downstream -filter "direction == input"] {
    disconnect_pin $downstream $load
    connect_pin $upstream $load
  }
  disconnect_pin $upstream $input
  delete_instance $cell
  delete_net $downstream
  set late_by [expr {$late_by - $delay}]
  incr removed
}
foreach cell [lrange $balance $removed end] { set_dont_touch $cell }
puts [format "clk_cfg: %d balance buffers taken out, left %.1f ps later than clk_core" $removed $late_by]

repair_design
repair_setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]

# CLOCK SLEW ON GLOBAL ROUTES
# The builder's leaves meet the sink aim on placement estimates, but a long
# routed run to a few far loads can still break the SDC's clock-path limit
# once extracted. Any tree net whose worst load slew at ss comes within
# CLOCK_SLEW_MARGIN of that limit gets the smallest stronger driver that
# clears it. Upsizing, unlike a split, adds no stage to the insertion.
proc worst_load_slew {net corner} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    sta::with_output_to_variable text { report_slews -corner $corner $pin }
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall]} {
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}

proc clock_tree_nets {} {
  set tree {}
  set nets [lmap port {clk_core clk_cfg} { get_nets -of_objects [get_ports $port] }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      set output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
      if {[llength $output] == 1} { lappend nets [get_nets -of_objects $output] }
    }
  }
  return $tree
}

estimate_parasitics -global_routing
sta::with_output_to_variable text {
  report_check_types -max_slew -verbose -scenes ss -net [get_full_name [get_nets -of_objects [get_ports clk_core]]]
}
regexp {max slew\s+([0-9.]+)} $text - slew_limit
set slew_aim [expr {$slew_limit - [setting CLOCK_SLEW_MARGIN]}]
set vt [setting CTS_VT]
set drives [lmap size {4 6f 8 12f 16f 24} { string cat BUFx$size _ASAP7_75t_ $vt }]
foreach net [clock_tree_nets] {
  set slew [worst_load_slew $net ss]
  if {$slew <= $slew_aim} continue
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_property $driver instance]
  set kept [get_property $cell ref_name]
  set first [lsearch $drives $kept]
  if {$first < 0 || [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
    puts [format "clock slew: %s %.1f ps at ss, driver %s not resizable" [get_full_name $net] $slew $kept]
    continue
  }
  set best $kept
  set best_slew $slew
  foreach size [lrange $drives [expr {$first + 1}] end] {
    replace_cell $cell [lindex [get_lib_cells */$size] 0]
    set trial [worst_load_slew $net ss]
    if {$trial < $best_slew} {
      set best $size
      set best_slew $trial
    }
    if {$trial <= $slew_aim} break
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  puts [format "clock slew: %s %.1f ps at ss (aim %.1f), %s %s to %s, %.1f ps" \
    [get_full_name $net] $slew $slew_aim [get_full_name $cell] $kept $best $best_slew]
}

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

# CHECKPOINT
write_db $out_dir/${design}_global.odb
write_guides $out_dir/$design.guide

# REPORTS
estimate_parasitics -global_routing
set report $out_dir/global_route.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
set channel [open $report a]
clock_figures $channel [setting CORNERS]
close $channel
foreach corner [setting CORNERS] {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_global.rpt
source [file join [file dirname [info script]] hold_endpoints.tcl]
write_hold_endpoints $out_dir/hold_endpoints.tsv ff 60

# Detailed routing takes most of an hour, so a placement whose setup misses
# by more than ROUTE_SETUP_LIMIT stops here.
set worst [sta::worst_slack -max]
if {$worst < -[setting ROUTE_SETUP_LIMIT]} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps on global routes"
}
