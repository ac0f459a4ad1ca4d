# ==========================================================================
# sim.mk
# Testbench runs in Verilator and in Poppy
# ==========================================================================

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

BENCH_RUNS   := workload isolation order window idle credit gates ringmap \
                stress reset_core reset_ring_ptp enable
BENCH_FILES  := model/shp_model_pkg.sv tb/shp_tb_pkg.sv tb/shp_tb_ring.sv \
                tb/shp_tb_qm.sv tb/shp_tb_mac.sv tb/shp_tb_ptp.sv tb/shp_tb.sv
RTL_ROOT     ?= rtl
BENCH_RTL    := $(RTL_ROOT)/shp_pkg.sv $(filter-out $(RTL_ROOT)/shp_pkg.sv,$(wildcard $(RTL_ROOT)/*.sv $(RTL_ROOT)/*/*.sv))
SRAM_MODELS  := $(foreach type,256x64 256x32 64x64 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(type)_c2_bm_bist.v) \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS  := tb/shp_tb_cells.sv
BENCH_PERIOD ?= 7.14
BENCH_SEED   ?= 1
BENCH_DIR    := build/sim

# --------------------------------------------------------------------------
# Verilator, as the sign-off command builds the bench
# --------------------------------------------------------------------------

BENCH_BIN := $(BENCH_DIR)/verilator/Vshp_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS) $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -O1 -j $(TOOL_THREADS) \
	    --top-module shp_tb -Mdir $(BENCH_DIR)/verilator -I. \
	    $(BENCH_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { grep -m 10 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

# One run: make bench-NAME. It passes on a last line of BENCH PASS.
bench-%: $(BENCH_BIN)
	@$(BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	    grep '^FIGURE\|cpu' $(BENCH_DIR)/$*.log; \
	    grep -v '^- \|^FIGURE' $(BENCH_DIR)/$*.log | tail -1 | grep -q '^BENCH PASS$$' \
	    && echo "$*: BENCH PASS" || { echo "$*: BENCH FAIL, see $(BENCH_DIR)/$*.log"; exit 1; }

bench: $(BENCH_BIN)
	@$(MAKE) -k --no-print-directory -j $(TOOL_THREADS) $(addprefix bench-,$(BENCH_RUNS))

# --------------------------------------------------------------------------
# Poppy: four states, and a random start of the design's registers
# --------------------------------------------------------------------------

# The RTL runs without delays, so the SRAM models' timing checks are off.
POPPY_CMD = poppy sim --timescale 1ns/1ps -notimingchecks -I . --threads 1 --build-threads 1 --top shp_tb --seed $(BENCH_SEED) \
            $(BENCH_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES)

.PHONY: bench-poppy bench-poppy-random

bench-poppy-%: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@$(POPPY_CMD) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$*.log 2>&1; \
	    status=$$?; tail -3 $(BENCH_DIR)/poppy/$*.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS$$' $(BENCH_DIR)/poppy/$*.log

bench-poppy-random-%: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@$(POPPY_CMD) --two-state=random:$(BENCH_SEED) --two-state-module shp_top \
	    +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/random_$*.log 2>&1; \
	    status=$$?; tail -3 $(BENCH_DIR)/poppy/random_$*.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS$$' $(BENCH_DIR)/poppy/random_$*.log

bench-poppy: $(addprefix bench-poppy-,ringmap reset_core)

bench-poppy-random: $(addprefix bench-poppy-random-,reset_core reset_ring_ptp)

# --------------------------------------------------------------------------
# Cases of release 1.2 on the RTL of release 1.1
# --------------------------------------------------------------------------

# The present testbench and model run on the RTL of release 1.1, rebuilt
# from its commit with its ECO patch, and every case that shows a removed
# rule of use must fail there with its own line. The neighbour cases that
# release 1.1 already meets (a frame of 16,368 octets at burst 1,023, a
# minimum frame at burst 4, an enable 1 us after the base time, a second
# CONFIG_CHANGE while one is pending, entry 0 rewritten after its read) are
# left out of the list.
RELEASED_COMMIT := 6cad032
RELEASED_DIR    := build/released
RELEASED_RTL     = $(RELEASED_DIR)/rtl/shp_pkg.sv $(filter-out $(RELEASED_DIR)/rtl/shp_pkg.sv,$(wildcard $(RELEASED_DIR)/rtl/*.sv $(RELEASED_DIR)/rtl/*/*.sv))
RELEASED_RUNS   := credit order gates enable reset_core
RELEASED_CASES  := \
    'credit|idle slope 1:' 'credit|idle slope 63:' 'credit|idle slope 64:' \
    'credit|idle slope 100:' 'credit|idle slope 513:' \
    'credit|negative for 600 us:' 'credit|negative for 10 ms:' 'credit|closed gate for 1 ms:' \
    'credit|quiet for 520 us:' 'credit|quiet for 600 us:' \
    'order|frame of 16369 octets at burst 1023:' 'order|frame of 16383 octets at burst 1023:' \
    'order|frame of 65 octets at burst 4:' 'order|burst lowered under waiting frames:' \
    'enable|enable 10 ms after the base time:' 'enable|enable 3 s after the base time:' \
    'enable|second PORT_CTRL write during a search:' 'enable|entry 0 rewritten before a late enable:' \
    'gates|step of 600 us:' 'gates|step of 10 ms:' 'gates|step of 3 s:' 'gates|step of 1 ms back:' \
    'reset_core|frame before its stream word:'

.PHONY: cases-released cases-released-run cases-released-check

cases-released:
	@rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)
	@git archive $(RELEASED_COMMIT) rtl | tar -x -C $(RELEASED_DIR)
	@git show $(RELEASED_COMMIT):eco/rtl.patch > $(RELEASED_DIR)/rtl.patch
	@patch -d $(RELEASED_DIR) -p1 --batch < $(RELEASED_DIR)/rtl.patch > $(RELEASED_DIR)/patch.log 2>&1 \
	    || { cat $(RELEASED_DIR)/patch.log; exit 1; }
	@$(MAKE) --no-print-directory cases-released-run
	@$(MAKE) --no-print-directory cases-released-check

cases-released-run:
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -O1 -j $(TOOL_THREADS) \
	    --top-module shp_tb -Mdir $(RELEASED_DIR)/verilator -I. \
	    $(RELEASED_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(RELEASED_DIR)/verilator.log 2>&1 \
	    || { grep -m 10 '%Error' $(RELEASED_DIR)/verilator.log; exit 1; }
	@printf '%s\n' $(RELEASED_RUNS) | xargs -P $(TOOL_THREADS) -I RUN sh -c \
	    '$(RELEASED_DIR)/verilator/Vshp_tb +test=RUN +error_limit=100000 +period_ns=$(BENCH_PERIOD) > $(RELEASED_DIR)/RUN.log 2>&1; true'

# Each case's own failure line in the log of its run
cases-released-check:
	@missing=0; for entry in $(RELEASED_CASES); do \
	    run=$${entry%%|*}; line=$${entry#*|}; \
	    if grep '^ERROR' $(RELEASED_DIR)/$$run.log | grep -qF -- "$$line"; then \
	        echo "cases-released: $$run fails on release 1.1 with '$$line'"; \
	    else echo "cases-released: $$run shows no failure '$$line' on release 1.1, see $(RELEASED_DIR)/$$run.log"; missing=1; fi; \
	done; \
	if [ $$missing -eq 0 ]; then echo "cases-released: every case fails on the RTL of release 1.1, as it must"; else exit 1; fi

# --------------------------------------------------------------------------
# Top mutants that the sign-off analysis leaves undecided
# --------------------------------------------------------------------------

# Each variant forces one mutant of the top from the testbench:
#   counter_read  u_counter.u_memory.read_enable stuck at 1
#   list_read     u_part0.u_gate_engine.u_list.read_enable also high in writes
#   recent_past   u_part0.u_select.g_busy[1].recent_past without its reset
# Every bench run of every variant must pass and give the output trace of
# the unchanged design. The variant list_skip drops one gate list read and
# must fail (make mutant-standin STANDIN_VARIANTS=list_skip).
STANDIN_VARIANTS ?= counter_read list_read recent_past
STANDIN_DIR      := $(BENCH_DIR)/standin
STANDIN_BIN      := $(STANDIN_DIR)/verilator/Vshp_tb_standin
STANDIN_TIMEOUT  := 600

.PHONY: mutant-standin

$(STANDIN_BIN): $(BENCH_RTL) $(BENCH_FILES) $(CELL_MODELS) $(wildcard tb/*.svh) tb/shp_tb_standin.sv
	@mkdir -p $(STANDIN_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique -O1 -j $(TOOL_THREADS) \
	    --top-module shp_tb_standin -Mdir $(STANDIN_DIR)/verilator -I. \
	    $(BENCH_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) tb/shp_tb_standin.sv \
	    > $(STANDIN_DIR)/verilator.log 2>&1 \
	    || { grep -m 10 '%Error' $(STANDIN_DIR)/verilator.log; exit 1; }

mutant-standin: $(STANDIN_BIN)
	@rm -f $(STANDIN_DIR)/*-*.log $(STANDIN_DIR)/*-*.trace
	@for variant in none $(STANDIN_VARIANTS); do for run in $(BENCH_RUNS); do echo $$variant $$run; done; done \
	    | xargs -P $(TOOL_THREADS) -L 1 sh -c 'timeout $(STANDIN_TIMEOUT) $(STANDIN_BIN) +test=$$1 +variant=$$0 \
	        +trace=$(STANDIN_DIR)/$$0-$$1.trace +period_ns=$(BENCH_PERIOD) > $(STANDIN_DIR)/$$0-$$1.log 2>&1; true'
	@failed=0; \
	for variant in none $(STANDIN_VARIANTS); do for run in $(BENCH_RUNS); do \
	    log=$(STANDIN_DIR)/$$variant-$$run.log; \
	    if ! grep -v '^- \|^FIGURE' $$log | tail -1 | grep -q '^BENCH PASS$$'; then \
	        echo "$$variant, $$run: BENCH FAIL, see $$log"; failed=1; fi; \
	    if [ $$variant != none ]; then \
	        python3 tb/shp_trace_compare.py $(STANDIN_DIR)/none-$$run.trace \
	            $(STANDIN_DIR)/$$variant-$$run.trace "$$variant, $$run" || failed=1; fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "mutant-standin: PASS, every run of $(STANDIN_VARIANTS) gives the unchanged output trace"; \
	else echo "mutant-standin: FAIL"; exit 1; fi
