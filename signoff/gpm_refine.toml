include = ["signoff/gpm_refine.limits.toml", "signoff/gpm_refine.power.toml"]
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
reason = "the layout flow swaps the flops for scan flops and stitches the eight chains after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# DROP-IN
# Release 1.2 takes 1.1's place in the same column: its ports, pin shapes,
# pin order and outline equal those of 1.1's final layout, whose frame
# (header, die, rows and pins) scripts/frame_def.py wrote from run r14's final DEF.
[frozen]
start = "signoff/gpm_refine_1v1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the 1.1 function that must drop into 1.1's place"

# TARGETS OF RELEASE 1.2
# Ceilings from the estimate in the release notes (release 1.2, plan and estimate)
[[goal]]
figure = "cell_area_um2"
max = 8300

[[goal]]
figure = "power_mw"
max = 48.5
