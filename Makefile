SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

DESIGN_NAME := gpm_refine

# SPEED GRADES AND DERIVATIVES
# Two grades come from one RTL and one flow: 1g125 (1.125 GHz, the main
# product) and 1g25 (1.25 GHz). The derivative square is release 1.4's ECO
# function at 1.125 GHz in a 1:1 outline, synthesized from the patched copy of
# the sources (flow/eco_source.mk) and laid out anew, with no ECO of its own.
# The derivative wide is the same function in the grades' outline with one
# 256 x 256 prediction macro a side, four macros in all, synthesized from the
# patched copy with its own change on top (flow/wide_source.mk).
# A stage target builds the configuration that GRADE names, each in a build
# folder, with constraints and a sign-off configuration of its own; signoff,
# handoff, ir-offsets and ci go through every grade in GRADES and every
# derivative in DERIVATIVES, and the ECO targets through GRADES.
GRADES ?= 1g125 1g25
DERIVATIVES ?= square wide
BASES = $(GRADES) $(DERIVATIVES)
GRADE ?= 1g125
ifeq ($(filter $(GRADE),1g125 1g25 square wide),)
$(error GRADE is 1g125, 1g25, square or wide, not '$(GRADE)')
endif
# A derivative's sources: the patched copy, or for wide the copy with its own change.
DERIVATIVE := $(filter $(GRADE),square wide)
DERIVATIVE_SOURCE := $(if $(filter wide,$(GRADE)),build/wide/source,$(if $(DERIVATIVE),build/eco/source))
DERIVATIVE_SOURCE_STAGE := $(if $(filter wide,$(GRADE)),wide-source,$(if $(DERIVATIVE),eco-source))
CONFIG_NAME := $(DESIGN_NAME)$(if $(filter-out 1g125,$(GRADE)),_$(GRADE))
BUILD_DIR := build/$(CONFIG_NAME)
LAYOUT_DIR := $(BUILD_DIR)

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# Synthesis maps to the flavours in SYNTH_VTS, which a grade's settings may widen.
SYNTH_VTS ?= LVT RVT
SLOW_LIBS = $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
# The SRAM macros of the configuration; a derivative's settings may name others.
# They are read when used, because the grade's settings come later.
MACROS = fakeram_256x128 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# SOURCES
DESIGN_JSON := $(if $(DERIVATIVE),$(DERIVATIVE_SOURCE)/design.json,design.json)
# The macros' simulation models stay out: synthesis takes the macros from Liberty.
# The list is read when it is used, because the patched copy may not exist yet
# when make starts.
RTL_FILES = $(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {"files": [], "macros": []}; print(" ".join(f for f in design["files"] if os.path.basename(f).split(".")[0] not in design["macros"]))' $(DESIGN_JSON))
# The 1.25 GHz grade's functional constraints set its period and read the
# 1.125 GHz grade's file, so a stage reads both.
FUNC_SDC := constraints/$(CONFIG_NAME)_func.sdc
FUNC_SDC_INPUTS := $(sort $(FUNC_SDC) constraints/$(DESIGN_NAME)_func.sdc)
SHIFT_SDC := constraints/$(DESIGN_NAME)_shift.sdc

export DESIGN_NAME SLOW_LIBS MACROS MACRO_LIBS RTL_FILES

# A stage depends on a stamp that holds a hash of its input files and settings.
# The stamp is rewritten only when that hash changes, so a stage is redone when
# the content of its inputs changes and not when their dates do.
# Use: $(call stamp,FILES,SETTINGS) as the recipe of a stamp that has FORCE.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(DERIVATIVE_SOURCE_STAGE) FORCE
	$(if $(RTL_FILES),,$(error $(DESIGN_JSON) lists no RTL files))
	$(call stamp,$(RTL_FILES) $(FUNC_SDC_INPUTS) tools/synth.tcl,$(SYNTH) $(SLOW_LIBS) $(MACRO_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis"
	@SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(FUNC_SDC) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

.PHONY: synth

# LAYOUT
include flow/flow.mk
include flow/back_end.mk
include flow/eco_source.mk
include flow/wide_source.mk
include flow/eco_layout.mk
# The grade's own settings override those of flow/config.mk and flow/back_end.mk.
-include flow/grade_$(GRADE).mk

ci-flow: place

.PHONY: ci-flow

# CHECKS
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
SIGNOFF_CORES := 7

equiv: place
	$(EQUIV) $(PLACE_DIR)/$(DESIGN_NAME).v $(SYNTH_DIR)/stages $(BUILD_DIR)/equiv/place

equiv-synth: synth
	$(EQUIV) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(BUILD_DIR)/equiv/synth

# The synthesized netlist against the RTL of release 1.1 (the commit that
# folded its patches), with scan_en at 0: clock gating must keep the function.
REFERENCE_COMMIT := a009c1a
REFERENCE_DIR := $(BUILD_DIR)/reference_1v1

reference-1v1:
	rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)
	git archive $(REFERENCE_COMMIT) rtl design.json | tar -x -C $(REFERENCE_DIR)

equiv-1v1: synth reference-1v1
	RTL_FILES="$$(cd $(REFERENCE_DIR) && python3 -c 'import json, os; design = json.load(open("design.json")); print(" ".join(os.path.join("$(REFERENCE_DIR)", f) for f in design["files"] if os.path.basename(f).split(".")[0] not in design["macros"]))')" \
	  $(EQUIV) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(BUILD_DIR)/equiv/reference_1v1

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACE_DIR)/$(DESIGN_NAME).def

check-floorplan: place
	FLOW_CONFIG="flow/config.mk flow/grade_$(GRADE).mk" PLACE_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def $(PNR) scripts/check_floorplan.tcl

# Coverage runs from RTL freeze on, and the mutants once the bench passes.
bench:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

# Each grade and derivative through global placement, its equivalence, early
# sign-off and floorplan check, side by side.
ci: bench eco-ci $(if $(filter wide,$(DERIVATIVES)),wide-ci wide-idle-check wide-variants) proof proof-slots proof-slots-mutant macro-idle-check
	$(MAKE) -j $(words $(BASES)) $(addprefix ci-grade-,$(BASES))

ci-grade-%:
	@mkdir -p build
	$(MAKE) GRADE=$* synth equiv early check-floorplan > build/ci_$*.log 2>&1 \
	  || { tail -n 40 build/ci_$*.log; exit 1; }
	@echo "grade $*: synth equiv early check-floorplan passed"; grep -h "^SIGNOFF" build/ci_$*.log

# RELEASED LAYOUT
# The hand-off package, the pin table and the pictures take the grade's ECO
# layout, which is release 1.4, and the derivative's own layout. HANDOFF_FROM
# can name a kept build folder with final/ and views/ of a routed layout
# instead, and the layout stages are not run.
HANDOFF_FROM ?=
ifneq ($(HANDOFF_FROM),)
ROUTED_FINAL = $(HANDOFF_FROM)/final
ROUTED_VIEWS = $(HANDOFF_FROM)/views
ROUTED_STAGES =
else ifneq ($(DERIVATIVE),)
ROUTED_FINAL = $(FINAL_DIR)
ROUTED_VIEWS = $(VIEWS_DIR)
ROUTED_STAGES = final views
else
ROUTED_FINAL = $(ECO_FINAL_DIR)
ROUTED_VIEWS = $(ECO_VIEWS_DIR)
ROUTED_STAGES = eco-final eco-views
endif

# FORMAL PROOF OF THE RECORD COUNTERS
# SymbiYosys proves gpm_record_count by induction (tests/formal/record_count.sby).
PROOF_DIR := build/proof

proof:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/rtl $(PROOF_DIR)/tests
	cp rtl/gpm_record_count.v $(PROOF_DIR)/rtl/ && cp -r tests/formal $(PROOF_DIR)/tests/
	cd $(PROOF_DIR)/tests/formal && sby -f record_count.sby > $(CURDIR)/$(PROOF_DIR)/proof.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(PROOF_DIR)/proof.log; exit 1; }
	@grep -h "DONE\|PASS\|FAIL" $(PROOF_DIR)/proof.log | tail -n 3

