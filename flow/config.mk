# DESIGN
export DESIGN_NAME        = gpm_refine
export PLATFORM           = asap7
export THREADS            = 8

# FLOORPLAN
export CORE_UTILIZATION   = 52         # cells and macros over the core, from the synthesized area
export DIE_ASPECT_RATIO   = 1.6        # die width over height
export CORE_ROWS          = 512        # frozen outline: die 228.096 x 142.560 um, core 223.776 x 138.240 um
export CORE_SITES         = 4144
export CORE_MARGIN        = 2.16       # die to core; a multiple of the row height and the M4 pitch
export PLACE_SITE         = asap7sc7p5t
export MACRO_PIN_CHANNEL  = 20         # between the two prediction macros of one side
export MACRO_HALO         = 2.16       # rows kept clear around every macro
export CORRIDOR_MIN       = 5          # between the prediction pair and the corner macro above it
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 40         # tap step along a row; alternate rows are offset by half
export TAP_REACH          = 30         # furthest a cell may sit from a tap along either of its wells
export READ_STRIP_FILL    = 0.5        # share of a read register strip taken by the flops
export READ_STRIP_MIN     = 5.4        # four SDFHx1 side by side
export CHAIN_STRIP_MARGIN = 4          # um beyond the chain pins on each side
export CHAIN_STRIP_FILL   = 0.35       # share of a chain strip taken by its registers

# PINS
export PIN_LAYER_SIDE     = M6         # west and east edges, over the macros
export PIN_LAYER_CORRIDOR = M4         # second layer, only where no macro lies at the edge
export PIN_LAYER_CHAIN    = M5         # south and north edges
export PIN_CHAIN_STEP     = 3          # M5 tracks between chain pins
export PIN_LENGTH         = 0.5
export PORT_INPUT_BUFFER  = BUFx2_ASAP7_75t_R
export PORT_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R   # drives an abutted neighbor's chain input
export PORT_BUFFERS_FREE  = scan_en             # heads the scan-enable tree, which repair sizes

# CHAIN PORTS
export CHAIN_REGISTER      = SDFHx1_ASAP7_75t_R
export CHAIN_OUTPUT_DRIVER = INVxp67_ASAP7_75t_R   # between an output register's QN and its port buffer, as in 1.1
export CHAIN_TAP_CELL      = BUFx2_ASAP7_75t_R     # beside an output register, for its other QN loads
export CHAIN_DELAY_CELL    = HB4xp67_ASAP7_75t_R
export CHAIN_DELAY_COUNT   = 2          # after each input buffer, for FF hold (doc/plan.rst)

# POWER GRID
export PDN_M5_WIDTH       = 0.12
export PDN_M5_PITCH       = 5.4
export PDN_M6_WIDTH       = 0.16
export PDN_M6_PITCH       = 5.4
export PDN_M7_WIDTH       = 0.032      # one track, so that the reserved tracks on both sides stay free
export PDN_M7_PITCH       = 5.76       # 90 M7 tracks
export PDN_M67_CUT_PITCH  = 0.34 0.08
export M7_TRACK_OFFSET    = 0.016      # first M7 track from the die's west edge, as on the top
export M7_RESERVED_EVERY  = 3          # every third M7 track from there belongs to the top

# SCAN
export SCAN_CHAINS        = 8
export SCAN_CFG_CHAIN     = 0          # the only chain on clk_cfg

# PLACEMENT
export PLACE_DENSITY      = 0.62
export UTILIZATION_BAND   = 50 62      # placed cells, taps and macros over the core, percent

# ROUTING
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export CLOCK_WIRE_LAYER   = M5

# SPARE CELLS
# Bits of u_regs' read data that take an AO22x1 hook in front of their
# register (flow/spares.tcl); a grade's settings may name them.
export SPARE_HOOK_BITS ?=
