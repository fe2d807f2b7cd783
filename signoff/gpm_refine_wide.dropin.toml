# DROP-IN
# The wide derivative takes 1.1's place in the grades' columns: its ports, pin
# shapes, pin order and outline equal those of 1.1's final layout. Its frame
# is 1.1's without the 256 x 128 macros, which the derivative does not have
# (scripts/frame_def.py on signoff/gpm_refine_1v1_frame.def).
[frozen]
start = "signoff/gpm_refine_wide_1v1_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative is a new layout in the grades' slot that must drop into 1.1's place"
