# RELEASE 1.3 TOP
# Included by the root Makefile after release 1.2's rules. Release 1.2's routed top is the start:
# a netlist patch written in spare types is mapped onto the spare cells, only connections change,
# the changed nets are routed again from M2 up, and the layout is finished without fill in a
# results folder of its own (FLOW_VARIANT eco3). Release 1.2's database is read by its content
# alone and never rebuilt from here.
ECO3 ?= $(BUILD)/pacer_eco3
ECO3_VARIANT := eco3
ECO3_RESULTS = $(ECO3)/flow/results/asap7/pacer/$(ECO3_VARIANT)
ECO3_LOGS = $(ECO3)/logs
# The patch rules of the netlist side write the patch here. A patch written elsewhere is given as
# ECO3_PATCH=FILE with -o FILE, so that those rules leave it as it is.
ECO3_PATCH ?= $(ECO3)/spare_patch.json
ECO3_BASE ?= $(ECO2_RESULTS)
ECO3_BASE_DEF ?= $(ECO2)/final.def
ECO3_BASE_TIMING ?= $(ECO2)
ECO3_CORES := 4
ECO3_PIN ?= $(ECO_PIN)
# Used flops on one release leaf from which they hang on a spare clock buffer fed from the
# leaf's branch net, rather than on the leaf itself
ECO3_CLKBUF_FLOPS ?= 2
# Slew at the slow corner above which a changed net gets a spare buffer at its driver, under the
# limit of 320 ps by the margin that the map step's wire estimate needs against extraction
ECO3_SLEW_PS ?= 260
ECO3_COMMON := flow/scripts/eco_load.tcl flow/scripts/eco_scan.tcl flow/scripts/eco3_spares.tcl flow/scripts/eco2_boundary.tcl \
	flow/scripts/top_slice_clock.tcl flow/scripts/top_layer_rc.tcl $(TOP_SDC) tools/tools.mk

ECO3_ORFS = $(ECO3_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer/config.mk PROJECT=$(PROJECT) TOP_BUILD=$(TOP_BUILD) \
	SLICE_VIEWS=$(SLICE_ECO2_VIEWS) WORK_HOME=$(ECO3)/flow FLOW_VARIANT=$(ECO3_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(ECO3_CORES) DONT_USE_CELLS="$(DONT_USE)"

# eco3_step: step name, environment, script. Each step runs in the results folder, keeps its log
# and its wall time, and prints its own summary lines.
define eco3_step
@mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS)
@start=$$(date +%s); . $(ECO3)/flow_vars.sh && cd $(ECO3_RESULTS) && \
	$(2) ECO_RESULTS=$(ECO3_RESULTS) ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO3_CORES) \
	$(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(ECO3_LOGS)/$(1).log 2>&1 \
	|| { grep -E "^eco3_$(1): fault" $(ECO3_LOGS)/$(1).log; tail -20 $(ECO3_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO3_LOGS)/$(1).time
@grep -E "^eco3_$(1):" $(ECO3_LOGS)/$(1).log | grep -v -E "^eco3_$(1): [0-9]+ free " | tail -24
endef

.PHONY: eco3 eco3-map eco3-route eco3-final eco3-timing eco3-test-patch eco3-frozen case-eco3
eco3: $(ECO3)/report.txt
eco3-map: $(ECO3_RESULTS)/eco3_1_mapped.odb
eco3-route: $(ECO3_RESULTS)/6_1_fill.odb
eco3-final: $(ECO3)/final.def
eco3-timing: $(ECO3)/timing.stamp

# TEST PATCHES
# Small patches made from release 1.2's database, which try the stage apart from the real fix:
# two gates in front of a register's D, one spare input on a release net with its output open,
# and three spare flops with an XOR, two of them copying registers of one leaf and one on a gated
# clock. Each runs as make eco3 ECO3=FOLDER ECO3_PATCH=PATCH -o PATCH.
ECO3_TEST ?= $(ECO3)/test_patches
eco3-test-patch: $(ECO3)/flow_vars.sh
	@mkdir -p $(ECO3_TEST)
	. $(ECO3)/flow_vars.sh && ECO3_BASE_ODB=$(ECO3_BASE)/6_final.odb ECO3_TEST_PATCHES=$(ECO3_TEST) ECO_SDC=$(PROJECT)/$(TOP_SDC) \
		$(ECO3_PIN) $(PNR_EXE) -exit tests/cases/eco3_test_patch.tcl > $(ECO3_TEST)/test_patch.log 2>&1 \
		|| { tail -20 $(ECO3_TEST)/test_patch.log; exit 1; }
	@grep "^eco3_test_patch:" $(ECO3_TEST)/test_patch.log

# FLOW SETTINGS
$(ECO3)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_ECO2_VIEWS) $(ECO_FLOW_VARS))

