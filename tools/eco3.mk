# METAL-ONLY PATCH OF RELEASE 1.3 AND ITS PROOF
# Release 1.2's routed top is written as a netlist. scripts/spare_patch.py takes from the
# resynthesized 1.3 netlist the logic between the nets that the RTL keeps by name (and the
# registers) and the new registers and the replacing nets, finds those nets in the old netlist,
# and writes it as a module, which synthesis maps onto the spare masters alone. The patch in
# spare types goes to the layout stage (flow/pacer/eco3.mk), and the old netlist with the patch
# is proved equal to the new one.
ECO3_BASE ?= $(ECO2_RESULTS)
ECO3_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib $(ECO3_SLICE_VIEWS)/pacer_slice_slow.lib
ECO3_PATCH ?= $(ECO3)/spare_patch.json

# The fourth late-leaf rule changes logic that release 1.2's netlist merges with the rest of the
# queue, so it is mapped by hand (ECO3_SPARE_LOGIC with its pin moves ECO3_MOVES) and no net of the
# new netlist is anchored. The cone is then empty, and the equivalence below proves the patch.
ECO3_ANCHORS :=
ECO3_REPLACE :=
ECO3_PREFER :=
ECO3_CLOCKS :=

# Every cell of the spare masters' libraries but those masters and the low tie is barred.
ECO3_MAP_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

.PHONY: eco3-old eco3-patch eco3-equiv case-eco3-equiv
eco3-old: $(ECO3)/old.v
eco3-patch: $(ECO3_PATCH)

# OLD NETLIST
$(ECO3)/old.stamp: FORCE
	$(call stamp,$@,$(ECO3_BASE)/6_final.odb tools/equiv/write_netlist.tcl,old)

$(ECO3)/old.v: $(ECO3)/old.stamp
	cd $(ECO3_BASE) && ODB_FILE=6_final.odb NETLIST=$@ $(TOP_PIN) $(PNR_EXE) -exit $(PROJECT)/tools/equiv/write_netlist.tcl \
		> $(ECO3)/old_netlist.log 2>&1 || { tail -20 $(ECO3)/old_netlist.log; exit 1; }

# CONE, SPARE MAP AND PATCH
$(ECO3)/cone.stamp: $(ECO3)/old.v $(ECO3)/synth.v FORCE
	$(call stamp,$@,$(ECO3)/old.v $(ECO3)/synth.v scripts/spare_patch.py scripts/eco_patch.py flow/spare_plan.json \
		$(ECO3_SPARE_LOGIC) $(ECO3_MOVES),$(ECO3_ANCHORS) $(ECO3_REPLACE) $(ECO3_CLOCKS) $(ECO3_PREFER) $(ECO3_SPARE_LOGIC) \
		$(ECO3_EXTRA_INPUTS) $(ECO3_EXTRA_REWIRES) $(ECO3_WEIGHTS))

$(ECO3)/cone.v $(ECO3)/cone.json $(ECO3)/cone.sdc &: $(ECO3)/cone.stamp
	$(TOP_PIN) python3 scripts/spare_patch.py cone --old $(ECO3)/old.v --new $(ECO3)/synth.v --top pacer \
		--lib $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib --lib $(ECO3_SLICE_VIEWS)/pacer_slice_slow.lib \
		$(foreach item,$(ECO3_ANCHORS),--anchor '$(item)') $(foreach item,$(ECO3_REPLACE),--replace '$(item)') \
		$(foreach item,$(ECO3_CLOCKS),--clock-register '$(item)') $(addprefix --prefer ,$(ECO3_PREFER)) \
		--verilog $(ECO3)/cone.v --map $(ECO3)/cone.json --sdc $(ECO3)/cone.sdc

# The cone mapped by synthesis onto the spare masters alone. A module mapped by hand with the
# cone's ports (ECO3_SPARE_LOGIC) can stand in its place, with old nets and outputs of its own
# onto release pins that read the changed nets; the equivalence below proves either. The third
# rule's lanes gate their own offer and retry, so the cone holds the whole change and synthesis
# maps it.
ECO3_SPARE_LOGIC ?=
ECO3_MOVES ?=
# Each queue's new op_valid feeds its transfer gate nearby and, through a spare buffer, the slice's
# pin far off. The buffer and the gate stay by the transfer gate, so that the long wire hangs on
# the buffer and not on the gate, which lies on the path from the pick to the age table.
ECO3_WEIGHTS := $(foreach queue,0 1 2 3,eco3_q$(queue)_op_valid=16)
ECO3_EXTRA_INPUTS :=
ECO3_EXTRA_REWIRES :=

$(ECO3)/mapped_synth.v: $(ECO3)/cone.v $(ECO3)/cone.sdc
	python3 scripts/spare_patch.py barred --plan flow/spare_plan.json --allow TIELOx1_ASAP7_75t_L \
		$(addprefix --lib ,$(ECO3_MAP_LIBS)) > $(ECO3)/barred.txt
	$(SYNTH_EXE) --top spare_logic $(addprefix --lib ,$(ECO3_MAP_LIBS)) $$(sed 's/[^ ]*/--dont-use &/g' $(ECO3)/barred.txt) \
		--sdc $(ECO3)/cone.sdc --same-polarity -o $@ $< > $(ECO3)/mapped.log 2>&1 || { tail -20 $(ECO3)/mapped.log; exit 1; }
	@grep -E "FLOW-040" $(ECO3)/mapped.log

