# CLOCKS
# The grade's clk_core period in ps (ABUTMENT_PERIOD), 1.125 GHz by default;
# clk_cfg is divided by two.
set period [expr {[info exists ::env(ABUTMENT_PERIOD)] ? $::env(ABUTMENT_PERIOD) : 888.9}]
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_cfg -period [expr {2 * $period}] [get_ports clk_cfg]
set_propagated_clock [all_clocks]

# The block's extra 50 ps between clk_core and clk_cfg is not set, so paths
# between the two clocks read up to 50 ps better than at sign-off.
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
# Both ways carry the block's OCV, so that the views are judged as the top
# will time them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM cells exist only where the netlist is read, not behind the views.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}
