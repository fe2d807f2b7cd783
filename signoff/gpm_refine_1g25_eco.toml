# Release 1.4's metal-only ECO of the 1.25 GHz grade: BUSY and ID 0x47504D03 on the
# spare cells of its base (signoff/gpm_refine_1g25.toml).
include = ["signoff/gpm_refine_1g25.limits.toml", "signoff/gpm_refine.power.toml", "signoff/gpm_refine.common.toml"]
design = "build/eco/source/design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/gpm_refine_1g25/synth/gpm_refine.v"
def = "build/eco/gpm_refine_1g25/final/gpm_refine.def"
gds = "build/eco/gpm_refine_1g25/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# POWER
[power]
mode = "func"
workload = "test=workload,period_ns=0.8"

# FROZEN BASE
# The touched nets are routed again on M1 to M7 and the vias V1 to V6, and
# the base keeps the other masks (release notes, release 1.4, the ECO on the
# spares). The route stage lists the nets that differ from the base.
[frozen]
start = "build/gpm_refine_1g25/final/gpm_refine.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO: every cell of the 1.4 base stays in its place, fill included, and only metal and via masks change"

# ECO TARGETS
# From the estimate in the release notes (release 1.4, the ECO on the spares)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# TARGETS OF THE GRADE
[[goal]]
figure = "power_mw"
max = 51.5
