# ECO SOURCES
# The base RTL, bench, model and scripts stay as they are, because the base
# layout is rebuilt from them. The ECO's function is the patches in eco/,
# applied in order to a copy under build/eco/source, whose design.json points
# into the copy.
ECO_ROOT           := build/eco
ECO_SOURCE         := $(ECO_ROOT)/source
ECO_PATCHES        := $(sort $(wildcard eco/*.patch))
ECO_COPIED         := rtl tb model tests models design.json
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml

eco-source: $(ECO_SOURCE)/inputs.sha

# The copy is made again only when the content of a copied file, a patch or
# the script changes. A failed patch leaves no stamp, so the next run retries.
# The hash goes to a file of the shell's own, because both grades' ECO
# layouts compare it at once.
$(ECO_SOURCE)/inputs.sha: FORCE
	@mkdir -p $(ECO_ROOT)
	@{ find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; \
	   sha256sum $(ECO_PATCHES) flow/eco_sources.py; } | sha256sum > $(ECO_ROOT)/source_inputs.$$$$.new; \
	if cmp -s $(ECO_ROOT)/source_inputs.$$$$.new $@; then rm $(ECO_ROOT)/source_inputs.$$$$.new; else \
	  echo "patched sources"; \
	  python3 flow/eco_sources.py --copy $(ECO_COPIED) --out $(ECO_SOURCE) $(ECO_PATCHES) && \
	  mv $(ECO_ROOT)/source_inputs.$$$$.new $@; fi

# MODEL
eco-model: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# BENCH
# CI runs the patched bench under each grade's ECO configuration, side by
# side; coverage and mutants of the patched RTL run in eco-bench.
eco-ci: eco-model
	@pids=""; for config in $(foreach grade,$(GRADES),$(DESIGN_NAME)$(if $(filter-out 1g125,$(grade)),_$(grade))_eco); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_ci_$$config \
	    > build/eco/ci_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(foreach grade,$(GRADES),$(DESIGN_NAME)$(if $(filter-out 1g125,$(grade)),_$(grade))_eco); do \
	  grep -h "^FAIL\|^SIGNOFF" build/eco/ci_$$config.log || echo "$$config: no verdict"; \
	done; \
	exit $$failed

eco-bench: eco-model
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/eco_bench
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/eco_mutants

.PHONY: eco-source eco-model eco-ci eco-bench