$(ECO3)/mapped.v: $(if $(ECO3_SPARE_LOGIC),$(ECO3)/cone.v,$(ECO3)/mapped_synth.v)
	$(if $(ECO3_SPARE_LOGIC),python3 scripts/spare_patch.py ports --cone $(ECO3)/cone.v --mapped $(ECO3_SPARE_LOGIC) $(if $(ECO3_MOVES),--moves $(ECO3_MOVES)) \
		$(addprefix --extra-output ,$(foreach item,$(ECO3_EXTRA_REWIRES),$(firstword $(subst =, ,$(item))))) && cp $(ECO3_SPARE_LOGIC) $@,cp $< $@)

$(ECO3_PATCH): $(ECO3)/mapped.v $(ECO3)/cone.json $(ECO3)/cone.stamp
	python3 scripts/spare_patch.py spares --map $(ECO3)/cone.json --mapped $(ECO3)/mapped.v --plan flow/spare_plan.json \
		$(if $(ECO3_SPARE_LOGIC),--old-ports $(if $(ECO3_MOVES),--moves $(ECO3_MOVES)) $(addprefix --extra-input ,$(ECO3_EXTRA_INPUTS)) \
			$(addprefix --rewire ,$(ECO3_EXTRA_REWIRES))) \
		$(foreach item,$(ECO3_WEIGHTS),--weight '$(item)') --output $@

# The hand-mapped module with one cell input on a net that it does not declare, which the patch
# step must refuse, since the net would be an open wire of the patch.
.PHONY: case-eco3-patch
case-eco3-patch: $(ECO3)/mapped.v $(ECO3)/cone.json
	@mkdir -p $(ECO3)/patch_case
	sed -E '0,/^ *[A-Z].*\(\.A\(old_/s/\(\.A\(old_([A-Za-z0-9_]+)\)/(.A(undeclared_\1)/' $(ECO3)/mapped.v > $(ECO3)/patch_case/mapped.v
	@! cmp -s $(ECO3)/mapped.v $(ECO3)/patch_case/mapped.v
	@! python3 scripts/spare_patch.py spares --map $(ECO3)/cone.json --mapped $(ECO3)/patch_case/mapped.v --plan flow/spare_plan.json \
		--old-ports $(if $(ECO3_MOVES),--moves $(ECO3_MOVES)) --output $(ECO3)/patch_case/spare_patch.json
	@echo "case-eco3-patch: refused as it must"

$(ECO3)/patched.v: $(ECO3_PATCH) $(ECO3)/old.v
	python3 scripts/spare_patch.py apply --old $(ECO3)/old.v --top pacer --patch $(ECO3_PATCH) --patched $@

# EQUIVALENCE
# The old netlist with the patch against the new synthesized one, as release 1.1's patch: both
# lose scan_out, scan_en is held low, and taps, fill and decaps are left out. The new flops sit
# off the chains here; the layout stage puts them on.
EQUIV_ECO3 = $(ECO3)/equiv
EQUIV_ECO3_JOB = cd $(1) && $(EQUIV_JOB) --top pacer --golden-netlist in/golden.v --clock clk --clock pclk \
	--reset rst_n=0 --reset presetn=0 --const scan_en=0 $(addprefix --ignore-cell ,$(2)) \
	$(addprefix --lib ,$(ECO3_LIBS)) > job.yaml
ECO3_PHYSICAL = $(shell grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(ECO3)/patched.v | sort -u)

eco3-equiv: $(ECO3)/patched.v
	rm -rf $(EQUIV_ECO3) && mkdir -p $(EQUIV_ECO3)/in
	python3 tools/equiv/remove_ports.py $(ECO3)/synth.v $(EQUIV_ECO3)/in/golden.v pacer scan_out
	python3 tools/equiv/remove_ports.py $(ECO3)/patched.v $(EQUIV_ECO3)/in/net.v pacer scan_out
	$(call EQUIV_ECO3_JOB,$(EQUIV_ECO3),$(ECO3_PHYSICAL))
	$(call run_equiv,$(EQUIV_ECO3))
	@test "$$(cat $(EQUIV_ECO3)/status)" = 0

# The same job with one patch gate changed from AND2 to OR2, which must fail. The fourth rule's
# first AND2 decodes a finishing slot, whose fault shows only several cycles into a run of sets,
# and the checker can end there with no answer (exit 2) instead of a counterexample (exit 1);
# only exit 0 passes, so either fails eco3-equiv.
case-eco3-equiv: eco3-equiv
	rm -rf $(EQUIV_ECO3)_case && mkdir -p $(EQUIV_ECO3)_case
	cp -r $(EQUIV_ECO3)/in $(EQUIV_ECO3)/job.yaml $(EQUIV_ECO3)_case/
	python3 tests/cases/equiv_gate_changed.py --prefix eco3_ $(EQUIV_ECO3)/in/net.v $(EQUIV_ECO3)_case/in/net.v
	$(call run_equiv,$(EQUIV_ECO3)_case)
	@test "$$(cat $(EQUIV_ECO3)_case/status)" != 0