.PHONY: proof

include tests/formal/slot_order.mk

# LAYOUT UNDER CHECK
# ECO=1 points the sign-off run, the own measurements, the IR offsets and the
# pictures at the grade's ECO layout, ECO=0 at its base.
ECO ?= 0
ifeq ($(ECO),1)
ifneq ($(DERIVATIVE),)
$(error the derivative $(GRADE) has no ECO layout)
endif
endif
ifeq ($(ECO),1)
CHECK_NAME        := $(CONFIG_NAME)_eco
CHECK_FINAL        = $(ECO_FINAL_DIR)
CHECK_VIEWS        = $(ECO_VIEWS_DIR)
CHECK_FINAL_STAGE := eco-final
CHECK_VIEWS_STAGE := eco-views
CHECK_SYNTH        = $(ECO_SYNTH_NETLIST)
CHECK_SYNTH_STAGE := eco-synth
CHECK_RESET        = RESET_RTL=$(ECO_SOURCE)/rtl RESET_TB=$(ECO_SOURCE)/tests/reset/reset_x_tb.sv
else
CHECK_NAME        := $(CONFIG_NAME)
CHECK_FINAL        = $(FINAL_DIR)
CHECK_VIEWS        = $(VIEWS_DIR)
CHECK_FINAL_STAGE := final
CHECK_VIEWS_STAGE := views
CHECK_SYNTH        = $(SYNTH_NETLIST)
CHECK_SYNTH_STAGE := synth
CHECK_RESET        = $(if $(DERIVATIVE),RESET_RTL=$(DERIVATIVE_SOURCE)/rtl RESET_TB=$(DERIVATIVE_SOURCE)/tests/reset/reset_x_tb.sv)
endif
CHECK_CONFIG := signoff/$(CHECK_NAME).toml
OWN_DIR      := build/own_checks/$(CHECK_NAME)

# OWN MEASUREMENTS
# What the sign-off command does not measure, on the routed layout.
SS_SPEF = $(CHECK_FINAL)/$(DESIGN_NAME)_ss.spef

