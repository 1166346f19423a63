# RELEASE 1.5 RTL
# Included by the root Makefile after release 1.4's rules. The change of release 1.5 stands as
# patches in eco/, applied after release 1.4's to a copy of the released sources in
# build/pacer_eco5/src, so that make still rebuilds releases 1.0 to 1.4 as they were.
ECO5 ?= $(BUILD)/pacer_eco5
ECO5_SRC := $(ECO5)/src
ECO5_SRC_PATH := $(patsubst $(PROJECT)/%,%,$(ECO5_SRC))
ECO5_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/pacer_eco5_*.patch))
ECO5_OWN_RTL = $(addprefix $(ECO5_SRC)/,$(TOP_OWN_RTL))
ECO5_SLICE_VIEWS ?= $(BUILD)/pacer_slice_eco2

.PHONY: eco5-src synth-eco5
eco5-src: $(ECO5_SRC)/design.json
synth-eco5: $(ECO5)/synth.v

# PATCHED SOURCES
$(ECO5)/src.stamp: FORCE
	$(call stamp,$@,$(ECO5_PATCHES) $(ECO1_SOURCES),$(ECO5_SRC_PATH) $(ECO5_PATCHES))

$(ECO5_SRC)/design.json: $(ECO5)/src.stamp
	rm -rf $(ECO5_SRC) && mkdir -p $(ECO5_SRC)
	cp -r rtl tb model design.json $(ECO5_SRC)/
	for patch in $(ECO5_PATCHES); do patch -s -p1 -d $(ECO5_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO5_SRC)/design.json $(ECO5_SRC_PATH)

# SYNTHESIS
# Release 1.1's script and settings on the patched RTL, with release 1.2's slice.
$(ECO5)/synth.stamp: $(ECO5_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO5_OWN_RTL) $(TOP_SDC) tools/top_synth.tcl tools/tools.mk $(ECO5_SLICE_VIEWS)/pacer_slice_slow.lib,$(TOP_MACROS))

$(ECO5)/synth.v: $(ECO5)/synth.stamp
	NUM_CORES=$(TOP_CORES) $(TOP_PIN) $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl pacer $@ $(TOP_SDC) "$(TOP_MACROS)" \
		$(ECO5_SLICE_VIEWS)/pacer_slice_slow.lib $(ECO5_OWN_RTL) > $(ECO5)/synth.log 2>&1 || { tail -20 $(ECO5)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|worst slack" $(ECO5)/synth.log | head -4
# SPARE PATCH
# scripts/eco5_spares.py writes the change in spare masters over release 1.4's nets, with the
# release pins that it moves. With no net of the new netlist anchored the cone is empty, and the
# equivalence of tools/eco5.mk proves the patch.
ECO5_PATCH ?= $(ECO5)/spare_patch.json
ECO5_SPARE_LOGIC = $(ECO5)/spares.v
ECO5_MOVES = $(ECO5)/moves.tsv

.PHONY: eco5-patch
eco5-patch: $(ECO5_PATCH)

$(ECO5_SPARE_LOGIC) $(ECO5_MOVES) &: $(ECO5)/old.v scripts/eco5_spares.py
	python3 scripts/eco5_spares.py --old $(ECO5)/old.v --verilog $(ECO5_SPARE_LOGIC) --moves $(ECO5_MOVES)

$(ECO5)/cone.stamp: $(ECO5)/old.v $(ECO5)/synth.v $(ECO5_SPARE_LOGIC) $(ECO5_MOVES) FORCE
	$(call stamp,$@,$(ECO5)/old.v $(ECO5)/synth.v scripts/spare_patch.py scripts/eco_patch.py flow/spare_plan.json \
		$(ECO5_SPARE_LOGIC) $(ECO5_MOVES),$(ECO5_SPARE_LOGIC))

$(ECO5)/cone.v $(ECO5)/cone.json $(ECO5)/cone.sdc &: $(ECO5)/cone.stamp
	$(TOP_PIN) python3 scripts/spare_patch.py cone --old $(ECO5)/old.v --new $(ECO5)/synth.v --top pacer \
		--lib $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib --lib $(ECO5_SLICE_VIEWS)/pacer_slice_slow.lib \
		--verilog $(ECO5)/cone.v --map $(ECO5)/cone.json --sdc $(ECO5)/cone.sdc

$(ECO5)/mapped.v: $(ECO5)/cone.v $(ECO5_SPARE_LOGIC) $(ECO5_MOVES)
	python3 scripts/spare_patch.py ports --cone $(ECO5)/cone.v --mapped $(ECO5_SPARE_LOGIC) --moves $(ECO5_MOVES)
	cp $(ECO5_SPARE_LOGIC) $@

$(ECO5_PATCH): $(ECO5)/mapped.v $(ECO5)/cone.json $(ECO5)/cone.stamp
	python3 scripts/spare_patch.py spares --map $(ECO5)/cone.json --mapped $(ECO5)/mapped.v --plan flow/spare_plan.json \
		--prefix eco5 --old-ports --moves $(ECO5_MOVES) --output $@

$(ECO5)/patched.v: $(ECO5_PATCH) $(ECO5)/old.v
	python3 scripts/spare_patch.py apply --old $(ECO5)/old.v --top pacer --patch $(ECO5_PATCH) --prefix eco5 --patched $@

# A copy of release 1.4's netlist whose hold flag is set from main_rst's register directly, which
# the patch writer must refuse, since it finds no inverter there to read.
.PHONY: case-eco5-spares
case-eco5-spares: $(ECO5)/old.v
	@mkdir -p $(ECO5)/spares_case
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		flop = re.search(r"\\u_handshake\.waiting\$$\S*\s*\(.*?\.D\((\w+)\)", text, re.S); \
		gate = re.search(r"AO21\w+ \w+ \(\.A1\(\w+\),\s*\.A2\(\w+\),\s*\.B\((\w+)\),\s*\.Y\(" + flop.group(1) + r"\)\);", text); \
		source = re.search(r"\\main_rst\$$\S*\s*\(.*?\.QN\((\w+)\)", text, re.S); \
		open(sys.argv[2], "w").write(text.replace(gate.group(0), gate.group(0).replace(".B(" + gate.group(1), ".B(" + source.group(1), 1)))' \
		$(ECO5)/old.v $(ECO5)/spares_case/old.v
	@! cmp -s $(ECO5)/old.v $(ECO5)/spares_case/old.v
	$(call expect_fail,python3 scripts/eco5_spares.py --old $(ECO5)/spares_case/old.v --verilog $(ECO5)/spares_case/spares.v \
		--moves $(ECO5)/spares_case/moves.tsv > $(ECO5)/spares_case/run.log 2>&1,a netlist whose hold flag is set from main_rst's register)
	@cat $(ECO5)/spares_case/run.log
