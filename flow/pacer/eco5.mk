# RELEASE 1.5 TOP
# Included by the root Makefile after release 1.4's rules. Release 1.4's routed top is the start,
# and the stage is release 1.3's: the patch in spare types is mapped onto the free spares, only
# connections change, the changed nets are routed again from M2 up, and the layout is finished
# without fill in a results folder of its own (FLOW_VARIANT eco5). Release 1.4's database is read
# by its content alone and never rebuilt from here.
ECO5 ?= $(BUILD)/pacer_eco5
ECO5_VARIANT := eco5
ECO5_RESULTS = $(ECO5)/flow/results/asap7/pacer/$(ECO5_VARIANT)
ECO5_LOGS = $(ECO5)/logs
ECO5_PATCH ?= $(ECO5)/spare_patch.json
ECO5_BASE ?= $(ECO4_RESULTS)
ECO5_BASE_DEF ?= $(ECO4)/final.def
ECO5_BASE_TIMING ?= $(ECO4)
ECO5_CORES := 4

ECO5_ORFS = $(ECO3_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_ECO2_VIEWS) WORK_HOME=$(ECO5)/flow FLOW_VARIANT=$(ECO5_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(ECO5_CORES) DONT_USE_CELLS="$(DONT_USE)"

# eco5_step: step name, environment, script, as release 1.3's steps
define eco5_step
@mkdir -p $(ECO5_RESULTS) $(ECO5_LOGS)
@start=$$(date +%s); . $(ECO5)/flow_vars.sh && cd $(ECO5_RESULTS) && \
	$(2) ECO_RESULTS=$(ECO5_RESULTS) ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO5_CORES) \
	ECO_NET_PREFIX=eco5 $(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO5_LOGS)/$(1).log 2>&1 \
	|| { grep -E "^eco3_$(1): fault" $(ECO5_LOGS)/$(1).log; tail -20 $(ECO5_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO5_LOGS)/$(1).time
@grep -E "^eco3_$(1):" $(ECO5_LOGS)/$(1).log | grep -v -E "^eco3_$(1): [0-9]+ free " | tail -24
endef

.PHONY: eco5 eco5-map eco5-route eco5-final eco5-timing
eco5: $(ECO5)/report.txt
eco5-map: $(ECO5_RESULTS)/eco3_1_mapped.odb
eco5-route: $(ECO5_RESULTS)/6_1_fill.odb
eco5-final: $(ECO5)/final.def
eco5-timing: $(ECO5)/timing.stamp

# FLOW SETTINGS
$(ECO5)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_ECO2_VIEWS) $(ECO_FLOW_VARS))