slvt-share: $(CHECK_FINAL_STAGE)
	SLVT_INPUT=$(CHECK_FINAL)/$(DESIGN_NAME).def $(PNR) scripts/slvt_share.tcl

# The clock report times sign-off's own extraction of the layout, which the
# sign-off run leaves in its folder: at the wide derivative's SRAM clock gates
# the flow's extraction read 2.5 ps less slew (run r46).
CLOCK_RUN ?= build/signoff/$(CHECK_NAME)

clock-report: $(CHECK_FINAL_STAGE)
	CLOCK_INPUT=$(CLOCK_RUN)/layout/final.def CLOCK_SPEF=$(CLOCK_RUN)/parasitics/SS.spef CLOCK_SDC=$(FUNC_SDC) \
	  CLOCK_SLEW_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" $(PNR) scripts/clock_report.tcl

abutment: $(CHECK_FINAL_STAGE) $(CHECK_VIEWS_STAGE)
	ABUTMENT_FINAL=$(CHECK_FINAL) ABUTMENT_VIEWS=$(CHECK_VIEWS) ABUTMENT_TIMER="$(PNR)" \
	  ABUTMENT_WORK=$(OWN_DIR)/abutment ABUTMENT_PERIOD=$(CLOCK_PERIOD_PS) tclsh scripts/abutment_check.tcl

# ABSTRACT TRIAL
# A top routed to every pin of the hand-off abstract, with the instance on the
# top's grid and half a track off it. A pin with no access point or a router
# violation fails.
TRIAL_OFFSETS := 0 0.032

abstract-trial: $(CHECK_VIEWS_STAGE)
	@for offset in $(TRIAL_OFFSETS); do \
	  TRIAL_WORK=$(OWN_DIR)/abstract_trial/$$offset TRIAL_OFFSET=$$offset TRIAL_THREADS=4 \
	    TRIAL_LEFS="$(LEF_FILES)" TRIAL_ABSTRACT=$(CHECK_VIEWS)/$(DESIGN_NAME).lef TRIAL_CELL=$(DESIGN_NAME) \
	    TRIAL_SITE=asap7sc7p5t TRIAL_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    $(PNR) scripts/abstract_trial.tcl > $(OWN_DIR)/abstract_trial_$$offset.log 2>&1 \
	    || { grep -h "ERROR\|Error\|abstract_trial" $(OWN_DIR)/abstract_trial_$$offset.log | cut -c1-300; exit 1; }; \
	  grep -h "^abstract_trial:" $(OWN_DIR)/abstract_trial_$$offset.log; \
	done

# MIXED COLUMN
# Two abutted instances of different layouts, each of them south once, flat and
# on the views. MIXED_LAYOUTS names two kept build folders with final/ and
# views/, which are not built here; by default both grades' ECO layouts. The column runs at the slower grade's clock.
MIXED_LAYOUTS ?= build/eco/$(DESIGN_NAME) build/eco/$(DESIGN_NAME)_1g25
MIXED_PERIOD ?= 888.9
# The wide derivative shares the grades' columns, so make signoff also times
# it against each grade's ECO layout in both orders.

mixed-column:
	$(if $(filter 2,$(words $(MIXED_LAYOUTS))),,$(error MIXED_LAYOUTS names two build folders))
	@failed=0; \
	for pair in "$(word 1,$(MIXED_LAYOUTS)) $(word 2,$(MIXED_LAYOUTS))" "$(word 2,$(MIXED_LAYOUTS)) $(word 1,$(MIXED_LAYOUTS))"; do \
	  set -- $$pair; \
	  echo "$$(basename $$1) south of $$(basename $$2) at $(MIXED_PERIOD) ps"; \
	  ABUTMENT_FINAL=$$1/final ABUTMENT_VIEWS=$$1/views ABUTMENT_NORTH_FINAL=$$2/final ABUTMENT_NORTH_VIEWS=$$2/views \
	    ABUTMENT_WORK=build/own_checks/mixed/$$(basename $$1)_south_of_$$(basename $$2) ABUTMENT_TIMER="$(PNR)" \
	    ABUTMENT_PERIOD=$(MIXED_PERIOD) tclsh scripts/abutment_check.tcl || failed=1; \
	done; \
	exit $$failed

scan-shift: $(CHECK_FINAL_STAGE)
	SCAN_WORK=$(OWN_DIR)/scan SIM_GATES="$(SIM_GATES)" scripts/scan_shift.sh $(CHECK_FINAL)/$(DESIGN_NAME).v

reset-x: $(CHECK_SYNTH_STAGE) $(CHECK_FINAL_STAGE)
	RESET_WORK=$(OWN_DIR)/reset $(CHECK_RESET) SIM="$(SIM)" scripts/reset_xcheck.sh
	RESET_WORK=$(OWN_DIR)/reset $(CHECK_RESET) SIM_GATES="$(SIM_GATES)" scripts/reset_xcheck.sh $(CHECK_SYNTH)
	RESET_WORK=$(OWN_DIR)/reset $(CHECK_RESET) SIM_GATES="$(SIM_GATES)" scripts/reset_xcheck.sh $(CHECK_FINAL)/$(DESIGN_NAME).v

