# Functional mode of the 1.25 GHz grade: clk_core at 800 ps and clk_cfg at
# 1,600 ps. Every other constraint, the port budgets in picoseconds among
# them, is the 1.125 GHz grade's.
set ::clk_core_period 800.0
source [file join [file dirname [info script]] gpm_refine_func.sdc]

# READ ADDRESS MARGIN
# The layout flow repairs the AXI read path 100 ps inside its budget, so that
# a metal-only ECO can put a spare gate in front of the read-data registers
# at this period, where one AO22x1 cost 116 ps in run r31. Sign-off and the
# timing views read the budget itself. The repair stages set ::scan_free,
# and the hold ECO on the routed database is the stage that reads its guides
# from ROUTE_GUIDES; without the margin there it put an HB3xp67 in front of
# read_data[0] (run r32).
if {([info exists ::scan_free] && $::scan_free) || [info exists ::env(ROUTE_GUIDES)]} {
    set_input_delay {*}$cfg_arrival -max [expr {978 + 100}] [get_ports {s_axi_arvalid s_axi_araddr[*]}]
}
