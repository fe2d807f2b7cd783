# The square derivative: release 1.4's ECO function (STATUS.BUSY, ID
# 0x47504D03) at 1.125 GHz in a 1:1 outline, synthesized from the patched copy.
include = ["signoff/gpm_refine_square.limits.toml", "signoff/gpm_refine_square.power.toml", "signoff/gpm_refine.common.toml"]
design = "build/eco/source/design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/gpm_refine_square/synth/gpm_refine.v"
def = "build/gpm_refine_square/final/gpm_refine.def"
gds = "build/gpm_refine_square/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_square_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload"

# TARGETS OF THE DERIVATIVE
# From the estimate in the implementation plan (square derivative)
[[goal]]
figure = "cell_area_um2"
max = 8300

[[goal]]
figure = "power_mw"
max = 48.5