# Each SRAM macro behind its own clock gate, with the macro's enable, scan_en
# and clk_core, on the final netlist.
sram-gate-check: $(CHECK_FINAL_STAGE)
	python3 scripts/sram_gate_check.py $(CHECK_FINAL)/$(DESIGN_NAME).v

# Every bench run on the 1.1 RTL, whose SRAM clocks are not gated, with models
# that flip rd_out after an idle edge (scripts/macro_idle_check.sh).
macro-idle-check: reference-1v1
	IDLE_RTL=$(REFERENCE_DIR) SIM="$(SIM)" scripts/macro_idle_check.sh

# Leakage at SS and TT, which the sign-off power run (TT) gives at one corner
leakage: $(CHECK_FINAL_STAGE)
	@mkdir -p $(OWN_DIR)/leakage
	LEAKAGE_DB=$(CHECK_FINAL)/$(DESIGN_NAME).odb LEAKAGE_SDC=$(FUNC_SDC) LEAKAGE_OUT=$(OWN_DIR)/leakage/leakage.txt \
	  $(PNR) scripts/leakage.tcl > $(OWN_DIR)/leakage/leakage.log 2>&1 || { tail -n 20 $(OWN_DIR)/leakage/leakage.log; exit 1; }
	@cat $(OWN_DIR)/leakage/leakage.txt

# READ BUS WIRE
# Routed wire of the nets driven from each group of SRAM read strips, to
# compare macro placements. WIRE_DB can name another layout's database.
WIRE_DB ?= $(CHECK_FINAL)/$(DESIGN_NAME).odb

read-bus-wire: $(if $(filter $(CHECK_FINAL)/$(DESIGN_NAME).odb,$(WIRE_DB)),$(CHECK_FINAL_STAGE))
	@mkdir -p $(OWN_DIR)/wire
	WIRE_DB=$(WIRE_DB) WIRE_OUT=$(OWN_DIR)/wire/read_bus_wire.txt $(PNR) scripts/read_bus_wire.tcl \
	  > $(OWN_DIR)/wire/read_bus_wire.log 2>&1 || { tail -n 20 $(OWN_DIR)/wire/read_bus_wire.log; exit 1; }
	@cat $(OWN_DIR)/wire/read_bus_wire.txt

.PHONY: read-bus-wire

# SPARE CELLS
# Each spare cell of the place stage's list in its place, fixed and kept from
# repair, marked used or left. SPARE_DB can name another layout's database
# (an ECO's), and SPARE_RECORD the list of the base it was built on.
SPARE_DB ?= $(CHECK_FINAL)/$(DESIGN_NAME).odb
SPARE_RECORD ?= $(PLACE_DIR)/spare_cells.tsv

spare-report: $(if $(filter $(CHECK_FINAL)/$(DESIGN_NAME).odb,$(SPARE_DB)),$(CHECK_FINAL_STAGE))
	SPARE_DB=$(SPARE_DB) SPARE_RECORD=$(SPARE_RECORD) SPARE_OUT=$(OWN_DIR)/spares/spare_report.txt \
	  $(PNR) scripts/spare_report.tcl

.PHONY: spare-report

# The idle-edge bench runs the 1.1 RTL and belongs to no grade: signoff runs it once.
own-checks: slvt-share clock-report abutment scan-shift reset-x buffer-report sram-gate-check leakage spare-report

# CLOCK GATE ACTIVITY
# The share of the workload's cycles in which each clock gate is enabled, on
# the RTL. GATES can name some gates, and a name that is not found fails.
GATES ?=

gate-activity:
	SIM="$(SIM)" scripts/gate_activity.sh $(GATES)

# CELLS ADDED BY THE LAYOUT
# BUFFER_LAYOUT can name the final folder of a kept build, whose synthesized
# netlist is then read from the synth folder beside it. The report fails over
# the ceilings of release 1.2 (doc/release.rst).
BUFFER_LAYOUT ?= $(CHECK_FINAL)
# An ECO's layout holds the cells of its base's synthesis, not of the patched one.
BUFFER_SYNTH ?= $(if $(filter 1,$(ECO)),$(SYNTH_NETLIST),$(BUFFER_LAYOUT)/../synth/$(DESIGN_NAME).v)
BUFFER_CEILINGS ?= added 7000 placed 56000 hold 2500 scan_hold 500

buffer-report: $(if $(filter $(CHECK_FINAL),$(BUFFER_LAYOUT)),$(CHECK_FINAL_STAGE))
	BUFFER_DB=$(BUFFER_LAYOUT)/$(DESIGN_NAME).odb BUFFER_SPEF=$(BUFFER_LAYOUT)/$(DESIGN_NAME)_ss.spef \
	  BUFFER_SYNTH=$(BUFFER_SYNTH) BUFFER_OUT=$(OWN_DIR)/buffers/buffer_breakdown.txt \
	  BUFFER_CEILINGS="$(BUFFER_CEILINGS)" BUFFER_SDC=$(FUNC_SDC) $(PNR) scripts/buffer_breakdown.tcl

# The same sort at the placed, tree and global-route stages, on placement
# estimates and without ceilings, to judge a change before routing.
BUFFER_STAGES := detail_place cts route

