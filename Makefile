# ==========================================================================
# Makefile
# Build, check and sign-off targets of Issoire-SHP
# ==========================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := shp_part shp_top

include flow/grade/grade.mk
include tools/tools.mk
include tools/equiv.mk
include tools/layout.mk
include tools/sim.mk
include tools/checks.mk
include tools/scan.mk
include tools/xprop.mk

.PHONY: help lock ci ci-signoff ci-early signoff signoff-layout clean

help:
	@echo "make ci        checks run on every landing (about 30 minutes)"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command"
	@echo "make grade     graded views of the kit into build/grade"
	@echo "make synth     synthesis of both levels"
	@echo "make handoff   GDS, LEF, Liberty, netlists, SPEF and SDC of the routed top"

# --------------------------------------------------------------------------
# Lock
# --------------------------------------------------------------------------

lock:
	signoff lock

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

# Function checks on both levels: mutants since the bench first passed,
# coverage since RTL freeze.
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff:
	@mkdir -p build/ci
	@for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) > build/ci/$$level.function.log 2>&1; \
	    status=$$?; tail -25 build/ci/$$level.function.log; \
	    test $$status -eq 0 || exit 1; \
	done

ci-early: synth
	@mkdir -p build/ci
	signoff run signoff/shp_part.toml --early $(EARLY_PART) > build/ci/shp_part.early.log 2>&1; \
	    status=$$?; tail -25 build/ci/shp_part.early.log; test $$status -eq 0
	signoff run signoff/shp_top.toml --early build/synth/shp_top/synth.v > build/ci/shp_top.early.log 2>&1; \
	    status=$$?; tail -25 build/ci/shp_top.early.log; test $$status -eq 0

ci: lock grade-check grade-check-cases synth ci-signoff ci-layout equiv-part-placed ci-early
	@echo "ci: every landing check passed"

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every level is rebuilt to GDS, then the sign-off command runs on the
# partition and the top, and the project's own checks follow. Every step
# runs even after a failure, so one run shows every miss. SIGNOFF_FLAGS
# passes options such as --record to the sign-off command.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
TOP_LAYOUT    ?= top-layout

signoff-layout:
	$(MAKE) grade-check synth
	$(MAKE) part-layout
	$(MAKE) $(TOP_LAYOUT)

signoff: signoff-layout
	@mkdir -p build/signoff-logs; status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff-logs/$$level.log 2>&1 || status=1; \
	    tail -40 build/signoff-logs/$$level.log; \
	done; \
	for target in own-checks scan-sim xprop; do \
	    $(MAKE) --no-print-directory $$target > build/signoff-logs/$$target.log 2>&1 || { status=1; echo "$$target: FAIL"; }; \
	    tail -15 build/signoff-logs/$$target.log; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff

.PHONY: handoff

handoff: part-layout top-layout checks-extract
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/spef
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/shp_top.gds
	cp $(TOP_DIR)/shp_top.lef $(TOP_DIR)/shp_top_*.lib $(HANDOFF_DIR)/
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/shp_top.v
	cp $(PART_DIR)/final.v $(HANDOFF_DIR)/shp_part.v
	for level in top part; do for corner in slow typ fast; do \
	    cp $(CHECK_DIR)/$$level/$$corner.spef $(HANDOFF_DIR)/spef/shp_$${level}_$$corner.spef || exit 1; \
	done; done
	cp constraints/shp_top.func.sdc constraints/shp_top.shift.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR) $(HANDOFF_DIR)/spef

clean:
	rm -rf build/*
