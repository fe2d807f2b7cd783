# The derivative wide: release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03)
# at 1.125 GHz in the grades' outline and slot, with one 256 x 256 prediction
# macro a side in place of each pair of 256 x 128 macros, four macros in all.
# It is synthesized from the patched copy with its own change (flow/wide_source.mk).
include = ["signoff/gpm_refine_wide.limits.toml", "signoff/gpm_refine.power.toml", "signoff/gpm_refine_wide.common.toml",
           "signoff/gpm_refine_wide.dropin.toml"]
design = "build/wide/source/design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/gpm_refine_wide/synth/gpm_refine.v"
def = "build/gpm_refine_wide/final/gpm_refine.def"
gds = "build/gpm_refine_wide/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload"

# TARGETS OF THE DERIVATIVE
# From the estimate in the implementation plan (wide derivative)
[[goal]]
figure = "cell_area_um2"
max = 8300

[[goal]]
figure = "power_mw"
max = 48.5

[[goal]]
figure = "placed_cells"
max = 56000
