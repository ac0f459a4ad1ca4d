# ==========================================================================
# checks.mk
# laypnr runs of the own checks on the routed levels
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

CHECK_TOOL    ?= laypnr
CHECK_THREADS ?= 4
CHECK_PYTHON  ?= python3
CHECK_DIR     ?= build/checks
CHECK_RUN      = $(CHECK_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
CHECK_CORNERS := slow typ fast
CHECK_MODES   := func shift

# The layouts under check: the release's by default, or those of an ECO
# (the partition's folder, and the top's folder with its GDS merged with
# that partition). An ECO starts from the release's placed layouts, which
# the hold-buffer count compares with.
CHECK_PART_DIR ?= $(PART_DIR)
CHECK_TOP_DIR  ?= $(TOP_DIR)
CHECK_TOP_GDS  ?= $(CHECK_TOP_DIR)/final.gds
CHECK_LAYOUTS   = PART_VIEWS=$(CHECK_PART_DIR) FLAT_PART_NETLIST=$(CHECK_PART_DIR)/final.v FLAT_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v
check_layout_dir = $(if $(filter part,$(1)),$(CHECK_PART_DIR),$(CHECK_TOP_DIR))

# run_check NAME SCRIPT VARIABLE=VALUE... runs one check session into its
# log, prints the check's FAIL lines and its summary, and adds the name to
# $(CHECK_DIR)/failed when the session exits with an error. Every check
# runs, so that each figure is printed, and own-checks fails at the end.
CHECK_SESSION = run_check() { \
	    name=$$1; script=$$2; shift 2; \
	    mkdir -p $(CHECK_DIR)/logs; \
	    case " $$* " in \
	        *" LEVEL=part "*) layout=$(CHECK_PART_DIR); placed=$(PART_DIR)/6_place.def ;; \
	        *) layout=$(CHECK_TOP_DIR); placed=$(TOP_DIR)/6_place.def ;; \
	    esac; \
	    env LAYOUT_DIR=$$layout CHECK_PLACED_DEF=$$placed $(CHECK_LAYOUTS) "$$@" $(CHECK_RUN) $$script > $(CHECK_DIR)/logs/$$name.log 2>&1; \
	    status=$$?; \
	    grep -E "^FAIL" $(CHECK_DIR)/logs/$$name.log | head -12; \
	    grep -E "^(clock_slew|clock_tree|hold_buffers|flat_timing|clock_layers) [a-z]" $(CHECK_DIR)/logs/$$name.log; \
	    if [ $$status -ne 0 ]; then \
	        echo $$name >> $(CHECK_DIR)/failed; echo "$$name: FAIL, log $(CHECK_DIR)/logs/$$name.log"; \
	    else echo "$$name: PASS"; fi; \
	}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Each level is extracted once from its routed database, and the corner
