# osd_slice in the stock flow, arranged by stage

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/kit.mk
LEVEL_BUILD ?= $(PROJECT_DIR)/build/osd_slice

# Design and views
export DESIGN_NAME = osd_slice
export DESIGN_NICKNAME = osd_slice
export PLATFORM = asap7
export ASAP7_USE_VT = $(VT_FLAVOURS)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/osd_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/osd_slice.sdc
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# Floorplan: outline from floorplan.py, pins, macros, scan flops
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_DATA = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/osd_slice/pins.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/osd_slice/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer leaves fixed macros alone but puts soft blockages of this
# width round them; at its default of 10 um they closed the top's channels.
export MACRO_PLACE_HALO = 1.08 1.08
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/osd_slice/gates.tcl

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/osd_slice/pdn.tcl

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_HEADS = scan_in[0] scan_in[1]
export SCAN_TAILS = scan_out[0] scan_out[1]
export SCAN_CLOCK = clk

# Clock tree
# The tree is built without the memories; after_tree.tcl hangs them on it,
# reads the constraints again for the port budgets and repairs both corners.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/osd_slice/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/osd_slice/after_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(PROJECT_DIR)/constraints/osd_slice.sdc

# Repair at both corners
export HOLD_SLACK_MARGIN = 10

# Routing layers: the slice keeps to M1-M6 and leaves M7 to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
