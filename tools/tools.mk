# SYNTHESIS
SYNTH_THREADS := 8
SYNTH := gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS := 8
PNR := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# SIMULATION
SIM_THREADS := 8
SIM := poppy sim --threads $(SIM_THREADS)
SIM_GATES := $(SIM) -nospecify

# EQUIVALENCE
EQUIV_THREADS := 8
EQUIV_WALL_S := 1800
EQUIV := bash tools/eqcheck.sh

export SYNTH_THREADS EQUIV_THREADS EQUIV_WALL_S