# files are scaled from that extraction.
define extract_level
	@mkdir -p $(CHECK_DIR)/$(1) $(CHECK_DIR)/logs
	@rm -f $(CHECK_DIR)/$(1)/*.spef
	@LEVEL=$(1) LAYOUT_DIR=$(call check_layout_dir,$(1)) $(CHECK_LAYOUTS) $(CHECK_RUN) checks/extract_corners.tcl > $(CHECK_DIR)/logs/extract_$(1).log 2>&1 \
	    && $(CHECK_PYTHON) checks/scale_spef.py $(CHECK_DIR)/$(1) >> $(CHECK_DIR)/logs/extract_$(1).log 2>&1; \
	status=$$?; grep -E "^FAIL|^extracted|scaled" $(CHECK_DIR)/logs/extract_$(1).log; \
	if [ $$status -ne 0 ]; then echo "extract_$(1)" >> $(CHECK_DIR)/failed; echo "extract_$(1): FAIL"; fi
endef

.PHONY: own-checks checks-extract checks-clock-slew checks-clock-tree \
        checks-hold-buffers checks-flat-timing checks-clock-layers checks-verdict \
        checks-min-area checks-bad

checks-extract:
	@rm -f $(CHECK_DIR)/failed
	$(call extract_level,part)
	$(call extract_level,top)

checks-clock-slew:
	@$(CHECK_SESSION); \
	for level in part top; do for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	    run_check clock_slew_$${level}_$${corner}_$${mode} checks/clock_slew.tcl \
	        LEVEL=$$level CORNER=$$corner MODE=$$mode; \
	done; done; done

checks-clock-tree:
	@$(CHECK_SESSION); \
	for level in part top flat; do run_check clock_tree_$$level checks/clock_tree.tcl LEVEL=$$level; done

checks-hold-buffers:
	@$(CHECK_SESSION); \
	for level in part top; do run_check hold_buffers_$$level checks/hold_buffers.tcl LEVEL=$$level; done

checks-flat-timing:
	@$(CHECK_SESSION); \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	    run_check flat_timing_$${corner}_$${mode} checks/flat_timing.tcl CORNER=$$corner MODE=$$mode; \
	done; done

checks-clock-layers:
	@$(CHECK_SESSION); \
	for level in part top; do run_check clock_layers_$$level checks/clock_layers.tcl LEVEL=$$level; done

# Least metal area on each level's merged GDS, flat, with KLayout.
checks-min-area:
	@mkdir -p $(CHECK_DIR)/logs; \
	for level in part top; do \
	    gds=$(CHECK_PART_DIR)/final.gds; test $$level = top && gds=$(CHECK_TOP_GDS); \
	    $(GDS_PYTHON) checks/min_area.py $$gds --top shp_$$level --threads $(CHECK_THREADS) \
	        > $(CHECK_DIR)/logs/min_area_$$level.log 2>&1; status=$$?; \
	    grep -E "^FAIL|polygons under" $(CHECK_DIR)/logs/min_area_$$level.log; \
	    if [ $$status -ne 0 ]; then echo min_area_$$level >> $(CHECK_DIR)/failed; echo "min_area_$$level: FAIL"; \
	    else echo "min_area_$$level: PASS"; fi; \
	done

checks-verdict:
	@if [ -s $(CHECK_DIR)/failed ]; then \
	    echo "own checks: FAIL ($$(wc -l < $(CHECK_DIR)/failed)): $$(tr '\n' ' ' < $(CHECK_DIR)/failed)"; exit 1; \
	fi
	@echo "own checks: PASS"

# The checks run in this order within one make, and the verdict comes
# last, so a failure of one never hides the figures of the others.
CHECK_MAKE = $(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST))

own-checks:
	@$(CHECK_MAKE) checks-extract
	@$(CHECK_MAKE) checks-clock-slew checks-clock-tree checks-hold-buffers \
	    checks-flat-timing checks-clock-layers checks-min-area
	@$(CHECK_MAKE) checks-verdict

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each check is run once on an input that must make it fail, with the
# line that the failure must print. The target fails if any check passes
# its bad input or fails for another reason.
BAD_DIR ?= $(CHECK_DIR)/bad

# $(call bad_input,NAME,SCRIPT,ENV,EXPECTED)
define bad_input
	@env $(3) $(CHECK_RUN) $(2) > $(BAD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "$(4)" $(BAD_DIR)/$(1).log; then \
	    echo "$(1): failed as expected: $$(grep -m1 -E "$(4)" $(BAD_DIR)/$(1).log)"; \
	else echo "$(1): did not fail as expected (exit $$status)"; echo "$(1)" >> $(BAD_DIR)/unexpected; fi
endef

checks-bad:
	@mkdir -p $(BAD_DIR)/heavy
	@rm -f $(BAD_DIR)/unexpected
	@test -f $(CHECK_DIR)/part/nominal.spef || { echo "run checks-extract first"; exit 1; }
	@$(CHECK_RUN) tests/cases/checks/bad_databases.tcl > $(BAD_DIR)/databases.log 2>&1 \
	    || { tail -20 $(BAD_DIR)/databases.log; exit 1; }
	@ln -sf ../../part/nominal.spef $(BAD_DIR)/heavy/nominal.spef
	@$(CHECK_PYTHON) checks/scale_spef.py $(BAD_DIR)/heavy --scale 3 > $(BAD_DIR)/heavy.log
	$(call bad_input,clock_slew_heavy_wires,checks/clock_slew.tcl,LEVEL=part CORNER=slow MODE=func CHECK_SPEF_DIR=$(BAD_DIR)/heavy,pins over the limit)
	$(call bad_input,clock_tree_slow_leaf,checks/clock_tree.tcl,LEVEL=part CHECK_ODB=$(BAD_DIR)/slow_leaf.odb,^FAIL: skew)
	$(call bad_input,clock_tree_no_top,checks/clock_tree.tcl,LEVEL=top CHECK_ODB=$(BAD_DIR)/missing.odb,cannot run)
	$(call bad_input,hold_buffers_heavy,checks/hold_buffers.tcl,LEVEL=part CHECK_ODB=$(BAD_DIR)/hold_heavy.odb,hold buffers take)
	$(call bad_input,hold_buffers_unnamed,checks/hold_buffers.tcl,LEVEL=part CHECK_ODB=$(BAD_DIR)/hold_unnamed.odb,name the check does not know)
	$(call bad_input,flat_timing_no_top,checks/flat_timing.tcl,FLAT_TOP_NETLIST=$(BAD_DIR)/missing.v,cannot run)
	$(call bad_input,clock_layers_no_rule,checks/clock_layers.tcl,LEVEL=part CHECK_ODB=$(BAD_DIR)/no_rule.odb,clknet_0_clk_core has no non-default rule)
	$(call bad_input,clock_layers_narrow_stub,checks/clock_layers.tcl,LEVEL=part CHECK_ODB=$(BAD_DIR)/narrow_stub.odb,clknet_0_clk_core has [0-9.]+ um of wire narrower)
	@$(GDS_PYTHON) tests/cases/checks/small_metal.py $(BAD_DIR)/small_metal.gds
	@$(GDS_PYTHON) checks/min_area.py $(BAD_DIR)/small_metal.gds --top shp_top --layers Metal4 > $(BAD_DIR)/min_area_small.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] && grep -q "^Metal4: 1 polygons" $(BAD_DIR)/min_area_small.log; then \
	    echo "min_area_small: failed as expected: $$(grep -m1 FAIL $(BAD_DIR)/min_area_small.log)"; \
	else echo "min_area_small: did not fail as expected (exit $$status)"; echo min_area_small >> $(BAD_DIR)/unexpected; fi
	@sed '0,/"TopMetal2", \([0-9.]*\)/s//"TopMetal2", 1\1/' signoff/shp_top.toml > $(BAD_DIR)/stale_sources.toml
	@$(CHECK_PYTHON) checks/power_sources.py $(BAD_DIR)/stale_sources.toml $(TOP_DIR)/reports/power_sources.toml > $(BAD_DIR)/power_sources_stale.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] && grep -q "^FAIL: VDD" $(BAD_DIR)/power_sources_stale.log; then \
	    echo "power_sources_stale: failed as expected: $$(grep -m1 FAIL $(BAD_DIR)/power_sources_stale.log)"; \
	else echo "power_sources_stale: did not fail as expected (exit $$status)"; echo power_sources_stale >> $(BAD_DIR)/unexpected; fi
	@if [ -s $(BAD_DIR)/unexpected ]; then echo "checks-bad: FAIL"; exit 1; fi
	@echo "checks-bad: every check failed on its bad input"
