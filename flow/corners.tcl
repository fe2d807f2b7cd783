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
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
