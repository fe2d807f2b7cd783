# Each corner's view is written in a session of its own: with several corners
# loaded, every view takes the slow clock-to-output and hides hold at the top.
# The driving cells of the SDC are left out, because the top times its own
# drivers into the block's pins and would count them twice.
set ::clock_tree_built 1
set ::no_driving_cell 1
source [file join [file dirname [info script]] corners.tcl]

set design [setting DESIGN_NAME]
set out_dir [setting STAGE_DIR]
set corner [setting CORNERS]
set final_dir [setting FINAL_DIR]

read_spef -corner $corner $final_dir/${design}_$corner.spef

# TIMING VIEW
# The SDC's derates stay set here. write_timing_model leaves them out of the
# clock-to-output arcs, which the top derates, and folds them into the setup
# and hold arcs, which the top does not.
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written once, from the slow session.
# The abstract keeps the drawn shapes, whose obstructions flow/abstract_obs.py
# then replaces by the closed layers.
if {$corner eq [lindex [setting VIEW_CORNERS] 0]} {
  write_abstract_lef -bloat_factor [setting ABSTRACT_BLOAT] $out_dir/${design}_drawn.lef
  write_verilog -remove_cells [setting PHYSICAL_CELLS] $out_dir/$design.v
  write_sdc $out_dir/$design.sdc
  foreach name [glob $final_dir/${design}_*.spef] {
    file copy -force $name $out_dir
  }
}
