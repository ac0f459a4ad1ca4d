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

# The top's function run is the longest step and needs only the graded
# views, so it starts at once on half of the cores. The flow through the
# partition's placement and its checks, then the partition's function run,
# take the other half, so no more than CI_CORES threads are asked for.
CI_CORES       ?= 15
CI_TOP_CORES   := $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))
CI_FLOW_CORES  := $(shell echo $$(( $(CI_CORES) - $(CI_TOP_CORES) )))
CI_EARLY_CORES := $(shell n=$$(( $(CI_FLOW_CORES) / 2 )); echo $$(( n > 0 ? n : 1 )))
CI_EQUIV_CORES := $(shell n=$$(( $(CI_FLOW_CORES) - $(CI_EARLY_CORES) )); echo $$(( n > 0 ? n : 1 )))

CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci-function-part ci-function-top ci-early-part ci-early-top ci-flow ci-lane-flow

# $(call function_run,LEVEL,CORES)
define function_run
	@mkdir -p build/ci
	@start=$$(date +%s); \
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(2) > build/ci/$(1).function.log 2>&1; \
	    status=$$?; tail -25 build/ci/$(1).function.log; \
	    echo "$(1) function checks: $$(( $$(date +%s) - start )) s on $(2) cores"; test $$status -eq 0
endef

ci-function-part: grade
	$(call function_run,shp_part,$(CI_FLOW_CORES))

ci-function-top: grade
	$(call function_run,shp_top,$(CI_TOP_CORES))

ci-signoff: ci-function-part ci-function-top

ci-early-part:
	@mkdir -p build/ci
	signoff run signoff/shp_part.toml --early $(EARLY_PART) -j $(CI_EARLY_CORES) > build/ci/shp_part.early.log 2>&1; \
	    status=$$?; tail -25 build/ci/shp_part.early.log; test $$status -eq 0

ci-early-top: synth-top
	@mkdir -p build/ci
	signoff run signoff/shp_top.toml --early build/synth/shp_top/synth.v -j $(CI_EARLY_CORES) > build/ci/shp_top.early.log 2>&1; \
	    status=$$?; tail -25 build/ci/shp_top.early.log; test $$status -eq 0

ci-early: ci-early-part ci-early-top

# The flow in three rounds: grade checks and synthesis, the partition's
# placement with its checks, then the equivalence of the placed netlist
# beside the early sign-off runs. Each round starts a make of its own, so
# the placement sees the graded views that the first round wrote.
ci-flow:
	@start=$$(date +%s); \
	$(CI_MAKE) grade-check grade-check-cases synth \
	&& $(CI_MAKE) LAYOUT_THREADS=$(CI_FLOW_CORES) ci-layout \
	&& $(CI_MAKE) -k -j 2 TOOL_THREADS=$(CI_EQUIV_CORES) equiv-part-placed ci-early; \
	status=$$?; echo "flow through placement: $$(( $$(date +%s) - start )) s on $(CI_FLOW_CORES) cores"; exit $$status

# The partition's function run follows the flow even when the flow fails,
# so that both results show.
ci-lane-flow:
	@status=0; \
	$(CI_MAKE) ci-flow || status=1; \
	$(CI_MAKE) ci-function-part || status=1; \
	exit $$status

# Each step keeps its output together when it ends, and -k lets the other
# lane finish after a failure, so every failing step shows.
ci: lock grade
	@start=$$(date +%s); \
	$(CI_MAKE) -k -j 2 --output-sync=target ci-function-top ci-lane-flow; \
	status=$$?; echo "ci: $$(( $$(date +%s) - start )) s on $(CI_CORES) cores"; \
	test $$status -eq 0 || { echo "ci: a landing check failed"; exit 1; }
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
