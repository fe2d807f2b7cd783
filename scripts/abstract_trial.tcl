# A top with one instance of the abstract and a wire from every pin to a port
# on the top's edge, routed on M2 to M7. The instance stands TRIAL_OFFSET um
# above a multiple of 0.192 um, so that 0.032 puts its M4 and M6 pins half a
# track off the top's grid, as every other instance of a column is.
proc setting {name} {
  return [string trim $::env($name)]
}

set work [setting TRIAL_WORK]
file mkdir $work
set_thread_count [setting TRIAL_THREADS]

foreach lef [setting TRIAL_LEFS] {
  read_lef $lef
}
read_lef [setting TRIAL_ABSTRACT]

# TOP
# One port a pin, named and sized as the block's, from the abstract's master.
set master [[ord::get_db] findMaster [setting TRIAL_CELL]]
if {$master eq "NULL"} {
  error "no master [setting TRIAL_CELL] in [setting TRIAL_ABSTRACT]"
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set high [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit) : $bit}]
    dict set buses $bus [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set ports {}
set connections {}
dict for {bus entry} $buses {
  lassign $entry direction high
  lappend ports "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$bus"
  lappend connections "    .$bus\($bus\)"
}
set channel [open $work/trial_top.v w]
puts $channel "module trial_top (\n[join $ports ",\n"]\n);\n  [setting TRIAL_CELL] u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $channel
read_verilog $work/trial_top.v
link_design trial_top

# FLOORPLAN
# 20 um of routing room on every side of the instance
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set x [expr {0.192 * 109}]
set y [expr {0.192 * 124 + [setting TRIAL_OFFSET]}]
set die_width [expr {0.192 * ceil(($width + 2 * $x) / 0.192)}]
set die_height [expr {0.270 * ceil(($height + 2 * $y) / 0.270)}]
initialize_floorplan -site [setting TRIAL_SITE] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source [setting TRIAL_TRACKS]
set inst [$block findInst u_block]
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.5

# ROUTE
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/drc.rpt
set violations 0
set channel [open $work/drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type*" [string trim $line]]} { incr violations }
}
close $channel
write_def $work/trial_top.def
puts "abstract_trial: [llength [$master getMTerms]] pins, offset [setting TRIAL_OFFSET] um, $violations router violations"
if {$violations > 0} {
  error "abstract_trial: $violations router violations, see $work/drc.rpt"
}
