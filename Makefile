# ==========================================================================
# Makefile
# Build, check and sign-off targets of Issoire-SHP
# ==========================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := shp_part shp_top

# Patched copy of the sources for the ECO stage
ECO_SRC := build/eco/src

include flow/grade/grade.mk
include tools/tools.mk
include tools/equiv.mk
include tools/layout.mk
include tools/eco.mk
include tools/sim.mk
include tools/checks.mk
include tools/scan.mk
include tools/xprop.mk
include tools/gate_unit.mk
include tools/ptp_reset.mk

.PHONY: help lock ci ci-signoff ci-early signoff signoff-layout clean

help:
	@echo "make ci        checks run on every landing, in two lanes on CI_CORES cores"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command"
	@echo "make grade     graded views of the kit into build/grade"
	@echo "make synth     synthesis of both levels"
	@echo "make handoff   GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with a manifest"
	@echo "make handoff-bad  each hand-off check on an input that must fail"

# --------------------------------------------------------------------------
# Lock
# --------------------------------------------------------------------------

lock:
	signoff lock

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

# Function checks on both levels of the released design: mutants since
# the bench first passed, coverage since RTL freeze.
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The top's function run is the longest step and needs only the graded
# views, so it starts at once on three fifths of the cores, its share of
# the work. The flow through the partition's placement and its checks,
# then the partition's function run, take the rest, so no more than
# CI_CORES threads are asked for.
CI_CORES       ?= 15
CI_TOP_CORES   := $(shell echo $$(( (3 * $(CI_CORES) + 2) / 5 )))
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
OWN_CHECKS    := own-checks scan-sim xprop ptp-reset ptp-reset-before gate-unit gate-unit-before cases-released mutant-standin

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
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target > build/signoff-logs/$$target.log 2>&1 || { status=1; echo "$$target: FAIL"; }; \
	    tail -15 build/signoff-logs/$$target.log; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Patched copy for the ECO stage
# --------------------------------------------------------------------------

