# One mode a session, because read_sdc adds to whatever an earlier file set.
# The tree is taken as built, so that the port budgets name their reference
# register from the routed clock arrivals, as at sign-off.
set ::clock_tree_built 1

proc setting {name} {
  return [string trim $::env($name)]
}

set design [setting DESIGN_NAME]
set final_dir [setting FINAL_DIR]
set corners [setting CORNERS]
set_thread_count [setting THREADS]

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $final_dir/$design.odb
foreach corner $corners {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}

# CONSTRAINTS
read_sdc [setting MODE_SDC]
write_sdc [setting SDC_OUT]
