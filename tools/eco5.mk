# OLD NETLIST AND PROOF OF RELEASE 1.5
# Release 1.4's routed top is written as a netlist, which the patch rules of
# flow/pacer/eco5_rtl.mk read, and the old netlist with the patch is proved equal to the
# resynthesized 1.5 netlist, as release 1.4's was.
ECO5_BASE ?= $(ECO4_RESULTS)
ECO5_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib $(ECO5_SLICE_VIEWS)/pacer_slice_slow.lib

.PHONY: eco5-old eco5-equiv case-eco5-equiv
eco5-old: $(ECO5)/old.v

# OLD NETLIST
$(ECO5)/old.stamp: FORCE
	$(call stamp,$@,$(ECO5_BASE)/6_final.odb tools/equiv/write_netlist.tcl,old)

$(ECO5)/old.v: $(ECO5)/old.stamp
	cd $(ECO5_BASE) && ODB_FILE=6_final.odb NETLIST=$@ $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/tools/equiv/write_netlist.tcl \
		> $(ECO5)/old_netlist.log 2>&1 || { tail -20 $(ECO5)/old_netlist.log; exit 1; }

# EQUIVALENCE
# The old netlist with the patch against the new synthesized one, as release 1.3's patch.
EQUIV_ECO5 = $(ECO5)/equiv
EQUIV_ECO5_JOB = cd $(1) && $(EQUIV_JOB) --top pacer --golden-netlist in/golden.v --clock clk --clock pclk \
	--reset rst_n=0 --reset presetn=0 --const scan_en=0 $(addprefix --ignore-cell ,$(2)) \
	$(addprefix --lib ,$(ECO5_LIBS)) > job.yaml
ECO5_PHYSICAL = $(shell grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(ECO5)/patched.v | sort -u)

eco5-equiv: $(ECO5)/patched.v
	rm -rf $(EQUIV_ECO5) && mkdir -p $(EQUIV_ECO5)/in
	python3 tools/equiv/remove_ports.py $(ECO5)/synth.v $(EQUIV_ECO5)/in/golden.v pacer scan_out
	python3 tools/equiv/remove_ports.py $(ECO5)/patched.v $(EQUIV_ECO5)/in/net.v pacer scan_out
	$(call EQUIV_ECO5_JOB,$(EQUIV_ECO5),$(ECO5_PHYSICAL))
	$(call run_equiv,$(EQUIV_ECO5))
	@test "$$(cat $(EQUIV_ECO5)/status)" = 0

# The same job with the patch's NAND2 changed to a NOR2, which must fail.
case-eco5-equiv: eco5-equiv
	rm -rf $(EQUIV_ECO5)_case && mkdir -p $(EQUIV_ECO5)_case
	cp -r $(EQUIV_ECO5)/in $(EQUIV_ECO5)/job.yaml $(EQUIV_ECO5)_case/
	python3 tests/cases/equiv_gate_changed.py --prefix eco5_ --gate NAND2x1 NOR2x1 $(EQUIV_ECO5)/in/net.v $(EQUIV_ECO5)_case/in/net.v
	$(call run_equiv,$(EQUIV_ECO5)_case)
	@test "$$(cat $(EQUIV_ECO5)_case/status)" != 0
