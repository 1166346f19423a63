# PACER TOP
# Included by the root Makefile after tools/tools.mk, so PROJECT, BUILD, the stamp function and
# the executables are set there.
include tools/top_layout.mk

TOP_BUILD := $(BUILD)/pacer_top
TOP_RESULTS := $(TOP_BUILD)/flow/results/asap7/pacer/base
TOP_SDC := constraints/pacer.sdc
TOP_MACROS := fakeram7_2048x39
TOP_CORES := 4
TOP_PIN := taskset -c 11-14
TOP_STAGE_SCRIPTS := $(addprefix flow/scripts/,top_pre_cts.tcl top_post_cts.tcl top_slice_clock.tcl top_timing.tcl)
# The drop estimate and the pictures read the layout and change none of it.
TOP_ANALYSIS_SCRIPTS := $(addprefix flow/scripts/,top_ir.tcl top_report.tcl)
TOP_FLOW_FILES := flow/pacer/config.mk flow/pacer/south_pins.txt $(filter-out $(TOP_STAGE_SCRIPTS) $(TOP_ANALYSIS_SCRIPTS),$(wildcard flow/scripts/top_*.tcl)) \
	flow/scripts/scan_swap.tcl flow/scripts/write_def.tcl $(TOP_SDC) tools/tools.mk \
	tools/top_layout.mk tools/top_layout.tcl

# The slices stay black boxes, so their RTL is left out of the top's synthesis.
TOP_OWN_RTL = $(filter-out rtl/pacer_slice.sv rtl/slice_%,$(call json_files,design.json))

# SLICE VIEWS
# The slice's own hand-off views once they exist. Until then an early abstract and timing views
# are written here from the slice flow's floorplan and placed databases.
SLICE_VIEWS ?= $(if $(wildcard $(SLICE)/pacer_slice_fast.lib),$(SLICE),$(TOP_BUILD)/slice)
SLICE_FLOORPLAN_ODB ?= $(SLICE_RESULTS)/2_floorplan.odb
SLICE_PLACED_ODB ?= $(SLICE_RESULTS)/3_place.odb
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pacer_slice.lef $(SLICE_VIEWS)/pacer_slice_slow.lib $(SLICE_VIEWS)/pacer_slice_fast.lib
# The slice's own views are the slice flow's to rebuild, so the top reads them by content alone
# and never asks for them as targets.
TOP_SLICE_TARGETS := $(if $(filter $(SLICE),$(SLICE_VIEWS)),,$(SLICE_VIEW_FILES))

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_VIEWS) WORK_HOME=$(TOP_BUILD)/flow OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(DONT_USE)"
TOP_DEF = cd $(TOP_RESULTS) && ODB_FILE=$(1) DEF_FILE=$(2) $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/write_def.tcl >> $(TOP_BUILD)/def.log 2>&1

.PHONY: slice-views-top floorplan-top grid-top place-top cts-top grt-top route-top final-top image-top routed-image-top doc-routed-image-top doc-image-top ir-top check-top case-top-floorplan
slice-views-top: $(TOP_SLICE_TARGETS)
floorplan-top: $(TOP_BUILD)/floorplan.def
grid-top: $(TOP_BUILD)/grid.def
place-top: $(TOP_BUILD)/placed.def
cts-top: $(TOP_BUILD)/cts.def
grt-top: $(TOP_BUILD)/grt.def
route-top: $(TOP_BUILD)/routed.def
final-top: $(TOP_BUILD)/final.def
image-top: $(TOP_BUILD)/placed.png
routed-image-top: $(TOP_BUILD)/final.png

# The slice flow rebuilds its results folder on every run, so a view is kept while its source
# is away and written again once a newer one lands.
$(TOP_BUILD)/slice/pacer_slice.lef: $(wildcard $(SLICE_FLOORPLAN_ODB))
	@mkdir -p $(dir $@)
	SLICE_FLOORPLAN_ODB=$(SLICE_FLOORPLAN_ODB) SLICE_VIEWS=$(dir $@) $(TOP_PIN) $(PNR_EXE) -exit flow/scripts/top_slice_views.tcl > $(dir $@)lef.log 2>&1 || { tail -20 $(dir $@)lef.log; exit 1; }

