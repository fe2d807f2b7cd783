# FUNCTIONAL ECO ON THE RELEASED LAYOUT
# The frozen design keeps its RTL, bench and scripts. Release 1.1 applies the
# patches in eco/ to a copy of the sources, synthesizes the copy, and changes
# the routed 1.0 database by script, stage by stage under build/eco/.
ECO_ROOT     := build/eco
ECO_SRC      := $(ECO_ROOT)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests models design.json
ECO_JSON     := $(ECO_SRC)/design.json
ECO_SYNTH    := $(ECO_ROOT)/synth/$(DESIGN_NAME).v
ECO_LAYOUT   := $(ECO_ROOT)/layout
ECO_START    := $(FINAL_DIR)/$(DESIGN_NAME).odb

.PHONY: eco-src eco-synth eco-cones eco-import eco-route eco-repair eco-fill eco-final eco-views eco-layout

# PATCHED SOURCES
# Paths in the copy's design.json are rewritten to point into the copy.
eco-src: $(ECO_SRC)/inputs.sha

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES) flow/eco_sources.py; } \
	  | sha256sum > $(ECO_ROOT)/src_inputs.new
	@if cmp -s $(ECO_ROOT)/src_inputs.new $@; then rm $(ECO_ROOT)/src_inputs.new; else \
	  echo "patched sources"; \
	  python3 flow/eco_sources.py --copy $(ECO_COPIED) --out $(ECO_SRC) $(ECO_PATCHES) && \
	  mv $(ECO_ROOT)/src_inputs.new $@; fi

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis script and settings as 1.0, on the copy.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_ROOT) DESIGN_JSON=$(ECO_JSON)

# CHANGED CONES
# Both synthesized netlists are read flat, and the registers whose input cones
# differ, the new registers and the gates to build are written as a plan.
ECO_CONES_DIR    = $(ECO_LAYOUT)/cones
ECO_CONES_INPUTS = $(SYNTH_NETLIST) $(ECO_SYNTH) flow/load.tcl flow/eco_netlist.tcl flow/eco_cones.py

eco-cones: $(ECO_CONES_DIR)/plan.tsv

$(ECO_CONES_DIR)/inputs.sha: eco-synth synth FORCE
	$(call stamp,$(ECO_CONES_INPUTS),$(PNR))

$(ECO_CONES_DIR)/plan.tsv: $(ECO_CONES_DIR)/inputs.sha
	@echo "eco cones"
	@for version in 1.0 1.1; do \
	  netlist=$(SYNTH_NETLIST); [ $$version = 1.1 ] && netlist=$(ECO_SYNTH); \
	  SYNTH_NETLIST=$$netlist NETLIST_DUMP=$(@D)/netlist_$$version.tsv $(PNR) flow/eco_netlist.tcl \
	    > $(@D)/netlist_$$version.log 2>&1 || { tail -n 20 $(@D)/netlist_$$version.log; exit 1; }; \
	done
	python3 flow/eco_cones.py --old $(@D)/netlist_1.0.tsv --new $(@D)/netlist_1.1.tsv --liberty $(LIB_FILES) \
	  --plan $@ --report $(@D)/cones.rpt

# IMPORT
# The 1.0 final database takes the new cells and flops, the changed
# registers their new cones, and loses the gates left dead. New cells are
# placed near their logic and legalized with every 1.0 cell locked.
export ECO_LEAF_FLOPS    = 3        # new flops at most on one leaf net of the clock tree
export ECO_PLACE_DENSITY = 0.7      # target density of the new cells' global placement among the locked ones
ECO_IMPORT_DIR    = $(ECO_LAYOUT)/import
ECO_IMPORT_INPUTS = $(ECO_START) $(ECO_CONES_DIR)/plan.tsv $(FUNC_SDC) flow/config.mk flow/corners.tcl \
                    flow/eco_import.tcl

