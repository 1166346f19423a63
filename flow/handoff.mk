# HAND-OFF VIEWS
# What the chip integrator gets of each level, in build/handoff/LEVEL. The routed databases and
# final files are the flow's to rebuild, so they are read by content alone and never asked for
# as targets: make final-slice, views-slice and final-top first, eco for release 1.1,
# eco2-slice, views-slice-eco2 and eco2 for release 1.2, and eco3, eco4 and eco5 for releases 1.3
# to 1.5.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(HANDOFF)/pacer
HANDOFF_SLICE := $(HANDOFF)/pacer_slice
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_SCRIPT := flow/scripts/handoff_views.tcl
SLICE_SIGNOFF ?= $(BUILD)/signoff/pacer_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/pacer

# handoff_view: results folder, design, view folder, view, extra variables
define handoff_view
cd $(1) && ODB_FILE=6_final.odb VIEW_NAME=$(2) VIEW_DIR=$(3) VIEW=$(4) $(5) \
	$(PNR_EXE) -exit $(PROJECT)/$(HANDOFF_SCRIPT) > $(3)/$(4).log 2>&1 || { tail -20 $(3)/$(4).log; exit 1; }
endef

# handoff_inputs: files that must exist before a stamp is taken
define handoff_inputs
@for file in $(1); do test -f $$file || { echo "$$file is missing: build the level first"; exit 1; }; done
endef

# handoff_spef: sign-off run, DEF, design, view folder, results folder
# The sign-off run's SPEFs are copied when that run judged this very DEF; otherwise the router
# extracts them with the platform's rules.
define handoff_spef
@mkdir -p $(4)
if python3 scripts/signoff_parasitics.py --run $(1) --def $(2); then \
	for corner in $(HANDOFF_SPEF_CORNERS); do cp $(1)/parasitics/$$corner.spef $(4)/$(3)_$$corner.spef; done; \
	echo "$(3): SPEF copied from $(1)" > $(4)/parasitics.log; \
else \
	$(call handoff_view,$(5),$(3),$(4),parasitics); \
fi
endef

.PHONY: handoff views-top views-slice-handoff views-eco1 case-pin-list
handoff: views-top views-slice-handoff views-eco1 views-slice-eco2-handoff views-eco2 views-eco3 views-eco4 views-eco5

# TOP
# Release 1.0's routed top by default. Release 1.1's views come from the same rules, run again
# on the ECO's results (views-eco1 below).
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_MODES := func shift
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,pacer.gds pacer.lef pacer.v pins.txt $(foreach m,$(HANDOFF_MODES),pacer_$(m).sdc) \
	$(foreach c,$(HANDOFF_CORNERS),pacer_$(c).lib) $(foreach c,$(HANDOFF_SPEF_CORNERS),pacer_$(c).spef))
HANDOFF_TOP_ODB := $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_BLOCK_VIEWS ?= $(SLICE)
HANDOFF_SLICE_LIBS = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK_VIEWS)/pacer_slice_$(c).lib)
views-top: $(HANDOFF_TOP_FILES)

$(HANDOFF_TOP)/layout.stamp: FORCE
	$(call handoff_inputs,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds)
	$(call stamp,$@,$(HANDOFF_TOP_ODB) $(HANDOFF_SCRIPT),layout)

$(HANDOFF_TOP)/pacer.gds: $(HANDOFF_TOP)/layout.stamp
	cp $(HANDOFF_TOP_BUILD)/final.gds $@

$(HANDOFF_TOP)/pacer.lef: $(HANDOFF_TOP)/layout.stamp
	$(call handoff_view,$(HANDOFF_TOP_RESULTS),pacer,$(HANDOFF_TOP),abstract)

$(HANDOFF_TOP)/pacer.v: $(HANDOFF_TOP)/layout.stamp
	$(call handoff_view,$(HANDOFF_TOP_RESULTS),pacer,$(HANDOFF_TOP),netlist)

