# DROP-IN
# The base layouts of both grades include this table; an ECO's configuration
# has a frozen table of its own, against its base.
# Both grades take 1.1's place in the same column: their ports, pin shapes,
# pin order and outline equal those of 1.1's final layout, whose frame
# (header, die, rows and pins) scripts/frame_def.py wrote from run r14's final DEF.
[frozen]
start = "signoff/gpm_refine_1v1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each grade is a new layout of the 1.1 function that must drop into 1.1's place"
