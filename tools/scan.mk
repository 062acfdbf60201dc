# SCAN SHIFT
# Poppy runs the generated bench in four states, so an unknown bit at a scan
# output fails the run. The script fills in {files} and {top}.
SCAN_SIMULATOR = poppy sim -f {files} --top {top} -nospecify --threads $(THREADS) --seed 1
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
SCAN_BUILD := build/scan
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(SCAN_CELLS) --simulator '$(SCAN_SIMULATOR)'

# The routed netlist of each level where there is one, else the placed one.
# The choice is made when the step runs, after the flows of make signoff.
SCAN_NETLIST = $$(if [ -s $(1) ]; then echo $(1); else echo $(2); fi)

# The chains as stitched after placement, or as reordered after the clock
# tree once the level is routed.
TILE_REPORTS_DIR := $(TILE_WORK)/reports/asap7/wfsa_tile/base
SCAN_PICK = $$(if [ -s $(1) ]; then echo $(2); else echo $(3); fi)
SCAN_TILE_NETLIST ?= $(call SCAN_NETLIST,$(TILE_RESULTS)/6_final.v,$(TILE_PLACED_NETLIST))
SCAN_TILE_CHAINS ?= $(call SCAN_PICK,$(TILE_RESULTS)/6_final.v,$(TILE_REPORTS_DIR)/4_scan_chains.rpt,$(TILE_REPORTS_DIR)/3_scan_chains.rpt)
SCAN_TOP_NETLIST ?= $(call SCAN_NETLIST,$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/3_9_placed.v)
SCAN_TOP_CHAINS ?= $(call SCAN_PICK,$(TOP_RESULTS)/6_final.v,$(TOP_REPORTS)/4_scan_chains.rpt,$(TOP_REPORTS)/3_scan_chains.rpt)

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-broken
scan-shift: scan-shift-tile scan-shift-broken scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) --top wfsa_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	    --work $(SCAN_BUILD)/shift-tile

scan-shift-top:
	$(SCAN_SHIFT) --top wfsa_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --block-netlist $(SCAN_TILE_NETLIST) --block-chains $(SCAN_TILE_CHAINS) --models $(SCAN_MODELS) \
	    --work $(SCAN_BUILD)/shift-top

# BROKEN CHAIN
# The first scan input of the tile netlist is tied low. The simulation must
# then fail, and for wrong bits rather than a missing file or a crash.
scan-shift-broken:
	mkdir -p $(SCAN_BUILD)/shift-broken
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_TILE_NETLIST) > $(SCAN_BUILD)/shift-broken/netlist.v
	grep -q "\.SI(1'b0)" $(SCAN_BUILD)/shift-broken/netlist.v
	$(SCAN_SHIFT) --top wfsa_tile --netlist $(SCAN_BUILD)/shift-broken/netlist.v --chains $(SCAN_TILE_CHAINS) \
	    --work $(SCAN_BUILD)/shift-broken > $(SCAN_BUILD)/shift-broken/result.txt; test $$? -eq 1
	grep -E 'chain +[0-9]+: .* [1-9][0-9]* wrong' $(SCAN_BUILD)/shift-broken/result.txt
