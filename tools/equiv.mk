# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so each job runs
# in the real path of its folder under build/, with its inputs copied into in/ below it.
# Only exit 0 is a proof. No answer (2), a time-out or a missing input fails the target too.
EQUIV_BUDGET_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,L R SL, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
EQUIV_JOB = python3 $(PROJECT)/tools/equiv/job.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# run_equiv: job folder (the status file holds the exit code, or 124 after the time-out)
define run_equiv
rm -f $(1)/status
cd $$(realpath $(1)) && { timeout $$(( $(EQUIV_BUDGET_S) + 120 )) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
@sed -n 's/.*Verdict: //p' $(1)/eqcheck.out | tail -1
@echo "equivalence exit $$(cat $(1)/status)"
endef

.PHONY: equiv-slice equiv-top case-equiv-slice

# PACER_SLICE
# The last netlist of the slice flow that CI runs: placed, with the scan flops swapped in, the
# chains stitched and the repair buffers in place. The scan outputs are taken off both sides,
# since the RTL ties them low and the stitched chains drive them, and scan_en is held low.
EQUIV_SLICE = $(SLICE)/equiv
EQUIV_SLICE_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,$(SLICE_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv-slice: place-slice
	rm -rf $(EQUIV_SLICE) && mkdir -p $(EQUIV_SLICE)/in
	$(SYNTH_EXE) ref --top pacer_slice $(addprefix --lib ,$(EQUIV_SLICE_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_SLICE)/ref.findings -o $(EQUIV_SLICE)/in/ref.v $(SLICE_RTL) > $(EQUIV_SLICE)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_SLICE)/ref.log; exit 1; }
	cp -r $(SLICE)/stages $(EQUIV_SLICE)/in/stages
	cd $(SLICE_RESULTS) && ODB_FILE=3_place.odb NETLIST=$(EQUIV_SLICE)/placed.v \
		$(PNR_EXE) -exit $(PROJECT)/tools/equiv/write_netlist.tcl > $(EQUIV_SLICE)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_SLICE)/netlist.log; exit 1; }
	python3 tools/equiv/remove_ports.py $(EQUIV_SLICE)/placed.v $(EQUIV_SLICE)/in/net.v pacer_slice scan_out
	cd $(EQUIV_SLICE) && $(EQUIV_JOB) --top pacer_slice --clock clk --const scan_en=0 \
		--ignore-cell TAPCELL_ASAP7_75t_L $(addprefix --lib ,$(EQUIV_SLICE_LIBS)) > job.yaml
	$(call run_equiv,$(EQUIV_SLICE))
	@test "$$(cat $(EQUIV_SLICE)/status)" = 0

# The same job on a copy of the netlist with one gate changed, which must end as not equivalent.
case-equiv-slice: equiv-slice
	rm -rf $(EQUIV_SLICE)_case && mkdir -p $(EQUIV_SLICE)_case
	cp -r $(EQUIV_SLICE)/in $(EQUIV_SLICE)/job.yaml $(EQUIV_SLICE)_case/
	python3 tests/cases/equiv_gate_changed.py $(EQUIV_SLICE)/in/net.v $(EQUIV_SLICE)_case/in/net.v
	$(call run_equiv,$(EQUIV_SLICE)_case)
	@test "$$(cat $(EQUIV_SLICE)_case/status)" = 1

# PACER
# The synthesized top, with the slices and the flow table SRAMs compared at their pins. A read
# past the end of a slice queue is x in the RTL, so the golden's x may take any value.
EQUIV_TOP = $(TOP_BUILD)/equiv
EQUIV_TOP_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,$(TOP_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib) \
	$(SLICE_VIEWS)/pacer_slice_slow.lib

equiv-top: synth-top
	rm -rf $(EQUIV_TOP) && mkdir -p $(EQUIV_TOP)/in
	$(SYNTH_EXE) ref --top pacer $(addprefix --lib ,$(EQUIV_TOP_LIBS)) \
		--findings $(EQUIV_TOP)/ref.findings -o $(EQUIV_TOP)/in/ref.v $(TOP_OWN_RTL) > $(EQUIV_TOP)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_TOP)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(EQUIV_TOP)/ref.findings || true
	cp -r $(TOP_BUILD)/stages $(EQUIV_TOP)/in/stages
	cp $(TOP_BUILD)/synth.v $(EQUIV_TOP)/in/net.v
	cd $(EQUIV_TOP) && $(EQUIV_JOB) --top pacer --clock clk --clock pclk --reset rst_n=0 --reset presetn=0 \
		--golden-x free $(addprefix --lib ,$(EQUIV_TOP_LIBS)) > job.yaml
	$(call run_equiv,$(EQUIV_TOP))
	@test "$$(cat $(EQUIV_TOP)/status)" = 0

# The root Makefile keeps its own default target.
.DEFAULT_GOAL :=
