# RELEASE 1.5
# A metal-only change on release 1.4's free spares at the top, checked as release 1.4 is. The
# used list holds the spares of all three changes, and the GDS is compared with release 1.4's.
ECO5_USED := $(BUILD)/checks_eco5/spares_used.txt
ECO5_CHECKS_VARIABLES = CHECKS=$(BUILD)/checks_eco5 \
	SLICE_SIGNOFF=$(BUILD)/signoff/pacer_slice_eco2 TOP_SIGNOFF=$(BUILD)/signoff/pacer_eco5 \
	TARGETS_SLICE_DEF=$(BUILD)/pacer_slice_eco2/final.def TARGETS_TOP_DEF=$(BUILD)/pacer_eco5/final.def \
	SPARES_TOP_DEF=$(BUILD)/pacer_eco5/final.def SPARES_USED=$(ECO5_USED) \
	GDS_BASE=$(BUILD)/pacer_eco4/final.gds GDS_ECO=$(BUILD)/pacer_eco5/final.gds \
	TOP_DESIGN=$(ECO5_SRC_PATH)/design.json RESET_X_NETLIST=1 TARGETS_SKEW_BOUND=$(ECO2_SKEW_BOUND)

.PHONY: checks-eco5 check-cases-eco5
$(ECO5_USED): $(ECO3_RESULTS)/spares_used.txt $(ECO4_RESULTS)/spares_used.txt $(ECO5_RESULTS)/spares_used.txt
	@mkdir -p $(dir $@)
	cat $^ > $@

checks-eco5: eco5-src $(ECO5_USED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing scan-shift-slice scan-shift-top-used reset-x \
		targets-check spares-top gds-compare reset-ports $(ECO5_CHECKS_VARIABLES)

check-cases-eco5:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-reset-ports case-gds-compare $(ECO5_CHECKS_VARIABLES)
