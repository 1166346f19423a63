# ECO PATCH AND ITS PROOF
# The routed top of release 1.0 is written as a netlist, scripts/eco_patch.py computes the patch
# from it to the resynthesized patched RTL (build/pacer_eco1/synth.v), and the patched netlist is
# proved equal to the new one. The layout stage in flow/pacer/eco1.mk applies the patch.
ECO1_BASE ?= $(TOP_RESULTS)
ECO1_PREFIX := eco1
ECO1_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib $(SLICE_VIEWS)/pacer_slice_slow.lib

.PHONY: eco1-old eco1-patch eco1-equiv case-eco1-equiv
eco1-old: $(ECO1)/old.v
eco1-patch: $(ECO1)/patch.json

# OLD NETLIST
# The released database stays read-only: the netlist is written into the ECO folder.
$(ECO1)/old.stamp: FORCE
	$(call stamp,$@,$(ECO1_BASE)/6_final.odb tools/equiv/write_netlist.tcl,old)

$(ECO1)/old.v: $(ECO1)/old.stamp
	cd $(ECO1_BASE) && ODB_FILE=6_final.odb NETLIST=$@ $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/tools/equiv/write_netlist.tcl \
		> $(ECO1)/old_netlist.log 2>&1 || { tail -20 $(ECO1)/old_netlist.log; exit 1; }

# PATCH
$(ECO1)/netlist_patch.stamp: $(ECO1)/old.v $(ECO1)/synth.v FORCE
	$(call stamp,$@,$(ECO1)/old.v $(ECO1)/synth.v scripts/eco_patch.py $(SLICE_VIEWS)/pacer_slice_slow.lib,$(ECO1_PREFIX))

$(ECO1)/patch.json $(ECO1)/patched.v &: $(ECO1)/netlist_patch.stamp
	python3 scripts/eco_patch.py --old $(ECO1)/old.v --new $(ECO1)/synth.v --top pacer \
		--lib $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib --lib $(SLICE_VIEWS)/pacer_slice_slow.lib --prefix $(ECO1_PREFIX) \
		--patch $(ECO1)/patch.json --patched $(ECO1)/patched.v 2> $(ECO1)/patch.log || { tail -20 $(ECO1)/patch.log; exit 1; }
	@tail -3 $(ECO1)/patch.log

# EQUIVALENCE
# The patched netlist against the new synthesized one, register by register. Both lose scan_out,
# which the new netlist takes from the slices and ties low and the chains drive in the old one,
# and scan_en is held low. Taps, fill and decaps have no pins and are left out.
EQUIV_ECO1 = $(ECO1)/equiv
EQUIV_ECO1_JOB = cd $(1) && $(EQUIV_JOB) --top pacer --golden-netlist in/golden.v --clock clk --clock pclk \
	--reset rst_n=0 --reset presetn=0 --const scan_en=0 $(addprefix --ignore-cell ,$(2)) \
	$(addprefix --lib ,$(ECO1_LIBS)) > job.yaml
ECO1_PHYSICAL = $(shell grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(ECO1)/patched.v | sort -u)

eco1-equiv: $(ECO1)/patch.json
	rm -rf $(EQUIV_ECO1) && mkdir -p $(EQUIV_ECO1)/in
	python3 tools/equiv/remove_ports.py $(ECO1)/synth.v $(EQUIV_ECO1)/in/golden.v pacer scan_out
	python3 tools/equiv/remove_ports.py $(ECO1)/patched.v $(EQUIV_ECO1)/in/net.v pacer scan_out
	$(call EQUIV_ECO1_JOB,$(EQUIV_ECO1),$(ECO1_PHYSICAL))
	$(call run_equiv,$(EQUIV_ECO1))
	@test "$$(cat $(EQUIV_ECO1)/status)" = 0

# The same job on a copy of the patched netlist with one added gate changed, which must end as
# not equivalent.
case-eco1-equiv: eco1-equiv
	rm -rf $(EQUIV_ECO1)_case && mkdir -p $(EQUIV_ECO1)_case
	cp -r $(EQUIV_ECO1)/in $(EQUIV_ECO1)/job.yaml $(EQUIV_ECO1)_case/
	python3 tests/cases/equiv_gate_changed.py --prefix $(ECO1_PREFIX)_ $(EQUIV_ECO1)/in/net.v $(EQUIV_ECO1)_case/in/net.v
	$(call run_equiv,$(EQUIV_ECO1)_case)
	@test "$$(cat $(EQUIV_ECO1)_case/status)" = 1
