# CORNERS
# The SRAM views in LIB_FILES carry no corner in their names, so every corner
# keeps them.
export SS_LIB_FILES = $(LIB_FILES)
export TT_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export FF_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
REPAIR_CORNERS = ss ff
SIGNOFF_CORNERS = ss tt ff

# CLOCK TREE SETTINGS
export CTS_VT               = L          # SL needs the SLVT views in FLOW_VTS
export SETUP_ONLY_VTS       =            # flavours that only setup repair may take
export CTS_MAX_SKEW         = 60         # ps, the builder's own bound
export CTS_SINK_SLEW        = 47         # ps; the builder aims at 4/5 of it on placement estimates, and routing adds up to 15 at ss
export CTS_BRANCH_TOLERANCE = 8          # ps between the mean arrivals of branches
export CTS_CHAIN_LEAD       = 8 16       # ps of lead of the south chain registers at ss on placement estimates
export CTS_CHAIN_LEAVES     = 3          # leaves on each side's chain branch
export SRAM_CLOCK_LEAD      = 1          # tree levels above its registers' leaves at which an SRAM's clock gate or leaf starts
export SRAM_CLOCK_CELL      = BUFx12f_ASAP7_75t  # drives each macro's clock pin after its clock gate
export CLOCK_TRUNK_LAYERS   = M5-M6
export CLOCK_TRUNK_SEGMENT  = 45         # um at most between trunk repeaters
export SETUP_MARGIN         = 0
# Setup repair after the tree on placement estimates (1), or only on the global
# routes (0). On the 1.125 GHz placement of 1.4 the same misses (-65 ps at the
# tree, -63 ps on the global routes) took 784 buffers and 269 rebuilt cones at
# the tree, and 376 buffers and none on the global routes. Left to the global
# routes, the 1.125 GHz base took 796 cells fewer and the 1.25 GHz base 298 (run r35).
export CTS_SETUP_REPAIR     = 0
export HOLD_MARGIN          = 5          # ps; the global-route estimate read FF hold 3.3 ps above extraction at the 95th percentile of endpoints (r15)
CTS_SETTINGS = $(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(CTS_VT) $(CTS_MAX_SKEW) $(CTS_SINK_SLEW) \
               $(CTS_BRANCH_TOLERANCE) $(CTS_CHAIN_LEAD) $(CTS_CHAIN_LEAVES) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_CELL) \
               $(CLOCK_TRUNK_LAYERS) $(CLOCK_TRUNK_SEGMENT) $(SETUP_MARGIN) $(CTS_SETUP_REPAIR) $(HOLD_MARGIN) $(PNR_CTS_OPTIONS)

# ROUTING SETTINGS
export ROUTE_LAYER_ADJUSTMENTS = M2 0.3 M3 0.15
export ROUTE_SETUP_LIMIT       = 30      # ps of setup miss on global routes that stops the flow
export CLOCK_SLEW_MARGIN       = 9       # ps under the SDC's clock-path slew limit on global routes
export FILL_CELLS = $(foreach vt,$(FILL_VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
                      $(cell)_ASAP7_75t_$(vt)))
GLOBAL_ROUTE_SETTINGS = $(PNR) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(CLOCK_TRUNK_LAYERS) \
                        $(ROUTE_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_SETUP_LIMIT) \
                        $(CTS_VT) $(CLOCK_SLEW_MARGIN)
ROUTE_SETTINGS = $(PNR) $(PYTHON_EXE) $(CLOCK_TRUNK_LAYERS) $(FILL_CELLS)

