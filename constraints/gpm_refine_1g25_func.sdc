# Functional mode of the 1.25 GHz grade: clk_core at 800 ps and clk_cfg at
# 1,600 ps. Every other constraint, the port budgets in picoseconds among
# them, is the 1.125 GHz grade's.
set ::clk_core_period 800.0
source [file join [file dirname [info script]] gpm_refine_func.sdc]
