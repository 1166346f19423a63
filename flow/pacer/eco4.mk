# RELEASE 1.4 TOP
# Included by the root Makefile after release 1.3's rules. Release 1.3's routed top is the start,
# and the stage is release 1.3's: the patch in spare types is mapped onto the free spares, only
# connections change, the changed nets are routed again from M2 up, and the layout is finished
# without fill in a results folder of its own (FLOW_VARIANT eco4). Release 1.3's database is read
# by its content alone and never rebuilt from here.
ECO4 ?= $(BUILD)/pacer_eco4
ECO4_VARIANT := eco4
ECO4_RESULTS = $(ECO4)/flow/results/asap7/pacer/$(ECO4_VARIANT)
ECO4_LOGS = $(ECO4)/logs
ECO4_PATCH ?= $(ECO4)/spare_patch.json
ECO4_BASE ?= $(ECO3_RESULTS)
ECO4_BASE_DEF ?= $(ECO3)/final.def
ECO4_BASE_TIMING ?= $(ECO3)
ECO4_CORES := 4

ECO4_ORFS = $(ECO3_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_ECO2_VIEWS) WORK_HOME=$(ECO4)/flow FLOW_VARIANT=$(ECO4_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(ECO4_CORES) DONT_USE_CELLS="$(DONT_USE)"

# eco4_step: step name, environment, script, as release 1.3's steps
define eco4_step
@mkdir -p $(ECO4_RESULTS) $(ECO4_LOGS)
@start=$$(date +%s); . $(ECO4)/flow_vars.sh && cd $(ECO4_RESULTS) && \
	$(2) ECO_RESULTS=$(ECO4_RESULTS) ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO4_CORES) \
	ECO_NET_PREFIX=eco4 $(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO4_LOGS)/$(1).log 2>&1 \
	|| { grep -E "^eco3_$(1): fault" $(ECO4_LOGS)/$(1).log; tail -20 $(ECO4_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO4_LOGS)/$(1).time
@grep -E "^eco3_$(1):" $(ECO4_LOGS)/$(1).log | grep -v -E "^eco3_$(1): [0-9]+ free " | tail -24
endef

.PHONY: eco4 eco4-map eco4-route eco4-final eco4-timing
eco4: $(ECO4)/report.txt
eco4-map: $(ECO4_RESULTS)/eco3_1_mapped.odb
eco4-route: $(ECO4_RESULTS)/6_1_fill.odb
eco4-final: $(ECO4)/final.def
eco4-timing: $(ECO4)/timing.stamp

# FLOW SETTINGS
$(ECO4)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_ECO2_VIEWS) $(ECO_FLOW_VARS))

$(ECO4)/flow_vars.sh: $(ECO4)/flow_vars.stamp
	$(ECO4_ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(ECO_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

# MAP THE PATCH
$(ECO4)/map.stamp: $(ECO4_PATCH) $(ECO4)/flow_vars.sh FORCE
	$(call stamp,$@,$(ECO4_BASE)/6_final.odb $(ECO4_PATCH) $(ECO4)/flow_vars.sh $(ECO2_SLICE_LIBS) flow/spare_plan.json \
		flow/scripts/eco3_map.tcl $(ECO3_COMMON),map $(ECO3_CLKBUF_FLOPS) $(ECO3_SLEW_PS))

$(ECO4_RESULTS)/eco3_1_mapped.odb: $(ECO4)/map.stamp
	$(call eco4_step,map,ECO_INPUT=$(ECO4_BASE)/6_final.odb ECO3_PATCH=$(abspath $(ECO4_PATCH)) SPARE_PLAN=$(PROJECT)/flow/spare_plan.json \
		ECO3_CLKBUF_FLOPS=$(ECO3_CLKBUF_FLOPS) ECO3_SLEW_PS=$(ECO3_SLEW_PS),eco3_map.tcl)

# ROUTE
$(ECO4)/route.stamp: $(ECO4_RESULTS)/eco3_1_mapped.odb FORCE
	$(call stamp,$@,$(ECO4_RESULTS)/eco3_1_mapped.odb $(ECO4_RESULTS)/eco3_1_nets.txt $(ECO4_RESULTS)/spares_used.txt \
		$(ECO4)/flow_vars.sh flow/scripts/eco3_route.tcl flow/scripts/eco3_check.tcl $(ECO3_COMMON),route)

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO4)/route.stamp
	$(call eco4_step,route,ECO_INPUT=$(ECO4_RESULTS)/eco3_1_mapped.odb,eco3_route.tcl)
	$(call eco4_step,check,ECO_INPUT=$(ECO4_RESULTS)/eco3_2_routed.odb,eco3_check.tcl)

# FINAL DEF AND GDS
$(ECO4)/final.stamp: $(ECO4_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(ECO4_RESULTS)/6_1_fill.odb $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4)/flow_vars.sh \
		$(SLICE_ECO2_VIEWS)/final.gds $(SLICE_ECO2_VIEWS)/pacer_slice.lef $(TOP_FLOW_FILES),final)

