# TARGET CHECKS
CHECKS_BUILD := build/checks
CHECK_STAGES := 6_final 5_route 4_cts 3_place 3_3_place_gp
CHECK_TILE_DATABASE = $(firstword $(wildcard $(addprefix $(TILE_RESULTS)/,$(addsuffix .odb,$(CHECK_STAGES)))))
CHECK_TOP_DATABASE = $(firstword $(wildcard $(addprefix $(TOP_RESULTS)/,$(addsuffix .odb,$(CHECK_STAGES)))))
CHECK_ROUTED_TOP ?= $(TOP_RESULTS)/6_final.odb
CHECK_TILE_REPORT ?= $(TILE_BUILD)/signoff/report.json
CHECK_TOP_REPORT ?= $(TOP_BUILD)/signoff/report.json
CHECK_BENCH_REPORT ?= build/signoff/ci-top/report.json
CHECK_POWER_RATIO ?= $(or $(POWER_BUILD),build/power)/ratio.virus.workload.json

CHECK_TIMEOUT := timeout 600
CHECK_LAYOUT = CHECK_DATABASE=$(1) CHECK_FIGURES=$(CURDIR)/$(2).txt \
               $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/check_targets_layout.tcl > $(2).log 2>&1

# The flows' barred cells, less the scan flip-flops and clock gates, which the
# scan swap and the clock gate wrapper put in on purpose. The patterns go to
# the script as one quoted word, so the shell does not expand them.
CHECK_BARRED = "$$($(TOP_FLOW) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //' | tr ' ' '\n' | \
               grep -vE '^(SDF|ICG)\*$$' | tr '\n' ' ')"
CHECK_TILE_FINAL_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHECK_TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v

# An ECO that keeps the floorplan takes the release's floorplan check, and
# names its own design files and tile RTL.
CHECK_FLOORPLAN_LOG ?= $(TILE_LOGS)/check_floorplan.log
CHECK_DESIGN_ARGS ?=

CHECK_INPUTS = --floorplan-log $(CHECK_FLOORPLAN_LOG) --bench-report $(CHECK_BENCH_REPORT) $(CHECK_DESIGN_ARGS) \
               --tile-report $(CHECK_TILE_REPORT) --top-ir-log $(TOP_LOGS)/3_9_ir_estimate.log \
               --top-results $(TOP_RESULTS) --routed-top $(CHECK_ROUTED_TOP) \
               --tile-netlist $(CHECK_TILE_FINAL_NETLIST) --top-netlist $(CHECK_TOP_FINAL_NETLIST)

# FLAT TIMING
# Only a routed top is timed flat, at both corners, with the tile's netlist
# and parasitics in each tile instance.
CHECK_CORNERS := slow fast
CHECK_CORNER_LIBRARIES_slow := WC_NLDM_LIB_FILES
CHECK_CORNER_LIBRARIES_fast := BC_NLDM_LIB_FILES
CHECK_LIBRARIES = $$($(TOP_FLOW) -s print-$(CHECK_CORNER_LIBRARIES_$(1)) print-MACRO_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')

CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CHECK_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHECK_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef

# The register skew and the buffers' clock lead are flat timing's own
# figures in functional mode at both corners, so make flat-timing runs first.
CHECK_SKEW_FIGURES = $(foreach corner,$(CHECK_CORNERS),$(FLAT_BUILD)/$(corner)_func.txt)

# A layout step that fails leaves no figures, and its lines then fail in the
# judge, so make goes on past it.
.PHONY: check-targets check-targets-bad
check-targets:
	rm -rf $(CHECKS_BUILD)/targets
	mkdir -p $(CHECKS_BUILD)/targets
	-$(call CHECK_LAYOUT,$(CHECK_TILE_DATABASE),$(CHECKS_BUILD)/targets/tile)
	-$(call CHECK_LAYOUT,$(CHECK_TOP_DATABASE),$(CHECKS_BUILD)/targets/top)
	python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECKS_BUILD)/targets/tile.txt \
	    --top-figures $(CHECKS_BUILD)/targets/top.txt --power-ratio $(CHECK_POWER_RATIO) --top-report $(CHECK_TOP_REPORT) \
	    --top-power $(dir $(CHECK_POWER_RATIO))top.txt --pending signoff/pending \
	    $(if $(wildcard $(CHECK_ROUTED_TOP)),--skew-figures $(CHECK_SKEW_FIGURES)) --barred $(CHECK_BARRED) \
	    | tee $(CHECKS_BUILD)/targets/result.txt

