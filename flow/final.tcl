set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]

# LAYOUT FILES
# Written before extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [setting PHYSICAL_CELLS] $out_dir/$design.v

# CHAIN PORT CELLS
# Detailed placement listed them, and no later stage may have changed them.
# An ECO's layout names its base's record in CHAIN_RECORD.
set chain_record [file join [file dirname $out_dir] detail_place chain_cells.tsv]
if {[info exists ::env(CHAIN_RECORD)]} {
  set chain_record $::env(CHAIN_RECORD)
}
puts [exec $::env(PYTHON_EXE) scripts/chain_cells.py --record $chain_record --def $out_dir/$design.def]

# EXTRACTION
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same values; each is still read with its own -corner, so that no corner
# keeps the estimates of another.
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach corner [setting CORNERS] {
  write_spef $out_dir/${design}_$corner.spef
}
foreach corner [setting CORNERS] {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# TIMING BY CORNER
set report $out_dir/final.rpt
report_design_area > $report
foreach corner [setting CORNERS] {
  puts $corner
  sta::with_output_to_variable summary {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  set channel [open $report a]
  puts $channel "CORNER $corner"
  puts -nonewline $channel $summary
  close $channel
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/hold_$corner.rpt
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
set channel [open $report a]
clock_figures $channel [setting CORNERS]
close $channel
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
