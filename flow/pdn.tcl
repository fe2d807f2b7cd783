# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M2 doubles the M1 rails. The M2 tracks step over the row edges, so the rails
# cost no signal track.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 run over the macros too, whose obstructions stop at M4.
add_pdn_stripe -grid core -layer M5 -width [setting PDN_M5_WIDTH] -spacing 0.072 \
  -pitch [setting PDN_M5_PITCH] -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width [setting PDN_M6_WIDTH] -spacing 0.096 \
  -pitch [setting PDN_M6_PITCH] -offset 0.5 -snap_to_grid

# The M7 straps are the block's supply pins. The first net takes the first free
# track of a group and the second net the first free track of the next group,
# so that the top's track between them stays clear. The offset counts to the
# strap's centre line.
set m7_width [setting PDN_M7_WIDTH]
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_first [lindex [$m7_grid getGridX] 0]
set m7_group [lindex [$m7_grid getGridPatternX 0] 2]
set m7_core_left [[[ord::get_db_block] getCoreArea] xMin]
set m7_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
while {$m7_first < $m7_core_left} {
  incr m7_first $m7_group
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {double($m7_group) / $m7_dbu - $m7_width}] \
  -pitch [setting PDN_M7_PITCH] -offset [expr {double($m7_first - $m7_core_left) / $m7_dbu}] -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts from the stock via arrays stand closer than the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [setting PDN_M67_CUT_PITCH]

# MACRO GRID
# The fakerams bring their supply as horizontal M4 bars across the whole macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [setting MACROS] \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
