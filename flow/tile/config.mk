export PLATFORM = asap7
export DESIGN_NAME = wfsa_tile
export DESIGN_NICKNAME = wfsa_tile

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TILE_FLOW_DIR := $(PROJECT_DIR)/flow/tile

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/wfsa_tile_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/wfsa_tile*.sv))) \
                       $(PROJECT_DIR)/rtl/wfsa_clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/wfsa_tile.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The platform sets its own list after this file is read, so override keeps
# ours. Flip-flops and latches come from LVT alone, DFFHQx4 has no scan twin,
# and the x1p and xp cells crowd the pins.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                          DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                          DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
export DONT_USE_CELLS

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The core is sized on the synthesized area, before the scan swap. Scan flops
# add about 13% to it, and taps, port buffers and the early repairs about 3%,
# so a core sized at 49.6% is 58% full after global placement.
export CORE_UTILIZATION = 49.6
export CORE_ASPECT_RATIO = 0.711
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Flops become scan flops after the floorplan, and the four chains are
# stitched by location after global placement. The pins are placed with the
# floorplan, so the flow skips its placement without pins and the chains
# cannot be stitched there.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/stitch.tcl
export SCAN_CHAINS = core_clk 4
export PRE_RESIZE_TCL = $(TILE_FLOW_DIR)/scan_ports.tcl

# PLACEMENT
# The pins are placed with the floorplan. The placement stages must still see
# FOOTPRINT_TCL, or they place the pins again, so no variable is erased
# between stages.
export KEEP_VARS = 1
export PLACE_DENSITY_LB_ADDON = 0.10

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the constraints have been read again
# against the built tree. SDC_FILE is gone by then, so it is passed on under a
# name of our own.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE = $(SDC_FILE)
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/scan/order.tcl

# TIMING REPAIR
# Hold at every tile endpoint within 30 ps of its limit reads within 0.05 ps
# of the same endpoint in flat timing of the release-1.2 top, so the margin
# is only an allowance for the repair's wire estimates.
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M6

# RESTARTS
# The flow does not watch this file or the hooks, so a change of these
# settings restarts it at the floorplan, and a change of a clock hook at the
# clock tree.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/2_1_floorplan.odb: $(TILE_FLOW_DIR)/config.mk $(PROJECT_DIR)/flow/scan/swap.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_3_place_gp.odb: $(PROJECT_DIR)/flow/scan/stitch.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_4_place_resized.odb: $(TILE_FLOW_DIR)/scan_ports.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/4_1_cts.odb: $(TILE_FLOW_DIR)/cts.tcl $(TILE_FLOW_DIR)/post_cts.tcl \
    $(PROJECT_DIR)/flow/scan/order.tcl