# The sign-off run's report and SPEFs count, since they decide where the SPEFs come from.
$(HANDOFF_TOP)/parasitics.stamp: $(HANDOFF_TOP)/layout.stamp FORCE
	$(call stamp,$@,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_SCRIPT) scripts/signoff_parasitics.py \
		$(wildcard $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/parasitics/*.spef),parasitics)

$(HANDOFF_TOP)/pacer_SS.spef $(HANDOFF_TOP)/pacer_TT.spef $(HANDOFF_TOP)/pacer_FF.spef &: $(HANDOFF_TOP)/parasitics.stamp
	$(call handoff_spef,$(TOP_SIGNOFF),$(HANDOFF_TOP_BUILD)/final.def,pacer,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS))
	@cat $(HANDOFF_TOP)/parasitics.log | grep -E "SPEF copied|RCX-0045"

# The top is timed in its main mode, func, with scan_en held low.
$(HANDOFF_TOP)/timing.stamp: $(HANDOFF_TOP)/pacer_TT.spef FORCE
	$(call handoff_inputs,$(HANDOFF_SLICE_LIBS))
	$(call stamp,$@,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/pacer_TT.spef $(TOP_SDC) $(HANDOFF_SLICE_LIBS) $(HANDOFF_SCRIPT),func)

# One SDC a mode, as the timer resolves the project's SDC on the routed top
$(HANDOFF_TOP)/pacer_%.sdc: $(HANDOFF_TOP)/timing.stamp
	$(call handoff_view,$(HANDOFF_TOP_RESULTS),pacer,$(HANDOFF_TOP),$*,SIGNOFF_MODE=$* VIEW_SDC=$(PROJECT)/$(TOP_SDC) \
		VIEW_SPEF=$(HANDOFF_TOP)/pacer_TT.spef VIEW_MACROS="$(TOP_MACROS)" VIEW_BLOCKS=$(HANDOFF_BLOCK_VIEWS)/pacer_slice)

$(HANDOFF_TOP)/view.sdc: $(HANDOFF_TOP)/timing.stamp
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(HANDOFF_TOP)/pacer_%.lib: $(HANDOFF_TOP)/timing.stamp $(HANDOFF_TOP)/view.sdc
	$(call handoff_view,$(HANDOFF_TOP_RESULTS),pacer,$(HANDOFF_TOP),$*,SIGNOFF_MODE=func VIEW_SDC=$(HANDOFF_TOP)/view.sdc \
		VIEW_SPEF=$(HANDOFF_TOP)/pacer_TT.spef VIEW_MACROS="$(TOP_MACROS)" VIEW_BLOCKS=$(HANDOFF_BLOCK_VIEWS)/pacer_slice)

$(HANDOFF_TOP)/pins.stamp: $(HANDOFF_TOP)/pacer.v FORCE
	$(call stamp,$@,$(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP)/pacer.v flow/pacer/south_pins.txt scripts/pin_list.py,pins)

$(HANDOFF_TOP)/pins.txt: $(HANDOFF_TOP)/pins.stamp
	python3 scripts/pin_list.py --def $(HANDOFF_TOP_BUILD)/final.def --netlist $(HANDOFF_TOP)/pacer.v \
		--south flow/pacer/south_pins.txt -o $@

# RELEASE 1.1
# The top of release 1.1 is release 1.0's routed top after the ECO: the same module, ports, pins
# and outline, so its views are written by the same rules from the ECO's final database and
# judged against its own sign-off run. The slice is unchanged and shares its views.
HANDOFF_ECO1 := $(HANDOFF)/pacer_eco1
views-eco1:
	$(MAKE) --no-print-directory views-top HANDOFF_TOP=$(HANDOFF_ECO1) HANDOFF_TOP_RESULTS=$(ECO_RESULTS) \
		HANDOFF_TOP_BUILD=$(ECO1) TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco1

# SLICE
# The abstract and timing views are the slice flow's own (make views-slice), copied as they are.
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,pacer_slice.gds pacer_slice.lef pacer_slice.v pins.txt \
	$(foreach m,$(HANDOFF_MODES),pacer_slice_$(m).sdc) \
	$(foreach c,$(HANDOFF_CORNERS),pacer_slice_$(c).lib) $(foreach c,$(HANDOFF_SPEF_CORNERS),pacer_slice_$(c).spef))
HANDOFF_SLICE_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_SLICE_BUILD ?= $(SLICE)
HANDOFF_SLICE_ODB := $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_VIEW_LIBS = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_BUILD)/pacer_slice_$(c).lib)
views-slice-handoff: $(HANDOFF_SLICE_FILES)

$(HANDOFF_SLICE)/layout.stamp: FORCE
	$(call handoff_inputs,$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_BUILD)/final.def $(HANDOFF_SLICE_BUILD)/final.gds)
	$(call stamp,$@,$(HANDOFF_SLICE_ODB) $(HANDOFF_SCRIPT),layout)

$(HANDOFF_SLICE)/pacer_slice.gds: $(HANDOFF_SLICE)/layout.stamp
	cp $(HANDOFF_SLICE_BUILD)/final.gds $@

$(HANDOFF_SLICE)/pacer_slice.v: $(HANDOFF_SLICE)/layout.stamp
	$(call handoff_view,$(HANDOFF_SLICE_RESULTS),pacer_slice,$(HANDOFF_SLICE),netlist)

$(HANDOFF_SLICE)/views.stamp: FORCE
	$(call handoff_inputs,$(HANDOFF_SLICE_BUILD)/pacer_slice.lef $(HANDOFF_SLICE_VIEW_LIBS))
	$(call stamp,$@,$(HANDOFF_SLICE_BUILD)/pacer_slice.lef $(HANDOFF_SLICE_VIEW_LIBS) $(SLICE_SDC),views)

$(HANDOFF_SLICE)/pacer_slice.lef: $(HANDOFF_SLICE)/views.stamp
	cp $(HANDOFF_SLICE_BUILD)/pacer_slice.lef $@

$(HANDOFF_SLICE)/pacer_slice_%.lib: $(HANDOFF_SLICE)/views.stamp
	cp $(HANDOFF_SLICE_BUILD)/pacer_slice_$*.lib $@

$(HANDOFF_SLICE)/pacer_slice_%.sdc: $(HANDOFF_SLICE)/views.stamp $(HANDOFF_SLICE)/pacer_slice_TT.spef
	$(call handoff_view,$(HANDOFF_SLICE_RESULTS),pacer_slice,$(HANDOFF_SLICE),$*,SIGNOFF_MODE=$* VIEW_SDC=$(PROJECT)/$(SLICE_SDC) \
		VIEW_SPEF=$(HANDOFF_SLICE)/pacer_slice_TT.spef VIEW_MACROS="$(SLICE_MACROS)" VIEW_BLOCKS=)

$(HANDOFF_SLICE)/parasitics.stamp: $(HANDOFF_SLICE)/layout.stamp FORCE
	$(call stamp,$@,$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_BUILD)/final.def $(HANDOFF_SCRIPT) scripts/signoff_parasitics.py \
		$(wildcard $(SLICE_SIGNOFF)/report.json $(SLICE_SIGNOFF)/parasitics/*.spef),parasitics)

$(HANDOFF_SLICE)/pacer_slice_SS.spef $(HANDOFF_SLICE)/pacer_slice_TT.spef $(HANDOFF_SLICE)/pacer_slice_FF.spef &: $(HANDOFF_SLICE)/parasitics.stamp
	$(call handoff_spef,$(SLICE_SIGNOFF),$(HANDOFF_SLICE_BUILD)/final.def,pacer_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_RESULTS))
	@cat $(HANDOFF_SLICE)/parasitics.log | grep -E "SPEF copied|RCX-0045"

$(HANDOFF_SLICE)/pins.stamp: $(HANDOFF_SLICE)/pacer_slice.v FORCE
	$(call stamp,$@,$(HANDOFF_SLICE_BUILD)/final.def $(HANDOFF_SLICE)/pacer_slice.v scripts/pin_list.py,pins)

$(HANDOFF_SLICE)/pins.txt: $(HANDOFF_SLICE)/pins.stamp
	python3 scripts/pin_list.py --def $(HANDOFF_SLICE_BUILD)/final.def --netlist $(HANDOFF_SLICE)/pacer_slice.v -o $@

# RELEASE 1.2
# Both levels of release 1.2 are released layouts with spare cells added, and the top also has the
# clock fix, with the same modules, ports, pins and outlines. Their views come from the same rules,
# run on the results of the 1.2 stages and judged against their own sign-off runs, and the top is
# timed with the 1.2 slice.
HANDOFF_SLICE_ECO2 := $(HANDOFF)/pacer_slice_eco2
HANDOFF_ECO2 := $(HANDOFF)/pacer_eco2
.PHONY: views-slice-eco2-handoff views-eco2
views-slice-eco2-handoff:
	$(MAKE) --no-print-directory views-slice-handoff HANDOFF_SLICE=$(HANDOFF_SLICE_ECO2) HANDOFF_SLICE_RESULTS=$(SLICE_ECO2_RESULTS) \
		HANDOFF_SLICE_BUILD=$(SLICE_ECO2) SLICE_SIGNOFF=$(BUILD)/signoff/pacer_slice_eco2

views-eco2: views-slice-eco2-handoff
	$(MAKE) --no-print-directory views-top HANDOFF_TOP=$(HANDOFF_ECO2) HANDOFF_TOP_RESULTS=$(ECO2_RESULTS) \
		HANDOFF_TOP_BUILD=$(ECO2) TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco2 HANDOFF_BLOCK_VIEWS=$(SLICE_ECO2)

# Release 1.3 is a metal-only change of release 1.2's top, timed with release 1.2's slice, whose
# views it shares.
HANDOFF_ECO3 := $(HANDOFF)/pacer_eco3
.PHONY: views-eco3
views-eco3: views-slice-eco2-handoff
	$(MAKE) --no-print-directory views-top HANDOFF_TOP=$(HANDOFF_ECO3) HANDOFF_TOP_RESULTS=$(ECO3_RESULTS) \
		HANDOFF_TOP_BUILD=$(ECO3) TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco3 HANDOFF_BLOCK_VIEWS=$(SLICE_ECO2)

# Release 1.4 is a metal-only change of release 1.3's top, with the same slice views.
HANDOFF_ECO4 := $(HANDOFF)/pacer_eco4
.PHONY: views-eco4
views-eco4: views-slice-eco2-handoff
	$(MAKE) --no-print-directory views-top HANDOFF_TOP=$(HANDOFF_ECO4) HANDOFF_TOP_RESULTS=$(ECO4_RESULTS) \
		HANDOFF_TOP_BUILD=$(ECO4) TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco4 HANDOFF_BLOCK_VIEWS=$(SLICE_ECO2)

# Release 1.5 is a metal-only change of release 1.4's top, with the same slice views.
HANDOFF_ECO5 := $(HANDOFF)/pacer_eco5
.PHONY: views-eco5
views-eco5: views-slice-eco2-handoff
	$(MAKE) --no-print-directory views-top HANDOFF_TOP=$(HANDOFF_ECO5) HANDOFF_TOP_RESULTS=$(ECO5_RESULTS) \
		HANDOFF_TOP_BUILD=$(ECO5) TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco5 HANDOFF_BLOCK_VIEWS=$(SLICE_ECO2)

# PIN LIST CASE
# A copy of the top's final DEF without one pin, on which the pin list must fail.
case-pin-list: $(HANDOFF_TOP)/pacer.v
	@mkdir -p $(HANDOFF)/cases
	python3 tests/cases/def_pin_removed.py $(TOP_BUILD)/final.def $(HANDOFF)/cases/pin_removed.def "cmd_data[5]"
	@if python3 scripts/pin_list.py --def $(HANDOFF)/cases/pin_removed.def --netlist $(HANDOFF_TOP)/pacer.v \
		--south flow/pacer/south_pins.txt -o $(HANDOFF)/cases/pins.txt; then \
		echo "CASE FAIL: the pin list passed without cmd_data[5]"; exit 1; \
	else echo "CASE PASS: the pin list failed without cmd_data[5]"; fi

# CHECKS
# Each LEF read back in openroad against its die and ports, and each level's Liberty and netlist
# in sta: the netlist's ports, delays that fall from slow to fast, and every instance linked.
.PHONY: check-handoff
# handoff_check: design, view folder, final DEF, macros, hardened blocks' views
define handoff_check
VIEW_NAME=$(1) VIEW_DIR=$(2) DEF_FILE=$(3) CHECK=lef openroad -no_splash -exit scripts/check_handoff.tcl
VIEW_NAME=$(1) VIEW_DIR=$(2) VIEW_MACROS="$(4)" VIEW_BLOCKS="$(5)" CHECK=timing sta -no_splash -exit scripts/check_handoff.tcl
$(foreach m,$(HANDOFF_MODES),VIEW_NAME=$(1) VIEW_DIR=$(2) VIEW_MACROS="$(4)" VIEW_BLOCKS="$(5)" CHECK=sdc MODE=$(m) sta -no_splash -exit scripts/check_handoff.tcl
)
endef

check-handoff: handoff
	$(call handoff_check,pacer_slice,$(HANDOFF_SLICE),$(SLICE)/final.def,$(SLICE_MACROS),)
	$(call handoff_check,pacer,$(HANDOFF_TOP),$(TOP_BUILD)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE)/pacer_slice)
	$(call handoff_check,pacer,$(HANDOFF_ECO1),$(ECO1)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE)/pacer_slice)
	$(call handoff_check,pacer_slice,$(HANDOFF_SLICE_ECO2),$(SLICE_ECO2)/final.def,$(SLICE_MACROS),)
	$(call handoff_check,pacer,$(HANDOFF_ECO2),$(ECO2)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE_ECO2)/pacer_slice)
	$(call handoff_check,pacer,$(HANDOFF_ECO3),$(ECO3)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE_ECO2)/pacer_slice)
	cmp $(HANDOFF_ECO2)/pacer.lef $(HANDOFF_ECO3)/pacer.lef
	cmp $(HANDOFF_ECO2)/pins.txt $(HANDOFF_ECO3)/pins.txt
	$(call handoff_check,pacer,$(HANDOFF_ECO4),$(ECO4)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE_ECO2)/pacer_slice)
	cmp $(HANDOFF_ECO3)/pacer.lef $(HANDOFF_ECO4)/pacer.lef
	cmp $(HANDOFF_ECO3)/pins.txt $(HANDOFF_ECO4)/pins.txt
	$(call handoff_check,pacer,$(HANDOFF_ECO5),$(ECO5)/final.def,$(TOP_MACROS),$(HANDOFF_SLICE_ECO2)/pacer_slice)
	cmp $(HANDOFF_ECO4)/pacer.lef $(HANDOFF_ECO5)/pacer.lef
	cmp $(HANDOFF_ECO4)/pins.txt $(HANDOFF_ECO5)/pins.txt

# CONSTRAINTS CASE
# Copies of the slice's mode SDCs, one with another clk period and one without its case
# analysis, on which the constraints check must fail.
.PHONY: case-handoff-sdc
case-handoff-sdc: views-slice-handoff
	@rm -rf $(HANDOFF)/cases/sdc && mkdir -p $(HANDOFF)/cases/sdc
	cp $(HANDOFF_SLICE)/pacer_slice.v $(HANDOFF)/cases/sdc/
	sed 's/-period 1250.0000/-period 1300.0000/' $(HANDOFF_SLICE)/pacer_slice_func.sdc > $(HANDOFF)/cases/sdc/pacer_slice_func.sdc
	grep -v '^set_case_analysis' $(HANDOFF_SLICE)/pacer_slice_shift.sdc > $(HANDOFF)/cases/sdc/pacer_slice_shift.sdc
	@for mode in $(HANDOFF_MODES); do \
		if VIEW_NAME=pacer_slice VIEW_DIR=$(HANDOFF)/cases/sdc VIEW_MACROS="$(SLICE_MACROS)" VIEW_BLOCKS= CHECK=sdc MODE=$$mode \
			sta -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF)/cases/sdc/$$mode.log 2>&1; then \
			echo "CASE FAIL: the constraints check passed on the broken $$mode SDC"; exit 1; \
		else grep FAULT $(HANDOFF)/cases/sdc/$$mode.log; echo "CASE PASS: the constraints check failed on the broken $$mode SDC"; fi; \
	done
