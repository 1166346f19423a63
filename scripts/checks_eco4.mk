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

.PHONY: checks-eco4
$(ECO4_USED): $(ECO3_RESULTS)/spares_used.txt $(ECO4_RESULTS)/spares_used.txt
	@mkdir -p $(dir $@)
	cat $^ > $@

checks-eco4: eco4-src $(ECO4_USED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing scan-shift-slice scan-shift-top-used reset-x \
		targets-check spares-top gds-compare $(ECO4_CHECKS_VARIABLES)
