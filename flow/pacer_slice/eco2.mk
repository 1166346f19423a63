# RELEASE 1.2 SPARES ON THE SLICE
# Included by the root Makefile after the slice's rules. Spare groups go into release 1.0's routed
# slice as a base-layer change with no change of function, are routed incrementally, and are taken
# to a final DEF, ODB and GDS in a results folder of their own (FLOW_VARIANT eco2), which the
# flow's finishing stages read.
SLICE_ECO2 := $(BUILD)/pacer_slice_eco2
SLICE_ECO2_VARIANT := eco2
SLICE_ECO2_RESULTS := $(SLICE_ECO2)/flow/results/asap7/pacer_slice/$(SLICE_ECO2_VARIANT)
SLICE_ECO2_LOGS := $(SLICE_ECO2)/logs
SLICE_ECO2_BASE ?= $(SLICE_RESULTS)
SLICE_ECO2_CORES := 4
SLICE_ECO2_PIN ?= $(TOP_PIN)
SLICE_ECO2_PLAN := flow/spare_plan.json

SLICE_ECO2_ORFS = $(SLICE_ECO2_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/pacer_slice/config.mk PROJECT=$(PROJECT) \
	WORK_HOME=$(SLICE_ECO2)/flow FLOW_VARIANT=$(SLICE_ECO2_VARIANT) OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(SLICE_ECO2_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The scripts read the corners, fill cells and routing layers that the flow itself would use, as
# printed by the flow's Makefile.
SLICE_ECO2_FLOW_VARS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS PLATFORM_DIR FASTROUTE_TCL \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS

# spare_step: step name, environment, script. Each step runs in the results folder, keeps its log
# and its wall time, and prints its own summary lines.
define spare_step
@mkdir -p $(SLICE_ECO2_RESULTS) $(SLICE_ECO2_LOGS)
@start=$$(date +%s); . $(SLICE_ECO2)/flow_vars.sh && cd $(SLICE_ECO2_RESULTS) && \
	$(2) SPARE_RESULTS=$(SLICE_ECO2_RESULTS) NUM_CORES=$(SLICE_ECO2_CORES) \
	$(SLICE_ECO2_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/$(3) > $(SLICE_ECO2_LOGS)/$(1).log 2>&1 \
	|| { tail -30 $(SLICE_ECO2_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(SLICE_ECO2_LOGS)/$(1).time
@grep -E "^eco_$(1):" $(SLICE_ECO2_LOGS)/$(1).log | grep -vE "^eco_insert: (group|removed|spare) " | tail -12
endef

.PHONY: eco2-slice eco2-slice-insert eco2-slice-route views-slice-eco2 report-slice-eco2 compare-views-slice-eco2 \
	case-spare-insert case-spare-route case-compare-views
eco2-slice: $(SLICE_ECO2)/final.def
eco2-slice-insert: $(SLICE_ECO2_RESULTS)/spare_1_inserted.odb
eco2-slice-route: $(SLICE_ECO2_RESULTS)/5_route.odb
report-slice-eco2: $(SLICE_ECO2)/report.txt

# FLOW SETTINGS
$(SLICE_ECO2)/flow_vars.stamp: FORCE
	$(call stamp,$@,flow/pacer_slice/config.mk tools/tools.mk,$(DONT_USE) $(SLICE_ECO2_FLOW_VARS))

$(SLICE_ECO2)/flow_vars.sh: $(SLICE_ECO2)/flow_vars.stamp
	$(SLICE_ECO2_ORFS) $(addprefix print-,$(SLICE_ECO2_FLOW_VARS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@
	@test $$(wc -l < $@) -eq $(words $(SLICE_ECO2_FLOW_VARS)) || { echo "flow settings missing in $@"; exit 1; }

# SPARE GROUPS
# Groups on the plan's lattice and where cells lie out of bound, their inputs tied, placed with
# the release cells held.
$(SLICE_ECO2)/insert.stamp: $(SLICE_ECO2)/flow_vars.sh FORCE
	$(call stamp,$@,$(SLICE_ECO2_BASE)/6_final.odb $(SLICE_ECO2_PLAN) flow/scripts/spare_insert.tcl $(SLICE_SDC) \
		$(SLICE_ECO2)/flow_vars.sh tools/tools.mk,pacer_slice)

$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb: $(SLICE_ECO2)/insert.stamp
	$(call spare_step,insert,SPARE_LEVEL=pacer_slice SPARE_PLAN=$(PROJECT)/$(SLICE_ECO2_PLAN) \
		SPARE_INPUT=$(SLICE_ECO2_BASE)/6_final.odb SPARE_SDC=$(PROJECT)/$(SLICE_SDC),spare_insert.tcl)

# ROUTE, FILL AND SUPPLY
$(SLICE_ECO2)/route.stamp: $(SLICE_ECO2_RESULTS)/spare_1_inserted.odb $(SLICE_ECO2)/flow_vars.sh FORCE
	$(call stamp,$@,$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb $(SLICE_ECO2_RESULTS)/spare_nets.txt \
		$(SLICE_ECO2_RESULTS)/spare_base_cells.txt flow/scripts/spare_route.tcl $(SLICE_SDC) $(SLICE_ECO2)/flow_vars.sh tools/tools.mk,route)

$(SLICE_ECO2_RESULTS)/5_route.odb: $(SLICE_ECO2)/route.stamp
	$(call spare_step,route,SPARE_INPUT=$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb SPARE_SDC=$(PROJECT)/$(SLICE_SDC),spare_route.tcl)

# FINAL DEF AND GDS
# The flow's own final report and GDS merge take the routed stage with fill.
$(SLICE_ECO2)/final.stamp: $(SLICE_ECO2_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(SLICE_ECO2_RESULTS)/5_route.odb $(SLICE_ECO2_RESULTS)/5_route.sdc $(SLICE_FLOW_FILES),final)

$(SLICE_ECO2)/final.def: $(SLICE_ECO2)/final.stamp
	@start=$$(date +%s); $(SLICE_ECO2_ORFS) do-finish do-gds > $(SLICE_ECO2_LOGS)/flow_finish.log 2>&1 \
		|| { tail -30 $(SLICE_ECO2_LOGS)/flow_finish.log; exit 1; }; \
		echo "flow_finish $$(( $$(date +%s) - start )) s" > $(SLICE_ECO2_LOGS)/flow_finish.time
	cp $(SLICE_ECO2_RESULTS)/6_final.def $@
	cp $(SLICE_ECO2_RESULTS)/6_final.gds $(SLICE_ECO2)/final.gds

# HAND-OFF VIEWS
# Written as release 1.0's, one session a corner, from the constraints without their driving cell.
SLICE_ECO2_VIEW_FILES := $(SLICE_ECO2)/pacer_slice.lef $(foreach corner,slow typical fast,$(SLICE_ECO2)/pacer_slice_$(corner).lib)
views-slice-eco2: $(SLICE_ECO2_VIEW_FILES)

$(SLICE_ECO2)/views.stamp: $(SLICE_ECO2)/final.def FORCE
	$(call stamp,$@,$(SLICE_ECO2)/final.def $(SLICE_SDC) flow/scripts/slice_views.tcl,views)

$(SLICE_ECO2)/view.sdc: $(SLICE_ECO2)/views.stamp
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_ECO2)/pacer_slice.lef: $(SLICE_ECO2)/views.stamp
	cd $(SLICE_ECO2_RESULTS) && ODB_FILE=6_final.odb SLICE_VIEWS=$(SLICE_ECO2) SLICE_CORNER=abstract \
		$(SLICE_ECO2_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/slice_views.tcl > $(SLICE_ECO2)/view_abstract.log 2>&1

$(SLICE_ECO2)/pacer_slice_%.lib: $(SLICE_ECO2)/views.stamp $(SLICE_ECO2)/view.sdc
	cd $(SLICE_ECO2_RESULTS) && ODB_FILE=6_final.odb SLICE_VIEWS=$(SLICE_ECO2) SLICE_CORNER=$* VIEW_SDC=$(SLICE_ECO2)/view.sdc \
		$(SLICE_ECO2_PIN) $(PNR_EXE) -exit $(PROJECT)/flow/scripts/slice_views.tcl > $(SLICE_ECO2)/view_$*.log 2>&1

# VIEWS AGAINST RELEASE 1.0
# The LEF must equal release 1.0's byte for byte, and each corner's timing view must keep its
# pins and arcs, with every value within 1% or, for small ones, 1 ps and 0.1 fF.
compare-views-slice-eco2: $(SLICE_ECO2_VIEW_FILES)
	cmp $(SLICE)/pacer_slice.lef $(SLICE_ECO2)/pacer_slice.lef
	@for corner in slow typical fast; do \
		echo "$$corner"; python3 scripts/compare_liberty.py $(SLICE)/pacer_slice_$$corner.lib $(SLICE_ECO2)/pacer_slice_$$corner.lib || exit 1; \
	done

# REPORT
# Cells and nets against release 1.0's layout, with router, antenna and timing results and the
# wall time of each step.
$(SLICE_ECO2)/report.stamp: $(SLICE_ECO2)/final.def FORCE
	$(call stamp,$@,$(SLICE_ECO2)/final.def $(SLICE)/final.def $(SLICE_ECO2_LOGS)/insert.log $(SLICE_ECO2_LOGS)/route.log \
		scripts/spare_report.py,report)

$(SLICE_ECO2)/report.txt: $(SLICE_ECO2)/report.stamp
	python3 scripts/spare_report.py --base-def $(SLICE)/final.def --eco-def $(SLICE_ECO2)/final.def \
		--logs $(SLICE_ECO2_LOGS) --results $(SLICE_ECO2_RESULTS) > $@
	@cat $@

# CASES
# Each check of the two scripts is made to fail once, on the real databases with one fault put in
# by tests/cases/spare_faults.tcl.
SPARE_CASES := $(SLICE_ECO2)/cases

# spare_case: name, fault, script, environment, message that the failure must give
define spare_case
@rm -rf $(SPARE_CASES)/$(1) && mkdir -p $(SPARE_CASES)/$(1)
@cp $(SLICE_ECO2_RESULTS)/spare_nets.txt $(SLICE_ECO2_RESULTS)/spare_base_cells.txt $(SPARE_CASES)/$(1)/
$(call expect_fail,(. $(SLICE_ECO2)/flow_vars.sh && cd $(SPARE_CASES)/$(1) && SPARE_FAULT=$(2) SPARE_SCRIPT=$(PROJECT)/flow/scripts/$(3) \
	$(4) SPARE_RESULTS=$(SPARE_CASES)/$(1) NUM_CORES=$(SLICE_ECO2_CORES) $(SLICE_ECO2_PIN) \
	$(PNR_EXE) -exit $(PROJECT)/tests/cases/spare_faults.tcl > $(SPARE_CASES)/$(1)/run.log 2>&1),$(1))
@grep -F "$(5)" $(SPARE_CASES)/$(1)/run.log
endef

case-spare-insert: $(SLICE_ECO2_RESULTS)/spare_1_inserted.odb $(SLICE_ECO2)/flow_vars.sh
	$(call spare_case,moved,moved,spare_insert.tcl,SPARE_LEVEL=pacer_slice SPARE_PLAN=$(PROJECT)/$(SLICE_ECO2_PLAN) \
		SPARE_INPUT=$(SLICE_ECO2_BASE)/6_final.odb SPARE_SDC=$(PROJECT)/$(SLICE_SDC),release cells moved)

case-spare-route: $(SLICE_ECO2_RESULTS)/spare_1_inserted.odb $(SLICE_ECO2)/flow_vars.sh
	$(call spare_case,unrouted,unrouted,spare_route.tcl,SPARE_INPUT=$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb \
		SPARE_SDC=$(PROJECT)/$(SLICE_SDC),nets have no wire)
	$(call spare_case,cells,cells,spare_route.tcl,SPARE_INPUT=$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb \
		SPARE_SDC=$(PROJECT)/$(SLICE_SDC),the router added 1 cells)
	$(call spare_case,violations,violations,spare_route.tcl,SPARE_INPUT=$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb \
		SPARE_SDC=$(PROJECT)/$(SLICE_SDC),the router left violations)
	$(call spare_case,antennas,antennas,spare_route.tcl,SPARE_INPUT=$(SLICE_ECO2_RESULTS)/spare_1_inserted.odb \
		SPARE_SDC=$(PROJECT)/$(SLICE_SDC),break the antenna rules)

# A copy of the slow view with one delay table 5% longer
case-compare-views: $(SLICE_ECO2_VIEW_FILES)
	@mkdir -p $(SPARE_CASES)/views
	python3 tests/cases/liberty_value_changed.py $(SLICE_ECO2)/pacer_slice_slow.lib $(SPARE_CASES)/views/pacer_slice_slow.lib
	$(call expect_fail,python3 scripts/compare_liberty.py $(SLICE)/pacer_slice_slow.lib $(SPARE_CASES)/views/pacer_slice_slow.lib,a slow view with one delay table 5% longer)
