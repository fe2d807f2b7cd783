# The 1.25 GHz grade: clk_core at 800 ps, clk_cfg at 1,600 ps.
include = ["signoff/gpm_refine_1g25.limits.toml", "signoff/gpm_refine.power.toml", "signoff/gpm_refine.common.toml", "signoff/gpm_refine.dropin.toml"]
design = "design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/gpm_refine_1g25/synth/gpm_refine.v"
def = "build/gpm_refine_1g25/final/gpm_refine.def"
gds = "build/gpm_refine_1g25/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# POWER
# The workload run at the grade's own period: the bench takes the first
# +period_ns, so this run's clk_core toggles at 800 ps.
[power]
mode = "func"
workload = "test=workload,period_ns=0.8"

# TARGETS OF THE 1.25 GHZ GRADE
# Beyond the limits' goals, from the estimate in the release notes (release
# 1.3, plan and estimate of the 1.25 GHz grade).
[[goal]]
figure = "power_mw"
max = 51.5
