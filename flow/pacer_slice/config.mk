export DESIGN_NAME = pacer_slice
export DESIGN_NICKNAME = pacer_slice
export PLATFORM = asap7

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS = $(PROJECT)/flow/scripts

# SYNTHESIS
# The netlist comes from the project's own synthesis step in build/pacer_slice.
export SYNTH_NETLIST_FILES = $(PROJECT)/build/pacer_slice/synth.v
export SDC_FILE = $(PROJECT)/constraints/pacer_slice.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Four leaf macros stacked on each side edge set the height (4 x 42 um plus margins). The width
# gives 52% utilization of the core by the scan netlist and the macros.
export DIE_AREA = 0 0 101.088 176.04
export CORE_AREA = 1.08 1.08 100.008 174.96
export FOOTPRINT_TCL = $(SCRIPTS)/slice_pins.tcl
export PIN_EDGE_MARGIN = 24
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export HOLD_STRIP_WIDTH = 2.0
export MACRO_STACK_GAP = 1.08
export L1_EAST_SHIFT = 4.0

# POWER GRID
export PDN_TCL = $(SCRIPTS)/slice_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export PACER_SDC = $(SDC_FILE)
# Hold is repaired to 25 ps, which leaves room for the few ps that flat timing of the top loses
# inside a block. At 10 ps the routed slice also passed, with less setup slack in hand.
export HOLD_SLACK_MARGIN = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
