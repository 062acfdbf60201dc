# ECO TILE
# Release 1.5 is an ECO on release 1.4's routed tile. Its layout work home
# is a flow folder of its own, so the release 1.4 databases stay as they are.
ECO_TILE_BUILD := build/eco-tile
ECO_TILE_SYNTH := $(ECO_TILE_BUILD)/synth
ECO_TILE_WORK := $(CURDIR)/$(ECO_TILE_BUILD)/orfs
ECO_TILE_RESULTS := $(ECO_TILE_WORK)/results/asap7/wfsa_tile/base
ECO_TILE_LOGS := $(ECO_TILE_WORK)/logs/asap7/wfsa_tile/base
ECO_TILE_REPORTS := $(ECO_TILE_WORK)/reports/asap7/wfsa_tile/base
ECO_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
                WORK_HOME=$(ECO_TILE_WORK) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
                CTS_LIMIT_ARGS="$(TILE_CTS_LIMITS)"
ECO_COPY = cmp -s $(1) $(2) || cp $(1) $(2)

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the tile's own synthesis, with the tile's
# sources taken from the patched copy.
.PHONY: eco-synth
eco-synth: eco-src
	mkdir -p $(ECO_TILE_SYNTH)
	$(TILE_FLOW) -s $(addprefix print-,$(TILE_SETTINGS)) | \
	    sed '/^VERILOG_FILES:/s|$(CURDIR)/rtl/|$(CURDIR)/$(ECO_SRC)/rtl/|g' > $(ECO_TILE_SYNTH)/settings.txt
	echo "NUM_CORES: $(THREADS)" >> $(ECO_TILE_SYNTH)/settings.txt
	grep -q '^VERILOG_FILES:.*$(CURDIR)/$(ECO_SRC)/rtl/wfsa_tile_select.sv' $(ECO_TILE_SYNTH)/settings.txt
	! grep -E '^VERILOG_FILES:.*$(CURDIR)/rtl/' $(ECO_TILE_SYNTH)/settings.txt
	$(SYNTHESIS_TOOL) tools/synth.tcl $(ECO_TILE_SYNTH)/settings.txt $(ECO_TILE_SYNTH) 2>&1 | tee $(ECO_TILE_SYNTH)/synth.log
	test -s $(ECO_TILE_SYNTH)/wfsa_tile.v

# CHANGED CONES
# The registers whose next state differs between release 1.4's synthesized
# netlist and the patched one, and the new logic in front of them.
ECO_CONES := $(ECO_TILE_SYNTH)/cones
ECO_LIBERTY = $$(sed -n 's/^SLOW_LIB_FILES: //p' $(ECO_TILE_SYNTH)/settings.txt)

.PHONY: eco-cones
eco-cones: eco-synth
	test -s $(TILE_SYNTH)/wfsa_tile.v
	python3 scripts/eco_cones.py --base $(TILE_SYNTH)/wfsa_tile.v --new $(ECO_TILE_SYNTH)/wfsa_tile.v \
	    --liberty $(ECO_LIBERTY) --expect 'u_select\..*' --out $(ECO_CONES).json --tcl $(ECO_CONES).new.tcl \
	    | tee $(ECO_CONES).txt
	$(call ECO_COPY,$(ECO_CONES).new.tcl,$(ECO_CONES).tcl)

# LAYOUT
# The start is a copy of release 1.4's final tile, taken again only when
# its content differs, so that the ECO stage runs again only after a real
# change of its inputs.
.PHONY: eco-tile-start eco-tile
eco-tile-start:
	$(TILE_ROUTED)
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_LOGS) $(ECO_TILE_REPORTS)
	$(call ECO_COPY,$(TILE_RESULTS)/6_final.odb,$(ECO_TILE_RESULTS)/6_eco_start.odb)
	$(call ECO_COPY,$(TILE_RESULTS)/6_1_fill.sdc,$(ECO_TILE_RESULTS)/6_eco_start.sdc)

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(ECO_TILE_RESULTS)/6_eco_start.odb $(ECO_CONES).tcl flow/eco/tile_eco.tcl
	rm -f $@ $(ECO_TILE_RESULTS)/6_final.*
	$(ECO_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/tile_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_CONES_TCL=$(CURDIR)/$(ECO_CONES).tcl ECO_REPORT=$(ECO_TILE_REPORTS)/6_eco.rpt
	test -s $@
	cp $(ECO_TILE_RESULTS)/6_eco_start.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc

# The flow's own final report and GDS stream, on the ECO's database.
$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_1_fill.odb
	$(ECO_TILE_FLOW) do-6_report
	cp $(ECO_TILE_RESULTS)/6_1_fill.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	$(ECO_TILE_FLOW) do-gds
	test -s $@ && test -s $(ECO_TILE_RESULTS)/6_final.def && test -s $(ECO_TILE_RESULTS)/6_final.spef

eco-tile: eco-cones eco-tile-start
	$(MAKE) --no-print-directory $(ECO_TILE_RESULTS)/6_final.gds

# ECO TILE SIGN-OFF
# The ECO tile's views are written as the tile's own are: the layout set
# from the flow's extraction, the hand-off set from sign-off's parasitics,
# one corner a session.
ECO_LEVELS = TILE_BUILD=$(ECO_TILE_BUILD)

.PHONY: signoff-eco-tile eco-tile-views
signoff-eco-tile: eco-tile
	signoff run signoff/wfsa_tile_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_TILE_BUILD)/signoff

eco-tile-views:
	$(MAKE) --no-print-directory $(ECO_LEVELS) tile-layout-views tile-views

