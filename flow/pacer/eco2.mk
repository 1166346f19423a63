# RELEASE 1.2 TOP
# Included by the root Makefile after release 1.1's rules. Release 1.1's routed top is the start:
# the clock of its new flops is mended, spare cells go in, the changed nets are routed again and
# the layout is finished in a results folder of its own (FLOW_VARIANT eco2). Release 1.1's
# database is read by its content alone and never rebuilt from here.
ECO2 := $(BUILD)/pacer_eco2
ECO2_VARIANT := eco2
ECO2_RESULTS := $(ECO2)/flow/results/asap7/pacer/$(ECO2_VARIANT)
ECO2_SPARES := $(ECO2)/spares
ECO2_LOGS := $(ECO2)/logs
ECO2_BASE ?= $(ECO1)/flow/results/asap7/pacer/eco
ECO2_BASE_TIMING ?= $(ECO1)
SLICE_ECO2_VIEWS ?= $(BUILD)/pacer_slice_eco2
ECO2_SLICE_LIBS = $(SLICE_ECO2_VIEWS)/pacer_slice_slow.lib $(SLICE_ECO2_VIEWS)/pacer_slice_fast.lib
ECO2_CORES := 4
ECO2_COMMON := flow/scripts/eco_load.tcl flow/scripts/eco_scan.tcl flow/scripts/top_layer_rc.tcl $(TOP_SDC) tools/tools.mk
# A branch copy whose leaves spread wider than this gives them to its neighbours (um)
ECO2_SPLIT_UM ?= 50

ECO2_ORFS = $(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_ECO2_VIEWS) WORK_HOME=$(ECO2)/flow FLOW_VARIANT=$(ECO2_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(ECO2_CORES) DONT_USE_CELLS="$(DONT_USE)"

# eco2_step: step name, environment, script, prefix of its summary lines. Each step runs in the
# results folder, keeps its log and its wall time.
define eco2_step
@mkdir -p $(ECO2_RESULTS) $(ECO2_SPARES) $(ECO2_LOGS)
@start=$$(date +%s); . $(ECO2)/flow_vars.sh && cd $(ECO2_RESULTS) && \
	$(2) ECO_RESULTS=$(ECO2_RESULTS) ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO2_CORES) \
	$(ECO_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO2_LOGS)/$(1).log 2>&1 \
	|| { tail -30 $(ECO2_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO2_LOGS)/$(1).time
@grep -E "^$(4):" $(ECO2_LOGS)/$(1).log | grep -v -E "^$(4): (group|change) " | tail -16
endef

.PHONY: eco2 eco2-clock eco2-spares eco2-route eco2-final eco2-timing
eco2: $(ECO2)/report.txt
eco2-clock: $(ECO2_RESULTS)/eco2_1_clock.odb
eco2-spares: $(ECO2_SPARES)/5_route.odb
eco2-route: $(ECO2_RESULTS)/eco2_3_routed.odb
eco2-final: $(ECO2)/final.def
eco2-timing: $(ECO2)/timing.stamp

# FLOW SETTINGS
$(ECO2)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_ECO2_VIEWS) $(ECO_FLOW_VARS))

