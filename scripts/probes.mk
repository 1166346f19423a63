# PROBES
# Runs that measure a figure of the documents. They are not checks, and neither make signoff nor
# CI runs them.

# Wait states of a read set up just after a reset (runs/reset_read_wait_1.rst and
# runs/reset_read_wait_2.rst), on the RTL of releases 1.0, 1.1 (also 1.2's), 1.3, 1.4 and 1.5.
PROBE_READ_DIR ?= $(BUILD)/probe_reset_read
PROBE_READ_JOBS ?= 8
PROBE_READ_BENCH := $(abspath runs/reset_read_wait_1_probe.sv)
PROBE_READ_SETS = 1_0:design.json 1_1:$(ECO1_SRC)/design.json 1_3:$(ECO3_SRC)/design.json \
	1_4:$(ECO4_SRC)/design.json 1_5:$(ECO5_SRC)/design.json

.PHONY: probe-reset-read
probe-reset-read: $(CHECK_CELLS) eco1-src eco3-src eco4-src eco5-src
	@status=0; for set in $(PROBE_READ_SETS); do \
		release=$${set%%:*}; design=$${set#*:}; echo "release $$release"; \
		PROBE_SIM="$(CHECK_SIM)" scripts/probe_reset_read.sh $(PROBE_READ_DIR)/$$release $(PROBE_READ_JOBS) \
			$$design $(CHECK_CELLS) "$(MACRO_MODELS)" $(PROBE_READ_BENCH) || status=1; \
	done; exit $$status
