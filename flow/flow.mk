include flow/config.mk

# INPUTS
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/$(PLATFORM)
LAYOUT_DIR    ?= build/$(DESIGN_NAME)
SYNTH_NETLIST ?= $(LAYOUT_DIR)/synth/$(DESIGN_NAME).v
FUNC_SDC      ?= constraints/$(DESIGN_NAME)_func.sdc
FLOW_VTS      ?= L R
FILL_VTS      ?= L R
PYTHON_EXE    ?= python3

LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
MACROS     ?= fakeram_256x128 fakeram7_64x256

export LIB_FILES   = $(foreach vt,$(FLOW_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)VT,$(LIB_GROUPS)))) \
                     $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export LEF_FILES   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export RC_FILE     = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SYNTH_NETLIST FUNC_SDC

# A stage reruns when the content of its inputs changes: the stamp holds their
# hashes and is rewritten only when one of them differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_stage
	@echo "layout $(1)"
	@STAGE_DIR=$(@D) $(2) $(PNR) flow/$(1).tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -n 40 $(@D)/$(1).log; exit 1; }
endef

define layout_picture
	@STAGE_DIR=$(@D) $(PYTHON_EXE) flow/picture.py > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }
endef

.PHONY: floorplan place detail_place FORCE
FORCE:

# FLOORPLAN
FLOORPLAN_DIR    = $(LAYOUT_DIR)/floorplan
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk flow/load.tcl flow/setup_vts.tcl flow/floorplan.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb

$(FLOORPLAN_DIR)/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call layout_stage,floorplan)

# GLOBAL PLACEMENT AND SCAN STITCHING
PLACE_DIR    = $(LAYOUT_DIR)/place
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk flow/load.tcl flow/setup_vts.tcl flow/place.tcl \
               flow/spares.tcl flow/scan_stitch.tcl flow/picture.py

place: $(PLACE_DIR)/$(DESIGN_NAME).odb

$(PLACE_DIR)/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PLACE_DIR)/$(DESIGN_NAME).odb: $(PLACE_DIR)/inputs.sha
	$(call layout_stage,place,INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb)
	$(call layout_picture)

# REPAIR AND DETAILED PLACEMENT
DETAIL_PLACE_DIR    = $(LAYOUT_DIR)/detail_place
DETAIL_PLACE_INPUTS = $(PLACE_DIR)/$(DESIGN_NAME).odb $(FUNC_SDC_INPUTS) flow/config.mk flow/grade_$(GRADE).mk flow/load.tcl flow/setup_vts.tcl \
                      flow/detail_place.tcl flow/chain_ports.tcl flow/picture.py

detail_place: $(DETAIL_PLACE_DIR)/$(DESIGN_NAME).odb

$(DETAIL_PLACE_DIR)/inputs.sha: $(DETAIL_PLACE_INPUTS) FORCE
	$(call content_stamp,$(DETAIL_PLACE_INPUTS))

$(DETAIL_PLACE_DIR)/$(DESIGN_NAME).odb: $(DETAIL_PLACE_DIR)/inputs.sha
	$(call layout_stage,detail_place,INPUT_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb)
	$(call layout_picture)

# Each stage writes its DEF, and the placed stages their netlist, beside the database.
$(FLOORPLAN_DIR)/$(DESIGN_NAME).def: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb ;
$(PLACE_DIR)/$(DESIGN_NAME).def $(PLACE_DIR)/$(DESIGN_NAME).v $(PLACE_DIR)/spare_cells.tsv: $(PLACE_DIR)/$(DESIGN_NAME).odb ;
$(DETAIL_PLACE_DIR)/$(DESIGN_NAME).def $(DETAIL_PLACE_DIR)/$(DESIGN_NAME).v: $(DETAIL_PLACE_DIR)/$(DESIGN_NAME).odb ;
