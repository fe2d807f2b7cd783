# SYNTHESIS
SYNTH_THREADS := 8
SYNTH := gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
# Options of the tree builder's own, which flow/cts.tcl passes on. Without
# -useful_skew 0 the builder keeps skew on purpose wherever a trial repair
# saves area (CTS-0920 in the tree stage's log): in the 1.125 GHz layout of
# release 1.3 that delayed parts of the lanes' gated branches by up to 37 ps.
PNR_CTS_OPTIONS := -useful_skew 0

# SIMULATION
SIM_THREADS := 8
SIM := poppy sim --threads $(SIM_THREADS)
SIM_GATES := $(SIM) -nospecify

# EQUIVALENCE
EQUIV_THREADS := 8
EQUIV_WALL_S := 1800
EQUIV := bash tools/eqcheck.sh

export SYNTH_THREADS EQUIV_THREADS EQUIV_WALL_S PNR_CTS_OPTIONS