$(TOP_BUILD)/slice/pacer_slice.sdc: constraints/pacer_slice.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP_BUILD)/slice/pacer_slice_%.lib: $(wildcard $(SLICE_PLACED_ODB)) $(TOP_BUILD)/slice/pacer_slice.sdc
	SLICE_CORNER=$* SLICE_PLACED_ODB=$(SLICE_PLACED_ODB) SLICE_VIEW_SDC=$(TOP_BUILD)/slice/pacer_slice.sdc SLICE_VIEWS=$(dir $@) \
		$(TOP_PIN) $(PNR_EXE) -exit flow/scripts/top_slice_views.tcl > $(dir $@)$*.log 2>&1 || { tail -20 $(dir $@)$*.log; exit 1; }

# SYNTHESIS
$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_OWN_RTL) $(TOP_SDC) tools/top_synth.tcl tools/tools.mk $(SLICE_VIEWS)/pacer_slice_slow.lib,$(TOP_MACROS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp $(TOP_SLICE_TARGETS)
	NUM_CORES=$(TOP_CORES) $(TOP_PIN) $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl pacer $@ $(TOP_SDC) "$(TOP_MACROS)" \
		$(SLICE_VIEWS)/pacer_slice_slow.lib $(TOP_OWN_RTL) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|worst slack" $(TOP_BUILD)/synth.log | head -4

# FLOORPLAN AND GRID
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v FORCE
	$(call stamp,$@,$(TOP_BUILD)/synth.v $(SLICE_VIEW_FILES) $(TOP_FLOW_FILES),$(DONT_USE))

$(TOP_BUILD)/floorplan.def $(TOP_BUILD)/grid.def &: $(TOP_BUILD)/floorplan.stamp
	rm -rf $(TOP_BUILD)/flow && mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	$(call TOP_DEF,2_2_floorplan_macro.odb,$(TOP_BUILD)/floorplan.def)
	$(call TOP_DEF,2_floorplan.odb,$(TOP_BUILD)/grid.def)

# PLACEMENT
$(TOP_BUILD)/placed.stamp: $(TOP_BUILD)/grid.def FORCE
	$(call stamp,$@,$(TOP_BUILD)/grid.def $(TOP_FLOW_FILES),$(DONT_USE))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/placed.stamp
	$(TOP_ORFS) do-place > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	$(call TOP_DEF,3_3_place_gp.odb,$(TOP_BUILD)/global_placed.def)
	$(call TOP_DEF,3_place.odb,$@)
	cd $(TOP_RESULTS) && ODB_FILE=3_place.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
		$(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_report.tcl > $(TOP_BUILD)/place_timing.log 2>&1
	@grep -E "^(wns|tns|worst slack)|GRT-9038. Overflow" $(TOP_BUILD)/place_timing.log

# TIMING AFTER EACH STAGE
# One session a mode: flow (scan_en free, as the repairs see it), func and shift.
# top_timing: database, parasitics, log prefix
define top_timing
for mode in flow func shift; do \
	(cd $(TOP_RESULTS) && ODB_FILE=$(1) SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) TIMING_MODE=$$mode \
		PARASITICS=$(2) SPEF_FILE=$(3).spef $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl > $(3)_$$mode.log 2>&1) || exit 1; \
	echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(3)_$$mode.log | tr '\n' ' ')"; \
done
endef

# CLOCK TREE
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/placed.def FORCE
	$(call stamp,$@,$(TOP_BUILD)/placed.def $(TOP_FLOW_FILES) $(TOP_STAGE_SCRIPTS),$(DONT_USE))

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.stamp
	$(TOP_ORFS) do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	$(call TOP_DEF,4_cts.odb,$@)
	@$(call top_timing,4_cts.odb,placement,$(TOP_BUILD)/cts_timing)

# GLOBAL ROUTE
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.def FORCE
	$(call stamp,$@,$(TOP_BUILD)/cts.def $(TOP_FLOW_FILES) $(TOP_STAGE_SCRIPTS),$(DONT_USE))

