# What both speed grades share: structure, macros, scan, the power workload
# and the drop-in frame. signoff/gpm_refine.toml (1.125 GHz) and
# signoff/gpm_refine_1g25.toml (1.25 GHz) include it.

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

# DROP-IN
# Both grades take 1.1's place in the same column: their ports, pin shapes,
# pin order and outline equal those of 1.1's final layout, whose frame
# (header, die, rows and pins) scripts/frame_def.py wrote from run r14's final DEF.
[frozen]
start = "signoff/gpm_refine_1v1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each grade is a new layout of the 1.1 function that must drop into 1.1's place"
