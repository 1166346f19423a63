include tools/checks.mk

PROJECT ?= $(CURDIR)
BUILD ?= $(PROJECT)/build
CHECKS := $(BUILD)/checks
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-cases reset-x reset-x-slice reset-x-top scan-shift scan-shift-slice scan-shift-top \
	flat-timing targets-check case-reset-x case-reset-x-gate case-scan-shift case-flat-timing case-targets
checks: reset-x scan-shift flat-timing targets-check
check-cases: case-reset-x case-reset-x-gate case-scan-shift case-flat-timing case-targets

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# expect_fail: the check's command, what the case is
define expect_fail
@if $(1); then echo "CASE FAIL: the check passed on $(2)"; exit 1; else echo "CASE PASS: the check failed on $(2)"; fi
endef

# LEVELS AND THEIR FILES
SLICE_DESIGN ?= designs/pacer_slice.json
TOP_DESIGN ?= design.json
SLICE_SIGNOFF ?= $(BUILD)/signoff/pacer_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/pacer
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
MACRO_MODELS := $(abspath $(wildcard rtl/models/*.sv))
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v

$(CHECK_CELLS): scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $@ $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT)/verilog/stdcell/empty.v

# RESET X
# RESET_X_NETLIST = 1 runs the final netlists in place of the RTL.
RESET_X_NETLIST ?=
ifeq ($(RESET_X_NETLIST),)
RESET_X_SLICE_FILES = $(abspath $(filter-out rtl/models/%,$(call design_files,$(SLICE_DESIGN))))
RESET_X_TOP_FILES = $(abspath $(filter-out rtl/models/%,$(call design_files,$(TOP_DESIGN))))
RESET_X_SLICE_INPUTS = $(SLICE_DESIGN)
RESET_X_TOP_INPUTS = $(TOP_DESIGN)
else
RESET_X_SLICE_FILES = $(CHECK_SIM_NETLIST) $(abspath $(SLICE_NETLIST))
RESET_X_TOP_FILES = $(CHECK_SIM_NETLIST) $(abspath $(SLICE_NETLIST) $(TOP_NETLIST))
RESET_X_SLICE_INPUTS = $(SLICE_NETLIST)
RESET_X_TOP_INPUTS = $(SLICE_NETLIST) $(TOP_NETLIST)
endif
RESET_X_BENCH := $(abspath tb/reset_x_tb.sv)

reset-x: reset-x-slice reset-x-top

reset-x-slice: $(CHECK_CELLS)
	@for input in $(RESET_X_SLICE_INPUTS); do test -f $$input || { echo "RESET_X FAIL: no $$input"; exit 1; }; done
	$(call run_check_sim,$(CHECKS)/reset_x_slice/sim.log,reset_x_tb,,$(CHECK_CELLS) $(MACRO_MODELS) $(RESET_X_SLICE_FILES) $(RESET_X_BENCH))
	tclsh scripts/run_verdict.tcl $(CHECKS)/reset_x_slice/sim.log RESET_X

reset-x-top: $(CHECK_CELLS)
	@for input in $(RESET_X_TOP_INPUTS); do test -f $$input || { echo "RESET_X FAIL: no $$input"; exit 1; }; done
	$(call run_check_sim,$(CHECKS)/reset_x_top/sim.log,reset_x_tb,LEVEL_TOP,$(CHECK_CELLS) $(MACRO_MODELS) $(RESET_X_TOP_FILES) $(RESET_X_BENCH))
	tclsh scripts/run_verdict.tcl $(CHECKS)/reset_x_top/sim.log RESET_X

# The slice RTL with the reset of its init flag removed, in a scratch copy.
RESET_X_CASE := $(CHECKS)/cases/reset_x
RESET_X_CASE_FILES = $(patsubst $(PROJECT)/%,$(RESET_X_CASE)/%,$(abspath $(call design_files,$(SLICE_DESIGN))))

case-reset-x: $(CHECK_CELLS)
	rm -rf $(RESET_X_CASE) && mkdir -p $(RESET_X_CASE)
	cp -r rtl $(RESET_X_CASE)/
	patch -p1 -d $(RESET_X_CASE) < tests/cases/reset_x_slice_init_unreset.patch
	$(call run_check_sim,$(RESET_X_CASE)/sim.log,reset_x_tb,,$(CHECK_CELLS) $(MACRO_MODELS) $(RESET_X_CASE_FILES) $(RESET_X_BENCH))
	$(call expect_fail,tclsh scripts/run_verdict.tcl $(RESET_X_CASE)/sim.log RESET_X,a slice whose init flag has no reset)

# Both levels' RTL with the reset left out of the enable of the clock gates of their reset
# register banks, in a scratch copy.
RESET_X_GATE_CASE := $(CHECKS)/cases/reset_x_gate
RESET_X_GATE_FILES = $(patsubst $(PROJECT)/%,$(RESET_X_GATE_CASE)/%,$(abspath $(filter-out rtl/models/%,$(call design_files,$(1)))))

case-reset-x-gate: $(CHECK_CELLS)
	rm -rf $(RESET_X_GATE_CASE) && mkdir -p $(RESET_X_GATE_CASE)
	cp -r rtl $(RESET_X_GATE_CASE)/
	patch -p1 -d $(RESET_X_GATE_CASE) < tests/cases/reset_x_gate_without_reset.patch
	$(call run_check_sim,$(RESET_X_GATE_CASE)/slice/sim.log,reset_x_tb,,$(CHECK_CELLS) $(MACRO_MODELS) $(call RESET_X_GATE_FILES,$(SLICE_DESIGN)) $(RESET_X_BENCH))
	$(call expect_fail,tclsh scripts/run_verdict.tcl $(RESET_X_GATE_CASE)/slice/sim.log RESET_X,a slice whose successor bank's clock gate ignores the reset)
	$(call run_check_sim,$(RESET_X_GATE_CASE)/top/sim.log,reset_x_tb,LEVEL_TOP,$(CHECK_CELLS) $(MACRO_MODELS) $(call RESET_X_GATE_FILES,$(TOP_DESIGN)) $(RESET_X_BENCH))
	$(call expect_fail,tclsh scripts/run_verdict.tcl $(RESET_X_GATE_CASE)/top/sim.log RESET_X,a top whose counters' clock gates ignore the reset)

# SCAN SHIFT
# The chains are traced in the stitched netlists, and their lengths and polarities go into an
# include of the bench. SCAN_SLICE_NETLIST and SCAN_TOP_NETLIST may name other netlists.
SCAN_SLICE_NETLIST ?= $(SLICE_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)
SCAN_SLICE_DIR ?= $(CHECKS)/scan_slice
SCAN_TOP_DIR ?= $(CHECKS)/scan_top
SCAN_BENCH := $(abspath tb/scan_shift_tb.sv)

# scan_shift: folder, trace options, netlists, bench define
define scan_shift
@rm -rf $(1) && mkdir -p $(1)
python3 scripts/scan_chains.py $(2) --include $(1)/scan_chains.svh $(3) | tee $(1)/chains.txt; test $${PIPESTATUS[0]} -eq 0
$(call run_check_sim,$(1)/sim.log,scan_shift_tb,$(4),$(CHECK_SIM_NETLIST) $(CHECK_CELLS) $(MACRO_MODELS) $(abspath $(3)) $(SCAN_BENCH))
tclsh scripts/run_verdict.tcl $(1)/sim.log SCAN
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: SHELL := /bin/bash
scan-shift-slice: $(CHECK_CELLS)
	$(call scan_shift,$(SCAN_SLICE_DIR),--top pacer_slice,$(SCAN_SLICE_NETLIST),)

scan-shift-top: SHELL := /bin/bash
scan-shift-top: $(CHECK_CELLS)
	$(call scan_shift,$(SCAN_TOP_DIR),--top pacer --block pacer_slice,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),LEVEL_TOP)

# Two neighbouring SI nets swapped, and a clock gate whose SE is tied low, in copies of the slice netlist.
SCAN_CASE := $(CHECKS)/cases/scan

case-scan-shift: SHELL := /bin/bash
case-scan-shift: $(CHECK_CELLS)
	@mkdir -p $(SCAN_CASE)
	python3 tests/cases/scan_break.py swap $(SCAN_SLICE_NETLIST) $(SCAN_CASE)/swap.v
	python3 tests/cases/scan_break.py gate $(SCAN_SLICE_NETLIST) $(SCAN_CASE)/gate.v
	$(call expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-slice SCAN_SLICE_NETLIST=$(SCAN_CASE)/swap.v SCAN_SLICE_DIR=$(SCAN_CASE)/swap,a slice netlist with two SI nets swapped)
	$(call expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-slice SCAN_SLICE_NETLIST=$(SCAN_CASE)/gate.v SCAN_SLICE_DIR=$(SCAN_CASE)/gate,a slice netlist whose clock gate ignores scan_en)

# FLAT TIMING
# One session for each mode and corner. SLICE_SPEF and TOP_SPEF take the corner's name for %.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/%.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/%.spef
TOP_SDC ?= constraints/pacer.sdc
FLAT_DIR ?= $(CHECKS)/flat
FLAT_MACROS := fakeram7_2048x39 fakeram_256x64 fakeram7_64x256
flat_liberty = $(filter-out %_FAKE.lib,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
	$(foreach macro,$(FLAT_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	$(call run_check_sta,$(FLAT_DIR)/$*.log,scripts/flat_timing.tcl,\
		FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		FLAT_LIBERTY="$(call flat_liberty,$(word 2,$(subst -, ,$*)))" \
		FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
		FLAT_TOP_SPEF=$(subst %,$(word 2,$(subst -, ,$*)),$(TOP_SPEF)) \
		FLAT_SLICE_SPEF=$(subst %,$(word 2,$(subst -, ,$*)),$(SLICE_SPEF)) \
		FLAT_SDC=$(TOP_SDC) FLAT_CLOCKS=$(FLAT_DIR)/clock_pins_$(word 2,$(subst -, ,$*)).txt \
		FLAT_BOUNDARY=$(FLAT_DIR)/boundary_$(word 2,$(subst -, ,$*)).txt)
	tclsh scripts/run_verdict.tcl $(FLAT_DIR)/$*.log FLAT

# A slice SPEF in which one flop output carries 2 pF.
FLAT_CASE := $(CHECKS)/cases/flat

case-flat-timing:
	@mkdir -p $(FLAT_CASE)
	python3 tests/cases/spef_heavy_net.py $(subst %,SS,$(SLICE_SPEF)) $(FLAT_CASE)/slice_SS.spef
	$(call expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS SLICE_SPEF=$(FLAT_CASE)/slice_%.spef FLAT_DIR=$(FLAT_CASE),a slice SPEF with 2 pF on one flop output)

# TARGETS
TARGETS_SLICE_DEF ?= $(BUILD)/pacer_slice/final.def
TARGETS_TOP_DEF ?= $(BUILD)/pacer_top/final.def
SOUTH_PINS ?= flow/pacer/south_pins.txt
CLOCK_PINS ?= $(FLAT_DIR)/clock_pins_SS.txt
BOUNDARY ?= $(FLAT_DIR)/boundary_SS.txt
TARGETS_ARGUMENTS = --slice-def $(TARGETS_SLICE_DEF) --slice-report $(SLICE_SIGNOFF)/report.json \
	--top-report $(TOP_SIGNOFF)/report.json --south-pins $(SOUTH_PINS) --clock-pins $(CLOCK_PINS) \
	--boundary $(BOUNDARY)

# TARGETS_SKEW_BOUND, in ps, holds the skew across the slice boundaries to a bound inside the limit.
TARGETS_SKEW_BOUND ?=

targets-check:
	python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --top-def $(TARGETS_TOP_DEF)$(if $(TARGETS_SKEW_BOUND), --skew-bound $(TARGETS_SKEW_BOUND))

# The top with its easternmost slice 6 um further east, and a boundary register clocked late.
TARGETS_CASE := $(CHECKS)/cases/targets

case-targets:
	@mkdir -p $(TARGETS_CASE)
	python3 tests/cases/def_move_slice.py $(TARGETS_TOP_DEF) $(TARGETS_CASE)/top.def
	$(call expect_fail,python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --top-def $(TARGETS_CASE)/top.def,a top whose last channel is 18 um)
	python3 tests/cases/boundary_late_register.py $(BOUNDARY) $(TARGETS_CASE)/boundary.txt
	$(call expect_fail,python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --boundary $(TARGETS_CASE)/boundary.txt --top-def $(TARGETS_TOP_DEF),a slice whose latest boundary register is clocked 80 ps later)

include scripts/checks_eco2.mk
-include scripts/checks_eco3.mk
-include scripts/checks_eco4.mk
-include scripts/checks_eco5.mk
