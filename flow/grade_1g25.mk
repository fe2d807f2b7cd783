# The 1.25 GHz grade: clk_core at 800 ps (constraints/gpm_refine_1g25_func.sdc).
# Settings that differ from the 1.125 GHz grade's, each with its reason.
export CLOCK_PERIOD_PS = 800.0

# LIBRARIES
# Synthesis maps to SLVT where a path needs it at 800 ps, in place of wider
# adders and larger cells (flops stay LVT). After it, only setup repair may take
# SLVT cells. Fill, decap, hold cells and the clock tree stay LVT and RVT.
SYNTH_VTS             = LVT RVT SLVT
export FLOW_VTS       = L R SL
export SETUP_ONLY_VTS = SL

# FILL
# Filler placement needs fillers of each implant that the rows hold, SLVT too.
FILL_VTS = L R SL

# CEILINGS
# From the estimate in the release notes (release 1.3, plan and estimate of the
# 1.25 GHz grade): make buffer-report and make power-breakdown fail over them.
BUFFER_CEILINGS = added 9000 placed 60000 hold 2500 scan_hold 500
POWER_CEILINGS = SRAM macros=15.0; flip-flops=14.5; clock tree and gates=5.8; combinational logic=6.3; hold cells + repair and port buffers=1.0

# The read path into the low read-data bits leaves no room for a spare gate
# at this period (run r32), so those bits take a hook in the base.
export SPARE_HOOK_BITS = 0 1 2 3
