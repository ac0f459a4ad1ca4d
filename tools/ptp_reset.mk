# ==========================================================================
# ptp_reset.mk
# Poppy runs of the PTP reset bench on the time unit
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

SIM_TOOL          ?= poppy
PTP_RESET_DIR     := build/ptp_reset
PTP_RESET_SEEDS   ?= 1 2 3 4
PTP_RESET_BENCH   := tb/ptp_reset/shp_ptp_reset_tb.sv
PTP_RESET_LIB     := rtl/shp_pkg.sv rtl/lib/shp_sync2.sv rtl/lib/shp_reset_sync.sv

# The time unit before the capture was stopped on the clock
PTP_RESET_BEFORE  := f2a89c8

# Failures that the bench must show on that unit, as case|line
PTP_RESET_CASES   := \
    'toggle 1, reset 0.25 ns before the capture edge for 160 ns|time_ns unknown' \
    'toggle 1, reset 0.10 ns before the capture edge for 160 ns|time_ns unknown' \
    'toggle 1, reset 0.10 ns before the capture edge for 3 ns|time_ns unknown' \
    'toggle 0, reset 0.25 ns before the capture edge for 160 ns|capture changed' \
    'toggle 0, reset 0.10 ns after the capture edge for 160 ns|ptp_toggle changed'

# $(call ptp_reset_run,FOLDER,TIME_UNIT,SEED) runs the bench in four states
# and leaves its exit status in the shell variable status.
define ptp_reset_run
	mkdir -p $(PTP_RESET_DIR)/$(1); \
	$(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top shp_ptp_reset_tb --seed $(3) \
	    $(PTP_RESET_LIB) $(2) $(PTP_RESET_BENCH) > $(PTP_RESET_DIR)/$(1)/seed_$(3).log 2>&1; \
	status=$$?
endef

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

.PHONY: ptp-reset ptp-reset-before

# Every seed must end in PTP RESET PASS.
ptp-reset: $(PTP_RESET_BENCH) $(PTP_RESET_LIB) rtl/top/shp_top_time.sv
	@failed=0; \
	for seed in $(PTP_RESET_SEEDS); do \
	    $(call ptp_reset_run,rtl,rtl/top/shp_top_time.sv,$$seed); \
	    log=$(PTP_RESET_DIR)/rtl/seed_$$seed.log; \
	    worst=$$(sed -n 's/.*first capture at the partitions \([0-9.]*\) ns.*/\1/p' $$log | sort -n | tail -1); \
	    if [ $$status -eq 0 ] && grep -q '^PTP RESET PASS$$' $$log; then \
	        echo "ptp-reset: seed $$seed passes, first capture at the partitions at most $$worst ns after release"; \
	    else grep '^ERROR' $$log | head -10; echo "ptp-reset: seed $$seed FAIL, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The same bench on the earlier time unit must fail, with each listed line.
ptp-reset-before: $(PTP_RESET_BENCH) $(PTP_RESET_LIB)
	@mkdir -p $(PTP_RESET_DIR)/before
	@git show $(PTP_RESET_BEFORE):rtl/top/shp_top_time.sv > $(PTP_RESET_DIR)/before/shp_top_time.sv
	@$(call ptp_reset_run,before,$(PTP_RESET_DIR)/before/shp_top_time.sv,1); \
	log=$(PTP_RESET_DIR)/before/seed_1.log; \
	if [ $$status -eq 0 ] || ! grep -q '^PTP RESET FAIL' $$log; then \
	    echo "ptp-reset-before: the bench did not fail on the time unit of $(PTP_RESET_BEFORE) (exit $$status), see $$log"; exit 1; fi; \
	missing=0; for entry in $(PTP_RESET_CASES); do \
	    name=$${entry%%|*}; line=$${entry#*|}; \
	    if grep '^ERROR' $$log | grep -qF -- "$$name: $$line"; then \
	        echo "ptp-reset-before: $$name: $$(grep '^ERROR' $$log | grep -F -- "$$name: $$line" | head -1 | sed 's/^ERROR [^:]*: //')"; \
	    else echo "ptp-reset-before: no failure '$$line' for '$$name', see $$log"; missing=1; fi; \
	done; \
	if [ $$missing -eq 0 ]; then echo "ptp-reset-before: the bench fails on the time unit of $(PTP_RESET_BEFORE), as it must"; \
	else exit 1; fi