buffer-stages: global_route
	@mkdir -p $(OWN_DIR)/buffers
	@for stage in $(BUFFER_STAGES); do \
	  database=$(LAYOUT_DIR)/$$stage/$(DESIGN_NAME).odb; \
	  [ $$stage = route ] && database=$(ROUTE_DIR)/$(DESIGN_NAME)_global.odb; \
	  BUFFER_DB=$$database BUFFER_SPEF=estimate BUFFER_SYNTH=$(SYNTH_NETLIST) \
	    BUFFER_OUT=$(OWN_DIR)/buffers/$$stage.txt BUFFER_SDC=$(FUNC_SDC) $(PNR) scripts/buffer_breakdown.tcl \
	    > $(OWN_DIR)/buffers/$$stage.log 2>&1 || { tail -n 5 $(OWN_DIR)/buffers/$$stage.log; exit 1; }; \
	  echo "$$stage: $$(grep 'added in all' $(OWN_DIR)/buffers/$$stage.txt)"; \
	done

# SETUP BY CLASS
# Endpoints under CLASSES_BELOW ps of setup slack at SS, by the units of their
# worst path's start and end. CLASSES_STAGE picks the layout: final (extracted),
# or detail_place, cts or global_route on placement estimates.
CLASSES_STAGE ?= final
CLASSES_BELOW ?= 30
CLASSES_DB = $(if $(filter final,$(CLASSES_STAGE)),$(FINAL_DIR)/$(DESIGN_NAME).odb,$(if $(filter global_route,$(CLASSES_STAGE)),$(ROUTE_DIR)/$(DESIGN_NAME)_global.odb,$(LAYOUT_DIR)/$(CLASSES_STAGE)/$(DESIGN_NAME).odb))

path-classes: $(CLASSES_STAGE)
	@mkdir -p $(OWN_DIR)/classes
	CLASSES_DB=$(CLASSES_DB) CLASSES_SPEF=$(if $(filter final,$(CLASSES_STAGE)),$(SS_SPEF),estimate) \
	  CLASSES_SDC=$(FUNC_SDC) CLASSES_BELOW=$(CLASSES_BELOW) CLASSES_OUT=$(OWN_DIR)/classes/$(CLASSES_STAGE).txt \
	  $(PNR) scripts/path_classes.tcl > $(OWN_DIR)/classes/$(CLASSES_STAGE).log 2>&1 \
	  || { tail -n 20 $(OWN_DIR)/classes/$(CLASSES_STAGE).log; exit 1; }
	@cat $(OWN_DIR)/classes/$(CLASSES_STAGE).txt

.PHONY: path-classes

# HOLD CORRELATION
# The global-route stage and the hold ECO (before its repair) each list the FF
# hold of every endpoint under 60 ps; the margins in flow/back_end.mk rest on
# their difference by path class.
hold-correlation: eco
	@mkdir -p $(OWN_DIR)/hold
	python3 scripts/hold_correlation.py --estimate $(ROUTE_DIR)/hold_endpoints.tsv \
	  --extracted $(ECO_DIR)/hold_endpoints.tsv --out $(OWN_DIR)/hold/hold_correlation.txt

.PHONY: hold-correlation

# POWER BY GROUP
# Sorts the instance power of a sign-off run (POWER_RUN) by cell and name, and
# fails over the grade's ceilings (POWER_CEILINGS, in flow/grade_*.mk).
POWER_CEILINGS ?=
POWER_RUN ?= build/signoff/$(CHECK_NAME)

power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --out $(OWN_DIR)/power/power_breakdown.txt \
	  --ceilings "$(POWER_CEILINGS)"

.PHONY: power-breakdown

# IR FEED POINTS
# The sign-off configuration includes the feed points of the top's M8 straps
# on the block's M7 pins. They follow the grid, so a changed grid must be
# written again with feed-points-update and committed.
FEED_POINTS ?= signoff/$(DESIGN_NAME).power.toml

feed-points: $(CHECK_FINAL_STAGE)
	python3 scripts/feed_points.py $(CHECK_FINAL)/$(DESIGN_NAME).def $(CHECK_FINAL)/feed_points.toml
	@cmp -s $(CHECK_FINAL)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the final grid: run make feed-points-update"; exit 1; }

feed-points-update: final
	python3 scripts/feed_points.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FEED_POINTS)

# IR DROP ALONG A COLUMN
# The die is 142.560 um tall, so a top grid of M8 straps every 20 um meets the
# instances of a column 2.56 um further north each time, at eight offsets in
# all (the derivative's settings hold its own). For each of the other seven
# the sign-off configuration is copied with its own feed points, and only its
# IR check runs, in an output folder of its own.
IR_OFFSETS ?= 2.56 5.12 7.68 10.24 12.80 15.36 17.92
IR_OFFSET_DIR := build/ir_offsets/$(CHECK_NAME)

