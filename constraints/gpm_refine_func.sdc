# CLOCKS
# clk_core's period in ps is the 1.125 GHz grade's, unless the 1.25 GHz
# grade's constraints (gpm_refine_1g25_func.sdc) set it before they read this
# file. clk_cfg is clk_core's source divided by two, rising edges aligned.
if {![info exists ::clk_core_period]} {
    set ::clk_core_period 888.9
}
create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
create_clock -name clk_cfg -period [expr {2 * $::clk_core_period}] -waveform [list 0 $::clk_core_period] [get_ports clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path slew at ss. Wires are the same at every corner and cells only
# faster at tt, so this keeps every clock pin under the 60 ps of tt.
set_max_transition 60 -clock_path [all_clocks]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_cfg is divided from clk_core's source at the top, and the two rising
# edges may arrive up to 50 ps apart, so paths between them get 50 ps more.
set_clock_uncertainty -from clk_core -to clk_cfg -setup 77
set_clock_uncertainty -from clk_cfg -to clk_core -setup 77
set_clock_uncertainty -from clk_core -to clk_cfg -hold 58
set_clock_uncertainty -from clk_cfg -to clk_core -hold 58

# MODE
# The layout flow sets ::scan_free so that its hold repair also sees the scan
# enable and shift paths, which sign-off times in the shift mode.
if {![info exists ::scan_free] || !$::scan_free} {
    # Functional mode holds scan shift off. Shift paths are timed in the shift mode.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow frees scan_en for hold repair only. Its setup belongs to the
    # shift mode at 5 ns, and at the functional period the scan enable tree
    # would take setup repair that no mode asks for.
    set_false_path -setup -from [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# Timing views are written from this file with ::no_driving_cell set, because
# the top times its own drivers into the block's pins.
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# clk_core: job stream, reset and scan 1 to 7 (west)
set core_west_inputs [get_ports {job_valid job_data[*] job_last rst_core_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_west_outputs [get_ports {job_ready scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 356 $core_west_inputs
set_input_delay {*}$core_arrival -min 0 $core_west_inputs
set_output_delay {*}$core_arrival -max 356 $core_west_outputs
set_output_delay {*}$core_arrival -min 0 $core_west_outputs

# clk_core: result chain (south and north)
set chain_inputs [get_ports {chain_s_valid chain_s_data[*] chain_n_credit}]
set chain_outputs [get_ports {chain_n_valid chain_n_data[*] chain_s_credit}]
set_input_delay {*}$core_arrival -max 311 $chain_inputs
set_input_delay {*}$core_arrival -min 0 $chain_inputs
set_output_delay {*}$core_arrival -max 311 $chain_outputs
set_output_delay {*}$core_arrival -min 0 $chain_outputs

# clk_cfg: register slave and reset (east)
set cfg_east_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready rst_cfg_n}]
set cfg_east_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_arrival -max 978 $cfg_east_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_east_inputs
set_output_delay {*}$cfg_arrival -max 978 $cfg_east_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_east_outputs

# clk_cfg: scan chain 0 (west)
set cfg_scan_inputs [get_ports {scan_in[0]}]
set cfg_scan_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$cfg_arrival -max 356 $cfg_scan_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_arrival -max 356 $cfg_scan_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_scan_outputs
