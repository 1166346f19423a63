# RELEASE 1.1 ECO
# Included by the root Makefile after the top's flow. Release 1.0's RTL, bench and scripts stay as
# they are, so make still rebuilds its database. The change of release 1.1 stands as patches in
# eco/, which are applied to a copy of the released sources in build/pacer_eco1/src.
ECO1 := $(BUILD)/pacer_eco1
ECO1_SRC := $(ECO1)/src
ECO1_SRC_PATH := $(patsubst $(PROJECT)/%,%,$(ECO1_SRC))
ECO1_PATCHES := $(sort $(wildcard eco/pacer_eco1_*.patch))
ECO1_SOURCES := design.json $(call json_files,design.json) model/pacer_model_pkg.sv tb/pacer_tb.sv
ECO1_OWN_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_OWN_RTL))

.PHONY: eco1-src synth-eco1
eco1-src: $(ECO1_SRC)/design.json
synth-eco1: $(ECO1)/synth.v

# PATCHED SOURCES
# The copy's design JSON names its own files, so that sign-off reads the patched RTL and bench.
$(ECO1)/src.stamp: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $(ECO1_SOURCES),$(ECO1_SRC_PATH))

$(ECO1_SRC)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC_PATH)

# SYNTHESIS
# The same script and settings as release 1.0's top, on the patched RTL.
$(ECO1)/synth.stamp: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO1_OWN_RTL) $(TOP_SDC) tools/top_synth.tcl tools/tools.mk $(SLICE_VIEWS)/pacer_slice_slow.lib,$(TOP_MACROS))

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	NUM_CORES=$(TOP_CORES) $(TOP_PIN) $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl pacer $@ $(TOP_SDC) "$(TOP_MACROS)" \
		$(SLICE_VIEWS)/pacer_slice_slow.lib $(ECO1_OWN_RTL) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|worst slack" $(ECO1)/synth.log | head -4

# ECO STAGE
# The netlist patch is applied to release 1.0's routed top, placed and routed incrementally, and
# taken to a final DEF, ODB and GDS in a results folder of its own (FLOW_VARIANT eco), which the
# flow's finishing stages read.
ECO := $(ECO1)
ECO_VARIANT := eco
ECO_RESULTS := $(ECO)/flow/results/asap7/pacer/$(ECO_VARIANT)
ECO_LOGS := $(ECO)/logs
ECO_BASE ?= $(TOP_RESULTS)
ECO_PATCH ?= $(ECO)/patch.json
ECO_BASE_TIMING ?= $(TOP_BUILD)
ECO_CORES := 4
ECO_PIN ?= $(TOP_PIN)
ECO_COMMON := flow/scripts/eco_load.tcl flow/scripts/eco_scan.tcl flow/scripts/top_layer_rc.tcl $(TOP_SDC) tools/tools.mk

ECO_ORFS = $(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_VIEWS) WORK_HOME=$(ECO)/flow FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The scripts read the corners, fill cells, routing layers, hold margin and plain flops that the
# flow itself would use, as printed by the flow's Makefile.
ECO_FLOW_VARS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS PLATFORM_DIR FASTROUTE_TCL HOLD_SLACK_MARGIN \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS SCAN_EXCLUDE

# eco_step: step name, environment, script. Each step runs in the results folder, keeps its log
# and its wall time, and prints its own summary lines.
define eco_step
@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
@start=$$(date +%s); . $(ECO)/flow_vars.sh && cd $(ECO_RESULTS) && \
	$(2) ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(PROJECT)/$(TOP_SDC) NUM_CORES=$(ECO_CORES) \
	$(ECO_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO_LOGS)/$(1).log 2>&1 \
	|| { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/$(1).time
@grep -E "^eco_$(1):" $(ECO_LOGS)/$(1).log | grep -v "eco_place: moved" | tail -12
endef

.PHONY: eco eco-apply eco-place eco-route eco-final eco-timing eco-test-patch
eco: $(ECO)/report.txt
eco-apply: $(ECO_RESULTS)/eco_1_patched.odb
eco-place: $(ECO_RESULTS)/eco_2_placed.odb
eco-route: $(ECO_RESULTS)/eco_3_routed.odb
eco-final: $(ECO)/final.def
eco-timing: $(ECO)/timing.stamp

# TEST PATCH
# Until the real patch exists, a small one made from the release database: two gates in place
# of the gate before a register's D, a flop replaced by a new one, and one more new flop.
eco-test-patch:
	@mkdir -p $(ECO)
	ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_TEST_PATCH=$(ECO)/test_patch.json \
		$(ECO_PIN) $(PNR_EXE) -exit tests/cases/eco_test_patch.tcl > $(ECO)/test_patch.log 2>&1 || { tail -20 $(ECO)/test_patch.log; exit 1; }
	@grep "^eco_test_patch:" $(ECO)/test_patch.log

# FLOW SETTINGS AND PATCH
$(ECO)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_VIEWS) $(ECO_FLOW_VARS))

