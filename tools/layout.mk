# ==========================================================================
# layout.mk
# laypnr runs of the layout stages, redone by content
# ==========================================================================

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

LAYOUT_TOOL    ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_VIEWS   ?= grade
VIEW_TOOL      ?= openroad

LAYOUT_ENV = LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_VIEWS=$(LAYOUT_VIEWS) PART_VIEWS=$(PART_DIR)
LAYOUT_RUN = $(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit
VIEW_RUN   = $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit

FLOW_COMMON := $(wildcard flow/common/*.tcl)
GRADE_LIBS  := $(wildcard build/grade/*.lib)
PART_NETLIST ?= build/synth/shp_part/synth.v
TOP_NETLIST  ?= build/synth/shp_top/synth.v
PART_DIR     ?= build/part
TOP_DIR      ?= build/top

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# $(call layout_stage,DIR,STAGE,SCRIPT,INPUTS,ENV) runs a stage unless the
# hash of its script, the common scripts, its inputs and the view choice
# equals the one kept in its stamp. Each stamp joins the inputs of the
# next stage, so a change reruns the stages after it and no others.
define layout_stage
	@mkdir -p $(1)/logs
	@hash=$$( { echo "$(LAYOUT_VIEWS) $(4)"; cat $(3) $(FLOW_COMMON) $(4); } | sha256sum | cut -c1-64 ); \
	stamp=$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f $(1)/$(2).odb ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): $(LAYOUT_TOOL) $(3)"; \
	    $(5) LAYOUT_DIR=$(1) $(LAYOUT_RUN) $(3) > $(1)/logs/$(2).log 2>&1 \
	        || { tail -30 $(1)/logs/$(2).log; echo "$(1) $(2) failed"; exit 1; }; \
	    echo $$hash > $$stamp; \
	fi
endef

.PHONY: part-floorplan part-pdn part-scan part-global-place part-stitch part-place \
        part-cts part-global-route part-detail-route part-route part-gds part-picture part-abstract \
        part-check part-layout \
        top-floorplan top-pdn top-scan top-global-place top-stitch top-place \
        top-cts top-global-route top-detail-route top-route top-gds top-picture top-buses top-abstract top-check top-sources top-layout \
        ci-layout

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

part-floorplan:
	$(call layout_stage,$(PART_DIR),1_floorplan,flow/part/floorplan.tcl,$(PART_NETLIST) $(GRADE_LIBS),NETLIST=$(PART_NETLIST))

part-pdn: part-floorplan
	$(call layout_stage,$(PART_DIR),2_pdn,flow/part/pdn.tcl,$(PART_DIR)/1_floorplan.stamp)

part-scan: part-pdn
	$(call layout_stage,$(PART_DIR),3_scan,flow/part/scan.tcl,$(PART_DIR)/2_pdn.stamp)

part-global-place: part-scan
	$(call layout_stage,$(PART_DIR),4_gplace,flow/part/global_place.tcl,$(PART_DIR)/3_scan.stamp constraints/shp_part.func.sdc)

part-stitch: part-global-place
	$(call layout_stage,$(PART_DIR),5_stitch,flow/part/stitch.tcl,$(PART_DIR)/4_gplace.stamp constraints/shp_part.func.sdc)

part-place: part-stitch
	$(call layout_stage,$(PART_DIR),6_place,flow/part/detail_place.tcl,$(PART_DIR)/5_stitch.stamp constraints/shp_part.func.sdc)

part-cts: part-place
	$(call layout_stage,$(PART_DIR),7_cts,flow/part/cts.tcl,$(PART_DIR)/6_place.stamp constraints/shp_part.func.sdc build/grade/clock_ndr.tcl)

# The hook keeps every clock net above the leaves on the clock layers
# with laypnr's own per-net layer range.
ROUTE_HOOK ?= tools/hooks/clock_layers.tcl

part-global-route: part-cts
	$(call layout_stage,$(PART_DIR),8_grt,flow/part/global_route.tcl,$(PART_DIR)/7_cts.stamp constraints/shp_part.func.sdc $(ROUTE_HOOK),ROUTE_HOOK=$(ROUTE_HOOK))

part-detail-route: part-global-route
	$(call layout_stage,$(PART_DIR),9_route,flow/part/detail_route.tcl,$(PART_DIR)/8_grt.stamp flow/part/clock_rule.tcl constraints/shp_part.func.sdc)

# Repair on the extracted routes with laypnr's own command, and the
# final layout.
REPAIR_HOOK ?= tools/hooks/routed_repair.tcl

part-route: part-detail-route
	$(call layout_stage,$(PART_DIR),10_repair,flow/part/route_repair.tcl,$(PART_DIR)/9_route.stamp flow/part/clock_rule.tcl constraints/shp_part.func.sdc $(REPAIR_HOOK),REPAIR_HOOK=$(REPAIR_HOOK))

# GDS of the routed partition: the DEF with the kit's cell and SRAM layouts.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PART_SRAMS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lef      = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(KIT_REF)/sg13g2_sram/lef/$(1).lef)
PART_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(PART_SRAMS),$(call sram_lef,$(sram)))
PART_GDS      = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach sram,$(PART_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
GDS_PYTHON   ?= $(PYTHON_EXE)
SCALE_PYTHON ?= python3

part-gds: part-route
	@$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --def $(PART_DIR)/final.def \
	    --lef $(PART_LEFS) --gds $(PART_GDS) --top shp_part --out $(PART_DIR)/final.gds \
	    > $(PART_DIR)/logs/gds.log 2>&1 || { tail -20 $(PART_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(PART_DIR)/logs/gds.log

part-picture: part-route
	@LEVEL=part LAYOUT_DIR=$(PART_DIR) PICTURE_DEF=$(PART_DIR)/final.def $(VIEW_RUN) flow/common/picture.tcl \
	    > $(PART_DIR)/logs/picture.log 2>&1 || { tail -20 $(PART_DIR)/logs/picture.log; exit 1; }

# Each corner's view comes from a session of its own, on the routed
# partition with its extracted wires scaled to that corner.
part-abstract: part-route
	@mkdir -p $(PART_DIR)/parasitics && cp $(PART_DIR)/final.spef $(PART_DIR)/parasitics/nominal.spef
	@$(SCALE_PYTHON) checks/scale_spef.py $(PART_DIR)/parasitics > $(PART_DIR)/logs/parasitics.log
	@for corner in slow typ fast; do \
	    echo "part abstract: $$corner"; \
	    CORNER=$$corner LAYOUT_DIR=$(PART_DIR) $(LAYOUT_RUN) flow/part/abstract.tcl > $(PART_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(PART_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

part-check: part-place
	@LEVEL=part LAYOUT_DIR=$(PART_DIR) $(VIEW_RUN) checks/sram_supply.tcl > $(PART_DIR)/logs/sram_supply.log 2>&1; \
	    status=$$?; grep -v "^\[INFO ODB" $(PART_DIR)/logs/sram_supply.log | tail -16; test $$status -eq 0
	@LEVEL=part LAYOUT_DIR=$(PART_DIR) CHECK_STAGE=floorplan $(VIEW_RUN) checks/floorplan_check.tcl > $(PART_DIR)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep "FAIL\|checked\|utilization\|floorplan_check" $(PART_DIR)/logs/check_floorplan.log; test $$status -eq 0
	@LEVEL=part LAYOUT_DIR=$(PART_DIR) CHECK_STAGE=placed $(VIEW_RUN) checks/floorplan_check.tcl > $(PART_DIR)/logs/check_placed.log 2>&1; \
	    status=$$?; grep "FAIL\|checked\|chain\|floorplan_check" $(PART_DIR)/logs/check_placed.log; test $$status -eq 0

part-layout: part-route part-gds part-picture part-abstract part-check

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

TOP_PART_VIEWS = $(PART_DIR)/shp_part.lef $(wildcard $(PART_DIR)/shp_part_*.lib)

top-floorplan:
	$(call layout_stage,$(TOP_DIR),1_floorplan,flow/top/floorplan.tcl,$(TOP_NETLIST) $(GRADE_LIBS) $(TOP_PART_VIEWS),NETLIST=$(TOP_NETLIST))

top-pdn: top-floorplan
	$(call layout_stage,$(TOP_DIR),2_pdn,flow/top/pdn.tcl,$(TOP_DIR)/1_floorplan.stamp)

top-scan: top-pdn
	$(call layout_stage,$(TOP_DIR),3_scan,flow/top/scan.tcl,$(TOP_DIR)/2_pdn.stamp)

top-global-place: top-scan
	$(call layout_stage,$(TOP_DIR),4_gplace,flow/top/global_place.tcl,$(TOP_DIR)/3_scan.stamp constraints/shp_top.func.sdc)

top-stitch: top-global-place
	$(call layout_stage,$(TOP_DIR),5_stitch,flow/top/stitch.tcl,$(TOP_DIR)/4_gplace.stamp constraints/shp_top.func.sdc)

top-place: top-stitch
	$(call layout_stage,$(TOP_DIR),6_place,flow/top/detail_place.tcl,$(TOP_DIR)/5_stitch.stamp constraints/shp_top.func.sdc)

top-cts: top-place
	$(call layout_stage,$(TOP_DIR),7_cts,flow/top/cts.tcl,$(TOP_DIR)/6_place.stamp flow/top/clock_balance.tcl constraints/shp_top.func.sdc build/grade/clock_ndr.tcl $(TOP_PART_VIEWS))

# The top's trunks may use TopMetal1 too, with the same laypnr range.
TOP_ROUTE_HOOK ?= tools/hooks/top_clock_layers.tcl

top-global-route: top-cts
	$(call layout_stage,$(TOP_DIR),8_grt,flow/top/global_route.tcl,$(TOP_DIR)/7_cts.stamp flow/top/clock_balance.tcl constraints/shp_top.func.sdc $(TOP_ROUTE_HOOK),ROUTE_HOOK=$(TOP_ROUTE_HOOK))

top-detail-route: top-global-route
	$(call layout_stage,$(TOP_DIR),9_route,flow/top/detail_route.tcl,$(TOP_DIR)/8_grt.stamp flow/top/clock_balance.tcl flow/part/clock_rule.tcl constraints/shp_top.func.sdc $(TOP_ROUTE_HOOK),ROUTE_HOOK=$(TOP_ROUTE_HOOK))

top-route: top-detail-route
	$(call layout_stage,$(TOP_DIR),final,flow/top/route_repair.tcl,$(TOP_DIR)/9_route.stamp flow/top/clock_balance.tcl flow/part/clock_rule.tcl constraints/shp_top.func.sdc $(REPAIR_HOOK) $(TOP_ROUTE_HOOK),REPAIR_HOOK=$(REPAIR_HOOK) ROUTE_HOOK=$(TOP_ROUTE_HOOK))

# GDS of the routed top: the DEF with the cells', the SRAM's and the
# partition's layouts.
TOP_LEFS = $(PART_LEFS) $(PART_DIR)/shp_part.lef
TOP_GDS  = $(PART_GDS) $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(PART_DIR)/final.gds

top-gds: top-route
	@$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --def $(TOP_DIR)/final.def \
	    --lef $(TOP_LEFS) --gds $(TOP_GDS) --top shp_top --out $(TOP_DIR)/final.gds \
	    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

top-picture: top-route
	@LEVEL=top LAYOUT_DIR=$(TOP_DIR) PICTURE_DEF=$(TOP_DIR)/final.def $(VIEW_RUN) flow/common/picture.tcl \
	    > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# Register-to-register distances of the top's buses and the clock path
# to each partition, read from the routed top.
top-buses: top-route
	@LEVEL=top LAYOUT_DIR=$(TOP_DIR) $(VIEW_RUN) flow/top/report_buses.tcl > $(TOP_DIR)/logs/buses.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/buses.log; exit 1; }
	@cat $(TOP_DIR)/reports/buses.txt

# Each corner's view of the routed top comes from a session of its own.
top-abstract: top-route
	@mkdir -p $(TOP_DIR)/parasitics && cp $(TOP_DIR)/final.spef $(TOP_DIR)/parasitics/nominal.spef
	@$(SCALE_PYTHON) checks/scale_spef.py $(TOP_DIR)/parasitics > $(TOP_DIR)/logs/parasitics.log
	@for corner in slow typ fast; do \
	    echo "top abstract: $$corner"; \
	    CORNER=$$corner LAYOUT_DIR=$(TOP_DIR) $(LAYOUT_RUN) flow/top/abstract.tcl > $(TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

top-check: top-place
	@LEVEL=top LAYOUT_DIR=$(TOP_DIR) $(VIEW_RUN) checks/sram_supply.tcl > $(TOP_DIR)/logs/sram_supply.log 2>&1; \
	    status=$$?; grep -v "^\[INFO ODB" $(TOP_DIR)/logs/sram_supply.log | tail -8; test $$status -eq 0
	@LEVEL=top LAYOUT_DIR=$(TOP_DIR) CHECK_STAGE=placed $(VIEW_RUN) checks/floorplan_check.tcl > $(TOP_DIR)/logs/check_placed.log 2>&1; \
	    status=$$?; grep "FAIL\|checked\|chain\|floorplan_check" $(TOP_DIR)/logs/check_placed.log; test $$status -eq 0

# Sign-off feeds the top at points of its TopMetal2 straps, which the
# configuration lists. They are written from the routed top and must
# equal the committed lists.
top-sources: top-route
	@LAYOUT_DIR=$(TOP_DIR) $(LAYOUT_RUN) flow/top/power_sources.tcl > $(TOP_DIR)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/power_sources.log; exit 1; }
	@$(SCALE_PYTHON) checks/power_sources.py signoff/shp_top.toml $(TOP_DIR)/reports/power_sources.toml

top-layout: top-route top-gds top-picture top-abstract top-check top-sources

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

# The partition through stitching (constraints checked, supplies and
# macros checked), with the placed DEF for the early sign-off run.
EARLY_PART ?= $(PART_DIR)/6_place.def

ci-layout: part-place part-check
