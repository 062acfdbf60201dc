SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-tile
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

# TILE
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_SDC := flow/constraints/wfsa_tile.sdc
TILE_BUILD := build/flow-tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_WORK := $(CURDIR)/$(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/wfsa_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/wfsa_tile/base
TILE_PLACED_DEF := $(TILE_RESULTS)/3_place_gp.def
TILE_PLACED_NETLIST := $(TILE_RESULTS)/3_place_gp.v
TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
TILE_CHECKED_DEF ?= $(TILE_PLACED_DEF)

include tools/tools.mk
-include tools/top.mk
include tools/scan.mk
include tools/checks.mk
include tools/power.mk
include tools/bench.mk
-include tools/eco.mk
-include tools/eco_bench.mk

# TILE LAYOUT
# Each target asks the flow for one stage's database, and the flow restarts
# from the first stage whose inputs changed.
TILE_FINAL_DEF := $(TILE_RESULTS)/6_final.def
TILE_GDS := $(TILE_RESULTS)/6_final.gds

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: tile-synth
	$(TILE_STAGES) $(TILE_RESULTS)/4_cts.odb

tile-grt: tile-synth
	$(TILE_STAGES) $(TILE_RESULTS)/5_1_grt.odb

tile-route: tile-synth
	$(TILE_STAGES) $(TILE_RESULTS)/5_route.odb

tile-final: tile-synth
	$(TILE_STAGES) $(TILE_GDS) $(TILE_FINAL_DEF) $(TILE_RESULTS)/6_final.v

# HAND-OFF VIEWS
# The abstract and one timing model a corner, each corner in a session of
# its own, from the tile's sign-off parasitics of that corner (make
# signoff-tile writes them), which ship with the views. The flow's own
# extraction has about a tenth more capacitance and put some arcs 6 ps off.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow:SS typical:TT fast:FF
TILE_VIEW_NAMES := $(foreach pair,$(TILE_VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))
TILE_PARASITICS := $(TILE_BUILD)/signoff/parasitics

# The top is laid out against a second set, written as soon as the tile is
# routed from the flow's own extraction, so that the top's layout does not
# wait for the tile's sign-off. Sign-off and the hand-off read the set above.
TILE_LAYOUT_VIEWS := $(TILE_BUILD)/layout-views

# Neither set asks for the routed tile again: once the tile's sign-off has
# judged its GDS, another call of the flow can stream it anew, and the top's
# sign-off then finds a tile GDS that no tile run has judged.
TILE_ROUTED = test -s $(TILE_RESULTS)/6_final.odb && test -s $(TILE_RESULTS)/6_final.spef || \
              { echo "no routed tile in $(TILE_RESULTS): run make tile-final first"; exit 1; }

.PHONY: tile-layout-views
tile-layout-views:
	$(TILE_ROUTED)
	mkdir -p $(TILE_LAYOUT_VIEWS)
	for corner in slow typical fast; do \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=7_layout_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	        TILE_VIEWS=$(CURDIR)/$(TILE_LAYOUT_VIEWS) TILE_SDC_FILE=$(CURDIR)/$(TILE_SDC) || exit 1; \
	done
	test -s $(TILE_LAYOUT_VIEWS)/wfsa_tile.lef

.PHONY: tile-views
tile-views:
	$(TILE_ROUTED)
	for pair in $(TILE_VIEW_CORNERS); do test -s $(TILE_PARASITICS)/$${pair#*:}.spef || \
	    { echo "missing $(TILE_PARASITICS)/$${pair#*:}.spef: run make signoff-tile first"; exit 1; }; done
	mkdir -p $(TILE_VIEWS)
	for pair in $(TILE_VIEW_CORNERS); do corner=$${pair%:*}; \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_SPEF=$(CURDIR)/$(TILE_PARASITICS)/$${pair#*:}.spef \
	        TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) TILE_SDC_FILE=$(CURDIR)/$(TILE_SDC) || exit 1; \
	done
	test -s $(TILE_VIEWS)/wfsa_tile.lef

# SUPPLY FEED POINTS
TILE_SOURCES := signoff/wfsa_tile.sources.toml

.PHONY: tile-sources
tile-sources: tile-final
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/sources.tcl RUN_LOG_NAME_STEM=7_sources \
	    SOURCES_TOML=$(CURDIR)/$(TILE_SOURCES)

# LAYOUT PICTURE
PICTURE_TOOL ?= openroad

.PHONY: tile-image
tile-image: tile-final
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run RUN_SCRIPT=$(CURDIR)/flow/tile/image.tcl \
	    RUN_LOG_NAME_STEM=7_image IMAGE_PNG=$(CURDIR)/doc/images/wfsa_tile.png
	test -s doc/images/wfsa_tile.png

# HAND-OFF
# GDS, LEF, Liberty for each corner, netlist, parasitics and constraints of
# each hardened level, gathered in one folder.
HANDOFF := build/handoff

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top

# The tile's views are checked against its sign-off parasitics (make
# signoff-tile writes them) before anything is gathered.
handoff-tile: tile-views
	$(MAKE) --no-print-directory check-views-tile
	mkdir -p $(HANDOFF)/wfsa_tile
	cp $(TILE_GDS) $(TILE_RESULTS)/6_final.v $(TILE_PARASITICS)/*.spef $(HANDOFF)/wfsa_tile/
	cp $(TILE_VIEWS)/wfsa_tile.lef $(addprefix $(TILE_VIEWS)/wfsa_tile_,$(addsuffix .lib,$(TILE_VIEW_NAMES))) $(HANDOFF)/wfsa_tile/
	cp flow/constraints/wfsa_tile.sdc flow/constraints/wfsa_tile_shift.sdc $(HANDOFF)/wfsa_tile/

# The top's abstract and one timing model a corner, each corner in a session
# of its own, read with the tile's view of the same corner and sign-off's
# parasitics of that corner (make signoff-top writes them).
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow:SS typical:TT fast:FF
TOP_VIEW_NAMES := $(foreach pair,$(TOP_VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))

.PHONY: top-handoff-views
top-handoff-views:
	test -s $(TOP_RESULTS)/6_final.odb
	for pair in $(TOP_VIEW_CORNERS); do test -s $(TOP_BUILD)/signoff/parasitics/$${pair#*:}.spef || exit 1; done
	mkdir -p $(TOP_HANDOFF_VIEWS)
	for pair in $(TOP_VIEW_CORNERS); do corner=$${pair%:*}; \
	    $(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	        VIEW_CORNER=$$corner VIEW_SPEF=$(TOP_BUILD)/signoff/parasitics/$${pair#*:}.spef \
	        TOP_HANDOFF_VIEWS=$(TOP_HANDOFF_VIEWS) TOP_SDC_FILE=$(CURDIR)/$(TOP_SDC) TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) || exit 1; \
	done
	test -s $(TOP_HANDOFF_VIEWS)/wfsa_top.lef

# The top's parasitics come from its sign-off run, which extracts them afresh.
# The views are checked against them before anything is gathered.
handoff-top: top-handoff-views
	test -s $(TOP_GDS)
	$(MAKE) --no-print-directory check-views
	mkdir -p $(HANDOFF)/wfsa_top
	cp $(TOP_GDS) $(TOP_RESULTS)/6_final.v flow/constraints/wfsa_top.sdc flow/constraints/wfsa_top_shift.sdc $(HANDOFF)/wfsa_top/
	cp $(TOP_HANDOFF_VIEWS)/wfsa_top.lef $(addprefix $(TOP_HANDOFF_VIEWS)/wfsa_top_,$(addsuffix .lib,$(TOP_VIEW_NAMES))) $(HANDOFF)/wfsa_top/
	cp $(TOP_BUILD)/signoff/parasitics/*.spef $(HANDOFF)/wfsa_top/

# VIEW CHECK
# Sampled arcs of the top's Liberty against the routed top with sign-off's
# parasitics, at SS and FF. Each corner takes two sessions, the routed top
# first and then the view as one cell in a wrapper.
VIEW_CHECK := build/checks/views
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_RC_slow := SS
VIEW_CHECK_RC_fast := FF
VIEW_CHECK_MACRO_LIBS = $(abspath $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram7_128x64.lib)
VIEW_CHECK_SPEF = $(TOP_BUILD)/signoff/parasitics/$(VIEW_CHECK_RC_$(1)).spef
VIEW_CHECK_INPUTS = $(TOP_RESULTS)/6_final.odb $(VIEW_CHECK_MACRO_LIBS) \
                    $(foreach corner,$(VIEW_CHECK_CORNERS),$(call VIEW_CHECK_SPEF,$(corner)) \
                        $(TILE_VIEWS)/wfsa_tile_$(corner).lib $(TOP_HANDOFF_VIEWS)/wfsa_top_$(corner).lib)

VIEW_CHECK_RUN = $(CHECK_TIMEOUT) $(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl LOG_DIR=$(abspath $(3)) RUN_LOG_NAME_STEM=$(2)_$(1) \
                 VIEW_CHECK_DESIGN=wfsa_top VIEW_CHECK_SIDE=$(2) VIEW_CORNER=$(1) VIEW_CHECK_DIR=$(abspath $(3)) VIEW_CHECK_SDC=$(CURDIR)/$(TOP_SDC) \
                 VIEW_CHECK_DB=$(TOP_RESULTS)/6_final.odb VIEW_CHECK_SPEF=$(call VIEW_CHECK_SPEF,$(1)) \
                 VIEW_CHECK_TILE_LIB=$(abspath $(TILE_VIEWS)/wfsa_tile_$(1).lib) VIEW_CHECK_MACRO_LIBS="$(VIEW_CHECK_MACRO_LIBS)" \
                 VIEW_CHECK_LIBERTY=$(abspath $(or $(4),$(TOP_HANDOFF_VIEWS)/wfsa_top_$(1).lib))

# Both corners run, and the target fails if either does.
.PHONY: check-views check-views-bad
check-views:
	for input in $(VIEW_CHECK_INPUTS); do test -s $$input || { echo "missing: $$input"; exit 1; }; done
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	status=0; \
	$(foreach corner,$(VIEW_CHECK_CORNERS), \
	    { $(call VIEW_CHECK_RUN,$(corner),routed,$(VIEW_CHECK)) && \
	      $(call VIEW_CHECK_RUN,$(corner),view,$(VIEW_CHECK)); } || status=1;) \
	exit $$status

# A copy of the SS view with the setup of fill_valid's rising edge 20 ps
# later must fail on that arc alone, against the same routed figures as the
# view itself.
VIEW_CHECK_BAD := $(VIEW_CHECK)-bad

check-views-bad:
	for input in $(VIEW_CHECK_INPUTS); do test -s $$input || { echo "missing: $$input"; exit 1; }; done
	rm -rf $(VIEW_CHECK_BAD)
	mkdir -p $(VIEW_CHECK_BAD)/good
	perl -0pe 's{(pin\("fill_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)}{my ($$head, $$values) = ($$1, $$2); $$head . ($$values =~ s/-?\d+(?:\.\d+)?/$$&+20/gre)}se' \
	    $(TOP_HANDOFF_VIEWS)/wfsa_top_slow.lib > $(VIEW_CHECK_BAD)/wfsa_top_slow.lib
	! cmp -s $(TOP_HANDOFF_VIEWS)/wfsa_top_slow.lib $(VIEW_CHECK_BAD)/wfsa_top_slow.lib
	$(call VIEW_CHECK_RUN,slow,routed,$(VIEW_CHECK_BAD))
	cp $(VIEW_CHECK_BAD)/routed_slow.txt $(VIEW_CHECK_BAD)/wfsa_view_check.v $(VIEW_CHECK_BAD)/good/
	-$(call VIEW_CHECK_RUN,slow,view,$(VIEW_CHECK_BAD)/good)
	test -s $(VIEW_CHECK_BAD)/good/compare_slow.txt
	$(call VIEW_CHECK_RUN,slow,view,$(VIEW_CHECK_BAD),$(VIEW_CHECK_BAD)/wfsa_top_slow.lib); test $$? -ne 0
	diff $(VIEW_CHECK_BAD)/good/compare_slow.txt $(VIEW_CHECK_BAD)/compare_slow.txt | grep '^[<>]'; \
	    test $$(diff $(VIEW_CHECK_BAD)/good/compare_slow.txt $(VIEW_CHECK_BAD)/compare_slow.txt | grep -c '^>') -eq 1
	awk '/^fill +fill_valid +core_clk +setup +rise /{ if (FILENAME ~ /good/) good = $$6; else { bad = $$6; verdict = $$NF } } \
	    END { exit !(verdict == "FAIL" && bad - good > 19.95 && bad - good < 20.05) }' \
	    $(VIEW_CHECK_BAD)/good/compare_slow.txt $(VIEW_CHECK_BAD)/compare_slow.txt

# TILE VIEW CHECK
# The same check on the tile's Liberty against the routed tile with the
# tile's own sign-off parasitics, at SS and FF.
TILE_VIEW_CHECK := build/checks/views-tile
TILE_VIEW_CHECK_SPEF = $(abspath $(TILE_BUILD)/signoff/parasitics/$(VIEW_CHECK_RC_$(1)).spef)
TILE_VIEW_CHECK_INPUTS = $(TILE_RESULTS)/6_final.odb \
                         $(foreach corner,$(VIEW_CHECK_CORNERS),$(call TILE_VIEW_CHECK_SPEF,$(corner)) $(TILE_VIEWS)/wfsa_tile_$(corner).lib)

TILE_VIEW_CHECK_RUN = $(CHECK_TIMEOUT) $(TILE_STAGES) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl LOG_DIR=$(abspath $(3)) \
                      RUN_LOG_NAME_STEM=$(2)_$(1) VIEW_CHECK_DESIGN=wfsa_tile VIEW_CHECK_SIDE=$(2) VIEW_CORNER=$(1) \
                      VIEW_CHECK_DIR=$(abspath $(3)) VIEW_CHECK_SDC=$(CURDIR)/$(TILE_SDC) VIEW_CHECK_DB=$(TILE_RESULTS)/6_final.odb \
                      VIEW_CHECK_SPEF=$(call TILE_VIEW_CHECK_SPEF,$(1)) \
                      VIEW_CHECK_LIBERTY=$(abspath $(or $(4),$(TILE_VIEWS)/wfsa_tile_$(1).lib))

.PHONY: check-views-tile check-views-tile-bad
check-views-tile:
	for input in $(TILE_VIEW_CHECK_INPUTS); do test -s $$input || { echo "missing: $$input"; exit 1; }; done
	rm -rf $(TILE_VIEW_CHECK)
	mkdir -p $(TILE_VIEW_CHECK)
	status=0; \
	$(foreach corner,$(VIEW_CHECK_CORNERS), \
	    { $(call TILE_VIEW_CHECK_RUN,$(corner),routed,$(TILE_VIEW_CHECK)) && \
	      $(call TILE_VIEW_CHECK_RUN,$(corner),view,$(TILE_VIEW_CHECK)); } || status=1;) \
	exit $$status

# A copy of the tile's SS view with the setup of job_valid's rising edge
# 20 ps later must fail on that arc alone, against the same routed figures
# as the view itself.
TILE_VIEW_CHECK_BAD := $(TILE_VIEW_CHECK)-bad

check-views-tile-bad:
	for input in $(TILE_VIEW_CHECK_INPUTS); do test -s $$input || { echo "missing: $$input"; exit 1; }; done
	rm -rf $(TILE_VIEW_CHECK_BAD)
	mkdir -p $(TILE_VIEW_CHECK_BAD)/good
	perl -0pe 's{(pin\("job_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)}{my ($$head, $$values) = ($$1, $$2); $$head . ($$values =~ s/-?\d+(?:\.\d+)?/$$&+20/gre)}se' \
	    $(TILE_VIEWS)/wfsa_tile_slow.lib > $(TILE_VIEW_CHECK_BAD)/wfsa_tile_slow.lib
	! cmp -s $(TILE_VIEWS)/wfsa_tile_slow.lib $(TILE_VIEW_CHECK_BAD)/wfsa_tile_slow.lib
	$(call TILE_VIEW_CHECK_RUN,slow,routed,$(TILE_VIEW_CHECK_BAD))
	cp $(TILE_VIEW_CHECK_BAD)/routed_slow.txt $(TILE_VIEW_CHECK_BAD)/wfsa_view_check.v $(TILE_VIEW_CHECK_BAD)/good/
	-$(call TILE_VIEW_CHECK_RUN,slow,view,$(TILE_VIEW_CHECK_BAD)/good)
	test -s $(TILE_VIEW_CHECK_BAD)/good/compare_slow.txt
	$(call TILE_VIEW_CHECK_RUN,slow,view,$(TILE_VIEW_CHECK_BAD),$(TILE_VIEW_CHECK_BAD)/wfsa_tile_slow.lib); test $$? -ne 0
	diff $(TILE_VIEW_CHECK_BAD)/good/compare_slow.txt $(TILE_VIEW_CHECK_BAD)/compare_slow.txt | grep '^[<>]'; \
	    test $$(diff $(TILE_VIEW_CHECK_BAD)/good/compare_slow.txt $(TILE_VIEW_CHECK_BAD)/compare_slow.txt | grep -c '^>') -eq 1
	awk '/^job +job_valid +core_clk +setup +rise /{ if (FILENAME ~ /good/) good = $$6; else { bad = $$6; verdict = $$NF } } \
	    END { exit !(verdict == "FAIL" && bad - good > 19.95 && bad - good < 20.05) }' \
	    $(TILE_VIEW_CHECK_BAD)/good/compare_slow.txt $(TILE_VIEW_CHECK_BAD)/compare_slow.txt

# MACRO VIEWS
# Liberty for sign-off: timing as shipped, no power data, so that sign-off
# adds exactly the specification's estimate for each memory.
# LEF of the tile buffer for layout and sign-off: M4 obstructed up to the pin
# edge, as in the descriptor SRAM's abstract, so that the router keeps its
# vias and jogs off the strip that holds the ends of the buffer's M4 rails.
MACRO_VIEWS := build/macro-views
KIT_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
KIT_BUFFER_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: macro-views
macro-views:
	python3 scripts/macro_views.py --out $(MACRO_VIEWS) $(KIT_MACRO_LIBS)
	python3 scripts/macro_lef.py --macro fakeregfile_128x64 --layer M4 --out $(MACRO_VIEWS) $(KIT_BUFFER_LEF)

# VIRUS ACTIVITY
# What the virus drives against the workload, read from the power ratio's
# activity on the final netlists. It fails when a lane of the virus blends
# less than 99% of its pixels.
VIRUS_ACTIVITY = python3 scripts/virus_activity.py --tile-netlist $(POWER_LAYOUT)/tile.v --top-netlist $(POWER_LAYOUT)/top.v

.PHONY: virus-activity virus-activity-bad
virus-activity: power-ratio
	$(VIRUS_ACTIVITY) --work $(POWER_BUILD) --out $(POWER_BUILD)/virus_activity.json > $(POWER_BUILD)/virus_activity.txt; \
	    status=$$?; cat $(POWER_BUILD)/virus_activity.txt; exit $$status

# The runs exchanged, a power summary without its runs, a tile table whose
# last line has lost a field and a missing tile table must each fail, on a
# copy of the activity that make virus-activity read.
VIRUS_BAD := $(POWER_BUILD)/virus-bad

virus-activity-bad:
	rm -rf $(VIRUS_BAD)
	mkdir -p $(VIRUS_BAD)
	cp $(POWER_BUILD)/*.act $(POWER_BUILD)/ratio.virus.workload.json $(VIRUS_BAD)/
	$(VIRUS_ACTIVITY) --work $(VIRUS_BAD) --virus workload --workload virus --out $(VIRUS_BAD)/out.json \
	    > $(VIRUS_BAD)/swapped.txt; test $$? -eq 1
	grep -E '^virus activity: FAIL: u_tile_[0-7] lane [01] blends 0\.[0-9]+ of its pixels in the workload run, below 0\.99$$' \
	    $(VIRUS_BAD)/swapped.txt
	echo '{"ratio": 2.0}' > $(VIRUS_BAD)/ratio.virus.workload.json
	$(VIRUS_ACTIVITY) --work $(VIRUS_BAD) --out $(VIRUS_BAD)/out.json > $(VIRUS_BAD)/summary.txt; test $$? -eq 1
	grep -E '^virus activity: FAIL: .*ratio\.virus\.workload\.json is unreadable' $(VIRUS_BAD)/summary.txt
	cp $(POWER_BUILD)/ratio.virus.workload.json $(VIRUS_BAD)/
	head -n 1000 $(POWER_BUILD)/virus.u_tile_3.act | sed '$$s/ [0-9]*$$//' > $(VIRUS_BAD)/virus.u_tile_3.act
	$(VIRUS_ACTIVITY) --work $(VIRUS_BAD) --out $(VIRUS_BAD)/out.json > $(VIRUS_BAD)/cut.txt; test $$? -eq 1
	grep -E '^virus activity: FAIL: .*virus\.u_tile_3\.act:1000: unreadable line' $(VIRUS_BAD)/cut.txt
	rm $(VIRUS_BAD)/virus.u_tile_3.act
	$(VIRUS_ACTIVITY) --work $(VIRUS_BAD) --out $(VIRUS_BAD)/out.json > $(VIRUS_BAD)/missing.txt; test $$? -eq 1
	grep -E '^virus activity: FAIL: missing .*virus\.u_tile_3\.act$$' $(VIRUS_BAD)/missing.txt

# ECO SOURCES
# Release 1.5 is an ECO on release 1.4's routed tile. Its RTL and bench
# changes are patches in eco/, applied to a copy of rtl/ and tb/, so that the
# frozen sources still build release 1.4. A copied file is replaced only when
# its content changes.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched $(ECO_SRC)
	cp -r rtl tb $(ECO_BUILD)/patched/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_BUILD)/patched -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	! find $(ECO_BUILD)/patched -name '*.rej' -o -name '*.orig' | grep .
	cd $(ECO_BUILD)/patched && find rtl tb -type f | while read -r file; do \
	    mkdir -p $(CURDIR)/$(ECO_SRC)/$$(dirname $$file); \
	    cmp -s $$file $(CURDIR)/$(ECO_SRC)/$$file || cp $$file $(CURDIR)/$(ECO_SRC)/$$file; \
	done
	! cmp -s rtl/wfsa_tile_select.sv $(ECO_SRC)/rtl/wfsa_tile_select.sv

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks on the shipped pair: release 1.4's tile, the release
# 1.5 ECO on it, and the release 1.6 top laid out around the ECO tile. It
# runs outside CI. SIGNOFF_FLAGS passes options to every whole run, for
# example --record after a change that moves a recorded figure, or
# --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-top shipped-checks
signoff: signoff-tile signoff-eco-tile eco-tile-views signoff-top tile-check-floorplan top-check-floorplan-final bench-top shipped-checks \
         eco-equivalence eco-equivalence-bad eco-bench-gate eco-bench-bad

signoff-tile: tile-final tile-sources tile-layout-views
	signoff run signoff/wfsa_tile.toml -j 8 $(SIGNOFF_FLAGS) --out $(TILE_BUILD)/signoff

# The top takes the ECO tile's views. The GDS is streamed from the final
# DEF by its own target.
signoff-top: macro-views
	test -s $(ECO_TILE_BUILD)/views/wfsa_tile.lef || { echo "no ECO tile views: run make signoff-eco-tile eco-tile-views"; exit 1; }
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-gds
	signoff run signoff/wfsa_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff

# The own checks see the ECO tile as the tile: its build folder, design
# files and patched RTL. The floorplan check is the tile's own, since the
# ECO keeps the outline, pins and placement, and the tile's chains are
# release 1.4's, which the ECO did not touch.
SHIPPED_SETTINGS = TILE_BUILD=$(ECO_TILE_BUILD) POWER_DESIGN=designs/wfsa_top_eco.json RESET_DESIGN=designs/wfsa_top_eco.json \
                   CHECK_FLOORPLAN_LOG=$(TILE_LOGS)/check_floorplan.log \
                   CHECK_DESIGN_ARGS="--tile-design designs/wfsa_tile_eco.json --tile-rtl $(ECO_SRC)/rtl/wfsa_tile.sv" \
                   SCAN_TILE_CHAINS=$(TILE_REPORTS_DIR)/4_scan_chains.rpt
SHIPPED_CHECKS := scan-shift reset-xcheck power-ratio virus-activity flat-timing check-targets handoff

shipped-checks: eco-src
	$(MAKE) --no-print-directory $(SHIPPED_SETTINGS) $(SHIPPED_CHECKS)

# FLOORPLAN PICTURE
# The routed top for the README: macros, cell density, clock tree and hold
# buffers, and pins by interface, drawn from the final DEF.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(MACRO_VIEWS)/fakeregfile_128x64.lef $(TILE_VIEWS)/wfsa_tile.lef

.PHONY: top-floorplan-image
top-floorplan-image:
	python3 scripts/floorplan_image.py --def $(TOP_FINAL_DEF) --lef $(PICTURE_LEFS) --out doc/images/wfsa_top.png \
	    --title "WFSA_TOP, ROUTED"
	test $$(stat -c %s doc/images/wfsa_top.png) -lt 250000

# IR MAPS
# Drop maps of both levels from sign-off's ir output, with the worst spots
# and the combined figure at 1.25 times the power. The script fails on a
# missing or unreadable voltage file, and when a map's worst drop is more
# than 10% away from sign-off's.
IR_TOP_SIGNOFF ?= $(TOP_BUILD)/signoff
IR_TILE_SIGNOFF ?= $(TILE_BUILD)/signoff
IR_MAPS_BUILD := build/ir-maps
IR_LEFS = $(TILE_VIEWS)/wfsa_tile.lef $(MACRO_VIEWS)/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
IR_MAPS = python3 scripts/ir_maps.py --lef $(IR_LEFS) --out $(2) --table $(3) \
              --level top $(1) $(TOP_RESULTS)/6_final.def signoff/wfsa_top.sources.toml \
              --level tile $(IR_TILE_SIGNOFF) $(TILE_FINAL_DEF) signoff/wfsa_tile.sources.toml

.PHONY: ir-maps ir-maps-bad
ir-maps:
	mkdir -p $(IR_MAPS_BUILD)
	$(call IR_MAPS,$(IR_TOP_SIGNOFF),doc/images,$(IR_MAPS_BUILD)/hotspots.tsv) > $(IR_MAPS_BUILD)/result.txt; \
	    status=$$?; cat $(IR_MAPS_BUILD)/result.txt; exit $$status

# A sign-off figure far from the map's worst drop, a voltage file whose last
# line has lost its voltage, and a missing voltage file must each fail.
IR_REPORT_SKEWED = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    [item.update(text="2" + item["text"]) for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]; \
    json.dump(report, open(sys.argv[2], "w"))'

ir-maps-bad:
	rm -rf $(IR_MAPS_BUILD)/bad
	mkdir -p $(IR_MAPS_BUILD)/bad/top/ir $(IR_MAPS_BUILD)/bad/out
	cp $(IR_TOP_SIGNOFF)/ir/VDD.log $(IR_TOP_SIGNOFF)/ir/VSS.log $(IR_TOP_SIGNOFF)/ir/*.voltage.csv $(IR_MAPS_BUILD)/bad/top/ir/
	$(IR_REPORT_SKEWED) $(IR_TOP_SIGNOFF)/report.json $(IR_MAPS_BUILD)/bad/top/report.json
	$(call IR_MAPS,$(IR_MAPS_BUILD)/bad/top,$(IR_MAPS_BUILD)/bad/out,$(IR_MAPS_BUILD)/bad/hotspots.tsv) > $(IR_MAPS_BUILD)/bad/far.txt; \
	    test $$? -eq 1
	grep -E '^top VDD: worst .*: DISAGREES$$' $(IR_MAPS_BUILD)/bad/far.txt
	cp $(IR_TOP_SIGNOFF)/report.json $(IR_MAPS_BUILD)/bad/top/
	head -n 1000 $(IR_TOP_SIGNOFF)/ir/VDD.voltage.csv | sed '$$s/,[^,]*$$/,/' > $(IR_MAPS_BUILD)/bad/top/ir/VDD.voltage.csv
	$(call IR_MAPS,$(IR_MAPS_BUILD)/bad/top,$(IR_MAPS_BUILD)/bad/out,$(IR_MAPS_BUILD)/bad/hotspots.tsv) > $(IR_MAPS_BUILD)/bad/cut.txt; \
	    test $$? -eq 1
	grep -E '^ir maps: FAIL: .*VDD\.voltage\.csv:1000: unparsable line' $(IR_MAPS_BUILD)/bad/cut.txt
	rm $(IR_MAPS_BUILD)/bad/top/ir/VDD.voltage.csv
	$(call IR_MAPS,$(IR_MAPS_BUILD)/bad/top,$(IR_MAPS_BUILD)/bad/out,$(IR_MAPS_BUILD)/bad/hotspots.tsv) > $(IR_MAPS_BUILD)/bad/missing.txt; \
	    test $$? -eq 1
	grep -E '^ir maps: FAIL: .*VDD\.voltage\.csv: missing' $(IR_MAPS_BUILD)/bad/missing.txt

# IR HOT SPOTS
# Drop at the hot spots of the release 1.0 maps, in that run (IR_SPOTS_BEFORE)
# and in this build's sign-off. A missing run or voltage file, or a line
# that cannot be read, fails.
IR_SPOTS_TABLE := runs/ir-hotspots-release-1.0.tsv
IR_SPOTS_BEFORE ?=
.PHONY: ir-spots ir-spots-bad
ir-spots:
	mkdir -p $(IR_MAPS_BUILD)
	python3 scripts/ir_spots.py $(IR_SPOTS_TABLE) $(IR_SPOTS_BEFORE) $(IR_TOP_SIGNOFF) > $(IR_MAPS_BUILD)/spots.tsv; \
	    status=$$?; cat $(IR_MAPS_BUILD)/spots.tsv; exit $$status

ir-spots-bad:
	rm -rf $(IR_MAPS_BUILD)/spots-bad
	mkdir -p $(IR_MAPS_BUILD)/spots-bad/ir
	cp $(IR_TOP_SIGNOFF)/ir/VDD.log $(IR_TOP_SIGNOFF)/ir/VSS.voltage.csv $(IR_MAPS_BUILD)/spots-bad/ir/
	head -n 1000 $(IR_TOP_SIGNOFF)/ir/VDD.voltage.csv | sed '$$s/,[^,]*$$/,/' > $(IR_MAPS_BUILD)/spots-bad/ir/VDD.voltage.csv
	python3 scripts/ir_spots.py $(IR_SPOTS_TABLE) $(IR_MAPS_BUILD)/spots-bad > $(IR_MAPS_BUILD)/spots-bad/cut.txt; test $$? -eq 1
	grep -E '^ir spots: FAIL: .*VDD\.voltage\.csv:1000: unparsable line' $(IR_MAPS_BUILD)/spots-bad/cut.txt
	python3 scripts/ir_spots.py $(IR_SPOTS_TABLE) $(IR_MAPS_BUILD)/spots-bad/none > $(IR_MAPS_BUILD)/spots-bad/missing.txt; test $$? -eq 1
	grep -E '^ir spots: FAIL: .*VDD\.log: missing' $(IR_MAPS_BUILD)/spots-bad/missing.txt

# DRC COVERAGE
# Sign-off's DRC draws a share of the die's windows a run, and --seed draws
# others. The windows that several draws covered together are counted from
# the clipped GDS that each draw leaves a window. Each DRC_DRAWS entry is the
# output folder of one sign-off run.
DRC_DRAWS ?= build/release/wfsa_top build/drc-seed3 build/drc-seed4
DRC_DIE_UM ?= 473.04 236.52
DRC_WINDOWS_BUILD := build/drc-windows
DRC_WINDOWS = $${PYTHON_EXE:-python3} scripts/drc_windows.py --die $(DRC_DIE_UM)

.PHONY: drc-windows drc-windows-bad
drc-windows:
	mkdir -p $(DRC_WINDOWS_BUILD)
	$(DRC_WINDOWS) $(addsuffix /drc,$(DRC_DRAWS)) | tee $(DRC_WINDOWS_BUILD)/result.txt

# The bad draws: a folder without windows, and one window copied twice.
drc-windows-bad:
	rm -rf $(DRC_WINDOWS_BUILD)/bad
	mkdir -p $(DRC_WINDOWS_BUILD)/bad/empty $(DRC_WINDOWS_BUILD)/bad/twice
	cp $(firstword $(DRC_DRAWS))/drc/window0.gds $(DRC_WINDOWS_BUILD)/bad/twice/window0.gds
	cp $(firstword $(DRC_DRAWS))/drc/window0.gds $(DRC_WINDOWS_BUILD)/bad/twice/window1.gds
	$(DRC_WINDOWS) $(DRC_WINDOWS_BUILD)/bad/empty > $(DRC_WINDOWS_BUILD)/bad/empty.txt; test $$? -eq 1
	grep -E '^DRC WINDOWS FAIL: .*: no window GDS' $(DRC_WINDOWS_BUILD)/bad/empty.txt
	$(DRC_WINDOWS) $(DRC_WINDOWS_BUILD)/bad/twice > $(DRC_WINDOWS_BUILD)/bad/twice.txt; test $$? -eq 1
	grep -E '^DRC WINDOWS FAIL: .*: two windows of one draw fall on one grid cell' $(DRC_WINDOWS_BUILD)/bad/twice.txt

# MUTANT PROOFS
# Each surviving mutant of sign-off's mutant check against the RTL, in a miter
# of its unit. An undecided or failed proof fails the target. The bad inputs
# are changes that do reach a port, and each proof must fail on its own.
MUTANT_PROOFS := issue_frac issue_address mbist_out_en
MUTANT_BUILD := build/mutant-proofs

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	mkdir -p $(MUTANT_BUILD)
	python3 scripts/mutant_proof.py $(MUTANT_PROOFS) --build $(MUTANT_BUILD) | tee $(MUTANT_BUILD)/result.txt

mutant-proofs-bad:
	mkdir -p $(MUTANT_BUILD)
	for name in $(MUTANT_PROOFS); do \
	    python3 scripts/mutant_proof.py $$name --bad --build $(MUTANT_BUILD) > $(MUTANT_BUILD)/$$name-bad.txt; \
	    test $$? -eq 1 || exit 1; \
	    cat $(MUTANT_BUILD)/$$name-bad.txt; \
	    grep -E "^mutant proof: $$name \(bad\): .*, disproved," $(MUTANT_BUILD)/$$name-bad.txt || exit 1; \
	done

# TOP
# The top's synthesis comes from its own make include.
TOP_SYNTH_NETLIST ?= $(TOP_SYNTH)/wfsa_top.v


# TEST COMMAND
# Sign-off's own checks of the sources and bench, then the tile's flow
# through global placement and the checks on it.
.PHONY: ci bench-top bench-tile
ci:
	scripts/ci.sh

bench-top: eco-src
	signoff run signoff/wfsa_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top -j $(THREADS)

bench-tile:
	signoff run signoff/wfsa_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile -j $(THREADS)

# CI
.PHONY: ci-tile equiv-tile check-floorplan early early-tile early-top
ci-tile: tile-log-check

equiv-tile: tile-equivalence

check-floorplan: tile-check-floorplan top-check-floorplan

# TOP FLOORPLAN CHECK
# The top's port groups on their edges and layers, and its macros in their
# orientations, read from the placed top's DEF in CI and from the final one
# in make signoff, whose flow writes no placed DEF.
TOP_CHECKED_DEF ?= $(TOP_PLACED_DEF)
TOP_FLOORPLAN_BAD := build/top-floorplan-bad

.PHONY: top-check-floorplan top-check-floorplan-final top-check-floorplan-bad
top-check-floorplan:
	test -s $(TOP_CHECKED_DEF) || { echo "no top DEF at $(TOP_CHECKED_DEF): run make early-top or make top-final first"; exit 1; }
	$(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	    DEF_FILE=$(abspath $(TOP_CHECKED_DEF))

top-check-floorplan-final:
	$(MAKE) --no-print-directory top-check-floorplan TOP_CHECKED_DEF=$(TOP_FINAL_DEF)

# A copy of the checked DEF with pix_valid moved to the west edge, fill_valid
# on M6, one north buffer and one descriptor SRAM turned.
top-check-floorplan-bad:
	test -s $(TOP_CHECKED_DEF) || { echo "no top DEF at $(TOP_CHECKED_DEF): run make early-top or make top-final first"; exit 1; }
	rm -rf $(TOP_FLOORPLAN_BAD)
	mkdir -p $(TOP_FLOORPLAN_BAD)
	python3 scripts/bad_top_def.py $(TOP_CHECKED_DEF) $(TOP_FLOORPLAN_BAD)/bad.def
	$(TOP_STAGES) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan_bad \
	    DEF_FILE=$(abspath $(TOP_FLOORPLAN_BAD)/bad.def) > $(TOP_FLOORPLAN_BAD)/check.log 2>&1; test $$? -ne 0
	grep -F 'FAIL: pix_valid lies at (0.000, ' $(TOP_FLOORPLAN_BAD)/check.log
	grep -F 'FAIL: fill_valid is on M6, not M4' $(TOP_FLOORPLAN_BAD)/check.log
	grep -F 'FAIL: u_buf_t5_b2.u_macro is R0, not R180' $(TOP_FLOORPLAN_BAD)/check.log
	grep -F 'FAIL: u_buf_t5_b2.u_macro has its pins on its west side, not its east side' $(TOP_FLOORPLAN_BAD)/check.log
	grep -F 'FAIL: u_desc.u_ram_0.u_macro is MY, not R0' $(TOP_FLOORPLAN_BAD)/check.log
	grep -F 'FAIL: u_desc.u_ram_0.u_macro has its pins on its east side, not its west side' $(TOP_FLOORPLAN_BAD)/check.log
	grep -E '^top floorplan check: 6 failures' $(TOP_FLOORPLAN_BAD)/check.log

early: early-tile early-top

early-tile: $(TILE_PLACED_DEF)
	signoff run signoff/wfsa_tile.toml --early $(TILE_PLACED_DEF) --out build/signoff/wfsa_tile.early -j $(THREADS)

# The top is judged with the views of the placed tile once all three corners
# are there. Until then sign-off leaves the paths through the tile out, and
# says so in a note.
EARLY_TILE_VIEWS = $(if $(wildcard $(TOP_VIEWS)/wfsa_tile_typical.lib),-D tile_views=$(patsubst $(CURDIR)/%,%,$(TOP_VIEWS)))

early-top: top-place macro-views eco-src
	signoff run signoff/wfsa_top.toml --early $(TOP_PLACED_DEF) --out build/signoff/wfsa_top.early -j $(THREADS) $(EARLY_TILE_VIEWS)

# CLEAN
.PHONY: clean-tile FORCE
clean-tile:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/orfs $(TILE_EQUIVALENCE)

FORCE:
