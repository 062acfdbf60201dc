export PLATFORM = asap7
export DESIGN_NAME = wfsa_top
export DESIGN_NICKNAME = wfsa_top

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/top
MACRO_DIR := $(FLOW_HOME)/platforms/asap7

# TILE ABSTRACT
# Written from the placed tile, one timing view a corner.
TILE_VIEWS ?= $(PROJECT_DIR)/build/flow-top/tile
TILE_LEF = $(TILE_VIEWS)/wfsa_tile.lef
TILE_SLOW_LIB = $(TILE_VIEWS)/wfsa_tile_slow.lib
TILE_FAST_LIB = $(TILE_VIEWS)/wfsa_tile_fast.lib

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = wfsa_tile
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/wfsa_top.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The platform sets its own list after this file is read, so override keeps
# ours. As in the tile, flip-flops and latches come from LVT alone.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                          DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                          DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
export DONT_USE_CELLS

# MACROS
# The tile buffer's LEF is a run-time copy with M4 obstructed up to its pin
# edge (make macro-views). The kit's abstract leaves a 0.1 um strip there
# with the ends of its wide M4 rails in it, and the router's vias and jogs in
# that strip broke spacing to the rails at most of its pins.
MACRO_VIEWS_DIR = $(PROJECT_DIR)/build/macro-views
BUFFER_LEF = $(MACRO_VIEWS_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(BUFFER_LEF) $(MACRO_DIR)/lef/fakeram7_128x64.lef $(TILE_LEF)
export MACRO_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib $(MACRO_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_FAST_LIB)

# FLOORPLAN
# The die is derived from the tile abstract in floorplan.tcl.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10

# CLOCK TREE
# The tree is built without the tile buffers and descriptor SRAMs, whose
# clock pins are hung back on it afterwards ahead of the register leaves.
# Timing is repaired in POST_CTS_TCL against the built tree, and SDC_FILE is
# gone by then, so it is passed on under a name of our own.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_TREE_CONSTRAINTS = $(TOP_FLOW_DIR)/tree_constraints.tcl
export SCAN_ORDER_TCL = $(PROJECT_DIR)/flow/scan/order.tcl

# A top chain runs out and back across the die, so its flops are ordered
# in windows of 100 along the placed walk. Ordered whole, some hops crossed
# the die and failed setup by 260 ps.
export SCAN_ORDER_WINDOW = 100

# TIMING REPAIR
# The setup repair after the tree keeps the buffers that the slew repair put
# in. Where it removed them and buffered anew, it took 7,000 buffers out of
# the input and scan paths and the hold repair then put more back.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
# The tiles leave only M7 free above them. It is kept for the composition
# bus and the supply straps by a blockage over each tile outside the bus.
# The bank bands' row ends get their M5 straps in the same hook.
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# ECO ON THE ROUTED TOP
# Hold is repaired on extracted parasitics before the fillers go in.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_eco.tcl

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
TILE_GDS ?= $(PROJECT_DIR)/build/eco-tile/orfs/results/asap7/wfsa_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# SCAN
# Flops become scan flops after the floorplan and are stitched by location
# after global placement, sixteen core_clk chains through the tiles' own and
# one reg_clk chain.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan/stitch.tcl
export SCAN_CHAINS = core_clk 16 reg_clk 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_ports.tcl

# RESTARTS
# The flow does not watch this file, the shared geometry or the scan hooks,
# so a change of these restarts it at the stage that reads them.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_synth.odb: $(BUFFER_LEF)
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/2_1_floorplan.odb: $(TOP_FLOW_DIR)/config.mk \
    $(TOP_FLOW_DIR)/geometry.tcl $(PROJECT_DIR)/flow/scan/swap.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_3_place_gp.odb: $(PROJECT_DIR)/flow/scan/stitch.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_4_place_resized.odb: $(TOP_FLOW_DIR)/scan_ports.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/4_1_cts.odb: $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/post_cts.tcl \
    $(PROJECT_DIR)/flow/scan/order.tcl $(TOP_FLOW_DIR)/tree_constraints.tcl $(TOP_FLOW_DIR)/port_clock.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_1_grt.odb: $(TOP_FLOW_DIR)/pre_global_route.tcl $(TOP_FLOW_DIR)/pdn_rows.tcl \
    $(TOP_FLOW_DIR)/tile_blockage.tcl $(TOP_FLOW_DIR)/grt_repair.tcl $(TOP_FLOW_DIR)/tree_constraints.tcl $(TOP_FLOW_DIR)/hold_trim.tcl
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(TOP_FLOW_DIR)/hold_trim.tcl $(TOP_FLOW_DIR)/tree_constraints.tcl