# FLAT TIMING ACROSS THE HIERARCHY
# The routed top with the tile's netlist in each instance, each with the
# tile's parasitics by path, both from sign-off's own extraction at each
# corner, in both modes. Setup is judged at SS and hold at FF; the register
# skew across tiles and top in functional mode at both.
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_RC_slow := SS
FLAT_RC_fast := FF
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := flow/constraints/wfsa_top_shift.sdc
FLAT_SKEW_LIMIT_PS ?= 100
FLAT_TOP_PARASITICS ?= $(TOP_BUILD)/signoff/parasitics
FLAT_TILE_PARASITICS ?= $(TILE_BUILD)/signoff/parasitics
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

FLAT_RUN = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call CHECK_LIBRARIES,$(1))" \
           FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_PARASITICS)/$(FLAT_RC_$(1)).spef) \
           FLAT_TILE_NETLIST=$(abspath $(CHECK_TILE_NETLIST)) FLAT_TILE_SPEF=$(abspath $(FLAT_TILE_PARASITICS)/$(FLAT_RC_$(1)).spef) \
           FLAT_SDC=$(abspath $(or $(4),$(FLAT_SDC_$(2)))) FLAT_SKEW_LIMIT_PS=$(or $(5),$(FLAT_SKEW_LIMIT_PS)) \
           FLAT_FIGURES=$(abspath $(3))/$(1)_$(2).txt \
           $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# Every corner and mode runs; the target fails if any run fails.
FLAT_RUNS := slow_func fast_func slow_shift fast_shift
flat_part = $(word $(2),$(subst _, ,$(1)))

.PHONY: flat-timing flat-timing-bad
flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(foreach run,$(FLAT_RUNS), \
	    if $(call FLAT_RUN,$(call flat_part,$(run),1),$(call flat_part,$(run),2),$(FLAT_BUILD)); \
	    then result=PASS; else result=FAIL; status=1; fi; \
	    grep -E '(PASS|FAIL)$$' $(FLAT_BUILD)/$(run).log; \
	    echo "flat timing $(run): $$result";) \
	exit $$status

# A clock of 500 ps in a copy of the functional constraints must fail setup,
# and a skew limit of 1 ps must fail the skew.
flat-timing-bad:
	rm -rf $(FLAT_BUILD)-bad
	mkdir -p $(FLAT_BUILD)-bad
	sed -E 's/^(create_clock -name core_clk -period) 1000 /\1 500 /' $(TOP_SDC) > $(FLAT_BUILD)-bad/fast_clock.sdc
	! cmp -s $(TOP_SDC) $(FLAT_BUILD)-bad/fast_clock.sdc
	$(call FLAT_RUN,slow,func,$(FLAT_BUILD)-bad,$(FLAT_BUILD)-bad/fast_clock.sdc,1); test $$? -ne 0
	grep -E '^setup func slow .*FAIL$$' $(FLAT_BUILD)-bad/slow_func.log
	grep -E '^register skew slow .*FAIL$$' $(FLAT_BUILD)-bad/slow_func.log

# BAD INPUTS
# Every line must fail, and on its figure rather than on a missing file.
# With no routed top the skew and lead lines can only fail as not measured.
# The doctored databases keep their stage's file name, which the hold buffer,
# cell count and SLVT target lines ask for.
CHECK_BAD := $(CHECKS_BUILD)/bad
CHECK_BAD_TILE_DATABASE = $(CHECK_BAD)/tile/$(notdir $(CHECK_TILE_DATABASE))
CHECK_BAD_TOP_DATABASE = $(CHECK_BAD)/top/$(notdir $(CHECK_TOP_DATABASE))
CHECK_DOCTOR = CHECK_DATABASE=$(1) CHECK_DOCTORED=$(CURDIR)/$(2).odb \
               $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/check_targets_doctor.tcl > $(2)_doctor.log 2>&1