ir-offsets-grade: $(CHECK_FINAL_STAGE)
	@mkdir -p $(IR_OFFSET_DIR)
	@for offset in $(IR_OFFSETS); do \
	  python3 scripts/feed_points.py --offset $$offset $(CHECK_FINAL)/$(DESIGN_NAME).def \
	    $(IR_OFFSET_DIR)/power_$$offset.toml > /dev/null; \
	  sed 's#$(FEED_POINTS)#$(IR_OFFSET_DIR)/power_'$$offset'.toml#' $(CHECK_CONFIG) \
	    > $(IR_OFFSET_DIR)/$(DESIGN_NAME)_ir_$$offset.toml; \
	done
	@pids=""; \
	for offset in $(IR_OFFSETS); do \
	  $(SIGNOFF) run $(IR_OFFSET_DIR)/$(DESIGN_NAME)_ir_$$offset.toml -j 2 -v --only ir --out build/signoff/ir_$(CHECK_NAME)_$$offset \
	    > $(IR_OFFSET_DIR)/ir_$$offset.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for offset in $(IR_OFFSETS); do echo "straps $$offset um north:"; grep -h "drop/\|^FAIL\|^SIGNOFF" $(IR_OFFSET_DIR)/ir_$$offset.log; done; \
	exit $$failed

.PHONY: ir-offsets-grade

# IR MARGIN
# The IR check at the assumed grid and every other strap offset with
# IR_MARGIN_MW on each macro of the kind IR_MARGIN_MACRO, in copies of the
# locked limits and the configuration (a derivative's settings name them).
IR_MARGIN_MACRO ?=
IR_MARGIN_MW ?=
IR_MARGIN_DIR := build/ir_margin/$(CHECK_NAME)
LIMITS_FILE := signoff/$(CONFIG_NAME).limits.toml

ir-margin: $(CHECK_FINAL_STAGE)
	$(if $(and $(IR_MARGIN_MACRO),$(IR_MARGIN_MW)),,$(error the settings of $(GRADE) name no IR_MARGIN_MACRO and IR_MARGIN_MW))
	@mkdir -p $(IR_MARGIN_DIR)
	@sed 's/^macro_mw\.$(IR_MARGIN_MACRO) *= *[0-9.]*/macro_mw.$(IR_MARGIN_MACRO) = $(IR_MARGIN_MW)/' $(LIMITS_FILE) > $(IR_MARGIN_DIR)/limits.toml
	@grep -q '^macro_mw\.$(IR_MARGIN_MACRO) = $(IR_MARGIN_MW)' $(IR_MARGIN_DIR)/limits.toml \
	  || { echo "$(LIMITS_FILE) gives no macro_mw.$(IR_MARGIN_MACRO)"; exit 1; }
	@cp $(FEED_POINTS) $(IR_MARGIN_DIR)/power_0.toml
	@for offset in $(IR_OFFSETS); do \
	  python3 scripts/feed_points.py --offset $$offset $(CHECK_FINAL)/$(DESIGN_NAME).def $(IR_MARGIN_DIR)/power_$$offset.toml > /dev/null; \
	done
	@for offset in 0 $(IR_OFFSETS); do \
	  sed -e 's#$(LIMITS_FILE)#$(IR_MARGIN_DIR)/limits.toml#' -e 's#$(FEED_POINTS)#$(IR_MARGIN_DIR)/power_'$$offset'.toml#' $(CHECK_CONFIG) \
	    > $(IR_MARGIN_DIR)/$(DESIGN_NAME)_ir_$$offset.toml; \
	  grep -q '$(IR_MARGIN_DIR)/limits.toml' $(IR_MARGIN_DIR)/$(DESIGN_NAME)_ir_$$offset.toml \
	    || { echo "$(CHECK_CONFIG) does not include $(LIMITS_FILE)"; exit 1; }; \
	done
	@pids=""; \
	for offset in 0 $(IR_OFFSETS); do \
	  $(SIGNOFF) run $(IR_MARGIN_DIR)/$(DESIGN_NAME)_ir_$$offset.toml -j 2 -v --only ir --out build/signoff/ir_margin_$(CHECK_NAME)_$$offset \
	    > $(IR_MARGIN_DIR)/ir_$$offset.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for offset in 0 $(IR_OFFSETS); do echo "$(IR_MARGIN_MW) mW a $(IR_MARGIN_MACRO), straps $$offset um north:"; \
	  grep -h "drop/\|^FAIL\|^SIGNOFF" $(IR_MARGIN_DIR)/ir_$$offset.log; done; \
	exit $$failed

.PHONY: ir-margin

# SIGN-OFF
# Both grades' base layouts side by side, and for each grade, side by side,
# the whole sign-off run, its power breakdown and own measurements; then the
# patched sources, both grades' ECO layouts side by side, and the same for
# each ECO;
# then the two ECO layouts abutted in both orders, and the checks that belong
# to no layout. A miss in any of them fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed, and
# SIGNOFF_FLAGS=--release applies the release bars.
layouts:
	$(MAKE) -j $(words $(BASES)) $(addprefix layout-grade-,$(BASES))

layout-grade-%: $(if $(DERIVATIVES),eco-source) $(if $(filter wide,$(DERIVATIVES)),wide-source)
	@mkdir -p build
	$(MAKE) GRADE=$* final views > build/layout_$*.log 2>&1 || { tail -n 40 build/layout_$*.log; exit 1; }
	@echo "grade $*: layout done"

