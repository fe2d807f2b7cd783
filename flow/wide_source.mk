# WIDE DERIVATIVE SOURCES
# The derivative wide is release 1.4's ECO function with one 256 x 256
# prediction macro a side. Its sources are the patched copy of flow/eco_source.mk
# with the derivative's change on top: the files under wide/overlay join the
# copy at the same paths (the new prediction wrapper), and the patches in
# wide/ follow the ECO's patches (the top's four macros, the design file and
# the bench's held-half tests). rtl/ and eco/ stay as they are, so the
# released layouts are rebuilt from them unchanged.
WIDE_ROOT    := build/wide
WIDE_SOURCE  := $(WIDE_ROOT)/source
WIDE_PATCHES := $(sort $(wildcard wide/*.patch))
WIDE_OVERLAY := wide/overlay

wide-source: $(WIDE_SOURCE)/inputs.sha

$(WIDE_SOURCE)/inputs.sha: FORCE
	@mkdir -p $(WIDE_ROOT)
	@{ find $(ECO_COPIED) $(WIDE_OVERLAY) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; \
	   sha256sum $(ECO_PATCHES) $(WIDE_PATCHES) flow/eco_sources.py; } | sha256sum > $(WIDE_ROOT)/source_inputs.$$$$.new; \
	if cmp -s $(WIDE_ROOT)/source_inputs.$$$$.new $@; then rm $(WIDE_ROOT)/source_inputs.$$$$.new; else \
	  echo "derivative sources"; \
	  python3 flow/eco_sources.py --copy $(ECO_COPIED) --overlay $(WIDE_OVERLAY) --out $(WIDE_SOURCE) \
	    $(ECO_PATCHES) $(WIDE_PATCHES) && \
	  mv $(WIDE_ROOT)/source_inputs.$$$$.new $@; fi

# The bench of the derivative's RTL in CI, and its coverage and mutants
WIDE_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_wide.toml

wide-ci: wide-source
	@mkdir -p $(WIDE_ROOT)
	$(SIGNOFF) run $(WIDE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/wide_ci \
	  > $(WIDE_ROOT)/ci.log 2>&1 || { grep -h "^FAIL\|^SIGNOFF" $(WIDE_ROOT)/ci.log; exit 1; }
	@grep -h "^SIGNOFF" $(WIDE_ROOT)/ci.log

wide-bench: wide-source
	$(SIGNOFF) run $(WIDE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/wide_bench
	$(SIGNOFF) run $(WIDE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/wide_mutants

# Every bench run of the derivative on its RTL, with SRAM models that flip
# rd_out after an idle edge: no reader may use rd_out after one.
wide-idle-check: wide-source
	IDLE_DESIGN=$(WIDE_SOURCE)/design.json IDLE_WORK=build/own_checks/wide_idle SIM="$(SIM)" scripts/macro_idle_check.sh

# Copies of the sources that break one rule of the held half each, every one
# of which must fail (tests/wide/variants.sh)
wide-variants: wide-source
	SIM="$(SIM)" VARIANT_SOURCE=$(WIDE_SOURCE) tests/wide/variants.sh

.PHONY: wide-source wide-ci wide-bench wide-idle-check wide-variants
