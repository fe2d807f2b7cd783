source flow/load.tcl

set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# GLOBAL PLACEMENT
# The placer's own repair passes are turned off: on 1.0 they kept 3,318 buffers
# for timing on placement estimates, before any net was known to need one.
# Detailed placement repairs the nets that break a limit, and setup repair the
# paths that miss.
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] -keep_resize_below_overflow 0

# SPARE CELLS
# Ahead of the chains, so that stitching takes the spare flops
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# The chains are new nets: let the placer settle them before repair.
global_placement -incremental -timing_driven -routability_driven -density [setting PLACE_DENSITY] \
  -keep_resize_below_overflow 0

# Legalize here, so that this checkpoint keeps its cells out of the macro halos
# and within reach of their taps when it is checked.
detailed_placement
check_placement

# SUPPLY
global_connect
check_power_grid -net VDD -error_file $stage_dir/grid_vdd.rpt
check_power_grid -net VSS -error_file $stage_dir/grid_vss.rpt

# CHECKPOINT
write_db $stage_dir/[setting DESIGN_NAME].odb
write_def $stage_dir/[setting DESIGN_NAME].def
write_verilog $stage_dir/[setting DESIGN_NAME].v

# REPORTS
estimate_parasitics -placement
set report $stage_dir/place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report

exit