# HOLD ECO SETTINGS
export ECO_HOLD_MARGIN = 3           # ps on extracted routes; sign-off read FF hold 1.8 ps under this stage's extraction (r14), a flat pair none under one block
export ECO_SETUP_MARGIN = 3          # ps at SS on extracted routes, under which the stage repairs setup once more
ECO_SETTINGS = $(PNR) $(PYTHON_EXE) $(REPAIR_CORNERS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(CLOCK_TRUNK_LAYERS) \
               $(FILL_CELLS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(RCX_RULES)

# FINAL SETTINGS
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
export PHYSICAL_CELLS    = $(FILL_CELLS) $(TAP_CELL)
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES         = $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_BLACK_BOXES   = fakeram.*     # the kit has no layout of the fakerams
KLAYOUT ?= klayout
FINAL_SETTINGS = $(PNR) $(KLAYOUT) $(SIGNOFF_CORNERS) $(SS_LIB_FILES) $(TT_LIB_FILES) $(FF_LIB_FILES) \
                 $(RCX_RULES) $(PHYSICAL_CELLS) $(KLAYOUT_TECH_FILE) $(GDS_FILES) $(GDS_BLACK_BOXES)

# VIEW SETTINGS
export VIEW_CORNERS   = $(SIGNOFF_CORNERS)
export ABSTRACT_BLOAT = 0          # shapes as drawn, replaced by flow/abstract_obs.py
VIEWS_SETTINGS = $(PNR) $(PYTHON_EXE) $(VIEW_CORNERS) $(SS_LIB_FILES) $(TT_LIB_FILES) $(FF_LIB_FILES) \
                 $(ABSTRACT_BLOAT) $(PHYSICAL_CELLS)

TECH_LEF = $(firstword $(LEF_FILES))

.PHONY: cts global_route route eco final views

# CLOCK TREE
CTS_DIR    = $(LAYOUT_DIR)/cts
CTS_INPUTS = $(DETAIL_PLACE_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
             flow/corners.tcl flow/setup_vts.tcl flow/clock_figures.tcl flow/cts.tcl flow/scan_order.tcl

cts: $(CTS_DIR)/$(DESIGN_NAME).odb

$(CTS_DIR)/inputs.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DIR)/$(DESIGN_NAME).odb: $(CTS_DIR)/inputs.sha
	$(call layout_stage,cts,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(DETAIL_PLACE_DIR)/$(DESIGN_NAME).odb)

# GLOBAL ROUTE
ROUTE_DIR           = $(LAYOUT_DIR)/route
GLOBAL_ROUTE_INPUTS = $(CTS_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
                      flow/corners.tcl flow/setup_vts.tcl flow/clock_figures.tcl flow/global_route.tcl flow/hold_endpoints.tcl

global_route: $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb

$(ROUTE_DIR)/global_inputs.sha: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(GLOBAL_ROUTE_SETTINGS))

$(ROUTE_DIR)/$(DESIGN_NAME)_global.odb: $(ROUTE_DIR)/global_inputs.sha
	$(call layout_stage,global_route,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(CTS_DIR)/$(DESIGN_NAME).odb)

# DETAILED ROUTE AND FILL
ROUTE_INPUTS = $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
               flow/corners.tcl flow/setup_vts.tcl flow/route.tcl flow/check_m7_tracks.py

route: $(ROUTE_DIR)/$(DESIGN_NAME).odb

$(ROUTE_DIR)/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

# The reserved M7 tracks are checked on the routed DEF, supply straps included.
$(ROUTE_DIR)/$(DESIGN_NAME).odb: $(ROUTE_DIR)/inputs.sha
	$(call layout_stage,route,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ROUTE_DIR)/$(DESIGN_NAME)_global.odb)
	$(PYTHON_EXE) flow/check_m7_tracks.py --def $(@D)/$(DESIGN_NAME).def --tech-lef $(TECH_LEF) \
	  > $(@D)/m7_tracks.rpt || { cat $(@D)/m7_tracks.rpt; exit 1; }

# HOLD ECO ON THE ROUTED DATABASE
ECO_DIR    = $(LAYOUT_DIR)/eco
ECO_INPUTS = $(ROUTE_DIR)/$(DESIGN_NAME).odb $(ROUTE_DIR)/$(DESIGN_NAME).guide $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
             flow/corners.tcl flow/setup_vts.tcl flow/hold_eco.tcl flow/hold_endpoints.tcl flow/check_m7_tracks.py

eco: $(ECO_DIR)/$(DESIGN_NAME).odb

$(ECO_DIR)/inputs.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(ECO_DIR)/$(DESIGN_NAME).odb: $(ECO_DIR)/inputs.sha
	$(call layout_stage,hold_eco,CORNERS="$(REPAIR_CORNERS)" INPUT_DB=$(ROUTE_DIR)/$(DESIGN_NAME).odb \
	  ROUTE_GUIDES=$(ROUTE_DIR)/$(DESIGN_NAME).guide)
	$(PYTHON_EXE) flow/check_m7_tracks.py --def $(@D)/$(DESIGN_NAME).def --tech-lef $(TECH_LEF) \
	  > $(@D)/m7_tracks.rpt || { cat $(@D)/m7_tracks.rpt; exit 1; }

$(ROUTE_DIR)/$(DESIGN_NAME).guide: $(ROUTE_DIR)/$(DESIGN_NAME)_global.odb ;

# EXTRACTION, FINAL TIMING AND GDS
FINAL_DIR    = $(LAYOUT_DIR)/final
FINAL_INPUTS = $(ECO_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
               flow/corners.tcl flow/setup_vts.tcl flow/clock_figures.tcl flow/final.tcl flow/stream.py scripts/chain_cells.py

final: $(FINAL_DIR)/$(DESIGN_NAME).gds

$(FINAL_DIR)/inputs.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(FINAL_DIR)/inputs.sha
	$(call layout_stage,final,CORNERS="$(SIGNOFF_CORNERS)" INPUT_DB=$(ECO_DIR)/$(DESIGN_NAME).odb)

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb
	STAGE_DIR=$(@D) $(KLAYOUT) -zz -r flow/stream.py > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }

$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v: $(FINAL_DIR)/$(DESIGN_NAME).odb ;

# HAND-OFF VIEWS
# One session for each corner; the first also writes the abstract, netlist,
# SDC and SPEF.
VIEWS_DIR    = $(LAYOUT_DIR)/views
VIEWS_INPUTS = $(FINAL_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk \
               flow/corners.tcl flow/setup_vts.tcl flow/views.tcl flow/check_m7_tracks.py \
               flow/abstract_obs.py flow/check_abstract.py

views: $(VIEWS_DIR)/$(DESIGN_NAME).lef

$(VIEWS_DIR)/inputs.sha: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $$corner"; \
	  STAGE_DIR=$(@D) CORNERS=$$corner INPUT_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb FINAL_DIR=$(FINAL_DIR) \
	    $(PNR) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || { tail -n 40 $(@D)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/abstract_obs.py --lef $(@D)/$(DESIGN_NAME)_drawn.lef --tech-lef $(TECH_LEF) --out $@ \
	  > $(@D)/abstract.log || { cat $(@D)/abstract.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/check_abstract.py --lef $@ --tech-lef $(TECH_LEF) > $(@D)/abstract.rpt \
	  || { cat $(@D)/abstract.rpt; rm -f $@; exit 1; }