$(TOP_BUILD)/grt.def: $(TOP_BUILD)/grt.stamp
	$(TOP_ORFS) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	$(call TOP_DEF,5_1_grt.odb,$@)
	@grep -E "GRT-0(096|097|098|101)|Total overflow|overflow" $(TOP_BUILD)/grt.log | tail -4
	@$(call top_timing,5_1_grt.odb,global_routing,$(TOP_BUILD)/grt_timing)

# DETAILED ROUTE
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.def FORCE
	$(call stamp,$@,$(TOP_BUILD)/grt.def $(TOP_FLOW_FILES) $(TOP_STAGE_SCRIPTS),$(DONT_USE))

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/route.stamp
	$(TOP_ORFS) do-5_2_route > $(TOP_BUILD)/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	$(call TOP_DEF,5_2_route.odb,$@)
	@$(call top_timing,5_2_route.odb,extracted,$(TOP_BUILD)/route_timing)

# FILL, FINAL DEF AND GDS
# The slice's GDS is an input of the merge, so a new slice layout redoes this stage.
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/routed.def FORCE
	$(call stamp,$@,$(TOP_BUILD)/routed.def $(SLICE)/final.gds $(TOP_FLOW_FILES) $(TOP_STAGE_SCRIPTS),$(DONT_USE))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.stamp
	$(TOP_ORFS) SLICE_GDS=$(SLICE)/final.gds do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
		> $(TOP_BUILD)/final.log 2>&1 || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	@$(call top_timing,6_final.odb,extracted,$(TOP_BUILD)/final_timing)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(TOP_BUILD)/final_image.log 2>&1

# STATIC DROP ON THE TOP
# An estimate of the static drop of the top's placed or final database, fed at sign-off's bump
# points. A slice counts with the power of its own sign-off run (runs/signoff.csv).
SLICE_POWER_W ?= 0.0508
IR_ODB ?= 3_place.odb

ir-top: $(TOP_BUILD)/placed.def
	@mkdir -p $(TOP_BUILD)/ir
	for net in VDD VSS; do python3 scripts/ir_sources.py signoff/pacer.toml $$net > $(TOP_BUILD)/ir/$$net.csv || exit 1; done
	cd $(TOP_RESULTS) && ODB_FILE=$(IR_ODB) SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_POWER_W=$(SLICE_POWER_W) \
		SOURCES_DIR=$(TOP_BUILD)/ir $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_ir.tcl > $(TOP_BUILD)/ir.log 2>&1
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(TOP_BUILD)/ir.log

# The pictures in doc/ are the placed top at half that width and the routed top at 40%, in
# 32 colours.
doc-image-top: $(TOP_BUILD)/placed.png
	convert $< -resize 50% -colors 32 doc/pacer_placed.png

doc-routed-image-top: $(TOP_BUILD)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_routed.png

# FLOORPLAN CHECK
# The placed top against the floorplan: outline, slice row, macros, pin order and layers.
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def
TOP_CHECK = python3 scripts/check_top_floorplan.py --lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
	--slice-lef $(SLICE_VIEWS)/pacer_slice.lef --config flow/pacer/config.mk --south-pins flow/pacer/south_pins.txt \
	--outline flow/scripts/top_outline.tcl
TOP_CHECK_CASES := pins channel orient layer

check-top:
	$(TOP_CHECK) --def $(TOP_CHECK_DEF)

# Each case breaks one rule in a copy of the placed DEF, and the check must fail on it.
case-top-floorplan:
	@mkdir -p $(TOP_BUILD)/cases
	@for fault in $(TOP_CHECK_CASES); do \
		python3 tests/cases/top_floorplan_bad.py $$fault $(TOP_CHECK_DEF) $(TOP_BUILD)/cases/$$fault.def || exit 1; \
		if $(TOP_CHECK) --def $(TOP_BUILD)/cases/$$fault.def; then echo "CASE FAIL: the check passed on the $$fault fault"; exit 1; \
		else echo "CASE PASS: the check failed on the $$fault fault"; fi; \
	done
