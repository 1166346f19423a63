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

# The nets that the change reads, kept by name in the 1.3 RTL, and the register whose clock
# leaf each new flop shares (an ungated clk register of the same module). Each scrubber lane's
# offer and retry, as released, are taken over by the same terms gated with the lane's drop. Where
# a net comes in both polarities the patch reads the one with the stronger driver: pickable from
# net8721 (a BUFx3), the late bits of slices 1 and 3 from _11788_ and _11920_ (an XNOR2 and an
# INVx1, not a full adder's sum), since those bits lie on the lateness path into the departure
# queue, and lane 3's bit 25 from _07638_ (an INVx1, not a full adder's sum), which lies on the
# enable of its pending register. Slices 0 and 3 read bit 23 of their lateness from XOR2x2 and
# XNOR2x2 outputs. Release 1.2's netlist has no net for slice 2's bit 23, and slice 1's is a
# full adder's sum on the lateness path, so those two slices form the bit from the borrow into
# it, which the RTL keeps. Each new flop takes the leaf of its slice's candidate register (slice
# 1 that of a time register, as in the second rule).
ECO3_LANES := 0 1 2 3 4 5 6 7
ECO3_ANCHORS := u_successor.pickable \
	$(foreach slice,0 3,$(foreach bit,22 23 24 25,u_successor.g_late[$(slice)].late[$(bit)])) \
	$(foreach slice,1 2,$(foreach bit,22 24 25,u_successor.g_late[$(slice)].late[$(bit)]) u_successor.g_late[$(slice)].g_borrow.borrow) \
	$(foreach lane,$(ECO3_LANES),$(foreach net,past_quarter released_offer released_retry,u_flow_table.u_scrubber.g_lane[$(lane)].$(net)))
ECO3_REPLACE := $(foreach lane,$(ECO3_LANES),u_flow_table.u_scrubber.g_lane[$(lane)].offer=u_flow_table.u_scrubber.g_lane[$(lane)].released_offer \
	u_flow_table.u_scrubber.g_lane[$(lane)].again=u_flow_table.u_scrubber.g_lane[$(lane)].released_retry)
ECO3_PREFER := net8721 _11788_ _11920_ _07638_
ECO3_CLOCKS := u_successor.near_successor_q[0]$$_DFF_P_=u_successor.candidate[0]$$_SDFF_PP0_ \
	u_successor.near_successor_q[1]$$_DFF_P_=u_successor.time_q[1][24]$$_DFF_P_ \
	u_successor.near_successor_q[2]$$_DFF_P_=u_successor.candidate[2]$$_SDFF_PP0_ \
	u_successor.near_successor_q[3]$$_DFF_P_=u_successor.candidate[3]$$_SDFF_PP0_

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
		$(ECO3_SPARE_LOGIC),$(ECO3_ANCHORS) $(ECO3_REPLACE) $(ECO3_CLOCKS) $(ECO3_PREFER) $(ECO3_SPARE_LOGIC) \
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
# The late bits feed the lateness path into the departure queue with little slack, so the
# mapping keeps their spares near their drivers. Each new flop stays near its clock register,
# since its branch off the leaf must keep the clock slew limit, and its output, which a weak
# SDFHx1 drives, stays short.
ECO3_LATE_BITS := net5868 net5469 _11700_ _11799_ _11788_ _11790_ _11759_ _11757_ _12009_ _12011_ net5342 \
	_11969_ _11920_ _11921_ _12014_ _11908_
ECO3_QUARTER_BITS := net5311 net5465 _07544_ _07638_ _07726_ _07813_ _07901_ _07916_
ECO3_WEIGHTS := $(addsuffix =16,$(ECO3_LATE_BITS) $(ECO3_QUARTER_BITS)) \
	$(foreach slice,0 1 2 3,eco3_u_successor_near_successor_q_$(slice)_qn=16 clock:u_successor.near_successor_q[$(slice)]$$_DFF_P_=12)
ECO3_EXTRA_INPUTS :=
ECO3_EXTRA_REWIRES :=

$(ECO3)/mapped_synth.v: $(ECO3)/cone.v $(ECO3)/cone.sdc
	python3 scripts/spare_patch.py barred --plan flow/spare_plan.json --allow TIELOx1_ASAP7_75t_L \
		$(addprefix --lib ,$(ECO3_MAP_LIBS)) > $(ECO3)/barred.txt
	$(SYNTH_EXE) --top spare_logic $(addprefix --lib ,$(ECO3_MAP_LIBS)) $$(sed 's/[^ ]*/--dont-use &/g' $(ECO3)/barred.txt) \
		--sdc $(ECO3)/cone.sdc --same-polarity -o $@ $< > $(ECO3)/mapped.log 2>&1 || { tail -20 $(ECO3)/mapped.log; exit 1; }
	@grep -E "FLOW-040" $(ECO3)/mapped.log

$(ECO3)/mapped.v: $(if $(ECO3_SPARE_LOGIC),$(ECO3)/cone.v,$(ECO3)/mapped_synth.v)
	$(if $(ECO3_SPARE_LOGIC),python3 scripts/spare_patch.py ports --cone $(ECO3)/cone.v --mapped $(ECO3_SPARE_LOGIC) \
		$(addprefix --extra-output ,$(foreach item,$(ECO3_EXTRA_REWIRES),$(firstword $(subst =, ,$(item))))) && cp $(ECO3_SPARE_LOGIC) $@,cp $< $@)

$(ECO3_PATCH): $(ECO3)/mapped.v $(ECO3)/cone.json $(ECO3)/cone.stamp
	python3 scripts/spare_patch.py spares --map $(ECO3)/cone.json --mapped $(ECO3)/mapped.v --plan flow/spare_plan.json \
		$(if $(ECO3_SPARE_LOGIC),$(addprefix --extra-input ,$(ECO3_EXTRA_INPUTS)) $(addprefix --rewire ,$(ECO3_EXTRA_REWIRES))) \
		$(foreach item,$(ECO3_WEIGHTS),--weight '$(item)') --output $@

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

# The same job with one patch gate changed from AND2 to OR2, which must end as not equivalent.
case-eco3-equiv: eco3-equiv
	rm -rf $(EQUIV_ECO3)_case && mkdir -p $(EQUIV_ECO3)_case
	cp -r $(EQUIV_ECO3)/in $(EQUIV_ECO3)/job.yaml $(EQUIV_ECO3)_case/
	python3 tests/cases/equiv_gate_changed.py --prefix eco3_ $(EQUIV_ECO3)/in/net.v $(EQUIV_ECO3)_case/in/net.v
	$(call run_equiv,$(EQUIV_ECO3)_case)
	@test "$$(cat $(EQUIV_ECO3)_case/status)" = 1