# An ECO leaves the released RTL, testbench and model as they are. Its
# patches in eco/ are applied to a copy, which the ECO's synthesis, layout
# stage and sign-off configurations read. The stage is not part of make
# signoff, and the present line has no patch.
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.svh model/*.sv)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	        || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	    echo "eco-src: $$patch applied"; \
	done
	@touch $@

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The views come from the routed databases that the layout targets leave,
# and each file must be newer than the database that it was made from.
# HANDOFF_DEPS= leaves the layout and extraction targets out where the
# databases are known to be current. The SDC of each mode and corner is
# the one that the level's sign-off run read (HANDOFF_SDC_SOURCE=signoff),
# or one written from the routed database with its extracted wires
# (HANDOFF_SDC_SOURCE=layout).
HANDOFF_DIR        ?= build/handoff
HANDOFF_DEPS       ?= part-layout top-layout checks-extract
HANDOFF_SDC_SOURCE ?= signoff
HANDOFF_PART_DIR   ?= $(PART_DIR)
HANDOFF_TOP_DIR    ?= $(TOP_DIR)
HANDOFF_RUN_SUFFIX ?=
HANDOFF_RELEASE    ?= 1.2
HANDOFF_CHECK_DIR  ?= $(CHECK_DIR)
SIGNOFF_DIR        ?= build/signoff
INTEGRATION_SDC    ?= constraints/shp_top.integration.sdc
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES      := func shift

level_dir    = $(if $(filter part,$(1)),$(HANDOFF_PART_DIR),$(HANDOFF_TOP_DIR))
short_corner = $(firstword $(subst _, ,$(1)))
signoff_sdc  = $(SIGNOFF_DIR)/shp_$(1)$(HANDOFF_RUN_SUFFIX)/timing/$(2)/$(3)/effective.sdc

# Files taken as they are, as destination=source.
HANDOFF_COPIES = gds/shp_top.gds=$(HANDOFF_TOP_DIR)/final.gds \
                 sdc/shp_top.integration.sdc=$(INTEGRATION_SDC) \
                 $(foreach level,part top, \
                     lef/shp_$(level).lef=$(call level_dir,$(level))/shp_$(level).lef \
                     $(foreach corner,$(HANDOFF_CORNERS), \
                         lib/shp_$(level)_$(corner).lib=$(call level_dir,$(level))/shp_$(level)_$(corner).lib \
                         spef/shp_$(level)_$(corner).spef=$(HANDOFF_CHECK_DIR)/$(level)/$(call short_corner,$(corner)).spef \
                         $(if $(filter signoff,$(HANDOFF_SDC_SOURCE)),$(foreach mode,$(HANDOFF_MODES), \
                             sdc/shp_$(level).$(mode).$(corner).sdc=$(call signoff_sdc,$(level),$(mode),$(corner))))))

# Pairs of inputs as newer:older. The top's GDS must hold the partition's
# present layout, and every view must be newer than its level's database.
HANDOFF_AGES = $(HANDOFF_TOP_DIR)/final.gds:$(HANDOFF_PART_DIR)/final.gds \
               $(foreach level,part top, \
                   $(call level_dir,$(level))/final.gds:$(call level_dir,$(level))/final.def \
                   $(foreach pair,$(filter lef/shp_$(level)% lib/shp_$(level)% spef/shp_$(level)% $(foreach mode,$(HANDOFF_MODES),sdc/shp_$(level).$(mode).%),$(HANDOFF_COPIES)), \
                       $(lastword $(subst =, ,$(pair))):$(call level_dir,$(level))/final.odb))

# $(HANDOFF_REPORT_STATE) REPORT DIR prints the verdict of a sign-off report
# and whether the final DEF and GDS of DIR are the ones that it judged.
HANDOFF_REPORT_STATE = python3 -c 'import hashlib, json, sys; \
    report = json.load(open(sys.argv[1])); \
    inputs = {name: digest for name, digest in report["inputs"].items() if name.startswith(sys.argv[2] + "/final.")}; \
    same = bool(inputs) and all(hashlib.sha256(open(name, "rb").read()).hexdigest() == digest for name, digest in inputs.items()); \
    print(report["verdict"], "on this layout" if same else "on another layout")'

# The top's sessions read the handed-off partition's LEF.
HANDOFF_RUN = $(LAYOUT_ENV) PART_VIEWS=$(HANDOFF_PART_DIR) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit

# $(call handoff_sessions,LEVEL) writes the level's two netlists and, where
# the SDC comes from the layout, the SDC of each mode and corner, each in a
# session of its own.
define handoff_sessions
	@LEVEL=$(1) LAYOUT_DIR=$(call level_dir,$(1)) HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/shp_$(1).v \
	    HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/netlist/shp_$(1).pg.v $(HANDOFF_RUN) flow/common/write_handoff.tcl \
	    > $(HANDOFF_DIR)/reports/netlist_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/reports/netlist_$(1).log; exit 1; }
	@echo "netlist/shp_$(1).v,write_verilog of $(call level_dir,$(1))/final.odb" >> $(HANDOFF_DIR)/sources.csv
	@echo "netlist/shp_$(1).pg.v,write_verilog -include_pwr_gnd of $(call level_dir,$(1))/final.odb" >> $(HANDOFF_DIR)/sources.csv
	@test "$(HANDOFF_SDC_SOURCE)" = layout || exit 0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    sdc=sdc/shp_$(1).$$mode.$$corner.sdc; log=$(HANDOFF_DIR)/reports/sdc_$(1)_$${mode}_$$corner.log; \
	    LEVEL=$(1) LAYOUT_DIR=$(call level_dir,$(1)) CORNER=$${corner%%_*} FUNC_SDC=constraints/shp_$(1).$$mode.sdc \
	        HANDOFF_SDC=$(HANDOFF_DIR)/$$sdc HANDOFF_SPEF=$(HANDOFF_DIR)/spef/shp_$(1)_$$corner.spef \
	        $(HANDOFF_RUN) flow/common/write_handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    echo "$$sdc,write_sdc of constraints/shp_$(1).$$mode.sdc on $(call level_dir,$(1))/final.odb and spef/shp_$(1)_$$corner.spef" \
	        >> $(HANDOFF_DIR)/sources.csv; \
	done; done
endef

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_DEPS)
	@test "$(HANDOFF_SDC_SOURCE)" = signoff -o "$(HANDOFF_SDC_SOURCE)" = layout \
	    || { echo "handoff: HANDOFF_SDC_SOURCE must be signoff or layout"; exit 1; }
	@rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc reports manifest.csv sources.csv)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc reports)

	@status=0; \
	for file in $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_PART_DIR)/final.odb $(foreach pair,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(pair)))); do \
	    test -s $$file || { echo "handoff: missing $$file"; status=1; }; \
	done; \
	for pair in $(HANDOFF_AGES); do \
	    newer=$${pair%%:*}; older=$${pair#*:}; \
	    test ! -e $$newer -o ! -e $$older -o $$newer -nt $$older \
	        || { echo "handoff: $$newer is older than $$older"; status=1; }; \
	done; \
	exit $$status
	@test "$(HANDOFF_SDC_SOURCE)" = signoff || exit 0; \
	for level in part:$(HANDOFF_PART_DIR) top:$(HANDOFF_TOP_DIR); do \
	    report=$(SIGNOFF_DIR)/shp_$${level%%:*}$(HANDOFF_RUN_SUFFIX)/report.json; \
	    test -f $$report || continue; \
	    state=$$($(HANDOFF_REPORT_STATE) $$report $${level#*:}); \
	    case "$$state" in *"on this layout") ;; *) echo "handoff: $$report: $$state"; exit 1 ;; esac; \
	done

	@for pair in $(HANDOFF_COPIES); do \
	    cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; \
	    echo "$${pair%%=*},$${pair#*=}" >> $(HANDOFF_DIR)/sources.csv; \
	done
	$(call handoff_sessions,part)
	$(call handoff_sessions,top)

	@$(GDS_PYTHON) checks/handoff_gds.py $(HANDOFF_DIR)/gds/shp_top.gds shp_top > $(HANDOFF_DIR)/reports/gds.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/reports/gds.log; test $$status -eq 0
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/reports/integration_$${mode}_$$corner.log; \
	    INTEGRATION_SDC=$(HANDOFF_DIR)/sdc/shp_top.integration.sdc INTEGRATION_NETLIST=$(HANDOFF_DIR)/netlist/shp_top.v \
	        INTEGRATION_SPEF=$(HANDOFF_DIR)/spef/shp_top_$$corner.spef GRADE_DIR=$(GRADE_DIR) PART_VIEWS=$(HANDOFF_DIR)/lib \
	        CORNER=$${corner%%_*} MODE=$$mode sta -no_init -exit checks/integration_sdc.tcl > $$log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq 0 ] && grep -q "^integration_sdc: PASS$$" $$log; then \
	        echo "integration SDC, $$mode $$corner: PASS, $$(grep -c '^arrival' $$log) arrivals as written"; \
	    else grep "^FAIL" $$log; echo "integration SDC, $$mode $$corner: FAIL, see $$log"; status=1; fi; \
	done; done; \
	exit $$status

	@commit=$$(git rev-parse HEAD); \
	tree=$$(git diff --quiet HEAD -- && echo clean || echo "with uncommitted changes"); \
	for pair in part:$(HANDOFF_PART_DIR) top:$(HANDOFF_TOP_DIR); do \
	    level=$${pair%%:*}; \
	    report=$(SIGNOFF_DIR)/shp_$$level$(HANDOFF_RUN_SUFFIX)/report.json; \
	    if [ -f $$report ]; then state=$$($(HANDOFF_REPORT_STATE) $$report $${pair#*:}); \
	    else state="no report.json in $(SIGNOFF_DIR)/shp_$$level$(HANDOFF_RUN_SUFFIX)"; fi; \
	    eval "run_$$level=\"sign-off run shp_$$level$(HANDOFF_RUN_SUFFIX) in $(SIGNOFF_DIR): $$state\""; \
	done; \
	echo "file,bytes,sha256,source,signoff,sdc_source,release,commit,tree" > $(HANDOFF_DIR)/manifest.csv; \
	sort $(HANDOFF_DIR)/sources.csv | while IFS=, read -r file source; do \
	    case $$file in *shp_part*) run=$$run_part ;; *) run=$$run_top ;; esac; \
	    digest=$$(sha256sum $(HANDOFF_DIR)/$$file | cut -c1-64); \
	    bytes=$$(stat -c %s $(HANDOFF_DIR)/$$file); \
	    echo "$$file,$$bytes,$$digest,$$source,$$run,$(HANDOFF_SDC_SOURCE),$(HANDOFF_RELEASE),$$commit,$$tree"; \
	done >> $(HANDOFF_DIR)/manifest.csv
	@rm -f $(HANDOFF_DIR)/sources.csv
	@awk -F, 'NR > 1 { printf "%-44s %12d\n", $$1, $$2 }' $(HANDOFF_DIR)/manifest.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/manifest.csv) - 1)) files in $(HANDOFF_DIR), SDC from $(HANDOFF_SDC_SOURCE)"

# Each hand-off check is run once on an input that must make it fail, with
# the line that the failure must print. It needs the views of make handoff.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

# $(call handoff_bad_case,NAME,EXPECTED) runs the command that precedes it
# into NAME's log and holds the failure to EXPECTED.
define handoff_bad_case
	> $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "$(2)" $(HANDOFF_BAD)/$(1).log; then \
	    echo "$(1): failed as expected: $$(grep -m1 -E "$(2)" $(HANDOFF_BAD)/$(1).log)"; \
	else echo "$(1): did not fail as expected (exit $$status)"; echo $(1) >> $(HANDOFF_BAD)/unexpected; fi
endef

INTEGRATION_CHECK = INTEGRATION_NETLIST=$(HANDOFF_DIR)/netlist/shp_top.v INTEGRATION_SPEF=$(HANDOFF_DIR)/spef/shp_top_slow_1p08V_125C.spef \
                    GRADE_DIR=$(GRADE_DIR) PART_VIEWS=$(HANDOFF_DIR)/lib CORNER=slow MODE=func sta -no_init -exit checks/integration_sdc.tcl

handoff-bad:
	@test -s $(HANDOFF_DIR)/manifest.csv || { echo "run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed 's/qm_desc_valid /qm_desc_vld /' $(INTEGRATION_SDC) > $(HANDOFF_BAD)/unknown_port.sdc
	@sed 's/clk_core 3\.[0-9]*/clk_core 3.000/' $(INTEGRATION_SDC) > $(HANDOFF_BAD)/moved_arrival.sdc
	@INTEGRATION_SDC=$(HANDOFF_BAD)/unknown_port.sdc $(INTEGRATION_CHECK) \
	    $(call handoff_bad_case,integration_unknown_port,port 'qm_desc_vld' not found)
	@INTEGRATION_SDC=$(HANDOFF_BAD)/moved_arrival.sdc $(INTEGRATION_CHECK) \
	    $(call handoff_bad_case,integration_moved_arrival,^FAIL: clk_core .* more than)
	@$(GDS_PYTHON) checks/handoff_gds.py $(PART_DIR)/final.gds shp_part \
	    $(call handoff_bad_case,gds_partition_only,^FAIL shp_part +0 placed)
	@mkdir -p $(HANDOFF_BAD)/empty && $(MAKE) --no-print-directory handoff HANDOFF_DEPS= HANDOFF_DIR=$(HANDOFF_BAD)/views \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/empty HANDOFF_SDC_SOURCE=layout \
	    $(call handoff_bad_case,handoff_missing_spef,missing $(HANDOFF_BAD)/empty/top/slow.spef)
	@if [ -s $(HANDOFF_BAD)/unexpected ]; then echo "handoff-bad: FAIL"; exit 1; fi
	@echo "handoff-bad: every hand-off check failed on its bad input"

clean:
	rm -rf build/*
