# The derivative wide at 1.125 GHz: release 1.4's ECO function in the grades'
# outline and slot, with one 256 x 256 prediction macro a side. Settings that
# differ from the 1.125 GHz grade's, each with its reason (implementation
# plan, wide derivative).
export CLOCK_PERIOD_PS = 888.9

# MACROS
# One macro a side holds the side's tiles, so the pin channel between a pair
# goes, and the macro's read strip faces the centre as the corner macros' do.
MACROS = fakeram7_256x256 fakeram7_64x256
export MACRO_PLAN = single

# IR MARGIN
# The views charge a 256 x 256 access as a 256 x 128 one, so each side carries
# 5.0 mW in the IR check against the grades' 7.2 mW. make ir-margin checks the
# grid with 5.0 mW assumed on each 256 x 256 macro, which restores 7.2 mW a side.
IR_MARGIN_MACRO = fakeram7_256x256
IR_MARGIN_MW    = 5.0

# CLOCK TREE
# Each hold register sits beside its macro's wd_in pins, so its data reach the
# pins with no wire to spare for the macro's 50 ps of hold: with the macro's
# leaf one level above its registers' leaf, the first layout took 875 hold
# cells into SRAM inputs against 520 in the 1.125 GHz grade (run r41). Two
# levels clock the macros earlier. Their write and address paths keep the
# setup of a whole cycle less the macro's setup, and the read paths gain.
export SRAM_CLOCK_LEAD = 2
