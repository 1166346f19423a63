include tools/tools.mk
include tools/equiv.mk

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
NUM_CORES ?= 8
export NUM_CORES
export FLOW_HOME

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The platform sets its own list, so it is given on the command line. DFFHQx4 has no scan twin,
# and new clock gates are not wanted.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, never for a date alone. The stamp
# holds a hash of the inputs and of the command, and is rewritten only when that hash changes.
define stamp
@mkdir -p $(dir $(1))
@{ cat $(2) | sha256sum; echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: all FORCE synth floorplan place views ci-place \
	synth-slice vt-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice views-slice ir-slice image-slice doc-routed-image-slice check-slice case-floorplan early-slice \
	synth-top clean-slice
all: place
synth: synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place: place-slice place-top
ci-place: vt-slice place-slice check-slice early-slice
views: views-slice handoff
FORCE:

# PACER_SLICE
SLICE := $(BUILD)/pacer_slice
SLICE_RTL := $(call json_files,designs/pacer_slice.json)
SLICE_SDC := constraints/pacer_slice.sdc
SLICE_MACROS := fakeram_256x64 fakeram7_64x256
SLICE_RESULTS := $(SLICE)/flow/results/asap7/pacer_slice/base
SLICE_FLOW_FILES := flow/pacer_slice/config.mk $(wildcard flow/scripts/slice_*.tcl flow/scripts/scan_*.tcl) \
	flow/scripts/post_cts.tcl $(SLICE_SDC) tools/tools.mk
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer_slice/config.mk PROJECT=$(PROJECT) \
	WORK_HOME=$(SLICE)/flow OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
SLICE_DEF = cd $(SLICE_RESULTS) && ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/write_def.tcl >> $(SLICE)/def.log 2>&1

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.def
place-slice: $(SLICE)/placed.def
cts-slice: $(SLICE)/cts.def
grt-slice: $(SLICE)/grt.def
route-slice: $(SLICE)/routed.def
final-slice: $(SLICE)/final.def
image-slice: $(SLICE)/placed.png

$(SLICE)/synth.stamp: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_MACROS))

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(SYNTH) pacer_slice $@ $(SLICE_SDC) "$(SLICE_MACROS)" $(SLICE_RTL) > $(SLICE)/synth.log 2>&1 || { tail -20 $(SLICE)/synth.log; exit 1; }
	@grep -E "FLOW-040|cells|worst slack" $(SLICE)/synth.log | head -4

