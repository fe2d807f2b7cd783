# RELEASE RUN
# RELEASE_COMMIT is cloned into RELEASE_DIR, a new folder, and sign-off with
# the release bars, the IR offsets, the hand-off and the pictures of every
# configuration run there. RELEASE_BUILD can name a folder elsewhere for the
# clone's build, and RELEASE_LOGS one for the logs and summary (by default
# build/release in the clone). RELEASE_DRY_RUN=1 clones and checks, and only
# lists the steps.
RELEASE_COMMIT ?= HEAD
RELEASE_DIR ?=
RELEASE_BUILD ?=
RELEASE_LOGS ?=
RELEASE_DRY_RUN ?= 0

release-run:
	$(if $(RELEASE_DIR),,$(error RELEASE_DIR must name a new folder for the release clone))
	RELEASE_BUILD='$(RELEASE_BUILD)' RELEASE_LOGS='$(RELEASE_LOGS)' RELEASE_DRY_RUN='$(RELEASE_DRY_RUN)' \
	  scripts/release_run.sh '$(RELEASE_DIR)' '$(RELEASE_COMMIT)'

.PHONY: release-run
