# ==========================================================================
# tools.mk
# Synthesis, simulation and equivalence commands
# ==========================================================================

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck
TOOL_THREADS  ?= 4

RTL_FILES     := $(wildcard rtl/*.sv rtl/*/*.sv)
GRADED_SLOW   := build/grade/sg13g2_stdcell_slow_1p08V_125C.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# ABC inside the synthesis hangs on a long TMPDIR.
SYNTH_CMD = TMPDIR=/tmp SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl

.PHONY: synth synth-part synth-top

synth: synth-part synth-top
synth-part: build/synth/shp_part/synth.v
synth-top: build/synth/shp_top/synth.v

build/synth/%/synth.v: tools/synth.tcl designs/%.json constraints/%.func.sdc $(RTL_FILES) $(GRADED_SLOW)
	@mkdir -p build/synth/$*
	$(SYNTH_CMD) $* build/synth/$* > build/synth/$*/synth.log 2>&1 || { tail -30 build/synth/$*/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" build/synth/$*/synth.log

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# One run of the top testbench: make sim-NAME runs +test=NAME.
SIM_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/shp_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_SEED ?= 1
SIM_CMD   = $(SIM_TOOL) sim --threads $(TOOL_THREADS) --top shp_tb

sim-%:
	@mkdir -p build/sim
	$(SIM_CMD) $(SIM_FILES) +test=$* +seed=$(SIM_SEED) 2>&1 | tee build/sim/$*.log

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_LIBS = $(realpath $(GRADED_SLOW)) $(foreach type,256x64 256x32 64x64 256x48,$(realpath build/grade/RM_IHPSG13_1P_$(type)_c2_bm_bist_slow_1p08V_125C.lib))

.PHONY: equiv-part equiv-top

equiv-part: build/synth/shp_part/equiv.pass
equiv-top: build/synth/shp_top/equiv.pass

build/synth/%/equiv.pass: build/synth/%/synth.v
	@mkdir -p build/synth/$*/equiv/in
	$(SYNTH_TOOL) ref --top $* $(if $(filter shp_top,$*),--blackbox shp_part) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o build/synth/$*/equiv/in/ref.v \
	    --findings build/synth/$*/equiv/findings.txt \
	    $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$*.json"))["files"]))')
	cp build/synth/$*/synth.v build/synth/$*/equiv/in/net.v
	rm -rf build/synth/$*/equiv/in/stages && cp -r build/synth/$*/stages build/synth/$*/equiv/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$*'" \
	    "verilog_design2_top: '$*'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(if $(filter shp_top,$*),clk_core$(comma) clk_ptp$(comma) clk_ring,clk_core$(comma) clk_ring)]" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 3600" \
	    "threads: $(TOOL_THREADS)" \
	    "report_json: report.json" \
	    > build/synth/$*/equiv/job.yaml
	cd $(realpath build)/synth/$*/equiv && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; test $$status -eq 0
	touch $@

comma := ,

# --------------------------------------------------------------------------
# Synthesis of the patched copy
# --------------------------------------------------------------------------

.PHONY: eco-synth-part

eco-synth-part: build/eco/synth/shp_part/synth.v

ECO_SYNTH_CMD = TMPDIR=/tmp SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth_eco.tcl

build/eco/synth/shp_part/synth.v: tools/synth_eco.tcl designs/shp_part.eco.json constraints/shp_part.func.sdc $(ECO_SRC)/applied $(GRADED_SLOW)
	@mkdir -p build/eco/synth/shp_part
	$(ECO_SYNTH_CMD) shp_part build/eco/synth/shp_part > build/eco/synth/shp_part/synth.log 2>&1 \
	    || { tail -30 build/eco/synth/shp_part/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" build/eco/synth/shp_part/synth.log
