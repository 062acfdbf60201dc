# POWER RATIO
POWER_BUILD ?= build/power
POWER_RUNS ?= workload virus
POWER_WINDOW_OPTIONS ?=
POWER_DESIGN ?= design.json
# The final layouts with their extracted parasitics, as make signoff leaves
# them. The first pass measured the placed netlists (3_place_gp and
# 3_9_placed, without SPEF files).
POWER_TILE_PLACED ?= $(TILE_RESULTS)/6_final
POWER_TOP_PLACED ?= $(TOP_RESULTS)/6_final
POWER_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

# By default Poppy simulates the placed netlists, so every net has its own
# activity. With rtl only the registers take the RTL activity and the logic
# between them is propagated, which overstates random data (about 2.3 times
# the netlists' figure for the tiles under the virus).
POWER_ACTIVITY_FROM ?= netlists

POWER_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_CELLS = $(wildcard $(POWER_CELL_DIR)/asap7sc7p5t_*.v) $(POWER_CELL_DIR)/empty.v

# The kit's flip-flop tables start unknown, and a register without reset
# that a window never loads stays unknown through it: the BIST path, the
# tiles' output queue slots that pairs bypass, and in the workload the
# neighbour and blend stages. -initreg random starts every flip-flop at a
# seeded random value, as the chip powers up.
POWER_START ?= -initreg random:1
POWER_SIMULATOR = poppy sim -f {files} --top {top} --seed 1 --threads $(THREADS) -nospecify $(POWER_START) {plusargs}
POWER_RECORDING = +vcd_arrays --activity {saif} --activity-scope {scope} --activity-from {from_ps}

# LAYOUT COPIES
# Each variant measures its own copy of the layouts, taken again whenever
# the flow's file differs. A copy kept by date once paired the placed tile
# netlist with the final tile's parasitics. The flows' rules are not asked,
# since they would rebuild the layouts. Without a SPEF file the wires are
# estimated from the placement.
POWER_LAYOUT = $(POWER_BUILD)/layout
POWER_LAYOUT_FILES = $(addprefix $(POWER_LAYOUT)/,tile.def tile.v top.def top.v \
                     $(if $(POWER_TILE_SPEF),tile.spef) $(if $(POWER_TOP_SPEF),top.spef))
POWER_NETLIST_OPTIONS = $(if $(filter netlists,$(POWER_ACTIVITY_FROM)),\
                        --netlist $(POWER_LAYOUT)/tile.v $(POWER_LAYOUT)/top.v --cells $(POWER_CELLS))

.PHONY: power-layout power-activity power-levels power-ratio power-ratio-rtl power-ratio-steady \
        power-ratio-swapped power-ratio-early
POWER_COPY = cmp -s $(1) $(2) || cp $(1) $(2)

power-layout:
	mkdir -p $(POWER_LAYOUT)
	$(call POWER_COPY,$(POWER_TILE_PLACED).def,$(POWER_LAYOUT)/tile.def)
	$(call POWER_COPY,$(POWER_TILE_PLACED).v,$(POWER_LAYOUT)/tile.v)
	$(call POWER_COPY,$(POWER_TOP_PLACED).def,$(POWER_LAYOUT)/top.def)
	$(call POWER_COPY,$(POWER_TOP_PLACED).v,$(POWER_LAYOUT)/top.v)
	$(if $(POWER_TILE_SPEF),$(call POWER_COPY,$(POWER_TILE_SPEF),$(POWER_LAYOUT)/tile.spef))
	$(if $(POWER_TOP_SPEF),$(call POWER_COPY,$(POWER_TOP_SPEF),$(POWER_LAYOUT)/top.spef))