$(ECO2)/flow_vars.sh: $(ECO2)/flow_vars.stamp
	$(ECO2_ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(ECO_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

# CLOCK OF RELEASE 1.1'S NEW FLOPS
# A branch copy with leaves far apart hands them to nearer branch copies, and the branch copies
# that changed move to the centre of their leaves and are sized with their trunk copies and leaves
# on the timer's figures. The step routes its own nets, since the spare step extracts its input.
$(ECO2)/clock.stamp: $(ECO2)/flow_vars.sh FORCE
	$(call stamp,$@,$(ECO2_BASE)/6_final.odb $(ECO2)/flow_vars.sh $(ECO2_SLICE_LIBS) flow/scripts/eco2_clock.tcl \
		flow/scripts/top_slice_clock.tcl $(ECO2_COMMON),clock $(ECO2_SPLIT_UM))

$(ECO2_RESULTS)/eco2_1_clock.odb: $(ECO2)/clock.stamp
	$(call eco2_step,clock,ECO_INPUT=$(ECO2_BASE)/6_final.odb ECO2_SPLIT_UM=$(ECO2_SPLIT_UM),eco2_clock.tcl,eco2_clock)

# SPARE CELLS
# The spare plan's groups and ties at the top, inserted with every other cell held, routed and
# filled.
ECO2_SPARE_ENV = SPARE_LEVEL=pacer SPARE_PLAN=$(PROJECT)/flow/spare_plan.json SPARE_RESULTS=$(ECO2_SPARES) \
	SPARE_SDC=$(PROJECT)/$(TOP_SDC)

$(ECO2)/spares.stamp: $(ECO2_RESULTS)/eco2_1_clock.odb FORCE
	$(call stamp,$@,$(ECO2_RESULTS)/eco2_1_clock.odb $(ECO2)/flow_vars.sh flow/spare_plan.json \
		flow/scripts/spare_insert.tcl flow/scripts/spare_route.tcl,spares)

$(ECO2_SPARES)/5_route.odb: $(ECO2)/spares.stamp
	$(call eco2_step,spare_insert,$(ECO2_SPARE_ENV) SPARE_INPUT=$(ECO2_RESULTS)/eco2_1_clock.odb,spare_insert.tcl,eco_insert)
	$(call eco2_step,spare_route,$(ECO2_SPARE_ENV) SPARE_INPUT=$(ECO2_SPARES)/spare_1_inserted.odb,spare_route.tcl,eco_route)

# ROUTE AND TIMING OF THE CHANGES
# Every changed net must have its wire on the filled database, with extracted timing and the
# boundary figures of the final wires.
$(ECO2)/route.stamp: $(ECO2_SPARES)/5_route.odb FORCE
	$(call stamp,$@,$(ECO2_SPARES)/5_route.odb $(ECO2_RESULTS)/eco2_1_nets.txt $(ECO2_SPARES)/spare_nets.txt \
		$(ECO2)/flow_vars.sh flow/scripts/eco2_route.tcl $(ECO2_COMMON),route)

$(ECO2_RESULTS)/eco2_3_routed.odb: $(ECO2)/route.stamp
	$(call eco2_step,route,ECO_INPUT=$(ECO2_SPARES)/5_route.odb ECO2_SPARES=$(ECO2_SPARES),eco2_route.tcl,eco2_route)

# FILL, FINAL DEF AND GDS
# As in release 1.1: the routed stage with fill (5_route.odb and .sdc), then the flow's own final
# report and GDS merge, with the GDS of release 1.2's slice.
$(ECO2)/final.stamp: $(ECO2_RESULTS)/eco2_3_routed.odb FORCE
	$(call stamp,$@,$(ECO2_RESULTS)/eco2_3_routed.odb flow/scripts/eco2_finish.tcl $(ECO2_COMMON) $(ECO2)/flow_vars.sh \
		$(SLICE_ECO2_VIEWS)/final.gds $(SLICE_ECO2_VIEWS)/pacer_slice.lef $(TOP_FLOW_FILES),final)

$(ECO2)/final.def $(ECO2)/final.gds &: $(ECO2)/final.stamp
	$(call eco2_step,finish,ECO_INPUT=$(ECO2_RESULTS)/eco2_3_routed.odb,eco2_finish.tcl,eco2_finish)
	@start=$$(date +%s); $(ECO2_ORFS) SLICE_GDS=$(SLICE_ECO2_VIEWS)/final.gds do-finish do-gds > $(ECO2_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(ECO2_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(ECO2_LOGS)/flow_finish.time
	cp $(ECO2_RESULTS)/6_final.def $(ECO2)/final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2)/final.gds

# TIMING
# The top's own timing script on the final database with its extracted wires, one session a mode.
$(ECO2)/timing.stamp: $(ECO2)/final.def
	@for mode in func shift flow; do \
		(cd $(ECO2_RESULTS) && ODB_FILE=6_final.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) TIMING_MODE=$$mode \
			PARASITICS=extracted SPEF_FILE=$(ECO2)/final_timing.spef $(ECO_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl \
			> $(ECO2)/final_timing_$$mode.log 2>&1) || { tail -20 $(ECO2)/final_timing_$$mode.log; exit 1; }; \
		echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(ECO2)/final_timing_$$mode.log | tr '\n' ' ')"; \
	done
	@touch $@

# REPORT
# Cells and nets against release 1.1's layout, the clock fix and the spares, with timing, router
# and antenna results and the wall time of each step.
$(ECO2)/report.txt: $(ECO2)/timing.stamp scripts/eco2_report.py
	python3 scripts/eco2_report.py --base-def $(ECO1)/final.def --eco-def $(ECO2)/final.def \
		--base-timing $(ECO2_BASE_TIMING) --eco-dir $(ECO2) --results $(ECO2_RESULTS) --spares $(ECO2_SPARES) > $@
	@cat $@

# FROZEN EXCEPTIONS
# The sign-off configuration's exceptions follow the clock step's list of changes.
.PHONY: eco2-frozen
eco2-frozen: $(ECO2_RESULTS)/eco2_1_clock.odb
	python3 scripts/eco2_frozen.py $(ECO2_RESULTS)/eco2_1_changes.txt signoff/pacer_eco2_frozen.toml \
		--source $(patsubst $(PROJECT)/%,%,$(ECO2_RESULTS))/eco2_1_changes.txt

# PARTIAL SIGN-OFF
# Parasitics, slack and the frozen check, with the clock, power and drop figures that the targets
# check reads, then flat timing and the targets check on that run.
ECO2_SLICE_SIGNOFF ?= $(BUILD)/signoff/pacer_slice_eco2
ECO2_PARTIAL := $(ECO2)/signoff_partial
.PHONY: eco2-partial
eco2-partial: $(ECO2)/final.def
	signoff run signoff/pacer_eco2.toml --only parasitics,slack,frozen,clocks,power,ir \
		-D slice_views=$(patsubst $(PROJECT)/%,%,$(SLICE_ECO2_VIEWS)) -D slice_signoff=$(patsubst $(PROJECT)/%,%,$(ECO2_SLICE_SIGNOFF)) \
		--out $(ECO2_PARTIAL)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS flat-timing-func-FF targets-check \
		CHECKS=$(ECO2)/checks TOP_SIGNOFF=$(ECO2_PARTIAL) SLICE_SIGNOFF=$(ECO2_SLICE_SIGNOFF) TARGETS_TOP_DEF=$(ECO2)/final.def \
		TARGETS_SKEW_BOUND=$(ECO2_SKEW_BOUND)

# CASES
# Copies of the routed stage with a changed net left without its wire, which the route step
# must refuse, and with a spare flop stitched into a chain, which the finishing step must refuse.
ECO2_CASES := $(ECO2)/cases
.PHONY: case-eco2
case-eco2: $(ECO2_RESULTS)/eco2_3_routed.odb
	rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)
	cp $(ECO2_RESULTS)/eco_base_cells.txt $(ECO2_RESULTS)/eco2_1_nets.txt $(ECO2_RESULTS)/eco2_1_changes.txt $(ECO2_CASES)/
	for case in wire chain; do \
		ECO2_CASE=$$case ECO2_CASE_INPUT=$(ECO2_RESULTS)/eco2_3_routed.odb ECO2_CASE_NETS=$(ECO2_RESULTS)/eco2_1_nets.txt \
		ECO2_CASE_OUTPUT=$(ECO2_CASES)/$$case.odb $(ECO_PIN) $(PNR_EXE) -exit tests/cases/eco2_break.tcl > $(ECO2_CASES)/$$case.log 2>&1 \
		|| { tail -20 $(ECO2_CASES)/$$case.log; exit 1; }; \
	done
	$(call expect_fail,$(call eco2_case,route,wire,eco2_route.tcl),a routed top with a changed net left without its wire)
	$(call expect_fail,$(call eco2_case,finish,chain,eco2_finish.tcl),a routed top with a spare flop on chain 16)

# eco2_case: step, case, script
eco2_case = (. $(ECO2)/flow_vars.sh && cd $(ECO2_CASES) && ECO_INPUT=$(ECO2_CASES)/$(2).odb ECO_RESULTS=$(ECO2_CASES) \
	ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) ECO2_SPARES=$(ECO2_SPARES) NUM_CORES=$(ECO2_CORES) \
	$(ECO_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO2_CASES)/$(1)_$(2).log 2>&1)

# PICTURE
# The routed top of release 1.2, drawn as release 1.1's, for doc/.
.PHONY: routed-image-eco2 doc-routed-image-eco2
routed-image-eco2: $(ECO2)/final.png

$(ECO2)/final.png: $(ECO2)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_ECO2_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(ECO2)/final_image.log 2>&1

doc-routed-image-eco2: $(ECO2)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_eco2_routed.png
