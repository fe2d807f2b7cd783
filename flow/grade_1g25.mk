# The 1.25 GHz grade: clk_core at 800 ps (constraints/gpm_refine_1g25_func.sdc).
# Settings that differ from the 1.125 GHz grade's, each with its reason.
export CLOCK_PERIOD_PS = 800.0

# LIBRARIES
# Setup repair may take SLVT cells on the paths that LVT and RVT cannot close
# at 800 ps. Fill, decap, flops before repair and the clock tree stay LVT/RVT.
export FLOW_VTS       = L R SL
export SETUP_ONLY_VTS = SL