eco-import: $(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb

$(ECO_IMPORT_DIR)/inputs.sha: $(ECO_CONES_DIR)/plan.tsv final FORCE
	$(call stamp,$(ECO_IMPORT_INPUTS),$(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(ECO_LEAF_FLOPS) $(ECO_PLACE_DENSITY))

$(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb: $(ECO_IMPORT_DIR)/inputs.sha
	$(call layout_stage,eco_import,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_START) ECO_PLAN=$(ECO_CONES_DIR)/plan.tsv)

# INCREMENTAL ROUTE
# Only the nets that the import touched are routed again.
ECO_ROUTE_DIR    = $(ECO_LAYOUT)/route
ECO_ROUTE_INPUTS = $(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb $(ECO_IMPORT_DIR)/touched_nets.txt $(FUNC_SDC) \
                   flow/config.mk flow/corners.tcl flow/eco_route.tcl

eco-route: $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb

$(ECO_ROUTE_DIR)/inputs.sha: $(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(CLOCK_TRUNK_LAYERS))

$(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb: $(ECO_ROUTE_DIR)/inputs.sha
	$(call layout_stage,eco_route,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb \
	  ECO_TOUCHED=$(ECO_IMPORT_DIR)/touched_nets.txt)

$(ECO_IMPORT_DIR)/touched_nets.txt $(ECO_IMPORT_DIR)/added_cells.txt: $(ECO_IMPORT_DIR)/$(DESIGN_NAME).odb ;

# REPAIR OF THE NEW CELLS
# Setup, slew, load and hold on extracted routes, with every 1.0 cell held.
ECO_REPAIR_DIR    = $(ECO_LAYOUT)/repair
ECO_REPAIR_INPUTS = $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb $(ECO_IMPORT_DIR)/added_cells.txt $(FUNC_SDC) \
                    flow/config.mk flow/corners.tcl flow/eco_repair.tcl

eco-repair: $(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb

$(ECO_REPAIR_DIR)/inputs.sha: $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_REPAIR_INPUTS),$(ECO_SETTINGS) $(SETUP_MARGIN))

$(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb: $(ECO_REPAIR_DIR)/inputs.sha
	$(call layout_stage,eco_repair,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb \
	  ECO_ADDED=$(ECO_IMPORT_DIR)/added_cells.txt)

# FILL
ECO_FILL_DIR    = $(ECO_LAYOUT)/fill
ECO_FILL_INPUTS = $(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) flow/config.mk flow/corners.tcl flow/eco_fill.tcl

eco-fill: $(ECO_FILL_DIR)/$(DESIGN_NAME).odb

$(ECO_FILL_DIR)/inputs.sha: $(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_FILL_INPUTS),$(PNR) $(FILL_CELLS))

$(ECO_FILL_DIR)/$(DESIGN_NAME).odb: $(ECO_FILL_DIR)/inputs.sha
	$(call layout_stage,eco_fill,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb)
	$(PYTHON_EXE) flow/check_m7_tracks.py --def $(@D)/$(DESIGN_NAME).def --tech-lef $(TECH_LEF) \
	  > $(@D)/m7_tracks.rpt || { cat $(@D)/m7_tracks.rpt; exit 1; }

# EXTRACTION, FINAL TIMING, GDS AND VIEWS
# The stage scripts of 1.0, on the ECO's database.
ECO_FINAL_DIR    = $(ECO_LAYOUT)/final
ECO_FINAL_INPUTS = $(ECO_FILL_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) flow/config.mk \
                   flow/corners.tcl flow/clock_figures.tcl flow/final.tcl flow/stream.py

eco-final: $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_FILL_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(FINAL_SETTINGS))

$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb: $(ECO_FINAL_DIR)/inputs.sha
	$(call layout_stage,final,CORNERS="$(SIGNOFF_CORNERS)" INPUT_DB=$(ECO_FILL_DIR)/$(DESIGN_NAME).odb)

$(ECO_FINAL_DIR)/$(DESIGN_NAME).gds: $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
	STAGE_DIR=$(@D) $(KLAYOUT) -zz -r flow/stream.py > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }

$(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(ECO_FINAL_DIR)/$(DESIGN_NAME).v: $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb ;

ECO_VIEWS_DIR    = $(ECO_LAYOUT)/views
ECO_VIEWS_INPUTS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC) flow/config.mk \
                   flow/corners.tcl flow/views.tcl flow/check_m7_tracks.py

eco-views: $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds FORCE
	$(call stamp,$(ECO_VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef: $(ECO_VIEWS_DIR)/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $$corner"; \
	  STAGE_DIR=$(@D) CORNERS=$$corner INPUT_DB=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb FINAL_DIR=$(ECO_FINAL_DIR) \
	    $(PNR) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -n 40 $(@D)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/check_m7_tracks.py --lef $@ > $(@D)/m7_tracks.rpt || { cat $(@D)/m7_tracks.rpt; exit 1; }

eco-layout: eco-views

# FROZEN TABLE
# The sign-off configuration of the ECO includes the exceptions of its frozen
# table from a generated file, which must equal what this layout gives.
ECO_FROZEN := signoff/$(DESIGN_NAME)_eco.frozen.toml

eco-frozen: eco-final
	python3 flow/eco_frozen.py --start $(FINAL_DIR)/$(DESIGN_NAME).def --final $(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  --flops $(ECO_IMPORT_DIR)/new_flops.txt --out $(ECO_FINAL_DIR)/frozen.toml
	@cmp -s $(ECO_FINAL_DIR)/frozen.toml $(ECO_FROZEN) \
	  || { echo "$(ECO_FROZEN) differs from this layout: run make eco-frozen-update"; exit 1; }

eco-frozen-update: eco-final
	python3 flow/eco_frozen.py --start $(FINAL_DIR)/$(DESIGN_NAME).def --final $(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  --flops $(ECO_IMPORT_DIR)/new_flops.txt --out $(ECO_FROZEN)

# OWN MEASUREMENTS OF THE ECO LAYOUT
# The same scripts as for 1.0, on the ECO's final folder and the patched RTL,
# with work folders of their own.
ECO_OWN := build/own_checks_eco
ECO_RESET_TB = $(ECO_SRC)/tests/reset/reset_x_tb.sv

eco-own-checks: eco-layout
	SLVT_INPUT=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(PNR) scripts/slvt_share.tcl
	CLOCK_INPUT=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def CLOCK_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME)_ss.spef $(PNR) scripts/clock_report.tcl
	ABUTMENT_FINAL=$(ECO_FINAL_DIR) ABUTMENT_VIEWS=$(ECO_VIEWS_DIR) ABUTMENT_WORK=$(ECO_OWN)/abutment ABUTMENT_TIMER="$(PNR)" \
	  tclsh scripts/abutment_check.tcl
	SCAN_WORK=$(ECO_OWN)/scan SIM_GATES="$(SIM_GATES)" scripts/scan_shift.sh $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
	RESET_WORK=$(ECO_OWN)/reset RESET_RTL=$(ECO_SRC)/rtl RESET_TB=$(ECO_RESET_TB) SIM="$(SIM)" scripts/reset_xcheck.sh
	RESET_WORK=$(ECO_OWN)/reset RESET_TB=$(ECO_RESET_TB) SIM_GATES="$(SIM_GATES)" scripts/reset_xcheck.sh $(ECO_SYNTH)
	RESET_WORK=$(ECO_OWN)/reset RESET_TB=$(ECO_RESET_TB) SIM_GATES="$(SIM_GATES)" scripts/reset_xcheck.sh $(ECO_FINAL_DIR)/$(DESIGN_NAME).v

eco-feed-points: eco-final
	python3 scripts/feed_points.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(ECO_FINAL_DIR)/feed_points.toml
	@cmp -s $(ECO_FINAL_DIR)/feed_points.toml $(FEED_POINTS) \
	  || { echo "$(FEED_POINTS) differs from the ECO's grid"; exit 1; }

# FORMAL PROOF OF THE COUNTERS
eco-proof: eco-src
	cd $(ECO_SRC)/tests/formal && sby -f record_count.sby > $(CURDIR)/$(ECO_ROOT)/proof.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(ECO_ROOT)/proof.log; exit 1; }
	@grep -h "DONE\|PASS\|FAIL" $(ECO_ROOT)/proof.log | tail -n 3

# SIGN-OFF OF THE ECO
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml

eco-signoff: eco-layout eco-frozen eco-feed-points eco-proof
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) eco-own-checks

# CI runs the patched bench and the proof; coverage and mutants of the patched
# copy run in eco-bench.
eco-ci: eco-src eco-proof
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_ci

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/eco_bench
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/eco_mutants

.PHONY: eco-frozen eco-frozen-update eco-own-checks eco-feed-points eco-proof eco-signoff eco-ci eco-bench
