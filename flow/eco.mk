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
