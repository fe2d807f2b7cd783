set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells go first because the first library sets the time unit,
# and the SRAM views are in ns.
read_liberty {*}$::env(SLOW_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# Every flop must map to DFFHQN, which the floorplan step swaps for its SDFH
# twin, and be LVT. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# REGISTERS
# Keep every register of the RTL, constant and equal ones too, so that the
# netlist pairs register by register with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units stay as modules for the cell count, with logic optimised across them.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The estimate takes paths 5% longer than the layout's derate alone, to leave
# room for the slower SDFH flops that the floorplan step swaps in.
set_layout_estimate -figures {derate 0.05}

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$design.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Cells by instance of the top, for the unit table
set count [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    dict incr count $unit
}
set report [open $out_dir/units.txt w]
dict for {unit cells} $count {
    puts $report [format "%-24s %7d" $unit $cells]
}
close $report