$(ECO4)/final.def $(ECO4)/final.gds &: $(ECO4)/final.stamp
	@mkdir -p $(ECO4_LOGS)
	@start=$$(date +%s); $(ECO4_ORFS) SLICE_GDS=$(SLICE_ECO2_VIEWS)/final.gds do-6_report do-gds > $(ECO4_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(ECO4_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(ECO4_LOGS)/flow_finish.time
	cp $(ECO4_RESULTS)/6_final.def $(ECO4)/final.def
	cp $(ECO4_RESULTS)/6_final.gds $(ECO4)/final.gds

# TIMING
$(ECO4)/timing.stamp: $(ECO4)/final.def
	@for mode in func shift flow; do \
		(cd $(ECO4_RESULTS) && ODB_FILE=6_final.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) TIMING_MODE=$$mode \
			PARASITICS=extracted SPEF_FILE=$(ECO4)/final_timing.spef $(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl \
			> $(ECO4)/final_timing_$$mode.log 2>&1) || { tail -20 $(ECO4)/final_timing_$$mode.log; exit 1; }; \
		echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(ECO4)/final_timing_$$mode.log | tr '\n' ' ')"; \
	done
	@touch $@

# REPORT
$(ECO4)/report.txt: $(ECO4)/timing.stamp scripts/eco3_report.py
	python3 scripts/eco3_report.py --base-release 1.3 --release 1.4 --base-def $(ECO4_BASE_DEF) --eco-def $(ECO4)/final.def \
		--base-timing $(ECO4_BASE_TIMING) --eco-dir $(ECO4) --results $(ECO4_RESULTS) > $@
	@cat $@

# CASE
# The route step's check on release 1.4's routed top with an empty list of the spares that release
# 1.3 connected, which must fail on those spares. Release 1.3's cases (make case-eco3) try the
# stage's other checks.
ECO4_CASES = $(ECO4)/cases
.PHONY: case-eco4
case-eco4: $(ECO4_RESULTS)/6_1_fill.odb
	rm -rf $(ECO4_CASES) && mkdir -p $(ECO4_CASES)/taken
	cd $(ECO4_RESULTS) && cp $(ECO3_STEP_FILES) $(ECO4_CASES)/taken/
	: > $(ECO4_CASES)/taken/spares_taken.txt
	$(call expect_fail,(. $(ECO4)/flow_vars.sh && cd $(ECO4_CASES)/taken && ECO_INPUT=$(ECO4_RESULTS)/eco3_2_routed.odb \
		ECO_RESULTS=$(ECO4_CASES)/taken ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO4_CORES) \
		$(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/eco3_check.tcl > $(ECO4_CASES)/taken/run.log 2>&1),taken)
	@grep -F "spares off the list are connected" $(ECO4_CASES)/taken/run.log

# PICTURE
.PHONY: routed-image-eco4 doc-routed-image-eco4
routed-image-eco4: $(ECO4)/final.png

$(ECO4)/final.png: $(ECO4)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_ECO2_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(ECO4)/final_image.log 2>&1

doc-routed-image-eco4: $(ECO4)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_eco4_routed.png