# ECO EQUIVALENCE
# The ECO's final tile netlist against the patched RTL, as the tile's
# equivalence run does for release 1.4: scan_en held low, scan_out taken off
# both sides, the patched synthesis's reference and hints.
ECO_EQUIVALENCE := $(ECO_TILE_BUILD)/equivalence
ECO_EQUIVALENCE_JOB = sed -e 's|@TOP@|wfsa_tile|' -e 's|@CLOCKS@|core_clk|' \
    -e "s|@LIBERTY_FILES@|$$(sed -n 's/^SLOW_LIB_FILES: //p' $(ECO_TILE_SYNTH)/settings.txt | tr ' ' ',')|" \
    -e 's|@GOLDEN_X@|$(ECO_GOLDEN_X)|' -e 's|@BUDGET@|$(TILE_EQUIVALENCE_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck.yaml.in
ECO_GOLDEN_X = $(if $(shell grep -E '^(x|undriven|full_case|parallel_case) ' $(ECO_TILE_SYNTH)/reference.found),dont_care,free)

define ECO_EQUIVALENCE_SETUP
rm -rf $(1)
mkdir -p $(1)/in
cp $(ECO_TILE_SYNTH)/reference.v.boxes $(1)/in/
$(DROP_SCAN_OUT) $(ECO_TILE_SYNTH)/reference.v > $(1)/in/reference.v
cp -r $(ECO_TILE_SYNTH)/stages $(1)/in/stages
$(DROP_SCAN_OUT) $(2) > $(1)/in/netlist.v
! grep -qw 'output.*scan_out' $(1)/in/reference.v $(1)/in/netlist.v
$(ECO_EQUIVALENCE_JOB) > $(1)/job.yaml
echo 'constants: {scan_en: 0}' >> $(1)/job.yaml
endef

.PHONY: eco-equivalence eco-equivalence-bad
eco-equivalence:
	test -s $(ECO_TILE_RESULTS)/6_final.v
	$(call ECO_EQUIVALENCE_SETUP,$(ECO_EQUIVALENCE),$(ECO_TILE_RESULTS)/6_final.v)
	cd $$(realpath $(ECO_EQUIVALENCE)) && $(EQUIVALENCE_TOOL) --config job.yaml

# Release 1.4's final tile against the patched RTL must fail. The same job
# with registers paired then lists the changed s1_weight bits among its
# failing points, and not the unchanged ones. That run cannot pass as a
# whole, since registers that synthesis removed have no partner.
ECO_CHANGED_BITS := $(foreach bit,0 1 3 4,u_select.s1_weight[$(bit)]$$_DFF_P_)
ECO_UNCHANGED_BITS := $(foreach bit,2 5,u_select.s1_weight[$(bit)]$$_DFF_P_)

eco-equivalence-bad:
	test -s $(TILE_RESULTS)/6_final.v
	$(call ECO_EQUIVALENCE_SETUP,$(ECO_EQUIVALENCE)-bad,$(TILE_RESULTS)/6_final.v)
	cd $$(realpath $(ECO_EQUIVALENCE)-bad) && $(EQUIVALENCE_TOOL) --config job.yaml > run.txt 2>&1; test $$? -eq 1
	grep -E 'Verdict: NOT-EQUIVALENT' $(ECO_EQUIVALENCE)-bad/run.txt
	sed -e 's/^mode: replace$$/registers: paired/' -e "s/'report\.json'/'paired.json'/" -e "s/'eqcheck\.log'/'paired.log'/" \
	    $(ECO_EQUIVALENCE)-bad/job.yaml > $(ECO_EQUIVALENCE)-bad/paired.yaml
	grep -q '^registers: paired$$' $(ECO_EQUIVALENCE)-bad/paired.yaml
	-cd $$(realpath $(ECO_EQUIVALENCE)-bad) && $(EQUIVALENCE_TOOL) --config paired.yaml > paired.txt 2>&1
	python3 tools/eqcheck_points.py $(ECO_EQUIVALENCE)-bad/paired.json --failing $(foreach bit,$(ECO_CHANGED_BITS),'$(bit)') \
	    --passing $(foreach bit,$(ECO_UNCHANGED_BITS),'$(bit)')
	test -s $(ECO_EQUIVALENCE)/report.json
	python3 tools/eqcheck_points.py $(ECO_EQUIVALENCE)/report.json --failing $(foreach bit,$(ECO_CHANGED_BITS),'$(bit)') \
	    > $(ECO_EQUIVALENCE)-bad/on_equal.txt; test $$? -eq 1
	grep -E '^eqcheck points: FAIL' $(ECO_EQUIVALENCE)-bad/on_equal.txt

# ECO BENCH IN CI
# The patched sources, design files and bench, judged by sign-off on the
# ECO tile's configuration.
.PHONY: bench-eco-tile
bench-eco-tile: eco-src
	signoff run signoff/wfsa_tile_eco.toml --only lock,design,bench --out build/signoff/ci-eco-tile -j $(THREADS)

# ECO PICTURES
# The ECO tile, whole and around the new cells, with the cells and their
# nets highlighted.
.PHONY: eco-tile-image
eco-tile-image:
	test -s $(ECO_TILE_RESULTS)/6_final.def
	mkdir -p doc/images/release-1.5
	QT_QPA_PLATFORM=offscreen $(ECO_TILE_FLOW) OPENROAD_EXE="$(PICTURE_TOOL) -gui" run RUN_SCRIPT=$(CURDIR)/flow/eco/image.tcl \
	    RUN_LOG_NAME_STEM=7_image IMAGE_PNG=$(CURDIR)/doc/images/release-1.5/wfsa_tile_eco.png \
	    IMAGE_ZOOM_PNG=$(CURDIR)/doc/images/release-1.5/wfsa_tile_eco_cells.png
	test -s doc/images/release-1.5/wfsa_tile_eco.png && test -s doc/images/release-1.5/wfsa_tile_eco_cells.png
