# The square derivative at 1.125 GHz: release 1.4's ECO function in a 1:1
# outline for columns 181 um wide. Settings that differ from the 1.125 GHz
# grade's, each with its reason (implementation plan, square derivative).
export CLOCK_PERIOD_PS = 888.9

# FLOORPLAN
# The 181 um limit sets 648 rows (52% would ask for 656), and the die width is
# the one nearest to the height on the 1.728 um step, 104 steps.
export DIE_ASPECT_RATIO   = 1.0
export CORE_ROWS          = 648        # die 179.712 x 179.280 um, core 175.392 x 174.960 um
export CORE_SITES         = 3248

# PINS
# The corridors are 39.8 um tall inside the halos, so the side pins go in a
# band on them, where the intake and the register file sit, and the AXI
# addresses take M4 beside u_regs, so that a rerouted decode net stays low.
export PIN_SIDE_BAND      = corridor
export PIN_CORRIDOR_EXTRA = s_axi_araddr* s_axi_awaddr*

# IR FEED
# Instances follow each other at 179.28 um, so the top's 20 um strap grid
# meets each one 0.72 um further south: eight offsets in a column of eight.
FEED_POINTS = signoff/gpm_refine_square.power.toml
IR_OFFSETS  = 19.28 18.56 17.84 17.12 16.40 15.68 14.96

# HAND-OFF
PIN_TABLE = doc/pins_square.rst
