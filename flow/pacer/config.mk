export DESIGN_NAME = pacer
export DESIGN_NICKNAME = pacer
export PLATFORM = asap7

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS = $(PROJECT)/flow/scripts
TOP_BUILD ?= $(PROJECT)/build/pacer_top

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with the slices and SRAMs as black boxes.
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(PROJECT)/constraints/pacer.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SLICE VIEWS
# The slice abstract and its timing view per corner. SLICE_VIEWS points at the slice's own
# hand-off views once they exist, or at an early abstract written into the top's build folder.
SLICE_VIEWS ?= $(TOP_BUILD)/slice
export SLICE_LEF = $(SLICE_VIEWS)/pacer_slice.lef
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/pacer_slice_slow.lib
export SLICE_FAST_LIB = $(SLICE_VIEWS)/pacer_slice_fast.lib

# CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_FAST_LIB)

# FLOORPLAN
# The outline follows from the slice abstract: the smallest 1.5:1 die that holds the slice row
# and a slice over an upright flow-table strip.
export DIE_AREA := $(shell tclsh $(SCRIPTS)/top_outline.tcl $(SLICE_LEF) die)
export CORE_AREA := $(shell tclsh $(SCRIPTS)/top_outline.tcl $(SLICE_LEF) core)
export FOOTPRINT_TCL = $(SCRIPTS)/top_pins.tcl
export SOUTH_PIN_ORDER = $(PROJECT)/flow/pacer/south_pins.txt
export POST_FLOORPLAN_TCL = $(SCRIPTS)/top_post_floorplan.tcl
# The synchronizers stay off the chains, so no chain ends on a first stage. The reset
# synchronizers have an asynchronous reset and no scan twin.
export SCAN_EXCLUDE = u_init_done.* u_handshake.u_acknowledge.* u_handshake.u_pclk_reset.* u_handshake.u_request.*

# MACROS
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# POWER GRID
export PDN_TCL = $(SCRIPTS)/top_pdn.tcl

# PLACEMENT
# The top's own cells cover about 1% of the core, so the density target alone sets how far the
# placer spreads them. 0.35 gave the best slack of the targets from 0.25 to 0.45.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/top_place_repair.tcl

# CLOCK TREE
# The SRAM clock pins leave the clock net before the tree and join the register tree after it.
# Timing repair waits until the constraints are read again on the built tree.
export PRE_CTS_TCL = $(SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/top_post_cts.tcl
export PACER_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# ROUTING
# M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
# The slice GDS is merged into the top's. The SRAMs have no layout and stay empty cells.
SLICE_GDS ?= $(PROJECT)/build/pacer_slice/final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# REPORTS
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/top_layer_rc.tcl
