proc setting {name} {
  return [string trim $::env($name)]
}

set_thread_count [setting THREADS]

# LIBRARIES
# Each corner's list holds the SRAM views too, which are typical only.
set corners [setting CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(INPUT_DB)

# CONSTRAINTS
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
# Hold repair takes the longer delay cells: an HB4xp67 gives about three
# times the delay of an HB1xp67 for under twice its area.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
source [file join [file dirname [info script]] setup_vts.tcl]
