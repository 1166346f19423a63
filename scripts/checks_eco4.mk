# RELEASE 1.4
# A metal-only change on release 1.3's free spares at the top, checked as release 1.3 is. The
# used list holds the spares of both changes, and the GDS is compared with release 1.3's.
ECO4_USED := $(BUILD)/checks_eco4/spares_used.txt
ECO4_CHECKS_VARIABLES = CHECKS=$(BUILD)/checks_eco4 \
	SLICE_SIGNOFF=$(BUILD)/signoff/pacer_slice_eco2 TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco4 \
	TARGETS_SLICE_DEF=$(BUILD)/pacer_slice_eco2/final.def TARGETS_TOP_DEF=$(BUILD)/pacer_eco4/final.def \
	SPARES_TOP_DEF=$(BUILD)/pacer_eco4/final.def SPARES_USED=$(ECO4_USED) \
	GDS_BASE=$(BUILD)/pacer_eco3/final.gds GDS_ECO=$(BUILD)/pacer_eco4/final.gds \
	TOP_DESIGN=$(ECO4_SRC_PATH)/design.json RESET_X_NETLIST=1 TARGETS_SKEW_BOUND=$(ECO2_SKEW_BOUND)

# RESET FALL AT THE PORTS
# The fall of each reset pin through its synchronizer's clear to the outputs that the
# synchronizer gates, at SS, held to the reset pins' bound of one clk period. OpenSTA runs it,
# since the router's timer has no switch for clear arcs.
RESET_PORTS_DIR ?= $(CHECKS)/reset_ports
RESET_PORTS_BOUND_PS ?= 1250
RESET_PORTS_PAIRS := rst_n:cmd_ready,dep_valid presetn:pready,pslverr,prdata[*]

.PHONY: reset-ports case-reset-ports
reset-ports:
	@mkdir -p $(RESET_PORTS_DIR)
	-RESET_PORTS_CORNER=SS RESET_PORTS_BOUND_PS=$(RESET_PORTS_BOUND_PS) RESET_PORTS_PAIRS="$(RESET_PORTS_PAIRS)" \
		RESET_PORTS_LIBERTY="$(call flat_liberty,SS)" RESET_PORTS_TOP_NETLIST=$(TOP_NETLIST) \
		RESET_PORTS_SLICE_NETLIST=$(SLICE_NETLIST) RESET_PORTS_SDC=$(TOP_SDC) \
		RESET_PORTS_TOP_SPEF=$(subst %,SS,$(TOP_SPEF)) RESET_PORTS_SLICE_SPEF=$(subst %,SS,$(SLICE_SPEF)) \
		sta -no_splash -exit scripts/reset_ports.tcl > $(RESET_PORTS_DIR)/SS.log 2>&1; echo "timer exit $$?" >> $(RESET_PORTS_DIR)/SS.log
	@grep -E "^reset_ports: .* (over|no path)|^RESET_PORTS" $(RESET_PORTS_DIR)/SS.log; \
		sort -t' ' -k5 -g $(RESET_PORTS_DIR)/SS.log | grep "^reset_ports:" | tail -2
	tclsh scripts/run_verdict.tcl $(RESET_PORTS_DIR)/SS.log RESET_PORTS

# The same run with a bound of 100 ps, which the paths through the synchronizers' clear exceed.
case-reset-ports:
	$(call expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-ports RESET_PORTS_BOUND_PS=100 \
		RESET_PORTS_DIR=$(CHECKS)/cases/reset_ports,a bound of 100 ps on the reset pins' fall)

.PHONY: checks-eco4 check-cases-eco4
$(ECO4_USED): $(ECO3_RESULTS)/spares_used.txt $(ECO4_RESULTS)/spares_used.txt
	@mkdir -p $(dir $@)
	cat $^ > $@

checks-eco4: eco4-src $(ECO4_USED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing scan-shift-slice scan-shift-top-used reset-x \
		targets-check spares-top gds-compare reset-ports $(ECO4_CHECKS_VARIABLES)

check-cases-eco4:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-reset-ports case-gds-compare $(ECO4_CHECKS_VARIABLES)
