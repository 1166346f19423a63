# RELEASE 1.4 RTL
# Included by the root Makefile after release 1.3's rules. The change of release 1.4 stands as
# patches in eco/, applied after release 1.3's to a copy of the released sources in
# build/pacer_eco4/src, so that make still rebuilds releases 1.0 to 1.3 as they were.
ECO4 ?= $(BUILD)/pacer_eco4
ECO4_SRC := $(ECO4)/src
ECO4_SRC_PATH := $(patsubst $(PROJECT)/%,%,$(ECO4_SRC))
ECO4_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/pacer_eco4_*.patch))
ECO4_OWN_RTL = $(addprefix $(ECO4_SRC)/,$(TOP_OWN_RTL))
ECO4_SLICE_VIEWS ?= $(BUILD)/pacer_slice_eco2

.PHONY: eco4-src synth-eco4
eco4-src: $(ECO4_SRC)/design.json
synth-eco4: $(ECO4)/synth.v

# PATCHED SOURCES
$(ECO4)/src.stamp: FORCE
	$(call stamp,$@,$(ECO4_PATCHES) $(ECO1_SOURCES),$(ECO4_SRC_PATH) $(ECO4_PATCHES))

$(ECO4_SRC)/design.json: $(ECO4)/src.stamp
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl tb model design.json $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO4_SRC)/design.json $(ECO4_SRC_PATH)

# SYNTHESIS
# Release 1.1's script and settings on the patched RTL, with release 1.2's slice.
$(ECO4)/synth.stamp: $(ECO4_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO4_OWN_RTL) $(TOP_SDC) tools/top_synth.tcl tools/tools.mk $(ECO4_SLICE_VIEWS)/pacer_slice_slow.lib,$(TOP_MACROS))

$(ECO4)/synth.v: $(ECO4)/synth.stamp
	NUM_CORES=$(TOP_CORES) $(TOP_PIN) $(SYNTH_EXE) $(PROJECT)/tools/top_synth.tcl pacer $@ $(TOP_SDC) "$(TOP_MACROS)" \
		$(ECO4_SLICE_VIEWS)/pacer_slice_slow.lib $(ECO4_OWN_RTL) > $(ECO4)/synth.log 2>&1 || { tail -20 $(ECO4)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|worst slack" $(ECO4)/synth.log | head -4

# SPARE PATCH
# scripts/eco4_spares.py writes the change in spare masters over release 1.3's nets, with the
# release pins that it moves. With no net of the new netlist anchored the cone is empty, and the
# equivalence of tools/eco4.mk proves the patch.
ECO4_PATCH ?= $(ECO4)/spare_patch.json
ECO4_SPARE_LOGIC = $(ECO4)/spares.v
ECO4_MOVES = $(ECO4)/moves.tsv

.PHONY: eco4-patch
eco4-patch: $(ECO4_PATCH)

$(ECO4_SPARE_LOGIC) $(ECO4_MOVES) &: $(ECO4)/old.v scripts/eco4_spares.py
	python3 scripts/eco4_spares.py --old $(ECO4)/old.v --verilog $(ECO4_SPARE_LOGIC) --moves $(ECO4_MOVES)

$(ECO4)/cone.stamp: $(ECO4)/old.v $(ECO4)/synth.v $(ECO4_SPARE_LOGIC) $(ECO4_MOVES) FORCE
	$(call stamp,$@,$(ECO4)/old.v $(ECO4)/synth.v scripts/spare_patch.py scripts/eco_patch.py flow/spare_plan.json \
		$(ECO4_SPARE_LOGIC) $(ECO4_MOVES),$(ECO4_SPARE_LOGIC))

$(ECO4)/cone.v $(ECO4)/cone.json $(ECO4)/cone.sdc &: $(ECO4)/cone.stamp
	$(TOP_PIN) python3 scripts/spare_patch.py cone --old $(ECO4)/old.v --new $(ECO4)/synth.v --top pacer \
		--lib $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib --lib $(ECO4_SLICE_VIEWS)/pacer_slice_slow.lib \
		--verilog $(ECO4)/cone.v --map $(ECO4)/cone.json --sdc $(ECO4)/cone.sdc

$(ECO4)/mapped.v: $(ECO4)/cone.v $(ECO4_SPARE_LOGIC) $(ECO4_MOVES)
	python3 scripts/spare_patch.py ports --cone $(ECO4)/cone.v --mapped $(ECO4_SPARE_LOGIC) --moves $(ECO4_MOVES)
	cp $(ECO4_SPARE_LOGIC) $@

$(ECO4_PATCH): $(ECO4)/mapped.v $(ECO4)/cone.json $(ECO4)/cone.stamp
	python3 scripts/spare_patch.py spares --map $(ECO4)/cone.json --mapped $(ECO4)/mapped.v --plan flow/spare_plan.json \
		--prefix eco4 --old-ports --moves $(ECO4_MOVES) --output $@

$(ECO4)/patched.v: $(ECO4_PATCH) $(ECO4)/old.v
	python3 scripts/spare_patch.py apply --old $(ECO4)/old.v --top pacer --patch $(ECO4_PATCH) --prefix eco4 --patched $@

# A copy of release 1.3's netlist whose pready buffer reads its register's QN directly, which
# the patch writer must refuse, since it finds no inverter there to move.
.PHONY: case-eco4-spares
case-eco4-spares: $(ECO4)/old.v
	@mkdir -p $(ECO4)/spares_case
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"BUFx\w+ (\w+) \(\.A\((\w+)\),\s*\.Y\(pready\)\);", text); \
		driver = re.search(r"\.A\((\w+)\),\s*\.Y\(" + match.group(2) + r"\)\);", text); \
		open(sys.argv[2], "w").write(text.replace(match.group(0), match.group(0).replace(match.group(2), driver.group(1), 1)))' \
		$(ECO4)/old.v $(ECO4)/spares_case/old.v
	@! cmp -s $(ECO4)/old.v $(ECO4)/spares_case/old.v
	$(call expect_fail,python3 scripts/eco4_spares.py --old $(ECO4)/spares_case/old.v --verilog $(ECO4)/spares_case/spares.v \
		--moves $(ECO4)/spares_case/moves.tsv > $(ECO4)/spares_case/run.log 2>&1,a netlist whose pready buffer reads the register's QN)
	@cat $(ECO4)/spares_case/run.log