$(ECO3)/flow_vars.sh: $(ECO3)/flow_vars.stamp
	$(ECO3_ORFS) $(addprefix print-,$(ECO_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(ECO_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

# MAP THE PATCH
# Each patch cell takes a free spare of its type near the pins it connects, the patch's pins
# are connected, used flops are clocked and stitched, and hold misses on the changed nets get
# spare buffers. Writes the used spares, the changed nets and the mapped database.
$(ECO3)/map.stamp: $(ECO3_PATCH) $(ECO3)/flow_vars.sh FORCE
	$(call stamp,$@,$(ECO3_BASE)/6_final.odb $(ECO3_PATCH) $(ECO3)/flow_vars.sh $(ECO2_SLICE_LIBS) flow/spare_plan.json \
		flow/scripts/eco3_map.tcl $(ECO3_COMMON),map $(ECO3_CLKBUF_FLOPS) $(ECO3_SLEW_PS))

$(ECO3_RESULTS)/eco3_1_mapped.odb: $(ECO3)/map.stamp
	$(call eco3_step,map,ECO_INPUT=$(ECO3_BASE)/6_final.odb ECO3_PATCH=$(abspath $(ECO3_PATCH)) SPARE_PLAN=$(PROJECT)/flow/spare_plan.json \
		ECO3_CLKBUF_FLOPS=$(ECO3_CLKBUF_FLOPS) ECO3_SLEW_PS=$(ECO3_SLEW_PS),eco3_map.tcl)

# ROUTE
# The changed nets lose their wires and are routed again, then the routed top is held to release
# 1.2's cells and to the patch, timed with its extracted wires and written as the flow's fill
# stage (6_1_fill.odb and .sdc).
$(ECO3)/route.stamp: $(ECO3_RESULTS)/eco3_1_mapped.odb FORCE
	$(call stamp,$@,$(ECO3_RESULTS)/eco3_1_mapped.odb $(ECO3_RESULTS)/eco3_1_nets.txt $(ECO3_RESULTS)/spares_used.txt \
		$(ECO3)/flow_vars.sh flow/scripts/eco3_route.tcl flow/scripts/eco3_check.tcl $(ECO3_COMMON),route)

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO3)/route.stamp
	$(call eco3_step,route,ECO_INPUT=$(ECO3_RESULTS)/eco3_1_mapped.odb,eco3_route.tcl)
	$(call eco3_step,check,ECO_INPUT=$(ECO3_RESULTS)/eco3_2_routed.odb,eco3_check.tcl)

# FINAL DEF AND GDS
# The flow's own final report and GDS merge, with release 1.2's slice GDS. do-6_report starts from
# the fill stage, so no fill is inserted again.
$(ECO3)/final.stamp: $(ECO3_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$@,$(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3)/flow_vars.sh \
		$(SLICE_ECO2_VIEWS)/final.gds $(SLICE_ECO2_VIEWS)/pacer_slice.lef $(TOP_FLOW_FILES),final)

$(ECO3)/final.def $(ECO3)/final.gds &: $(ECO3)/final.stamp
	@mkdir -p $(ECO3_LOGS)
	@start=$$(date +%s); $(ECO3_ORFS) SLICE_GDS=$(SLICE_ECO2_VIEWS)/final.gds do-6_report do-gds > $(ECO3_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(ECO3_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(ECO3_LOGS)/flow_finish.time
	cp $(ECO3_RESULTS)/6_final.def $(ECO3)/final.def
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3)/final.gds

# TIMING
# The top's own timing script on the final database with its extracted wires, one session a mode.
$(ECO3)/timing.stamp: $(ECO3)/final.def
	@for mode in func shift flow; do \
		(cd $(ECO3_RESULTS) && ODB_FILE=6_final.odb SDC_FILE=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) TIMING_MODE=$$mode \
			PARASITICS=extracted SPEF_FILE=$(ECO3)/final_timing.spef $(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/top_timing.tcl \
			> $(ECO3)/final_timing_$$mode.log 2>&1) || { tail -20 $(ECO3)/final_timing_$$mode.log; exit 1; }; \
		echo "$$mode: $$(grep -E '^(wns|tns|hold) ' $(ECO3)/final_timing_$$mode.log | tr '\n' ' ')"; \
	done
	@touch $@

# REPORT
# Spares used by type, nets whose wires differ from release 1.2's, router and antenna results,
# setup, hold and boundary skew before and after, and the wall time of each step.
$(ECO3)/report.txt: $(ECO3)/timing.stamp scripts/eco3_report.py
	python3 scripts/eco3_report.py --base-def $(ECO3_BASE_DEF) --eco-def $(ECO3)/final.def \
		--base-timing $(ECO3_BASE_TIMING) --eco-dir $(ECO3) --results $(ECO3_RESULTS) > $@
	@cat $@

# FROZEN EXCEPTIONS
# The sign-off configuration's exceptions name the used spare flops and clock buffers, which the
# check counts as new parts of the clock tree, and any release flop whose clock net changed, from
# the map step's list. Run after each new patch.
ECO3_TOML ?= signoff/pacer_eco3.toml
eco3-frozen: $(ECO3_RESULTS)/eco3_1_mapped.odb
	python3 scripts/eco3_frozen.py $(ECO3_RESULTS)/eco3_1_changes.txt $(ECO3_TOML) \
		--source $(patsubst $(PROJECT)/%,%,$(ECO3_RESULTS))/eco3_1_changes.txt

# CASES
# Each check of the three steps is made to fail once. The map step gets patches that ask for one
# spare more of a type than is free, that name a net the design lacks, that give a release net a
# second driver, and that hold one fault of each field (eight in all). The route step runs with
# one fault put into its global route, router or antenna check by tests/cases/eco3_faults.tcl. The route step's check gets copies of the routed top with a changed
# net left without its wire, a release cell moved, a spare off the list connected, and a flop
# passed by on its chain.
ECO3_CASES = $(ECO3)/cases

# eco3_case: name, environment, script, message that the failure must give
define eco3_case
@mkdir -p $(ECO3_CASES)/$(1)
$(call expect_fail,(. $(ECO3)/flow_vars.sh && cd $(ECO3_CASES)/$(1) && $(2) ECO_RESULTS=$(ECO3_CASES)/$(1) \
	ECO_SDC=$(PROJECT)/$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO2_VIEWS) NUM_CORES=$(ECO3_CORES) \
	$(ECO3_PIN) $(PNR_EXE) -exit $(PROJECT)/$(3) > $(ECO3_CASES)/$(1)/run.log 2>&1),$(1))
@grep -F "$(4)" $(ECO3_CASES)/$(1)/run.log
endef

ECO3_MAP_CASE = ECO_INPUT=$(ECO3_BASE)/6_final.odb ECO3_PATCH=$(ECO3_CASES)/$(1).json SPARE_PLAN=$(PROJECT)/flow/spare_plan.json \
	ECO3_CLKBUF_FLOPS=$(ECO3_CLKBUF_FLOPS) ECO3_SLEW_PS=$(ECO3_SLEW_PS)
ECO3_ROUTE_CASE = ECO3_FAULT=$(1) ECO3_SCRIPT=$(PROJECT)/flow/scripts/eco3_route.tcl ECO_INPUT=$(ECO3_RESULTS)/eco3_1_mapped.odb
ECO3_STEP_FILES := eco3_0_cells.txt eco_base_cells.txt eco3_1_nets.txt eco3_1_flops.txt spares_used.txt spares_taken.txt

# eco3_break: case, made from the routed top by tests/cases/eco3_break.tcl
define eco3_break
@mkdir -p $(ECO3_CASES)/$(1)
cd $(ECO3_RESULTS) && cp $(ECO3_STEP_FILES) $(ECO3_CASES)/$(1)/
ECO3_CASE=$(1) ECO3_CASE_INPUT=$(ECO3_RESULTS)/eco3_2_routed.odb ECO3_CASE_NETS=$(ECO3_RESULTS)/eco3_1_nets.txt \
	ECO3_CASE_USED=$(ECO3_RESULTS)/spares_used.txt ECO3_CASE_OUTPUT=$(ECO3_CASES)/$(1).odb \
	$(ECO3_PIN) $(PNR_EXE) -exit tests/cases/eco3_break.tcl > $(ECO3_CASES)/$(1)_break.log 2>&1 \
	|| { tail -20 $(ECO3_CASES)/$(1)_break.log; exit 1; }
@grep "^eco3_break:" $(ECO3_CASES)/$(1)_break.log
endef

case-eco3: $(ECO3_RESULTS)/6_1_fill.odb
	rm -rf $(ECO3_CASES) && mkdir -p $(ECO3_CASES)
	python3 tests/cases/eco3_bad_patch.py spare $(ECO3_PATCH) $(ECO3_CASES)/spare.json --free $(ECO3_LOGS)/map.log
	python3 tests/cases/eco3_bad_patch.py net $(ECO3_PATCH) $(ECO3_CASES)/net.json
	python3 tests/cases/eco3_bad_patch.py driver $(ECO3_PATCH) $(ECO3_CASES)/driver.json
	python3 tests/cases/eco3_bad_patch.py fields $(ECO3_PATCH) $(ECO3_CASES)/fields.json
	$(call eco3_case,spare,$(call ECO3_MAP_CASE,spare),flow/scripts/eco3_map.tcl,have no free spare)
	$(call eco3_case,net,$(call ECO3_MAP_CASE,net),flow/scripts/eco3_map.tcl,a new net must be named eco3_*)
	$(call eco3_case,driver,$(call ECO3_MAP_CASE,driver),flow/scripts/eco3_map.tcl,nets without exactly one driver)
	$(call eco3_case,fields,$(call ECO3_MAP_CASE,fields),flow/scripts/eco3_map.tcl,8 faults in the patch)
	for fault in guides unrouted cells violations report antennas; do \
		mkdir -p $(ECO3_CASES)/$$fault && (cd $(ECO3_RESULTS) && cp $(ECO3_STEP_FILES) $(ECO3_CASES)/$$fault/) || exit 1; \
	done
	$(call eco3_case,guides,$(call ECO3_ROUTE_CASE,guides),tests/cases/eco3_faults.tcl,changed nets have no guides)
	$(call eco3_case,unrouted,$(call ECO3_ROUTE_CASE,unrouted),tests/cases/eco3_faults.tcl,nets have no wire)
	$(call eco3_case,cells,$(call ECO3_ROUTE_CASE,cells),tests/cases/eco3_faults.tcl,the router added 1 cells)
	$(call eco3_case,violations,$(call ECO3_ROUTE_CASE,violations),tests/cases/eco3_faults.tcl,the router left violations)
	$(call eco3_case,report,$(call ECO3_ROUTE_CASE,report),tests/cases/eco3_faults.tcl,the router wrote no violation report)
	$(call eco3_case,antennas,$(call ECO3_ROUTE_CASE,antennas),tests/cases/eco3_faults.tcl,antenna violations left)
	$(call eco3_break,wire)
	$(call eco3_case,wire,ECO_INPUT=$(ECO3_CASES)/wire.odb,flow/scripts/eco3_check.tcl,changed nets have no wire)
	$(call eco3_break,moved)
	$(call eco3_case,moved,ECO_INPUT=$(ECO3_CASES)/moved.odb,flow/scripts/eco3_check.tcl,the cells differ from the input layout)
	$(call eco3_break,busy)
	$(call eco3_case,busy,ECO_INPUT=$(ECO3_CASES)/busy.odb,flow/scripts/eco3_check.tcl,spares off the list are connected)
	$(call eco3_break,chain)
	$(call eco3_case,chain,ECO_INPUT=$(ECO3_CASES)/chain.odb,flow/scripts/eco3_check.tcl,on 0 chains)

# PICTURE
# The routed top of release 1.3, drawn as release 1.2's, for doc/.
.PHONY: routed-image-eco3 doc-routed-image-eco3
routed-image-eco3: $(ECO3)/final.png

$(ECO3)/final.png: $(ECO3)/final.def
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=2200 SHOW_WIRES=1 MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_ECO2_VIEWS)/pacer_slice.lef" \
		QT_QPA_PLATFORM=offscreen $(TOP_PIN) $(IMAGE_EXE) -exit flow/scripts/layout_image.tcl > $(ECO3)/final_image.log 2>&1

doc-routed-image-eco3: $(ECO3)/final.png
	convert $< -resize 40% -colors 32 doc/pacer_eco3_routed.png
