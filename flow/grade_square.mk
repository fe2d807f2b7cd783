# The square derivative at 1.125 GHz: release 1.4's ECO function in a 1:1
# outline for columns 181 um wide. Settings that differ from the 1.125 GHz
# grade's, each with its reason (implementation plan, square derivative).
export CLOCK_PERIOD_PS = 888.9

# FLOORPLAN
# 52% starting utilization at 1:1 gives 648 rows, and the die width nearest to
# the height on the 1.728 um step, 104 steps. Frozen with the patched RTL.
export DIE_ASPECT_RATIO   = 1.0
export CORE_ROWS          = 648        # die 179.712 x 179.280 um, core 175.392 x 174.960 um
export CORE_SITES         = 3248

# IR FEED
# Instances follow each other at 179.28 um, so the top's 20 um strap grid
# meets each one 0.72 um further south: eight offsets in a column of eight.
FEED_POINTS = signoff/gpm_refine_square.power.toml
IR_OFFSETS  = 19.28 18.56 17.84 17.12 16.40 15.68 14.96

# HAND-OFF
PIN_TABLE = doc/pins_square.rst
