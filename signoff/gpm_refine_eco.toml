include = ["signoff/gpm_refine.limits.toml", "signoff/gpm_refine.power.toml", "signoff/gpm_refine_eco.frozen.toml"]
name = "gpm_refine-eco"
design = "build/eco/src/design.json"

# clk_cfg is divided from the source of clk_core at the top, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/synth/gpm_refine.v"
def = "build/eco/layout/final/gpm_refine.def"
gds = "build/eco/layout/final/gpm_refine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gpm_refine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpm_refine_shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1:0 are ignored, as the interface specifies"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the eight chains after global placement, and the ECO stitches its new flops into those chains"

# POWER
[power]
mode = "func"
workload = "test=workload"

# ECO TARGETS
# Ceilings from the estimate in the release notes (ECO targets of release 1.1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 2000
