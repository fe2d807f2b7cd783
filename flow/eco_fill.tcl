set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]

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
set report [open $out_dir/fill.rpt w]
puts $report "router violations after fill: $violations"
close $report
if {$violations > 0} {
  error "$violations router violations are left, see $out_dir/drc_filled.rpt"
}