$(ECO)/flow_vars.sh: $(ECO)/flow_vars.stamp
	$(ECO_ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(ECO_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

$(ECO)/patch.stamp: $(ECO_PATCH) FORCE
	$(call stamp,$@,$(ECO_PATCH) scripts/eco_patch_lines.py,patch)

$(ECO)/patch.txt: $(ECO)/patch.stamp
	python3 scripts/eco_patch_lines.py $(ECO_PATCH) $@

# APPLY THE PATCH
# Fill comes out, the patch goes in, new flops become scan flops on the clock tree and the
# chains, and new cells start beside the cells they connect to.
$(ECO)/apply.stamp: $(ECO)/patch.txt $(ECO)/flow_vars.sh FORCE
	$(call stamp,$@,$(ECO_BASE)/6_final.odb $(ECO)/patch.txt $(ECO)/flow_vars.sh flow/scripts/eco_apply.tcl flow/scripts/eco_scan.tcl,apply)

$(ECO_RESULTS)/eco_1_patched.odb: $(ECO)/apply.stamp
	$(call eco_step,apply,ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_PATCH_LINES=$(ECO)/patch.txt,eco_apply.tcl)

# PLACE THE NEW CELLS
$(ECO)/place.stamp: $(ECO_RESULTS)/eco_1_patched.odb FORCE
	$(call stamp,$@,$(ECO_RESULTS)/eco_1_patched.odb $(ECO_RESULTS)/eco_1_nets.txt flow/scripts/eco_place.tcl,place)

$(ECO_RESULTS)/eco_2_placed.odb: $(ECO)/place.stamp
	$(call eco_step,place,ECO_INPUT=$(ECO_RESULTS)/eco_1_patched.odb,eco_place.tcl)

# ROUTE AND REPAIR
$(ECO)/route.stamp: $(ECO_RESULTS)/eco_2_placed.odb FORCE
	$(call stamp,$@,$(ECO_RESULTS)/eco_2_placed.odb $(ECO_RESULTS)/eco_2_nets.txt flow/scripts/eco_route.tcl $(ECO_COMMON) $(ECO)/flow_vars.sh,route)

$(ECO_RESULTS)/eco_3_routed.odb: $(ECO)/route.stamp
	$(call eco_step,route,ECO_INPUT=$(ECO_RESULTS)/eco_2_placed.odb,eco_route.tcl)

# FILL, FINAL DEF AND GDS
# The ECO writes the routed stage with fill (5_route.odb and .sdc), and the flow's own final
# report and GDS merge, with the slice GDS, do the rest.
$(ECO)/final.stamp: $(ECO_RESULTS)/eco_3_routed.odb FORCE
	$(call stamp,$@,$(ECO_RESULTS)/eco_3_routed.odb flow/scripts/eco_finish.tcl $(ECO_COMMON) $(ECO)/flow_vars.sh $(SLICE)/final.gds $(TOP_FLOW_FILES),final)

$(ECO)/final.def: $(ECO)/final.stamp
	$(call eco_step,finish,ECO_INPUT=$(ECO_RESULTS)/eco_3_routed.odb,eco_finish.tcl)
	@start=$$(date +%s); $(ECO_ORFS) SLICE_GDS=$(SLICE)/final.gds do-finish do-gds > $(ECO_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/flow_finish.time
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds

# TIMING AFTER THE ECO
# The top's own timing script on the final database with its extracted wires, one session a mode.
$(ECO)/timing.stamp: $(ECO)/final.def
	@for mode in func shift flow; do \
		(cd $(ECO_RESULTS) && ODB_FILE=6_final.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) TIMING_MODE=$$mode \
			PARASITICS=extracted SPEF_FILE=$(ECO)/final_timing.spef $(ECO_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl \
			> $(ECO)/final_timing_$$mode.log 2>&1) || { tail -20 $(ECO)/final_timing_$$mode.log; exit 1; }; \
		echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(ECO)/final_timing_$$mode.log | tr '\n' ' ')"; \
	done
	@touch $@

# REPORT
# Cells and nets against the release layout, with timing, router and antenna results and the
# wall time of each step.
$(ECO)/report.txt: $(ECO)/timing.stamp
	python3 scripts/eco_report.py --base-def $(ECO_BASE)/6_final.def --eco-def $(ECO)/final.def \
		--base-timing $(ECO_BASE_TIMING) --eco-dir $(ECO) --results $(ECO_RESULTS) > $@
	@cat $@

# PICTURE
# The routed top of release 1.1, drawn as release 1.0's, for doc/.
.PHONY: routed-image-eco1 doc-routed-image-eco1
routed-image-eco1: $(ECO)/final.png

$(ECO)/final.png: $(ECO)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(ECO)/final_image.log 2>&1

doc-routed-image-eco1: $(ECO)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_eco1_routed.png
