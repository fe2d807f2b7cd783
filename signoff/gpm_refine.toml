# The 1.125 GHz grade, the main product.
include = ["signoff/gpm_refine.limits.toml", "signoff/gpm_refine.power.toml", "signoff/gpm_refine.common.toml", "signoff/gpm_refine.dropin.toml"]
design = "design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/gpm_refine/synth/gpm_refine.v"
def = "build/gpm_refine/final/gpm_refine.def"
gds = "build/gpm_refine/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload"

# TARGETS OF RELEASE 1.2
# Ceilings from the estimate in the release notes (release 1.2, plan and estimate)
[[goal]]
figure = "cell_area_um2"
max = 8300

[[goal]]
figure = "power_mw"
max = 48.5
