# ==========================================================================
# gate_unit.mk
# Poppy runs of the gate engine unit bench
# ==========================================================================

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

GATE_UNIT_DIR     := build/gate_unit
GATE_UNIT_SEED    ?= 1
GATE_UNIT_MODULES := shp_pkg.sv lib/shp_clock_gate.sv part/shp_round_robin.sv \
                     part/shp_gate_search.sv part/shp_gate_engine.sv
GATE_UNIT_BENCH   := tb/shp_tb_cells.sv tb/gate_unit/shp_sram_256x32.sv tb/gate_unit/shp_gate_unit_tb.sv

# The bench's memory model stands in for the list memory wrapper, so the
# wrapper and the kit's SRAM model stay out of the list.
# $(call gate_unit_run,RTL_ROOT,LOG)
define gate_unit_run
	@mkdir -p $(dir $(2))
	@poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top shp_gate_unit_tb --seed $(GATE_UNIT_SEED) \
	    $(addprefix $(1)/,$(GATE_UNIT_MODULES)) $(GATE_UNIT_BENCH) > $(2) 2>&1; \
	    echo $$? > $(2).status
endef

.PHONY: gate-unit gate-unit-before

# --------------------------------------------------------------------------
# Present RTL
# --------------------------------------------------------------------------

# Passes on exit 0, the forced cycle seen and a last line of GATE UNIT PASS
gate-unit:
	$(call gate_unit_run,rtl,$(GATE_UNIT_DIR)/rtl.log)
	@grep -v '^ *Time:' $(GATE_UNIT_DIR)/rtl.log | tail -6
	@test "$$(cat $(GATE_UNIT_DIR)/rtl.log.status)" -eq 0 \
	    && grep -q '^entry change with walk read' $(GATE_UNIT_DIR)/rtl.log \
	    && tail -1 $(GATE_UNIT_DIR)/rtl.log | grep -q '^GATE UNIT PASS$$' \
	    && echo "gate-unit: PASS" || { echo "gate-unit: FAIL, see $(GATE_UNIT_DIR)/rtl.log"; exit 1; }

# --------------------------------------------------------------------------
# RTL before the walk's second tag compare
# --------------------------------------------------------------------------

# The bench must fail on the RTL of GATE_UNIT_COMMIT after forcing its
# cycle, with entry 1 of the new list showing an entry of the old one.
GATE_UNIT_COMMIT := f2a89c8
GATE_UNIT_OLD    := $(GATE_UNIT_DIR)/before

gate-unit-before:
	@rm -rf $(GATE_UNIT_OLD) && mkdir -p $(GATE_UNIT_OLD)
	@git archive $(GATE_UNIT_COMMIT) rtl | tar -x -C $(GATE_UNIT_OLD)
	$(call gate_unit_run,$(GATE_UNIT_OLD)/rtl,$(GATE_UNIT_OLD)/run.log)
	@grep -v '^ *Time:' $(GATE_UNIT_OLD)/run.log | head -4
	@if [ "$$(cat $(GATE_UNIT_OLD)/run.log.status)" -ne 0 ] \
	    && grep -q '^entry change with walk read' $(GATE_UNIT_OLD)/run.log \
	    && grep '^ERROR' $(GATE_UNIT_OLD)/run.log | grep -q 'new entry 1: gates'; then \
	    echo "gate-unit-before: the bench fails on $(GATE_UNIT_COMMIT) with an old entry as entry 1, as it must"; \
	else echo "gate-unit-before: the bench shows no such failure on $(GATE_UNIT_COMMIT), see $(GATE_UNIT_OLD)/run.log"; exit 1; fi