# SLVT at most 28% of the cells, counted on the synthesized netlist
SLVT_LIMIT ?= 28
vt-slice: $(SLICE)/synth.v
	@awk '/_ASAP7_75t_(L|R|SL)$$/ { cells += $$1 } /_ASAP7_75t_SL$$/ { slvt += $$1 } \
		END { share = 100 * slvt / cells; printf "SLVT share %.1f%% of %d cells, limit %s%%\n", share, cells, $(SLVT_LIMIT); \
		exit !(cells > 0 && share < $(SLVT_LIMIT)) }' $(SLICE)/synth_cells.txt

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	$(call stamp,$@,$(SLICE)/synth.v $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/floorplan.def: $(SLICE)/floorplan.stamp
	rm -rf $(SLICE)/flow && mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan > $(SLICE)/floorplan.log 2>&1 || { tail -30 $(SLICE)/floorplan.log; exit 1; }
	$(call SLICE_DEF,2_floorplan.odb,$@)

$(SLICE)/placed.stamp: $(SLICE)/floorplan.def FORCE
	$(call stamp,$@,$(SLICE)/floorplan.def $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/placed.def: $(SLICE)/placed.stamp
	$(SLICE_ORFS) do-place > $(SLICE)/place.log 2>&1 || { tail -30 $(SLICE)/place.log; exit 1; }
	$(call SLICE_DEF,3_3_place_gp.odb,$(SLICE)/global_placed.def)
	$(call SLICE_DEF,3_place.odb,$@)
	cd $(SLICE_RESULTS) && ODB_FILE=3_place.odb SDC_FILE=$(PROJECT)/$(SLICE_SDC) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/report_slack.tcl > $(SLICE)/place_timing.log 2>&1
	@grep -E "^(wns|tns|worst slack)" $(SLICE)/place_timing.log

$(SLICE)/cts.stamp: $(SLICE)/placed.def FORCE
	$(call stamp,$@,$(SLICE)/placed.def $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/cts.def: $(SLICE)/cts.stamp
	$(SLICE_ORFS) do-cts > $(SLICE)/cts.log 2>&1 || { tail -30 $(SLICE)/cts.log; exit 1; }
	$(call SLICE_DEF,4_cts.odb,$@)
	cd $(SLICE_RESULTS) && ODB_FILE=4_cts.odb SDC_FILE=$(PROJECT)/$(SLICE_SDC) CLOCK_TREE_BUILT=1 $(PNR_EXE) -exit $(PROJECT)/flow/scripts/report_slack.tcl > $(SLICE)/cts_timing.log 2>&1
	@grep -E "^(wns|tns|worst slack)" $(SLICE)/cts_timing.log

$(SLICE)/grt.stamp: $(SLICE)/cts.def FORCE
	$(call stamp,$@,$(SLICE)/cts.def $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/grt.def: $(SLICE)/grt.stamp
	$(SLICE_ORFS) do-5_1_grt > $(SLICE)/grt.log 2>&1 || { tail -30 $(SLICE)/grt.log; exit 1; }
	$(call SLICE_DEF,5_1_grt.odb,$@)
	cd $(SLICE_RESULTS) && ODB_FILE=5_1_grt.odb SDC_FILE=$(PROJECT)/$(SLICE_SDC) CLOCK_TREE_BUILT=1 GLOBAL_ROUTED=1 \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
		$(PNR_EXE) -exit $(PROJECT)/flow/scripts/report_slack.tcl > $(SLICE)/grt_timing.log 2>&1
	@grep -E "^(wns|tns|worst slack)" $(SLICE)/grt_timing.log

$(SLICE)/route.stamp: $(SLICE)/grt.def FORCE
	$(call stamp,$@,$(SLICE)/grt.def $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/routed.def: $(SLICE)/route.stamp
	$(SLICE_ORFS) do-5_2_route > $(SLICE)/route.log 2>&1 || { tail -30 $(SLICE)/route.log; exit 1; }
	$(call SLICE_DEF,5_2_route.odb,$@)
	cd $(SLICE_RESULTS) && ODB_FILE=5_2_route.odb SDC_FILE=$(PROJECT)/$(SLICE_SDC) CLOCK_TREE_BUILT=1 ROUTED=1 \
		$(PNR_EXE) -exit $(PROJECT)/flow/scripts/report_slack.tcl > $(SLICE)/route_timing.log 2>&1
	@grep -E "^(wns|tns|worst slack)" $(SLICE)/route_timing.log

$(SLICE)/final.stamp: $(SLICE)/routed.def FORCE
	$(call stamp,$@,$(SLICE)/routed.def $(SLICE_FLOW_FILES),$(DONT_USE))

$(SLICE)/final.def: $(SLICE)/final.stamp
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(SLICE)/final.log 2>&1 || { tail -30 $(SLICE)/final.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.def $@
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds

# HAND-OFF VIEWS
SLICE_VIEW_FILES := $(SLICE)/pacer_slice.lef $(foreach corner,slow typical fast,$(SLICE)/pacer_slice_$(corner).lib)
views-slice: $(SLICE_VIEW_FILES)

$(SLICE)/views.stamp: $(SLICE)/final.def FORCE
	$(call stamp,$@,$(SLICE)/final.def $(SLICE_SDC) flow/scripts/slice_views.tcl,views)

$(SLICE)/view.sdc: $(SLICE)/views.stamp
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE)/pacer_slice.lef: $(SLICE)/views.stamp
	cd $(SLICE_RESULTS) && ODB_FILE=6_final.odb SLICE_VIEWS=$(SLICE) SLICE_CORNER=abstract \
		$(PNR_EXE) -exit $(PROJECT)/flow/scripts/slice_views.tcl > $(SLICE)/view_abstract.log 2>&1

$(SLICE)/pacer_slice_%.lib: $(SLICE)/views.stamp $(SLICE)/view.sdc
	cd $(SLICE_RESULTS) && ODB_FILE=6_final.odb SLICE_VIEWS=$(SLICE) SLICE_CORNER=$* VIEW_SDC=$(SLICE)/view.sdc \
		$(PNR_EXE) -exit $(PROJECT)/flow/scripts/slice_views.tcl > $(SLICE)/view_$*.log 2>&1

# Static drop on the routed slice, with every SRAM at 3 mW and the timer's default activity
ir-slice: $(SLICE)/routed.def
	cd $(SLICE_RESULTS) && ODB_FILE=5_2_route.odb SDC_FILE=$(PROJECT)/$(SLICE_SDC) \
		$(PNR_EXE) -exit $(PROJECT)/flow/scripts/report_ir.tcl > $(SLICE)/ir.log 2>&1
	@grep -E "^(Net|Total power|Percentage drop)" $(SLICE)/ir.log

$(SLICE)/placed.png: $(SLICE)/placed.def
	DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
		QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit flow/scripts/save_image.tcl > $(SLICE)/image.log 2>&1

$(SLICE)/final.png: $(SLICE)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 SHOW_WIRES=1 MACRO_LEFS="$(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
		QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(SLICE)/final_image.log 2>&1

# The slice's picture in doc/ is the routed slice at 40%, in 32 colours.
doc-routed-image-slice: $(SLICE)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_slice_routed.png

check-slice: $(SLICE)/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/pacer_slice/config.mk --lef-dir $(PLATFORM_DIR)/lef

case-floorplan: $(SLICE)/placed.def
	bash tests/cases/floorplan_pin_moved.sh $<

early-slice: $(SLICE)/placed.def
	signoff run signoff/pacer_slice.toml --early $<

clean-slice:
	rm -rf $(SLICE)

# PACER
# The top's flow stands in its own include, beside the slice's views that it reads.
-include flow/pacer/pacer.mk

# RELEASE 1.1
# The ECO of release 1.1 on the top's routed database, with its patches in eco/.
-include flow/pacer/eco1.mk
include tools/eco.mk

# RELEASE 1.2
# Spare cells on both levels, and the clock of the top's new flops, as base-layer changes on release
# 1.0's routed slice and release 1.1's routed top.
-include flow/pacer_slice/eco2.mk
-include flow/pacer/eco2.mk

# RELEASE 1.3
# The late-leaf fix as a metal-only change on release 1.2's spare cells at the top, with its
# patches in eco/.
-include flow/pacer/eco3_rtl.mk
-include tools/eco3.mk
-include flow/pacer/eco3.mk

# RELEASE 1.4
# The reset mends at the APB port, as release 1.3's metal-only change was made: the patched RTL,
# the patch on release 1.3's free spares with its proof, and the layout stage on release 1.3's top.
-include flow/pacer/eco4_rtl.mk
-include tools/eco4.mk
-include flow/pacer/eco4.mk

# RELEASE 1.5
# The handshake's reset mend, as release 1.4's metal-only change was made, on release 1.4's top.
-include flow/pacer/eco5_rtl.mk
-include tools/eco5.mk
-include flow/pacer/eco5.mk

# HAND-OFF
-include flow/handoff.mk
synth-top: $(TOP_BUILD)/synth.v

# OWN CHECKS
-include scripts/checks.mk

# PROBES
-include scripts/probes.mk

# CI
# The benches with their mutants and coverage at both levels, the slice through global placement with its
# floorplan and constraint checks, the equivalence of that netlist with the RTL, then the top placed,
# its constraint and tap checks on that placement, and the top held to its floorplan.
CI_STEPS ?= function-slice function-top function-eco1 function-eco3 function-eco4 function-eco5 range-2048 ci-place equiv-slice place-top early-top check-top
.PHONY: ci function-slice function-top function-eco1 function-eco3 function-eco4 function-eco5 early-top

ci:
	scripts/ci.sh $(CI_STEPS)

function-slice:
	signoff run signoff/pacer_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/slice_function

function-top:
	signoff run signoff/pacer.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/top_function

# Release 1.1's patched RTL against its bench, with the aging runs
function-eco1: eco1-src
	signoff run signoff/pacer_eco1.toml --only lock,design,bench --out $(BUILD)/ci/eco1_function

# Release 1.3's patched RTL against its bench, with the late-leaf cases in the aging runs, its
# mutants and coverage
function-eco3: eco3-src
	signoff run signoff/pacer_eco3.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/eco3_function

# Release 1.4's patched RTL against its bench, with the reset cases at the APB port, its mutants
# and coverage
function-eco4: eco4-src
	signoff run signoff/pacer_eco4.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/eco4_function

# Release 1.5's patched RTL against its bench, with the short APB reset case, its mutants and
# coverage
function-eco5: eco5-src
	signoff run signoff/pacer_eco5.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/eco5_function

early-top: $(TOP_BUILD)/placed.def
	signoff run signoff/pacer.toml --early $< --out $(BUILD)/ci/top_early

# 2,048 FLOWS PER SLICE
# The range bench builds the RTL with the configuration package of tests/cases in place of the
# design's own, since the slices take no parameter override.
RANGE := $(BUILD)/range
RANGE_RTL = $(patsubst rtl/pacer_config_pkg.sv,tests/cases/pacer_config_2048_pkg.sv,$(call json_files,design.json))
.PHONY: range-2048
range-2048:
	@mkdir -p $(RANGE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique -j 4 --Mdir $(RANGE)/obj --top-module pacer_range_tb -o bench \
		rtl/models/*.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RANGE_RTL) \
		model/pacer_model_pkg.sv tb/pacer_range_tb.sv > $(RANGE)/build.log 2>&1 || { tail -20 $(RANGE)/build.log; exit 1; }
	$(RANGE)/obj/bench +period_ns=1.25 > $(RANGE)/run.log 2>&1 || { tail -20 $(RANGE)/run.log; exit 1; }
	@grep -B1 -x "BENCH PASS" $(RANGE)/run.log && ! grep -q "BENCH FAIL" $(RANGE)/run.log

# SIGN-OFF
# Every level from the RTL to GDS, the slice first since the top reads its views, then release
# 1.0's top, the ECO of release 1.1 on it, the spare cells and clock fix of release 1.2 on both
# levels, and the metal-only changes of releases 1.3, 1.4 and 1.5, each on the release before,
# the sign-off command on each and the project's own checks on each top. Outside CI.
.PHONY: signoff signoff-slice signoff-top signoff-eco1 checks-eco1 signoff-slice-eco2 signoff-eco2 signoff-eco3 signoff-eco4 \
	signoff-eco5
signoff: signoff-slice signoff-top checks signoff-eco1 checks-eco1 signoff-slice-eco2 signoff-eco2 checks-eco2 \
	signoff-eco3 checks-eco3 signoff-eco4 checks-eco4 signoff-eco5 checks-eco5

signoff-slice: final-slice views-slice
	signoff run signoff/pacer_slice.toml --out $(BUILD)/signoff/pacer_slice

signoff-top: signoff-slice final-top
	signoff run signoff/pacer.toml --out $(BUILD)/signoff/pacer

signoff-eco1: signoff-top eco
	signoff run signoff/pacer_eco1.toml --out $(BUILD)/signoff/pacer_eco1

signoff-slice-eco2: signoff-slice eco2-slice views-slice-eco2
	signoff run signoff/pacer_slice_eco2.toml --out $(BUILD)/signoff/pacer_slice_eco2

signoff-eco2: signoff-eco1 signoff-slice-eco2 eco2
	signoff run signoff/pacer_eco2.toml --out $(BUILD)/signoff/pacer_eco2

signoff-eco3: signoff-eco2 eco3 eco3-equiv
	signoff run signoff/pacer_eco3.toml --out $(BUILD)/signoff/pacer_eco3

signoff-eco4: signoff-eco3 eco4 eco4-equiv
	signoff run signoff/pacer_eco4.toml --out $(BUILD)/signoff/pacer_eco4

signoff-eco5: signoff-eco4 eco5 eco5-equiv
	signoff run signoff/pacer_eco5.toml --out $(BUILD)/signoff/pacer_eco5

# The own checks again, on the ECO's layout, netlist and patched RTL
checks-eco1: eco1-src
	$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_eco1 TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco1 \
		TARGETS_TOP_DEF=$(ECO1)/final.def TOP_DESIGN=$(patsubst $(PROJECT)/%,%,$(ECO1_SRC))/design.json
