proc setting {name} {
  return [string trim $::env($name)]
}

set_thread_count [setting THREADS]

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design [setting DESIGN_NAME]
}

# CONSTRAINTS
# Scan enable left free, so that repair covers the shift paths too
set ::scan_free 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_FILE)

# The platform prices clock wires at the lower layers' resistance, and the tree
# will run on M5, which has less than half of it.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]

# DFFHQx4 has no scan twin, so repair must not bring it back.
# Hold repair takes the longer delay cells: an HB4xp67 gives about three
# times the delay of an HB1xp67 for under twice its area.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
source [file join [file dirname [info script]] setup_vts.tcl]
