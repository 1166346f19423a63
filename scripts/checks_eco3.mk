# RELEASE 1.3
# A metal-only change on release 1.2's spare cells at the top. The rules below read
# spares_check of checks_eco2.mk, so this file must be included after it.
ifndef spares_check
$(error scripts/checks_eco3.mk must be included after scripts/checks_eco2.mk)
endif

.PHONY: gds-compare case-gds-compare scan-shift-top-used case-spares-used case-scan-used

# GDS LAYERS
# The base layers of the specification's metal-only changes, and the top's power layers, which
# such a change keeps. A number stands for every datatype of the layer.
GDS_BASE ?= $(BUILD)/pacer_eco2/final.gds
GDS_ECO ?= $(BUILD)/pacer_eco3/final.gds
GDS_BASE_LAYERS := 1 2 7 10 11 12 13 88 98 97 16 17 18 19 75 85 80 90
GDS_COMPARE_DIR ?= $(CHECKS)/gds_compare

# gds_compare: base GDS, changed GDS
gds_compare = python3 scripts/gds_compare.py --top pacer --base-layers "$(GDS_BASE_LAYERS)" \
	--names $(KIT)/KLayout/asap7.lyp --threads 4 $(1) $(2)

gds-compare: SHELL := /bin/bash
gds-compare:
	@mkdir -p $(GDS_COMPARE_DIR)
	$(call gds_compare,$(GDS_BASE),$(GDS_ECO)) | tee $(GDS_COMPARE_DIR)/compare.txt; test $${PIPESTATUS[0]} -eq 0

# One M1 shape of the top moved 4 nm east, in a copy of the base GDS.
GDS_CASE := $(CHECKS)/cases/gds

case-gds-compare:
	@mkdir -p $(GDS_CASE)
	python3 tests/cases/gds_move_shape.py $(GDS_BASE) $(GDS_CASE)/moved.gds 19/0
	$(call expect_fail,$(call gds_compare,$(GDS_BASE),$(GDS_CASE)/moved.gds) > $(GDS_CASE)/compare.txt,a GDS with one M1 shape moved 4 nm)
	@grep -E "^(differs|GDS (PASS|FAIL))" $(GDS_CASE)/compare.txt

# USED SPARES
# SPARES_USED lists the spares that the change connects at the top, one line a spare (instance,
# master, patch cell). With it the top's spare check judges them as used and every other spare as
# free, and scan-shift-top-used traces the top's chains with them.
SPARES_USED ?=
SCAN_TOP_USED_DIR ?= $(CHECKS)/scan_top_used
spares-top: SPARES_CHECK_USED = $(SPARES_USED)
spares_check += $(if $(SPARES_CHECK_USED),--used $(SPARES_CHECK_USED))

scan-shift-top-used: SHELL := /bin/bash
scan-shift-top-used: $(CHECK_CELLS)
	@test -n "$(SPARES_USED)" || { echo "SCAN FAIL: scan-shift-top-used needs SPARES_USED"; exit 1; }
	$(call scan_shift,$(SCAN_TOP_USED_DIR),--top pacer --block pacer_slice --used $(SPARES_USED),$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),LEVEL_TOP)

# Two spare nand2 connected in a copy of the top's DEF, which passes with its list. A list without
# one of them fails, as does one that adds a spare still on its ties.
SPARES_USED_CASE := $(CHECKS)/cases/spares_used

case-spares-used:
	@mkdir -p $(SPARES_USED_CASE)
	python3 tests/cases/def_spare_use.py $(SPARES_TOP_DEF) $(SPARES_USED_CASE)/top.def $(SPARES_USED_CASE)/used.txt \
		--left-out $(SPARES_USED_CASE)/left_out.txt --tied $(SPARES_USED_CASE)/tied.txt
	$(call spares_check,$(SPARES_USED_CASE)/top.def,pacer,$(SPARES_TOP_LEFS)) --used $(SPARES_USED_CASE)/used.txt
	$(call expect_fail,$(call spares_check,$(SPARES_USED_CASE)/top.def,pacer,$(SPARES_TOP_LEFS)) --used $(SPARES_USED_CASE)/left_out.txt,a top DEF with a used spare left out of the list)
	$(call expect_fail,$(call spares_check,$(SPARES_USED_CASE)/top.def,pacer,$(SPARES_TOP_LEFS)) --used $(SPARES_USED_CASE)/tied.txt,a list that names a spare still on its ties)

# A spare flop of the top on the clock and data of a chain flop, with SI and SE left tied, in a copy
# of the top's netlist. The trace fails on it with its list and without, and on the release netlist
# when the list names its tied spare flop. The same spare flop put onto a chain passes.
SCAN_USED_CASE := $(CHECKS)/cases/scan_used
scan_trace_top = python3 scripts/scan_chains.py --top pacer --block pacer_slice --include $(SCAN_USED_CASE)/$(1).svh $(2) $(SCAN_SLICE_NETLIST)

case-scan-used:
	@mkdir -p $(SCAN_USED_CASE)
	python3 tests/cases/scan_spare.py used $(SCAN_TOP_NETLIST) $(SCAN_USED_CASE)/used.v pacer $(SCAN_USED_CASE)/used.txt
	$(call expect_fail,$(call scan_trace_top,used,--used $(SCAN_USED_CASE)/used.txt $(SCAN_USED_CASE)/used.v),a top netlist whose used spare flop is on no chain)
	$(call expect_fail,$(call scan_trace_top,unlisted,$(SCAN_USED_CASE)/used.v),the same netlist without the used list)
	$(call expect_fail,$(call scan_trace_top,tied,--used $(SCAN_USED_CASE)/used.txt $(SCAN_TOP_NETLIST)),a list that names a spare flop still on its ties)
	python3 tests/cases/scan_spare.py chained $(SCAN_TOP_NETLIST) $(SCAN_USED_CASE)/chained.v pacer $(SCAN_USED_CASE)/chained.txt
	$(call scan_trace_top,chained,--used $(SCAN_USED_CASE)/chained.txt $(SCAN_USED_CASE)/chained.v)

# RELEASE 1.3 SET
# The own checks on release 1.3's top with release 1.2's slice: flat timing, scan shift through
# every chain with the used spare flops, reset X on the final netlists, the targets with the
# 52.5 ps skew bound, the spare check with the used list and the GDS comparison with release 1.2.
ECO3_USED ?= $(ECO3_RESULTS)/spares_used.txt
ECO3_CHECKS_VARIABLES = CHECKS=$(BUILD)/checks_eco3 \
	SLICE_SIGNOFF=$(BUILD)/signoff/pacer_slice_eco2 TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco3 \
	TARGETS_SLICE_DEF=$(BUILD)/pacer_slice_eco2/final.def TARGETS_TOP_DEF=$(BUILD)/pacer_eco3/final.def \
	SPARES_TOP_DEF=$(BUILD)/pacer_eco3/final.def SPARES_USED=$(ECO3_USED) \
	TOP_DESIGN=$(ECO3_SRC_PATH)/design.json RESET_X_NETLIST=1 TARGETS_SKEW_BOUND=$(ECO2_SKEW_BOUND)

.PHONY: checks-eco3 check-cases-eco3
checks-eco3: eco3-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing scan-shift-slice scan-shift-top-used reset-x \
		targets-check spares-top gds-compare $(ECO3_CHECKS_VARIABLES)

check-cases-eco3:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-gds-compare case-spares-used case-scan-used \
		$(ECO3_CHECKS_VARIABLES) SPARES_TOP_DEF=$(BUILD)/pacer_eco2/final.def SPARES_USED=
