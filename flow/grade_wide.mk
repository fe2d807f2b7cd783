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
