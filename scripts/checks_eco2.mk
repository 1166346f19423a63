# SPARE CELLS
# The spare plan on each level's final DEF. The LEFs give the cells' sizes and pin directions,
# and the top's include the slice's own abstract.
SPARE_PLAN := flow/spare_plan.json
SPARES_SLICE_DEF ?= $(BUILD)/pacer_slice_eco2/final.def
SPARES_TOP_DEF ?= $(BUILD)/pacer_eco2/final.def
SPARES_SLICE_LEF ?= $(BUILD)/pacer_slice_eco2/pacer_slice.lef
SPARES_CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_SLICE_LEFS = $(SPARES_CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef
SPARES_TOP_LEFS = $(SPARES_CELL_LEFS) $(KIT)/lef/fakeram7_2048x39.lef $(SPARES_SLICE_LEF)

# spares_check: DEF, level of the plan, LEFs
spares_check = python3 scripts/check_spares.py --def $(1) --plan $(SPARE_PLAN) --level $(2) $(addprefix --lef ,$(3))

.PHONY: spares-check spares-slice spares-top case-spares case-spares-slice case-spares-top case-scan-spare \
	case-targets-bound checks-eco2 check-cases-eco2
spares-check: spares-slice spares-top

spares-slice:
	$(call spares_check,$(SPARES_SLICE_DEF),pacer_slice,$(SPARES_SLICE_LEFS))

spares-top:
	$(call spares_check,$(SPARES_TOP_DEF),pacer,$(SPARES_TOP_LEFS))

# One whole group taken out, and one spare output put on a net, in copies of each level's DEF.
SPARES_CASE := $(CHECKS)/cases/spares

# spares_case: DEF, level of the plan, LEFs, name of the copies
define spares_case
@mkdir -p $(SPARES_CASE)
python3 tests/cases/def_spare_break.py group $(1) $(SPARES_CASE)/$(4)_group.def
$(call expect_fail,$(call spares_check,$(SPARES_CASE)/$(4)_group.def,$(2),$(3)),a $(4) DEF with one spare group taken out)
python3 tests/cases/def_spare_break.py output $(1) $(SPARES_CASE)/$(4)_output.def
$(call expect_fail,$(call spares_check,$(SPARES_CASE)/$(4)_output.def,$(2),$(3)),a $(4) DEF with a spare output on a net)
endef

case-spares: case-spares-slice case-spares-top

case-spares-slice:
	$(call spares_case,$(SPARES_SLICE_DEF),pacer_slice,$(SPARES_SLICE_LEFS),slice)

case-spares-top:
	$(call spares_case,$(SPARES_TOP_DEF),pacer,$(SPARES_TOP_LEFS),top)

# A spare flop with its SE on scan_en, in copies of each level's netlist, is taken for a flop off
# its chain. The top's trace reads the slice netlist as it is.
SCAN_SPARE_CASE := $(CHECKS)/cases/scan_spare

case-scan-spare:
	@mkdir -p $(SCAN_SPARE_CASE)
	python3 tests/cases/scan_spare.py loose $(SCAN_SLICE_NETLIST) $(SCAN_SPARE_CASE)/slice.v pacer_slice
	$(call expect_fail,python3 scripts/scan_chains.py --top pacer_slice --include $(SCAN_SPARE_CASE)/slice.svh \
		$(SCAN_SPARE_CASE)/slice.v,a slice netlist with a spare flop whose SE is on scan_en)
	python3 tests/cases/scan_spare.py loose $(SCAN_TOP_NETLIST) $(SCAN_SPARE_CASE)/top.v pacer
	$(call expect_fail,python3 scripts/scan_chains.py --top pacer --block pacer_slice --include $(SCAN_SPARE_CASE)/top.svh \
		$(SCAN_SPARE_CASE)/top.v $(SCAN_SLICE_NETLIST),a top netlist with a spare flop whose SE is on scan_en)

# BOUNDARY SKEW OF RELEASE 1.2
# The top's clock fix holds the skew across every slice boundary to 52.5 ps, 10 ps inside the limit.
ECO2_SKEW_BOUND := 52.5
ECO2_LATE_SKEW := 56

case-targets-bound:
	@mkdir -p $(TARGETS_CASE)
	python3 tests/cases/boundary_late_register.py $(BOUNDARY) $(TARGETS_CASE)/boundary_bound.txt --skew $(ECO2_LATE_SKEW)
	$(call expect_fail,python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --boundary $(TARGETS_CASE)/boundary_bound.txt \
		--top-def $(TARGETS_TOP_DEF) --skew-bound $(ECO2_SKEW_BOUND),a slice whose latest boundary register lies $(ECO2_LATE_SKEW) ps after the top's earliest)

# RELEASE 1.2
# The own checks on the layouts of release 1.2, which add spare cells to both levels, with release
# 1.1's patched RTL for the top. Reset X runs on both final netlists.
ECO2_CHECKS_VARIABLES = CHECKS=$(BUILD)/checks_eco2 \
	SLICE_SIGNOFF=$(BUILD)/signoff/pacer_slice_eco2 TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco2 \
	TARGETS_SLICE_DEF=$(BUILD)/pacer_slice_eco2/final.def TARGETS_TOP_DEF=$(BUILD)/pacer_eco2/final.def \
	TOP_DESIGN=$(ECO1_SRC_PATH)/design.json RESET_X_NETLIST=1 TARGETS_SKEW_BOUND=$(ECO2_SKEW_BOUND)

checks-eco2: eco1-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing scan-shift reset-x targets-check spares-check \
		$(ECO2_CHECKS_VARIABLES)

check-cases-eco2:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-scan-spare case-spares case-targets-bound \
		$(ECO2_CHECKS_VARIABLES)
