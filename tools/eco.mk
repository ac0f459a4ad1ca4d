# ==========================================================================
# eco.mk
# laypnr runs of the ECO stage on the routed partition
# ==========================================================================

ECO_PART_DIR    ?= build/eco/part
ECO_TOP_DIR     ?= build/eco/top
ECO_REPAIR_HOOK ?= tools/hooks/eco_repair.tcl
ECO_NETLIST     := build/eco/synth/shp_part/synth.v
ECO_PLAN_LIBS    = $(GRADED_SLOW) $(foreach type,256x64 256x32 64x64,build/grade/RM_IHPSG13_1P_$(type)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco-plan eco-part-place eco-part-route eco-part-gds eco-part-picture eco-part-abstract \
        eco-part-except eco-top eco-layout

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

# The changed registers' new fan-in cones, from the patched netlist.
eco-plan: $(ECO_PART_DIR)/plan.tsv

$(ECO_PART_DIR)/plan.tsv: flow/eco/cones.py eco/registers.txt $(PART_NETLIST) $(ECO_NETLIST)
	@mkdir -p $(ECO_PART_DIR)/reports
	$(SCALE_PYTHON) flow/eco/cones.py $(PART_NETLIST) $(ECO_NETLIST) $(ECO_PLAN_LIBS) --registers eco/registers.txt \
	    --plan $@ --report $(ECO_PART_DIR)/reports/cones.txt > $(ECO_PART_DIR)/cones.log 2>&1 \
	    || { cat $(ECO_PART_DIR)/cones.log; rm -f $@; exit 1; }
	@head -7 $(ECO_PART_DIR)/reports/cones.txt

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# The start is the routed partition of release 1.0.1, which part-route
# rebuilds.
eco-part-place: part-route eco-plan
	$(call layout_stage,$(ECO_PART_DIR),12_eco_grt,flow/eco/place.tcl,$(ECO_PART_DIR)/plan.tsv $(PART_DIR)/final.stamp constraints/shp_part.func.sdc $(ECO_REPAIR_HOOK),ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ECO_START=$(PART_DIR)/final.odb)

eco-part-route: eco-part-place
	$(call layout_stage,$(ECO_PART_DIR),final,flow/eco/route.tcl,$(ECO_PART_DIR)/12_eco_grt.stamp flow/part/clock_rule.tcl constraints/shp_part.func.sdc $(REPAIR_HOOK),REPAIR_HOOK=$(REPAIR_HOOK))

# The cells that the stage removed are the placement exceptions of the
# ECO's sign-off configuration, which must name exactly these.
ECO_EXCEPT := signoff/shp_part_eco.removed.toml

eco-part-except: eco-part-route
	@{ echo "# Written by make eco-part-except from the ECO stage's list of removed cells"; \
	   echo "[frozen]"; echo "except = ["; \
	   sed 's/.*/    "&",/' $(ECO_PART_DIR)/reports/eco_removed.txt; echo "]"; } > $(ECO_PART_DIR)/reports/removed.toml
	@cmp -s $(ECO_PART_DIR)/reports/removed.toml $(ECO_EXCEPT) \
	    || { echo "eco-part-except: $(ECO_EXCEPT) differs from the cells that the ECO removed ($(ECO_PART_DIR)/reports/removed.toml)"; exit 1; }
	@echo "eco-part-except: $$(wc -l < $(ECO_PART_DIR)/reports/eco_removed.txt) removed cells, as $(ECO_EXCEPT) lists"

eco-part-gds: eco-part-route
	@$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --def $(ECO_PART_DIR)/final.def \
	    --lef $(PART_LEFS) --gds $(PART_GDS) --top shp_part --out $(ECO_PART_DIR)/final.gds \
	    > $(ECO_PART_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PART_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_PART_DIR)/logs/gds.log

eco-part-picture: eco-part-route
	@LEVEL=part LAYOUT_DIR=$(ECO_PART_DIR) PICTURE_DEF=$(ECO_PART_DIR)/final.def $(VIEW_RUN) flow/common/picture.tcl \
	    > $(ECO_PART_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_PART_DIR)/logs/picture.log; exit 1; }

# Each corner's view from a session of its own, as for the release.
eco-part-abstract: eco-part-route
	@mkdir -p $(ECO_PART_DIR)/parasitics && cp $(ECO_PART_DIR)/final.spef $(ECO_PART_DIR)/parasitics/nominal.spef
	@$(SCALE_PYTHON) checks/scale_spef.py $(ECO_PART_DIR)/parasitics > $(ECO_PART_DIR)/logs/parasitics.log
	@for corner in slow typ fast; do \
	    echo "ECO partition abstract: $$corner"; \
	    CORNER=$$corner LAYOUT_DIR=$(ECO_PART_DIR) $(LAYOUT_RUN) flow/part/abstract.tcl > $(ECO_PART_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_PART_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@if cmp -s $(ECO_PART_DIR)/shp_part.lef $(PART_DIR)/shp_part.lef; then echo "ECO partition LEF: equal to the release's"; \
	elif diff -q <(grep -v ANTENNA $(ECO_PART_DIR)/shp_part.lef) <(grep -v ANTENNA $(PART_DIR)/shp_part.lef) > /dev/null; then \
	    echo "ECO partition LEF: equal to the release's but for the antenna areas of rerouted port nets"; \
	else echo "ECO partition LEF: differs from the release's beyond antenna areas"; fi

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# The top keeps its routed layout: its database, DEF, netlist and
# parasitics are copied as they are, with their times, so that views and
# sign-off reports written from them stay newer than the database. Its GDS
# is merged again with the ECO's partition, and its views are written over
# the ECO's partition views.
ECO_TOP_COPIES := final.odb final.def final.v final.spef

eco-top: top-route eco-part-gds eco-part-abstract
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	@for file in $(ECO_TOP_COPIES); do cp -p $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file || exit 1; done
	@$(GDS_PYTHON) flow/common/gds_merge.py --tech $(PLATFORM_DIR)/sg13g2.lyt --def $(ECO_TOP_DIR)/final.def \
	    --lef $(PART_LEFS) $(ECO_PART_DIR)/shp_part.lef \
	    --gds $(PART_GDS) $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(ECO_PART_DIR)/final.gds \
	    --top shp_top --out $(ECO_TOP_DIR)/final.gds > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/gds.log
	@mkdir -p $(ECO_TOP_DIR)/parasitics && cp $(ECO_TOP_DIR)/final.spef $(ECO_TOP_DIR)/parasitics/nominal.spef
	@$(SCALE_PYTHON) checks/scale_spef.py $(ECO_TOP_DIR)/parasitics > $(ECO_TOP_DIR)/logs/parasitics.log
	@for corner in slow typ fast; do \
	    echo "ECO top abstract: $$corner"; \
	    CORNER=$$corner LAYOUT_DIR=$(ECO_TOP_DIR) $(LAYOUT_ENV) PART_VIEWS=$(ECO_PART_DIR) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	        flow/top/abstract.tcl > $(ECO_TOP_DIR)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_TOP_DIR)/logs/abstract_$$corner.log; exit 1; }; \
	done

eco-layout: eco-part-route eco-part-except eco-part-gds eco-part-picture eco-part-abstract eco-top
