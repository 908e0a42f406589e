# gazipur_osd in the stock flow, arranged by stage

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/kit.mk
LEVEL_BUILD ?= $(PROJECT_DIR)/build/gazipur_osd
SLICE_VIEW ?= $(PROJECT_DIR)/build/osd_slice/abstract
SLICE_LAYOUT ?= $(PROJECT_DIR)/build/osd_slice/orfs/results/asap7/osd_slice/base

# Design and views
export DESIGN_NAME = gazipur_osd
export DESIGN_NICKNAME = gazipur_osd
export PLATFORM = asap7
export ASAP7_USE_VT = $(VT_FLAVOURS)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/gazipur_osd.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gazipur_osd.sdc
export ADDITIONAL_LEFS = $(SLICE_VIEW)/osd_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW)/osd_slice_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(SLICE_VIEW)/osd_slice_slow.lib
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(SLICE_VIEW)/osd_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# Floorplan: outline from floorplan.py, slices, scan flops
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_DATA = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/gazipur_osd/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer leaves fixed macros alone but puts soft blockages of this
# width round them; at its default of 10 um they closed the top's channels.
export MACRO_PLACE_HALO = 1.08 1.08

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/gazipur_osd/pdn.tcl

# Pins, placed after a first global placement inside the spine's ends
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/gazipur_osd/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7

# Placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/gazipur_osd/after_global_place.tcl
export SCAN_HEADS = u_slice_0/scan_out[0] u_slice_0/scan_out[1] \
  u_slice_1/scan_out[0] u_slice_1/scan_out[1] \
  u_slice_2/scan_out[0] u_slice_2/scan_out[1] \
  u_slice_3/scan_out[0] u_slice_3/scan_out[1] \
  u_slice_4/scan_out[0] u_slice_4/scan_out[1] \
  u_slice_5/scan_out[0] u_slice_5/scan_out[1] \
  u_slice_6/scan_out[0] u_slice_6/scan_out[1] \
  u_slice_7/scan_out[0] u_slice_7/scan_out[1]
export SCAN_TAILS = $(foreach chain,$(shell seq 0 15),scan_out[$(chain)])
export SCAN_CLOCK = clk
export SCAN_OTHER_TAIL = scan_out[15]
export LOCKUPS_EXPECTED = 1

# Routing layers: M7 also runs over the slices; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The slices' clock pins are balanced by the insertion delay of their views.
# after_tree.tcl reads the constraints again for the port budgets and repairs
# both corners.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/gazipur_osd/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/gazipur_osd/after_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(PROJECT_DIR)/constraints/gazipur_osd.sdc

# Repair at both corners
export HOLD_SLACK_MARGIN = 5

# Global route: hold is left to the ECO on extracted wires
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/gazipur_osd/global_route.tcl

# Final: the slices' layout goes into the GDS; the mesh layers get resistance
export ADDITIONAL_GDS = $(SLICE_LAYOUT)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/gazipur_osd/final.tcl
