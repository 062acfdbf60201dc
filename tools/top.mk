# TOP
TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_SDC := flow/constraints/wfsa_top.sdc
TOP_BUILD := $(CURDIR)/build/flow-top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_VIEWS := $(TOP_BUILD)/tile
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/wfsa_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/wfsa_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/wfsa_top/base
TOP_PLACED_DEF := $(TOP_RESULTS)/3_9_placed.def
TOP_SOURCES := signoff/wfsa_top.sources.toml
PICTURE_TOOL ?= openroad

# The top's tree spans the die, so its skew bound is wider than the tile's.
TOP_CTS_LIMITS := -max_skew 80 -max_slew 55

# The top takes release 1.5's ECO tile: its layout views, written from the
# flow's extraction of the ECO's routed tile, and its GDS.
TOP_TILE_BUILD := build/eco-tile
TOP_TILE_GDS := $(CURDIR)/$(TOP_TILE_BUILD)/orfs/results/asap7/wfsa_tile/base/6_final.gds

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) TILE_VIEWS=$(TOP_VIEWS) \
           TILE_GDS=$(TOP_TILE_GDS) CTS_LIMIT_ARGS="$(TOP_CTS_LIMITS)"

# As for the tile, the flow's own synthesis never runs.
TOP_STAGES = $(TOP_FLOW) -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

TOP_SETTINGS := DESIGN_NAME VERILOG_FILES SDC_FILE SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
                SYNTH_BLACKBOXES NUM_CORES

# TILE VIEWS
# The tile's layout views, written from the routed tile with scan, are
# taken once all four are there. Until then the abstract, one timing view a
# corner and the tile's power come from the placed tile, which is only read.
TILE_INPUTS = TILE_RESULTS=$(TILE_RESULTS) TILE_SDC=$(CURDIR)/$(TILE_SDC)
TILE_HANDOFF = $(addprefix $(TOP_TILE_BUILD)/layout-views/wfsa_tile,.lef _slow.lib _typical.lib _fast.lib)

.PHONY: top-views
top-views: tile-place
	mkdir -p $(TOP_VIEWS)
	if ls $(TILE_HANDOFF) > /dev/null 2>&1; then \
	    for view in $(TILE_HANDOFF); do \
	        cmp -s $$view $(TOP_VIEWS)/$$(basename $$view) || cp $$view $(TOP_VIEWS)/ || exit 1; \
	    done; \
	else \
	    for corner in slow typical fast; do \
	        $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/tile_abstract.tcl RUN_LOG_NAME_STEM=0_tile_views_$$corner \
	            $(TILE_INPUTS) ABSTRACT_CORNER=$$corner || exit 1; \
	    done; \
	fi
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=0_tile_power $(TILE_INPUTS)

# SYNTHESIS
# The tile is a black box, timed by its slow view.
.PHONY: top-synth
top-synth: top-views macro-views
	mkdir -p $(TOP_SYNTH) $(TOP_RESULTS) $(TOP_LOGS)
	$(TOP_FLOW) -s $(addprefix print-,$(TOP_SETTINGS)) > $(TOP_SYNTH)/settings.txt
	$(SYNTHESIS_TOOL) tools/synth.tcl $(TOP_SYNTH)/settings.txt $(TOP_SYNTH) 2>&1 | tee $(TOP_SYNTH)/synth.log
	cmp -s $(TOP_SYNTH)/wfsa_top.v $(TOP_RESULTS)/1_2_yosys.v || cp $(TOP_SYNTH)/wfsa_top.v $(TOP_RESULTS)/1_2_yosys.v
	cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# FLOORPLAN
# The bumps' feed points for sign-off follow the floorplan's M9 straps.
.PHONY: top-floorplan
top-floorplan: top-synth
	$(TOP_STAGES) $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/top/sources.tcl RUN_LOG_NAME_STEM=2_9_sources \
	    SOURCES_TOML=$(CURDIR)/$(TOP_SOURCES)

# LAYOUT
.PHONY: top-place
top-place: top-floorplan
	$(TOP_STAGES) $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/top/placed.tcl RUN_LOG_NAME_STEM=3_9_placed_checks

# CLOCK TREE TO GDS
# Each target asks the flow for one stage, which restarts from the first
# stage whose inputs changed.
TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
TOP_GDS := $(TOP_RESULTS)/6_final.gds

.PHONY: top-cts top-grt top-route top-final
top-cts: top-synth
	$(TOP_STAGES) $(TOP_RESULTS)/4_cts.odb

top-grt: top-synth
	$(TOP_STAGES) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-synth
	$(TOP_STAGES) $(TOP_RESULTS)/5_route.odb

top-final: top-synth
	$(TOP_STAGES) $(TOP_GDS) $(TOP_FINAL_DEF) $(TOP_RESULTS)/6_final.v