eco-layouts: eco-source
	$(MAKE) -j 2 $(addprefix eco-layout-grade-,$(GRADES))

eco-layout-grade-%:
	@mkdir -p build
	$(MAKE) GRADE=$* eco-layout > build/eco_layout_$*.log 2>&1 || { tail -n 40 build/eco_layout_$*.log; exit 1; }
	@echo "grade $*: ECO layout done"

signoff-grade: $(CHECK_FINAL_STAGE) $(CHECK_VIEWS_STAGE) feed-points
	$(SIGNOFF) run $(CHECK_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) GRADE=$(GRADE) ECO=$(ECO) power-breakdown
	$(MAKE) -k GRADE=$(GRADE) ECO=$(ECO) own-checks

# The grades' runs go side by side, at most SIGNOFF_JOBS at a time and each on
# SIGNOFF_CORES threads, with a log of their own; a failing run prints its end.
# Every own measurement runs even when one of them fails.
SIGNOFF_JOBS := 3

signoff-grades:
	@mkdir -p build
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-grade-,$(if $(filter 1,$(ECO)),$(GRADES),$(BASES)))

signoff-grade-%:
	$(MAKE) GRADE=$* ECO=$(ECO) signoff-grade > build/signoff_$*$(if $(filter 1,$(ECO)),_eco).log 2>&1 \
	  || { tail -n 60 build/signoff_$*$(if $(filter 1,$(ECO)),_eco).log; exit 1; }
	@grep -h "^SIGNOFF" build/signoff_$*$(if $(filter 1,$(ECO)),_eco).log

signoff: layouts
	@failed=0; $(MAKE) ECO=0 signoff-grades || failed=1; \
	$(MAKE) eco-layouts || failed=1; \
	$(MAKE) ECO=1 signoff-grades || failed=1; \
	$(if $(filter 2,$(words $(GRADES))),$(MAKE) mixed-column || failed=1;) \
	$(if $(filter wide,$(DERIVATIVES)),$(foreach grade,$(GRADES),$(MAKE) mixed-column MIXED_LAYOUTS="build/$(DESIGN_NAME)_wide build/eco/$(DESIGN_NAME)$(if $(filter-out 1g125,$(grade)),_$(grade))" || failed=1;)) \
	$(MAKE) macro-idle-check || failed=1; \
	$(if $(filter wide,$(DERIVATIVES)),$(MAKE) wide-idle-check || failed=1; $(MAKE) wide-variants || failed=1;) \
	$(MAKE) proof || failed=1; \
	$(MAKE) proof-slots || failed=1; \
	$(MAKE) proof-slots-mutant || failed=1; \
	exit $$failed

# IR drop at the other strap offsets, for each grade's base and ECO and for
# each derivative.
ir-offsets:
	@failed=0; for grade in $(BASES); do for eco in 0 $(if $(GRADES),1); do \
	  case " $(DERIVATIVES) " in *" $$grade "*) [ $$eco = 1 ] && continue;; esac; \
	  echo "$$grade, $$([ $$eco = 1 ] && echo ECO || echo base)"; \
	  $(MAKE) GRADE=$$grade ECO=$$eco ir-offsets-grade || failed=1; \
	done; done; \
	exit $$failed

.PHONY: leakage slvt-share clock-report abutment scan-shift reset-x sram-gate-check own-checks gate-activity buffer-report buffer-stages feed-points feed-points-update signoff signoff-grade layouts eco-layouts ir-offsets mixed-column

# HAND-OFF PACKAGE
# The SDC of each mode is written again from the final database, because the
# constraints source a Tcl file of the sign-off install that the top lacks.
HANDOFF_DIR   := build/handoff/$(CONFIG_NAME)
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR = $(LAYOUT_DIR)/handoff_sdc
HANDOFF_SDC_INPUTS = $(ROUTED_FINAL)/$(DESIGN_NAME).odb \
                     $(foreach corner,$(SIGNOFF_CORNERS),$(ROUTED_FINAL)/$(DESIGN_NAME)_$(corner).spef) \
                     $(FUNC_SDC_INPUTS) $(SHIFT_SDC) flow/handoff_sdc.tcl
ABUTMENT_REPORT := $(OWN_DIR)/released/abutment/abutment_report.txt

handoff-sdc: $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func.sdc

$(HANDOFF_SDC_DIR)/inputs.sha: $(filter final,$(ROUTED_STAGES)) FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS),$(PNR) $(SIGNOFF_CORNERS) $(SS_LIB_FILES) $(TT_LIB_FILES) $(FF_LIB_FILES))

$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_func.sdc: $(HANDOFF_SDC_DIR)/inputs.sha
	@for mode in $(HANDOFF_MODES); do \
	  echo "constraints $$mode"; \
	  MODE_SDC=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) SDC_OUT=$(@D)/$(DESIGN_NAME)_$$mode.sdc \
	    CORNERS="$(SIGNOFF_CORNERS)" FINAL_DIR=$(ROUTED_FINAL) $(PNR) flow/handoff_sdc.tcl \
	    > $(@D)/sdc_$$mode.log 2>&1 || { tail -n 40 $(@D)/sdc_$$mode.log; exit 1; }; \
	done