# ACTIVITY
# POWER_WINDOW_<run> adds options for one run alone.
power-activity: power-layout
	md5sum $(POWER_LAYOUT_FILES) | tee $(POWER_BUILD)/layout.md5
	$(foreach run,$(POWER_RUNS),\
	    python3 scripts/power_ratio.py activity --run $(run) --work $(POWER_BUILD) --design $(POWER_DESIGN) $(POWER_NETLIST_OPTIONS) \
	        $(POWER_WINDOW_OPTIONS) $(POWER_WINDOW_$(run)) \
	        --simulator '$(POWER_SIMULATOR)' --activity '$(POWER_RECORDING)' &&) true

# POWER AT FF
# The flows' run target gives each level its libraries and constraints. Its
# logs go to POWER_BUILD, so the flows' own folders are only read.
POWER_LAYOUT_RUN = WORK_HOME=$(CURDIR)/$(POWER_BUILD)/orfs RUN_SCRIPT=$(CURDIR)/scripts/power_ratio.tcl \
                   POWER_RUNS="$(POWER_RUNS)" POWER_TABLES=$(CURDIR)/$(POWER_BUILD)

power-levels: power-activity
	rm -f $(POWER_BUILD)/tile.txt $(POWER_BUILD)/top.txt
	$(TILE_FLOW) run $(POWER_LAYOUT_RUN) RUN_LOG_NAME_STEM=power_tile POWER_LEVEL=tile \
	    POWER_DEF=$(CURDIR)/$(POWER_LAYOUT)/tile.def POWER_RESULT=$(CURDIR)/$(POWER_BUILD)/tile.txt \
	    POWER_SPEF=$(if $(POWER_TILE_SPEF),$(CURDIR)/$(POWER_LAYOUT)/tile.spef)
	$(TOP_FLOW) run $(POWER_LAYOUT_RUN) RUN_LOG_NAME_STEM=power_top POWER_LEVEL=top \
	    POWER_DEF=$(CURDIR)/$(POWER_LAYOUT)/top.def POWER_RESULT=$(CURDIR)/$(POWER_BUILD)/top.txt \
	    POWER_SPEF=$(if $(POWER_TOP_SPEF),$(CURDIR)/$(POWER_LAYOUT)/top.spef)

# RATIO
power-ratio: power-levels
	python3 scripts/power_ratio.py ratio --work $(POWER_BUILD) --virus virus --workload workload

power-ratio-rtl:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-ratio \
	    POWER_BUILD=build/power/rtl POWER_ACTIVITY_FROM=rtl

# The virus over sign-off's power window, the steady traffic between the
# bench's two figures, against the usual workload window.
power-ratio-steady:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-ratio \
	    POWER_BUILD=$(POWER_BUILD)/steady POWER_WINDOW_virus='--window-figures virus_from_ns virus_to_ns'

# SWAPPED RUNS
# With the runs exchanged the ratio is below one, so the comparison must fail,
# and for the ratio rather than for a missing file.
power-ratio-swapped:
	python3 scripts/power_ratio.py ratio --work $(POWER_BUILD) --virus workload --workload virus \
	    > $(POWER_BUILD)/swapped.txt; test $$? -eq 1
	grep -E 'FAIL: workload draws 0\.[0-9]+ times the cell power of virus, below' $(POWER_BUILD)/swapped.txt

# EARLY WINDOW
# A virus window from the first clock edge takes in the reset and the
# memories' outputs before their first read, so the ratio must fail on its
# unknown registers and nets.
POWER_EARLY = $(POWER_BUILD)/early

power-ratio-early:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-levels \
	    POWER_BUILD=$(POWER_EARLY) POWER_RUNS=virus POWER_WINDOW_virus='--window-beats 0 --window-cycles 2048'
	python3 scripts/power_ratio.py ratio --work $(POWER_EARLY) --virus virus --workload virus \
	    > $(POWER_EARLY)/early.txt; test $$? -eq 1
	grep -E 'FAIL: [0-9]+ of [0-9]+ (registers|nets) of (top|u_tile_[0-7]) are unknown in the virus window' \
	    $(POWER_EARLY)/early.txt
