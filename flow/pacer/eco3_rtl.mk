# RELEASE 1.3 RTL
# Included by the root Makefile after release 1.2's rules. The change of release 1.3 stands as
# patches in eco/, applied after release 1.1's to a copy of the released sources in
# build/pacer_eco3/src, so that make still rebuilds releases 1.0 to 1.2 as they were.
ECO3 ?= $(BUILD)/pacer_eco3
ECO3_SRC := $(ECO3)/src
ECO3_SRC_PATH := $(patsubst $(PROJECT)/%,%,$(ECO3_SRC))
ECO3_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/pacer_eco3_*.patch))
ECO3_OWN_RTL = $(addprefix $(ECO3_SRC)/,$(TOP_OWN_RTL))
ECO3_SLICE_VIEWS ?= $(BUILD)/pacer_slice_eco2
# The rule mapped by hand onto spare masters, and the release pins that it moves
ECO3_SPARE_LOGIC ?= eco/pacer_eco3_spares.v
ECO3_MOVES ?= eco/pacer_eco3_moves.tsv

.PHONY: eco3-src synth-eco3
eco3-src: $(ECO3_SRC)/design.json
synth-eco3: $(ECO3)/synth.v

# PATCHED SOURCES
$(ECO3)/src.stamp: FORCE
	$(call stamp,$@,$(ECO3_PATCHES) $(ECO1_SOURCES),$(ECO3_SRC_PATH) $(ECO3_PATCHES))

$(ECO3_SRC)/design.json: $(ECO3)/src.stamp
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb model design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC_PATH)

# SYNTHESIS
# Release 1.1's script and settings on the patched RTL, with release 1.2's slice, whose views the
# routed top reads.
$(ECO3)/synth.stamp: $(ECO3_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO3_OWN_RTL) $(TOP_SDC) tools/top_synth.tcl tools/tools.mk $(ECO3_SLICE_VIEWS)/pacer_slice_slow.lib,$(TOP_MACROS))

$(ECO3)/synth.v: $(ECO3)/synth.stamp
	NUM_CORES=$(TOP_CORES) $(TOP_PIN) $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl pacer $@ $(TOP_SDC) "$(TOP_MACROS)" \
		$(ECO3_SLICE_VIEWS)/pacer_slice_slow.lib $(ECO3_OWN_RTL) > $(ECO3)/synth.log 2>&1 || { tail -20 $(ECO3)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|worst slack" $(ECO3)/synth.log | head -4
