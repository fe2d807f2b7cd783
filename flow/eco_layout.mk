# METAL-ONLY ECO ON THE SPARE CELLS
# The base of each grade keeps its RTL, bench and scripts, and make rebuilds
# it. The ECO synthesizes the patched copy of the sources (the equivalence
# reference), maps the change onto the base's spare cells by script, routes
# the changed nets again on the lower metals and extracts the result, each
# step a stage with its own database under build/eco/<configuration>/.
ECO_BUILD         := build/eco/$(CONFIG_NAME)
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_BASE_FINAL     = $(FINAL_DIR)
ECO_BASE_GUIDES    = $(ROUTE_DIR)/$(DESIGN_NAME).guide
ECO_SOURCE        ?= build/eco/source
ECO_CHANGE        := flow/eco_busy_id.tcl

# Layers of the touched nets' new global guides. The detailed router still
# takes M6 and M7 where a touched net of the base runs there (the read
# address, from the east edge), and the pins' vias add M1 shapes, so the
# masks that change are M1 to M7 and V1 to V6 (release notes, release 1.4).
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER    = M5

.PHONY: eco-synth eco-map eco-route eco-final eco-views eco-layout

# SYNTHESIS OF THE PATCHED RTL
# The grade's synthesis script and settings on the patched copy.
eco-synth: eco-source
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json

# The stages below exist only where the base is the grade's own build, and
# not in the make that synthesizes the patched copy into the ECO's folder.
ifeq ($(BUILD_DIR),build/$(CONFIG_NAME))
# MAPPING ONTO SPARES
# The change is written as gates on spare cells of named kinds and regions,
# with its inputs and outputs found by query in the base. The stage chooses
# the spares, makes the connections, and writes the plan for the route stage.
ECO_MAP_DIR    = $(ECO_BUILD)/map
ECO_MAP_INPUTS = $(ECO_BASE_FINAL)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
                 flow/corners.tcl flow/setup_vts.tcl flow/spare_eco.tcl $(ECO_CHANGE)

eco-map: $(ECO_MAP_DIR)/$(DESIGN_NAME).odb

$(ECO_MAP_DIR)/inputs.sha: final FORCE
	$(call stamp,$(ECO_MAP_INPUTS),$(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES))

$(ECO_MAP_DIR)/$(DESIGN_NAME).odb: $(ECO_MAP_DIR)/inputs.sha
	$(call layout_stage,spare_eco,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_BASE_FINAL)/$(DESIGN_NAME).odb \
	  ECO_STEP=map ECO_CHANGE=$(ECO_CHANGE))

$(ECO_MAP_DIR)/plan.tsv: $(ECO_MAP_DIR)/$(DESIGN_NAME).odb ;

# INCREMENTAL ROUTE
# The base database again, with the plan applied inside an incremental global
# route, so that only the changed nets get new guides, between
# ECO_BOTTOM_LAYER and ECO_TOP_LAYER. No cell moves, so the fill
# of the base stays, and the stage checks that no gap is left to fill. It
# lists every net whose routing differs from the base's, and fails if a
# clock net or a supply net is among them.
ECO_ROUTE_DIR    = $(ECO_BUILD)/route
ECO_ROUTE_INPUTS = $(ECO_BASE_FINAL)/$(DESIGN_NAME).odb $(ECO_BASE_GUIDES) $(ECO_MAP_DIR)/plan.tsv $(FUNC_SDC_INPUTS) \
                   flow/config.mk flow/grade_$(GRADE).mk flow/corners.tcl flow/setup_vts.tcl flow/spare_eco.tcl $(ECO_CHANGE) \
                   flow/eco_changed_nets.py

eco-route: $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb

$(ECO_ROUTE_DIR)/inputs.sha: $(ECO_MAP_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(FILL_CELLS) \
	  $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(RCX_RULES))

$(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb: $(ECO_ROUTE_DIR)/inputs.sha
	$(call layout_stage,spare_eco,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ECO_BASE_FINAL)/$(DESIGN_NAME).odb \
	  ECO_STEP=route ECO_CHANGE=$(ECO_CHANGE) ECO_PLAN=$(ECO_MAP_DIR)/plan.tsv ROUTE_GUIDES=$(ECO_BASE_GUIDES))
	$(PYTHON_EXE) flow/check_m7_tracks.py --def $(@D)/$(DESIGN_NAME).def --tech-lef $(TECH_LEF) \
	  > $(@D)/m7_tracks.rpt || { cat $(@D)/m7_tracks.rpt; exit 1; }
	$(PYTHON_EXE) flow/eco_changed_nets.py --base $(ECO_BASE_FINAL)/$(DESIGN_NAME).def --eco $(@D)/$(DESIGN_NAME).def \
	  --out $(@D)/changed_nets.tsv

# EXTRACTION, FINAL TIMING, GDS AND VIEWS
# The base's stage scripts on the ECO's database. The chain-port cells are
# checked against the base's record of them.
ECO_FINAL_DIR    = $(ECO_BUILD)/final
ECO_FINAL_INPUTS = $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
                   flow/corners.tcl flow/setup_vts.tcl flow/clock_figures.tcl flow/final.tcl flow/stream.py scripts/chain_cells.py

eco-final: $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(FINAL_SETTINGS))

$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb: $(ECO_FINAL_DIR)/inputs.sha
	$(call layout_stage,final,CORNERS="$(SIGNOFF_CORNERS)" INPUT_DB=$(ECO_ROUTE_DIR)/$(DESIGN_NAME).odb \
	  CHAIN_RECORD=$(DETAIL_PLACE_DIR)/chain_cells.tsv)

$(ECO_FINAL_DIR)/$(DESIGN_NAME).gds: $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
	STAGE_DIR=$(@D) $(KLAYOUT) -zz -r flow/stream.py > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }

$(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(ECO_FINAL_DIR)/$(DESIGN_NAME).v: $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb ;

ECO_VIEWS_DIR    = $(ECO_BUILD)/views
ECO_VIEWS_INPUTS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
                   flow/corners.tcl flow/setup_vts.tcl flow/views.tcl flow/check_m7_tracks.py \
                   flow/abstract_obs.py flow/check_abstract.py

eco-views: $(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds FORCE
	$(call stamp,$(ECO_VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef: $(ECO_VIEWS_DIR)/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $$corner"; \
	  STAGE_DIR=$(@D) CORNERS=$$corner INPUT_DB=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb FINAL_DIR=$(ECO_FINAL_DIR) \
	    $(PNR) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -n 40 $(@D)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/abstract_obs.py --lef $(@D)/$(DESIGN_NAME)_drawn.lef --tech-lef $(TECH_LEF) --out $@ \
	  > $(@D)/abstract.log || { cat $(@D)/abstract.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/check_abstract.py --lef $@ --tech-lef $(TECH_LEF) > $(@D)/abstract.rpt \
	  || { cat $(@D)/abstract.rpt; rm -f $@; exit 1; }

endif

eco-layout: eco-synth eco-views