define CHECK_BAD_LINES
tile_utilization .* [0-9.]+ % \(.*FAIL$$
tile_channels .* gaps [0-9.]+ to 1[5-9]\.[0-9]+ um.*FAIL$$
top_aspect .* 2\.2[0-9]* \(.*FAIL$$
top_rectangle .* 6 corners, not a rectangle .*FAIL$$
tile_rectangle .* 6 corners, not a rectangle .*FAIL$$
slvt_tile .* [0-9.]+ % \(.*FAIL$$
slvt_top .* [0-9.]+ % \(.*FAIL$$
pixel_latency .*failed: run/.*FAIL$$
power_ratio .* [0-9.]+ \(.*FAIL$$
static_ir .* [0-9.]+ % \(\(.*FAIL$$
register_skew .*(not measured: no routed top|ps slow).*FAIL$$
barred_tile .* 1 of [0-9]+ instances \(1 HB1xp67_ASAP7_75t_R\).*FAIL$$
barred_top .* 1 of [0-9]+ instances \(1 HB1xp67_ASAP7_75t_R\).*FAIL$$
hold_buffers .* [0-9]+ \([0-9]+ top \+ [0-9]+ x [0-9]+ tile\) .*FAIL$$
top_hold_buffers .* [0-9]+ top hold buffers \(6_final.odb\) .*FAIL$$
top_hold_inputs .* [0-9]+ of [0-9]+ fed from input ports \(6_final.odb\) .*FAIL$$
top_hold_outputs .* [0-9]+ of [0-9]+ at output ports \(6_final.odb\) .*FAIL$$
top_hold_scan_in .* [0-9]+ of [0-9]+ at scan inputs \(6_final.odb\) .*FAIL$$
buffer_lead .*(not measured: no routed top|ps fast, .* ps slow).*FAIL$$
top_cells .* [0-9]+ placed cells \(6_final.odb\) .*FAIL$$
top_slvt .* [0-9.]+ % \(.*FAIL$$
top_leakage .* leakage [0-9.]+ / [0-9.]+ uW, cell power [0-9.]+ / [0-9.]+ mW .*FAIL$$
endef
export CHECK_BAD_LINES

# The hold buffer line alone, on the doctored figures, at the bound and one
# below the figure, with any instance counted whatever its name, and with no
# top figures.
CHECK_HOLD_JUDGE = python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECK_BAD)/tile.txt \
                   --top-figures $(CHECK_BAD)/top.txt --power-ratio $(CHECK_POWER_RATIO) --only hold_buffers

check-targets-bad:
	rm -rf $(CHECK_BAD)
	mkdir -p $(CHECK_BAD)/tile $(CHECK_BAD)/top
	$(call CHECK_DOCTOR,$(CHECK_TILE_DATABASE),$(basename $(CHECK_BAD_TILE_DATABASE)))
	$(call CHECK_DOCTOR,$(CHECK_TOP_DATABASE),$(basename $(CHECK_BAD_TOP_DATABASE)))
	$(call CHECK_LAYOUT,$(CURDIR)/$(CHECK_BAD_TILE_DATABASE),$(CHECK_BAD)/tile)
	$(call CHECK_LAYOUT,$(CURDIR)/$(CHECK_BAD_TOP_DATABASE),$(CHECK_BAD)/top)
	perl -0pe 's/"status": "pass",(\s*)"text": "BENCH PASS"/"status": "fail",$$1"text": "BENCH FAIL"/' \
	    $(CHECK_BENCH_REPORT) > $(CHECK_BAD)/bench.json
	grep -q 'BENCH FAIL' $(CHECK_BAD)/bench.json
	perl -pe 's/^(VDD worst static drop .*\()[\d.]+(%\))/$${1}2.50$$2/' $(TOP_LOGS)/3_9_ir_estimate.log > $(CHECK_BAD)/ir_estimate.log
	grep -q '^VDD worst static drop .*(2.50%)' $(CHECK_BAD)/ir_estimate.log
	sed '0,/^ *BUFx2_ASAP7_75t_R /s//  HB1xp67_ASAP7_75t_R /' $(CHECK_TILE_FINAL_NETLIST) > $(CHECK_BAD)/tile.v
	sed '0,/^ *BUFx2_ASAP7_75t_R /s//  HB1xp67_ASAP7_75t_R /' $(CHECK_TOP_FINAL_NETLIST) > $(CHECK_BAD)/top.v
	test $$(diff $(CHECK_TILE_FINAL_NETLIST) $(CHECK_BAD)/tile.v | grep -c '^>') -eq 1
	test $$(diff $(CHECK_TOP_FINAL_NETLIST) $(CHECK_BAD)/top.v | grep -c '^>') -eq 1
	python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECK_BAD)/tile.txt --top-figures $(CHECK_BAD)/top.txt \
	    --tile-netlist $(CHECK_BAD)/tile.v --top-netlist $(CHECK_BAD)/top.v --barred $(CHECK_BARRED) \
	    --bench-report $(CHECK_BAD)/bench.json --top-ir-log $(CHECK_BAD)/ir_estimate.log --power-ratio $(CHECK_POWER_RATIO) \
	    --top-power $(dir $(CHECK_POWER_RATIO))top.txt --skew-figures $(wildcard $(CHECK_SKEW_FIGURES)) \
	    --limit utilization_pct=50 --limit power_ratio=100 --limit skew_ps=1 --limit hold_buffers=1000 \
	    --limit buffer_lead_ps=1 --limit top_cells=1000 --limit top_slvt_pct=0.1 --limit top_hold_buffers=0 \
	    --limit top_hold_inputs=0 --limit top_hold_outputs=0 --limit top_hold_scan_in=0 --limit top_leakage_uw=1 \
	    > $(CHECK_BAD)/result.txt; test $$? -eq 1
	cat $(CHECK_BAD)/result.txt
	echo "$$CHECK_BAD_LINES" | while read -r line; do \
	    grep -qE "^$$line" $(CHECK_BAD)/result.txt || { echo "did not fail as expected: $$line"; exit 1; }; \
	done
	python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECK_BAD)/tile.txt --top-figures $(CHECK_BAD)/top.txt \
	    --power-ratio $(CHECK_BAD)/missing.json --top-power $(CHECK_BAD)/missing_power.txt --only power_ratio top_leakage \
	    > $(CHECK_BAD)/missing.txt; test $$? -eq 1
	grep -E '^power_ratio .*power ratio result missing: .*FAIL$$' $(CHECK_BAD)/missing.txt
	grep -E '^top_leakage .*top power table missing: .*FAIL$$' $(CHECK_BAD)/missing.txt
	sed -E 's/^(workload top power Total \S+ \S+) \S+/\1 n\/a/' $(dir $(CHECK_POWER_RATIO))top.txt > $(CHECK_BAD)/power_unreadable.txt
	grep -q '^workload top power Total .* n/a ' $(CHECK_BAD)/power_unreadable.txt
	python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECK_BAD)/tile.txt --top-figures $(CHECK_BAD)/top.txt \
	    --power-ratio $(CHECK_POWER_RATIO) --top-power $(CHECK_BAD)/power_unreadable.txt --only top_leakage \
	    > $(CHECK_BAD)/power_unreadable_result.txt; test $$? -eq 1
	grep -E '^top_leakage .*not measured: workload top power Total .* is not a number .*FAIL$$' $(CHECK_BAD)/power_unreadable_result.txt
	figure=$$(sed -nE 's/^hold_buffers .* ([0-9]+) \([0-9]+ top \+ .*/\1/p' $(CHECK_BAD)/result.txt) && test -n "$$figure" && \
	$(CHECK_HOLD_JUDGE) --limit hold_buffers=$$figure > $(CHECK_BAD)/hold_at_bound.txt && \
	{ $(CHECK_HOLD_JUDGE) --limit hold_buffers=$$((figure - 1)) > $(CHECK_BAD)/hold_over_bound.txt; test $$? -eq 1; }
	grep -E '^hold_buffers .*PASS$$' $(CHECK_BAD)/hold_at_bound.txt
	grep -E '^hold_buffers .*FAIL$$' $(CHECK_BAD)/hold_over_bound.txt
	CHECK_HOLD_NAMES='*' $(call CHECK_LAYOUT,$(CURDIR)/$(CHECK_BAD_TILE_DATABASE),$(CHECK_BAD)/tile_any)
	$(CHECK_HOLD_JUDGE) --tile-figures $(CHECK_BAD)/tile_any.txt > $(CHECK_BAD)/hold_not_buffers.txt; test $$? -eq 1
	grep -E '^hold_buffers .*, not buffers: [1-9][0-9]* tile, 0 top .*FAIL$$' $(CHECK_BAD)/hold_not_buffers.txt
	$(CHECK_HOLD_JUDGE) --top-figures $(CHECK_BAD)/top/missing.txt > $(CHECK_BAD)/hold_missing.txt; test $$? -eq 1
	grep -E '^hold_buffers .*top layout figures missing: .*FAIL$$' $(CHECK_BAD)/hold_missing.txt
	test -s $(CHECKS_BUILD)/targets/top.txt || { echo "run make check-targets first"; exit 1; }
	printf 'top_cells    a miss held open\ntop_slvt     a target that is met\n' > $(CHECK_BAD)/pending
	python3 scripts/check_targets.py $(CHECK_INPUTS) --tile-figures $(CHECKS_BUILD)/targets/tile.txt --top-figures $(CHECKS_BUILD)/targets/top.txt \
	    --power-ratio $(CHECK_POWER_RATIO) --only top_cells top_slvt --limit top_cells=1000 --pending $(CHECK_BAD)/pending \
	    > $(CHECK_BAD)/pending.txt; test $$? -eq 1
	grep -E '^top_cells .*OPEN$$' $(CHECK_BAD)/pending.txt
	grep -E '^top_slvt .*met but listed as pending +FAIL$$' $(CHECK_BAD)/pending.txt

# HOLD CENSUS
# Every hold buffer in each level's stage databases, by the pins that it
# protects and the stage that added it, with the scan chains of the latest
# database. The stages found are read, or those that HOLD_STAGES names,
# each of which must then exist. HOLD_TILE_RESULTS and HOLD_TOP_RESULTS
# point it at another build, HOLD_LEVELS at one level.
HOLD_BUILD := $(CHECKS_BUILD)/hold-census
HOLD_LEVELS ?= tile top
HOLD_TILE_RESULTS ?= $(TILE_RESULTS)
HOLD_TOP_RESULTS ?= $(TOP_RESULTS)
HOLD_CENSUS_STAGES := 4_cts 5_1_grt 6_final
HOLD_STAGE_NAME_4_cts := tree
HOLD_STAGE_NAME_5_1_grt := global
HOLD_STAGE_NAME_6_final := ECO

hold_results = $(if $(filter tile,$(1)),$(HOLD_TILE_RESULTS),$(HOLD_TOP_RESULTS))
hold_stages = $(strip $(or $(HOLD_STAGES),$(foreach stage,$(HOLD_CENSUS_STAGES),$(if $(wildcard $(call hold_results,$(1))/$(stage).odb),$(stage)))))
hold_tables = $(foreach stage,$(call hold_stages,$(1)),$(HOLD_BUILD)/$(1)_$(stage).tsv)
hold_names = $(foreach stage,$(call hold_stages,$(1)),$(or $(HOLD_STAGE_NAME_$(stage)),$(stage)))

# One session a database, each on one thread, as many at once as THREADS.
# A session's arguments are its database, census, chains (- for none) and log.
HOLD_SESSION = HOLD_DATABASE=$$0 HOLD_CENSUS=$$1 HOLD_CHAINS=$${2\#-} \
               $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -exit -no_splash -threads 1 scripts/hold_census.tcl > $$3 2>&1

.PHONY: hold-census
hold-census:
	rm -rf $(HOLD_BUILD)
	mkdir -p $(HOLD_BUILD)
	$(foreach level,$(HOLD_LEVELS), \
	    test -n "$(call hold_stages,$(level))" || { echo "no stage database of the $(level) in $(call hold_results,$(level))" >&2; exit 1; }; \
	    for stage in $(call hold_stages,$(level)); do \
	        database=$(call hold_results,$(level))/$$stage.odb; \
	        test -s $$database || { echo "missing $$database" >&2; exit 1; }; \
	        chains=-; test $$stage = $(lastword $(call hold_stages,$(level))) && chains=$(HOLD_BUILD)/$(level)_chains.tsv; \
	        echo "$$database $(HOLD_BUILD)/$(level)_$$stage.tsv $$chains $(HOLD_BUILD)/$(level)_$$stage.log"; \
	    done >> $(HOLD_BUILD)/sessions.txt || exit 1;)
	xargs -P $(THREADS) -L 1 sh -c '$(HOLD_SESSION) || { echo "census of $$0 failed, see $$3"; exit 1; }' < $(HOLD_BUILD)/sessions.txt
	$(foreach level,$(HOLD_LEVELS), \
	    { echo "$(level): $(call hold_results,$(level)), $(addsuffix .odb,$(call hold_stages,$(level)))"; \
	      python3 scripts/hold_stages.py $(call hold_tables,$(level)) --names $(call hold_names,$(level)); } \
	    > $(HOLD_BUILD)/$(level).txt || exit 1;)
	$(foreach level,$(HOLD_LEVELS),cat $(HOLD_BUILD)/$(level).txt; echo;)
	$(foreach level,$(HOLD_LEVELS), \
	    awk '$$1 == "kind" { for (i = 2; i < NF; i++) name[i] = $$i } \
	         $$1 == "all" { line = "hold buffers, $(level): " $$NF " in $(lastword $(call hold_stages,$(level))).odb ("; \
	                        for (i = 2; i < NF; i++) line = line (i > 2 ? ", " : "") name[i] " " $$i; print line ")" }' \
	        $(HOLD_BUILD)/$(level).txt;)

# RESET CHECK
RESET_SIMULATOR = $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(THREADS) --seed 1
RESET_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.v) $(TILE_PLACED_NETLIST))
RESET_DESIGN ?= design.json
RESET_RTL_FILES = python3 -c 'import json, os; print("\n".join(os.path.abspath(f) for f in json.load(open("$(RESET_DESIGN)"))["files"]))'

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-tile reset-xcheck-bad
reset-xcheck: reset-xcheck-rtl reset-xcheck-tile

reset-xcheck-rtl:
	mkdir -p $(CHECKS_BUILD)/reset-rtl
	$(RESET_RTL_FILES) > $(CHECKS_BUILD)/reset-rtl/files.f
	printf '%s\n' $(abspath $(wildcard models/*.sv) scripts/reset_xcheck.sv) >> $(CHECKS_BUILD)/reset-rtl/files.f
	$(RESET_SIMULATOR) -f $(abspath $(CHECKS_BUILD)/reset-rtl/files.f) --top reset_xcheck 2>&1 | tee $(CHECKS_BUILD)/reset-rtl/sim.log
	grep -q '^RESET XCHECK PASS' $(CHECKS_BUILD)/reset-rtl/sim.log

# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# the same, so their models are copies under the other names.
$(CHECKS_BUILD)/cells.v: $(wildcard $(RESET_CELL_DIR)/*.v)
	mkdir -p $(@D)
	for model in $(RESET_CELL_DIR)/asap7sc7p5t_*.v $(RESET_CELL_DIR)/empty.v; do \
	    cat $$model; \
	    for flavor in L SL; do sed -E "s/^(\s*module\s+\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$flavor/" $$model; done; \
	done > $@

reset-xcheck-tile: $(CHECKS_BUILD)/cells.v
	mkdir -p $(CHECKS_BUILD)/reset-tile
	test -s $(RESET_TILE_NETLIST)
	printf '%s\n' $(abspath $(CHECKS_BUILD)/cells.v $(RESET_TILE_NETLIST) scripts/reset_xcheck_tile.sv) > $(CHECKS_BUILD)/reset-tile/files.f
	$(RESET_SIMULATOR) -nospecify -f $(abspath $(CHECKS_BUILD)/reset-tile/files.f) --top reset_xcheck_tile 2>&1 \
	    | tee $(CHECKS_BUILD)/reset-tile/sim.log
	grep -q '^RESET XCHECK PASS' $(CHECKS_BUILD)/reset-tile/sim.log

# BAD RESETS
# The netlist copy feeds job_credit's flop from its own output, which is a
# register without reset in effect, so it never leaves X.
RESET_BAD := $(CHECKS_BUILD)/reset-bad

reset-xcheck-bad: $(CHECKS_BUILD)/cells.v
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	sed -e '/^ *span_ready *<= *1.b0;/d' rtl/wfsa_dispatch.sv > $(RESET_BAD)/wfsa_dispatch.sv
	! cmp -s rtl/wfsa_dispatch.sv $(RESET_BAD)/wfsa_dispatch.sv
	$(RESET_RTL_FILES) | sed 's|/rtl/wfsa_dispatch.sv$$|/$(RESET_BAD)/wfsa_dispatch.sv|' > $(RESET_BAD)/rtl.f
	grep -q '$(RESET_BAD)/wfsa_dispatch.sv' $(RESET_BAD)/rtl.f
	printf '%s\n' $(abspath $(wildcard models/*.sv) scripts/reset_xcheck.sv) >> $(RESET_BAD)/rtl.f
	$(RESET_SIMULATOR) -f $(abspath $(RESET_BAD)/rtl.f) --top reset_xcheck > $(RESET_BAD)/rtl.log 2>&1; test $$? -eq 1
	grep -m 3 'unknown span_ready' $(RESET_BAD)/rtl.log
	grep -q '^FATAL: .*RESET XCHECK FAIL' $(RESET_BAD)/rtl.log
	perl -0pe 's/(\\u_inq\.job_credit\$$_DFF_P_\s*\([^;]*?\.QN\((\w+)\),\s*\.D\()[^)]*\)/$$1$$2)/' \
	    $(RESET_TILE_NETLIST) > $(RESET_BAD)/netlist.v
	! cmp -s $(RESET_TILE_NETLIST) $(RESET_BAD)/netlist.v
	printf '%s\n' $(abspath $(CHECKS_BUILD)/cells.v $(RESET_BAD)/netlist.v scripts/reset_xcheck_tile.sv) > $(RESET_BAD)/tile.f
	$(RESET_SIMULATOR) -nospecify -f $(abspath $(RESET_BAD)/tile.f) --top reset_xcheck_tile > $(RESET_BAD)/tile.log 2>&1; test $$? -eq 1
	grep -m 3 'unknown job_credit' $(RESET_BAD)/tile.log
	grep -q '^FATAL: .*RESET XCHECK FAIL' $(RESET_BAD)/tile.log

# LANE COUNT
# The tile elaborates with two lanes and refuses any other count. Lint reads
# no library, so the clock gate cell is declared empty.
LANES_BUILD := build/lanes
LANES_LINT = $(SYNTHESIS_TOOL) lint --top wfsa_tile --blackbox ICGx1_ASAP7_75t_R $(LANES_BUILD)/cells.sv -f $(LANES_BUILD)/files.f

.PHONY: tile-lanes-bad
tile-lanes-bad:
	rm -rf $(LANES_BUILD)
	mkdir -p $(LANES_BUILD)
	$(TILE_FLOW) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p' | tr ' ' '\n' | grep . > $(LANES_BUILD)/files.f
	grep -q '/rtl/wfsa_tile.sv$$' $(LANES_BUILD)/files.f
	printf 'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\nendmodule\n' \
	    > $(LANES_BUILD)/cells.sv
	$(LANES_LINT) -G LANES=2 > $(LANES_BUILD)/lanes_2.log 2>&1 || { cat $(LANES_BUILD)/lanes_2.log; exit 1; }
	for count in 1 3; do \
	    $(LANES_LINT) -G LANES=$$count > $(LANES_BUILD)/lanes_$$count.log 2>&1; \
	    test $$? -eq 1 || { echo "the tile elaborated with LANES = $$count"; exit 1; }; \
	    grep -F "LANES = $$count is not supported" $(LANES_BUILD)/lanes_$$count.log || exit 1; \
	done