$(ECO5)/flow_vars.sh: $(ECO5)/flow_vars.stamp
	$(ECO5_ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(ECO_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

# MAP THE PATCH
$(ECO5)/map.stamp: $(ECO5_PATCH) $(ECO5)/flow_vars.sh FORCE
	$(call stamp,$@,$(ECO5_BASE)/6_final.odb $(ECO5_PATCH) $(ECO5)/flow_vars.sh $(ECO2_SLICE_LIBS) flow/spare_plan.json \
		flow/scripts/eco3_map.tcl $(ECO3_COMMON),map $(ECO3_CLKBUF_FLOPS) $(ECO3_SLEW_PS))

$(ECO5_RESULTS)/eco3_1_mapped.odb: $(ECO5)/map.stamp
	$(call eco5_step,map,ECO_INPUT=$(ECO5_BASE)/6_final.odb ECO3_PATCH=$(abspath $(ECO5_PATCH)) SPARE_PLAN=$(PROJECT)/flow/spare_plan.json \
		ECO3_CLKBUF_FLOPS=$(ECO3_CLKBUF_FLOPS) ECO3_SLEW_PS=$(ECO3_SLEW_PS),eco3_map.tcl)

# ROUTE
$(ECO5)/route.stamp: $(ECO5_RESULTS)/eco3_1_mapped.odb FORCE
	$(call stamp,$@,$(ECO5_RESULTS)/eco3_1_mapped.odb $(ECO5_RESULTS)/eco3_1_nets.txt $(ECO5_RESULTS)/spares_used.txt \
		$(ECO5)/flow_vars.sh flow/scripts/eco3_route.tcl flow/scripts/eco3_check.tcl $(ECO3_COMMON),route)

$(ECO5_RESULTS)/6_1_fill.odb: $(ECO5)/route.stamp
	$(call eco5_step,route,ECO_INPUT=$(ECO5_RESULTS)/eco3_1_mapped.odb,eco3_route.tcl)
	$(call eco5_step,check,ECO_INPUT=$(ECO5_RESULTS)/eco3_2_routed.odb,eco3_check.tcl)

# FINAL DEF AND GDS
$(ECO5)/final.stamp: $(ECO5_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(ECO5_RESULTS)/6_1_fill.odb $(ECO5_RESULTS)/6_1_fill.sdc $(ECO5)/flow_vars.sh \
		$(SLICE_ECO2_VIEWS)/final.gds $(SLICE_ECO2_VIEWS)/pacer_slice.lef $(TOP_FLOW_FILES),final)

$(ECO5)/final.def $(ECO5)/final.gds &: $(ECO5)/final.stamp
	@mkdir -p $(ECO5_LOGS)
	@start=$$(date +%s); $(ECO5_ORFS) SLICE_GDS=$(SLICE_ECO2_VIEWS)/final.gds do-6_report do-gds > $(ECO5_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(ECO5_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(ECO5_LOGS)/flow_finish.time
	cp $(ECO5_RESULTS)/6_final.def $(ECO5)/final.def
	cp $(ECO5_RESULTS)/6_final.gds $(ECO5)/final.gds

# TIMING
$(ECO5)/timing.stamp: $(ECO5)/final.def
	@for mode in func shift flow; do \
		(cd $(ECO5_RESULTS) && ODB_FILE=6_final.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) TIMING_MODE=$$mode \
			PARASITICS=extracted SPEF_FILE=$(ECO5)/final_timing.spef $(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl \
			> $(ECO5)/final_timing_$$mode.log 2>&1) || { tail -20 $(ECO5)/final_timing_$$mode.log; exit 1; }; \
		echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(ECO5)/final_timing_$$mode.log | tr '\n' ' ')"; \
	done
	@touch $@

# REPORT
$(ECO5)/report.txt: $(ECO5)/timing.stamp scripts/eco3_report.py
	python3 scripts/eco3_report.py --base-release 1.4 --release 1.5 --base-def $(ECO5_BASE_DEF) --eco-def $(ECO5)/final.def \
		--base-timing $(ECO5_BASE_TIMING) --eco-dir $(ECO5) --results $(ECO5_RESULTS) > $@
	@cat $@

# CASE
# The route step's check on release 1.5's routed top with an empty list of the spares that
# releases 1.3 and 1.4 connected, which must fail on those spares. Release 1.3's cases (make case-eco3) try the
# stage's other checks.
ECO5_CASES = $(ECO5)/cases
.PHONY: case-eco5
case-eco5: $(ECO5_RESULTS)/6_1_fill.odb
	rm -rf $(ECO5_CASES) && mkdir -p $(ECO5_CASES)/taken
	cd $(ECO5_RESULTS) && cp $(ECO3_STEP_FILES) $(ECO5_CASES)/taken/
	: > $(ECO5_CASES)/taken/spares_taken.txt
	$(call expect_fail,(. $(ECO5)/flow_vars.sh && cd $(ECO5_CASES)/taken && ECO_INPUT=$(ECO5_RESULTS)/eco3_2_routed.odb \
		ECO_RESULTS=$(ECO5_CASES)/taken ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO5_CORES) \
		$(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/eco3_check.tcl > $(ECO5_CASES)/taken/run.log 2>&1),taken)
	@grep -F "spares off the list are connected" $(ECO5_CASES)/taken/run.log

# PICTURE
.PHONY: routed-image-eco5 doc-routed-image-eco5
routed-image-eco5: $(ECO5)/final.png

$(ECO5)/final.png: $(ECO5)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_ECO2_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(ECO5)/final_image.log 2>&1

doc-routed-image-eco5: $(ECO5)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_eco5_routed.png