# Every file goes in with the target that wrote it, for the manifest.
HANDOFF_PARTS = final=$(ROUTED_FINAL)/$(DESIGN_NAME).gds \
                views=$(ROUTED_VIEWS)/$(DESIGN_NAME).lef \
                views=$(ROUTED_VIEWS)/$(DESIGN_NAME).v \
                $(foreach corner,$(VIEW_CORNERS),views=$(ROUTED_VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach corner,$(SIGNOFF_CORNERS),final=$(ROUTED_FINAL)/$(DESIGN_NAME)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),handoff-sdc=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
                abutment=$(ABUTMENT_REPORT)

released-abutment: $(ROUTED_STAGES)
	ABUTMENT_FINAL=$(ROUTED_FINAL) ABUTMENT_VIEWS=$(ROUTED_VIEWS) ABUTMENT_WORK=$(dir $(ABUTMENT_REPORT)) \
	  ABUTMENT_TIMER="$(PNR)" ABUTMENT_PERIOD=$(CLOCK_PERIOD_PS) tclsh scripts/abutment_check.tcl

# A kept build must be this grade's: its folder is named after the configuration.
# A derivative's cell is named after it. The grades' cells keep the flow's
# name, so that either grade drops into a top unchanged; HANDOFF_CELL renames
# one of them for a top that holds both.
HANDOFF_CELL ?= $(if $(DERIVATIVE),$(CONFIG_NAME))

handoff-grade: $(ROUTED_STAGES) released-abutment handoff-sdc
	$(if $(HANDOFF_FROM),@[ "$$(basename $(abspath $(HANDOFF_FROM)))" = $(CONFIG_NAME) ] \
	  || { echo "HANDOFF_FROM $(HANDOFF_FROM) is not a build of $(CONFIG_NAME)"; exit 1; })
	$(PYTHON_EXE) flow/handoff.py $(HANDOFF_DIR) $(HANDOFF_PARTS)$(if $(HANDOFF_CELL), --cell $(HANDOFF_CELL))

# One package for each grade and derivative, each with its own manifest.
# HANDOFF_FROM names one configuration's kept build, and HANDOFF_CELL one
# configuration's cell, so each goes with GRADES set to that one and
# DERIVATIVES empty, or the reverse.
handoff:
	$(if $(and $(HANDOFF_FROM),$(filter-out 1,$(words $(BASES)))),$(error HANDOFF_FROM needs one configuration in GRADES and DERIVATIVES))
	$(if $(and $(HANDOFF_CELL),$(filter-out 1,$(words $(BASES)))),$(error HANDOFF_CELL needs one configuration in GRADES and DERIVATIVES))
	for grade in $(BASES); do $(MAKE) GRADE=$$grade handoff-grade || exit 1; done

.PHONY: handoff handoff-grade handoff-sdc released-abutment

# PIN TABLE
# The pin table is written from the abstract and committed: doc/pins.rst for
# both grades, which share their pins, and a file of its own for a derivative.
# PIN_TABLE_RUN names the run whose abstract it was.
PIN_TABLE_RUN ?= RUN?
PIN_TABLE ?= doc/pins.rst

pin-table: $(filter views,$(ROUTED_STAGES))
	python3 scripts/pin_table.py --lef $(ROUTED_VIEWS)/$(DESIGN_NAME).lef --macros-lef $(ROUTED_VIEWS)/$(DESIGN_NAME)_drawn.lef \
	  --run "$(PIN_TABLE_RUN)" \
	  --config flow/config.mk --title $(if $(DERIVATIVE),$(CONFIG_NAME),$(DESIGN_NAME)) --out $(PIN_TABLE)

.PHONY: pin-table

# PICTURES
# The released layout with its cells coloured by unit and its spares marked,
# used or free, and a small one for the README, both in build/pictures/ and
# the grade's name.
PICTURE_DIR := build/pictures/$(CONFIG_NAME)

define unit_picture
	@mkdir -p $(PICTURE_DIR)
	@$(PYTHON_EXE) flow/unit_picture.py --def $(ROUTED_FINAL)/$(DESIGN_NAME).def --width $(1) --out $(PICTURE_DIR)/$(2) \
	  $(if $(HANDOFF_FROM)$(DERIVATIVE),,--spares-used $(ECO_MAP_DIR)/spares_used.txt) \
	  > $(PICTURE_DIR)/$(basename $(2)).log 2>&1 || { tail -n 20 $(PICTURE_DIR)/$(basename $(2)).log; exit 1; }
	@tail -n 1 $(PICTURE_DIR)/$(basename $(2)).log
endef

unit-picture: $(filter final,$(ROUTED_STAGES))
	$(call unit_picture,2400,units.png)

readme-picture: $(filter final,$(ROUTED_STAGES))
	$(call unit_picture,600,units_small.png)

.PHONY: unit-picture readme-picture

clean:
	rm -rf $(BUILD_DIR) build/signoff/$(CONFIG_NAME) $(OWN_DIR) $(HANDOFF_DIR)

.PHONY: abstract-trial equiv equiv-synth equiv-1v1 reference-1v1 macro-idle-check early check-floorplan bench ci clean
include scripts/release.mk