# laypnr's extraction in the final report refuses a layout with shorts
# (RCX-0577), after the final database and DEF are written. While the router
# leaves shorts, the GDS is streamed from those without the report.
.PHONY: top-gds
top-gds:
	test -s $(TOP_FINAL_DEF)
	$(TOP_STAGES) -o $(TOP_LOGS)/6_report.log $(TOP_GDS)

# A constraint that names nothing is only a warning to synthesis and layout,
# so their logs are searched for one. grep ends with 1 when nothing is found.
.PHONY: top-log-check
top-log-check: top-place
	grep -H '\[SDC-002\]' $(TOP_SYNTH)/synth.log; test $$? -eq 1
	grep -HE '\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(TOP_LOGS)/1_synth.log $(TOP_LOGS)/[23]_[1-8]_*.log; \
	    test $$? -eq 1

.PHONY: top-image
top-image: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run RUN_SCRIPT=$(CURDIR)/flow/top/image.tcl \
	    RUN_LOG_NAME_STEM=3_9_image IMAGE_DEF=$(TOP_PLACED_DEF) IMAGE_PNG=$(TOP_BUILD)/wfsa_top_placed.png \
	    IMAGE_PIXELS=2400 IMAGE_GRID=1 IMAGE_ROUTES=0
	test -s $(TOP_BUILD)/wfsa_top_placed.png

# The routed top for the documents, small enough to keep in the repository.
.PHONY: top-final-image
top-final-image:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run RUN_SCRIPT=$(CURDIR)/flow/top/image.tcl \
	    RUN_LOG_NAME_STEM=7_image IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$(CURDIR)/doc/images/wfsa_top.png \
	    IMAGE_PIXELS=800 IMAGE_GRID=0 IMAGE_ROUTES=1
	test -s doc/images/wfsa_top.png

# IR ESTIMATE
.PHONY: top-ir
top-ir: top-place
	$(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=3_9_ir_estimate

# CONGESTION MAP
# The map and table of the top's overflow at global route. laypnr gives the
# overflow of each pass of its router in a message of its own (GRT-9038),
# which is taken out of the log here, one figure a line; the final
# congestion table and the router's report are read as they stand.
CONGESTION_BUILD := build/congestion
CONGESTION_LOG ?= $(TOP_LOGS)/5_1_grt.log
CONGESTION_PNG ?= doc/images/congestion_top.png
CONGESTION_PASSES = sed -n 's/.*\[INFO GRT-9038\] Overflow[^:]*: \([0-9]*\) tracks on .*/\1/p'
CONGESTION_MAP = python3 scripts/congestion_map.py --report $(TOP_REPORTS)/congestion.rpt \
                 --def $(TOP_RESULTS)/5_0_placed.def \
                 --lef $(TOP_VIEWS)/wfsa_tile.lef $(MACRO_VIEWS)/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: top-congestion top-congestion-bad
top-congestion:
	mkdir -p $(CONGESTION_BUILD)
	$(CONGESTION_PASSES) $(CONGESTION_LOG) > $(CONGESTION_BUILD)/passes.txt
	$(CONGESTION_MAP) --log $(CONGESTION_LOG) --passes $(CONGESTION_BUILD)/passes.txt \
	    --png $(CONGESTION_PNG) --table $(CONGESTION_BUILD)/table.txt

# The bad inputs: no pass of the router, and a final table whose total no
# longer adds up to the router's report.
top-congestion-bad:
	rm -rf $(CONGESTION_BUILD)/bad
	mkdir -p $(CONGESTION_BUILD)/bad
	: > $(CONGESTION_BUILD)/bad/passes.txt
	$(CONGESTION_MAP) --log $(CONGESTION_LOG) --passes $(CONGESTION_BUILD)/bad/passes.txt \
	    --png $(CONGESTION_BUILD)/bad/map.png --table $(CONGESTION_BUILD)/bad/table.txt > $(CONGESTION_BUILD)/bad/none.txt; \
	    test $$? -eq 1
	grep -E '^congestion map: FAIL: .*: no pass of the global router' $(CONGESTION_BUILD)/bad/none.txt
	$(CONGESTION_PASSES) $(CONGESTION_LOG) > $(CONGESTION_BUILD)/bad/passes.txt
	sed 's|^\(Total .*/ *\)[0-9][0-9]*$$|\11|' $(CONGESTION_LOG) > $(CONGESTION_BUILD)/bad/grt.log
	$(CONGESTION_MAP) --log $(CONGESTION_BUILD)/bad/grt.log --passes $(CONGESTION_BUILD)/bad/passes.txt \
	    --png $(CONGESTION_BUILD)/bad/map.png --table $(CONGESTION_BUILD)/bad/table.txt > $(CONGESTION_BUILD)/bad/cut.txt; \
	    test $$? -eq 1
	grep -E '^congestion map: FAIL: the report.s edges add up to' $(CONGESTION_BUILD)/bad/cut.txt
