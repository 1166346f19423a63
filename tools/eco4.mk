# OLD NETLIST AND PROOF OF RELEASE 1.4
# Release 1.3's routed top is written as a netlist, which the patch rules of
# flow/pacer/eco4_rtl.mk read, and the old netlist with the patch is proved equal to the
# resynthesized 1.4 netlist, as release 1.3's was.
ECO4_BASE ?= $(ECO3_RESULTS)
ECO4_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib $(ECO4_SLICE_VIEWS)/pacer_slice_slow.lib

.PHONY: eco4-old eco4-equiv case-eco4-equiv
eco4-old: $(ECO4)/old.v

# OLD NETLIST
$(ECO4)/old.stamp: FORCE
	$(call stamp,$@,$(ECO4_BASE)/6_final.odb tools/equiv/write_netlist.tcl,old)

$(ECO4)/old.v: $(ECO4)/old.stamp
	cd $(ECO4_BASE) && ODB_FILE=6_final.odb NETLIST=$@ $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/tools/equiv/write_netlist.tcl \
		> $(ECO4)/old_netlist.log 2>&1 || { tail -20 $(ECO4)/old_netlist.log; exit 1; }

# EQUIVALENCE
# The old netlist with the patch against the new synthesized one, as release 1.3's patch.
EQUIV_ECO4 = $(ECO4)/equiv
EQUIV_ECO4_JOB = cd $(1) && $(EQUIV_JOB) --top pacer --golden-netlist in/golden.v --clock clk --clock pclk \
	--reset rst_n=0 --reset presetn=0 --const scan_en=0 $(addprefix --ignore-cell ,$(2)) \
	$(addprefix --lib ,$(ECO4_LIBS)) > job.yaml
ECO4_PHYSICAL = $(shell grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(ECO4)/patched.v | sort -u)

eco4-equiv: $(ECO4)/patched.v
	rm -rf $(EQUIV_ECO4) && mkdir -p $(EQUIV_ECO4)/in
	python3 tools/equiv/remove_ports.py $(ECO4)/synth.v $(EQUIV_ECO4)/in/golden.v pacer scan_out
	python3 tools/equiv/remove_ports.py $(ECO4)/patched.v $(EQUIV_ECO4)/in/net.v pacer scan_out
	$(call EQUIV_ECO4_JOB,$(EQUIV_ECO4),$(ECO4_PHYSICAL))
	$(call run_equiv,$(EQUIV_ECO4))
	@test "$$(cat $(EQUIV_ECO4)/status)" = 0

# The same job with one patch gate changed from AND2 to OR2, which must fail.
case-eco4-equiv: eco4-equiv
	rm -rf $(EQUIV_ECO4)_case && mkdir -p $(EQUIV_ECO4)_case
	cp -r $(EQUIV_ECO4)/in $(EQUIV_ECO4)/job.yaml $(EQUIV_ECO4)_case/
	python3 tests/cases/equiv_gate_changed.py --prefix eco4_ $(EQUIV_ECO4)/in/net.v $(EQUIV_ECO4)_case/in/net.v
	$(call run_equiv,$(EQUIV_ECO4)_case)
	@test "$$(cat $(EQUIV_ECO4)_case/status)" != 0
