# ECO BENCH IN POPPY
# Every run of the ECO tile's bench on the patched sources, judged as
# bench-sim judges the frozen ones. A simulator that ends in a non-zero
# status (a crash, or the time-out's 124) fails its run as well.
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_DESIGN := designs/wfsa_tile_eco.json
ECO_BENCH_SIMULATOR = timeout 600 poppy sim --top wfsa_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1
ECO_BENCH_FILES = python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
                      print("\n".join(os.path.abspath(f) for f in design["files"] + design["bench"]["files"]))'
ECO_BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# Arguments: folder with files.f, simulator command.
ECO_BENCH_EVERY_RUN = status=0; \
    while read -r plusargs; do \
        name=$$(echo "$$plusargs" | sed -E 's/^\+test=([a-z_]+).*/\1/'); \
        log=$(ECO_BENCH_BUILD)/$(1)/$$name.log; start=$$SECONDS; \
        if $(2) -f $(abspath $(ECO_BENCH_BUILD)/$(1)/files.f) $$plusargs $(BENCH_PERIOD) > $$log 2>&1 && \
           $(call BENCH_PASSED,$$log); then result=PASS; else result=FAIL; status=1; fi; \
        echo "eco bench $(1) $$name: $$result ($$((SECONDS - start)) s)"; \
        grep -E '^BENCH FAIL' $$log; \
    done < <($(ECO_BENCH_RUNS) $(ECO_BENCH_DESIGN)); \
    exit $$status

.PHONY: eco-bench-sim eco-bench-bad eco-bench-gate
eco-bench-sim: eco-src
	mkdir -p $(ECO_BENCH_BUILD)/rtl
	$(ECO_BENCH_FILES) $(ECO_BENCH_DESIGN) > $(ECO_BENCH_BUILD)/rtl/files.f
	printf '%s\n' $(abspath $(wildcard models/*.sv)) >> $(ECO_BENCH_BUILD)/rtl/files.f
	grep -q '/build/eco/src/rtl/wfsa_tile_select.sv$$' $(ECO_BENCH_BUILD)/rtl/files.f
	grep -q '/build/eco/src/tb/wfsa_model.sv$$' $(ECO_BENCH_BUILD)/rtl/files.f
	$(call ECO_BENCH_EVERY_RUN,rtl,$(ECO_BENCH_SIMULATOR))

# NETLISTS AGAINST THE OTHER RELEASE'S BENCH
# Each run must fail on the first band-4 pixel that it checks. The patched
# bench meets release 1.4's routed tile, and the locked bench meets the
# ECO's tile, in every tile instance of the top's RTL.
ECO_BENCH_BASE_NETLIST ?= $(TILE_RESULTS)/6_final.v
ECO_BENCH_ECO_NETLIST ?= build/eco-tile/orfs/results/asap7/wfsa_tile/base/6_final.v
ECO_BENCH_GATE_SIMULATOR = $(ECO_BENCH_SIMULATOR) -nospecify
ECO_BENCH_BAD_RUN := +test=bands

# In eye 0 row 0 of the bands run, region 0 ends at column 64 with a right
# band of four, so columns 60 and 63 are its k = 4 and k = 1 pixels. They
# are the first band-4 pixels of span 0, and a bench message names only the
# span, eye and column.
ECO_BENCH_BAD_LINE := ^BENCH FAIL [0-9.]+ ns: span 0 \(y 0 x0 0\) beat 7 eye 0 column (60|63): expected [0-9a-f]+ got [0-9a-f]+$$

# The netlist in place of the tile's RTL files. A tile file stays when the
# top instantiates one of its modules that the netlist lacks, as the
# collector does the clock gate. Arguments: top design, tile design, netlist.
ECO_BENCH_GATE_FILES = python3 -c 'import json, os, re, sys; \
    top, tile, netlist = json.load(open(sys.argv[1])), json.load(open(sys.argv[2])), sys.argv[3]; \
    modules = lambda f: set(re.findall(r"^\s*module\s+(\w+)", open(f).read(), re.M)); \
    own = [f for f in top["files"] if f not in tile["files"]]; text = "".join(open(f).read() for f in own); \
    used = lambda f: any(re.search(r"^\s*" + m + r"\s+[\#\w]", text, re.M) for m in modules(f) - modules(netlist)); \
    files = [f for f in top["files"] if f not in tile["files"] or used(f)]; \
    print("\n".join(os.path.abspath(f) for f in [netlist] + files + top["bench"]["files"]))'

# Arguments: list name, top design, tile design, netlist. The kit's cell
# models already hold the clock gate, so models/ gives only the memories, to
# avoid a second definition of ICGx1_ASAP7_75t_R.
define ECO_BENCH_GATE_LIST
test -s $(4) || { echo "missing netlist $(4)"; exit 1; }
grep -q '^module wfsa_tile\b' $(4)
printf '%s\n' $(abspath $(CHECKS_BUILD)/cells.v models/fakeram7_128x64.sv models/fakeregfile_128x64.sv) > $(ECO_BENCH_BUILD)/$(1).f
$(ECO_BENCH_GATE_FILES) $(2) $(3) $(abspath $(4)) >> $(ECO_BENCH_BUILD)/$(1).f
endef

# A run that ends in a non-zero status never reached the bench's verdict.
# Arguments: run name, top design, tile design, netlist.
define ECO_BENCH_BAD_GATE_RUN
$(call ECO_BENCH_GATE_LIST,$(1),$(2),$(3),$(4))
start=$$SECONDS; $(ECO_BENCH_GATE_SIMULATOR) -f $(abspath $(ECO_BENCH_BUILD)/$(1).f) $(ECO_BENCH_BAD_RUN) $(BENCH_PERIOD) \
    > $(ECO_BENCH_BUILD)/$(1).log 2>&1; status=$$?; echo "eco bench $(1): status $$status ($$((SECONDS - start)) s)"; \
    test $$status -eq 0 || { echo "eco bench $(1): the run did not reach its end"; exit 1; }
! grep -qx 'BENCH PASS' $(ECO_BENCH_BUILD)/$(1).log || { echo "eco bench $(1): passed, expected to fail"; exit 1; }
test $$(grep -c '^BENCH FAIL' $(ECO_BENCH_BUILD)/$(1).log) -eq 1
grep -E '$(ECO_BENCH_BAD_LINE)' $(ECO_BENCH_BUILD)/$(1).log || \
    { grep '^BENCH FAIL' $(ECO_BENCH_BUILD)/$(1).log; echo "eco bench $(1): failed elsewhere than at a band-4 pixel"; exit 1; }
endef

eco-bench-bad: eco-src $(CHECKS_BUILD)/cells.v
	mkdir -p $(ECO_BENCH_BUILD)
	! cmp -s tb/wfsa_model.sv $(ECO_SRC)/tb/wfsa_model.sv
	$(call ECO_BENCH_BAD_GATE_RUN,patched-bench-base-tile,designs/wfsa_top_eco.json,$(ECO_BENCH_DESIGN),$(ECO_BENCH_BASE_NETLIST))
	$(call ECO_BENCH_BAD_GATE_RUN,locked-bench-eco-tile,design.json,designs/wfsa_tile.json,$(ECO_BENCH_ECO_NETLIST))

# ECO NETLIST AGAINST THE PATCHED BENCH
# Every run of the patched bench with the ECO's tile in every instance.
eco-bench-gate: eco-src $(CHECKS_BUILD)/cells.v
	mkdir -p $(ECO_BENCH_BUILD)/gate
	$(call ECO_BENCH_GATE_LIST,gate/files,designs/wfsa_top_eco.json,$(ECO_BENCH_DESIGN),$(ECO_BENCH_ECO_NETLIST))
	$(call ECO_BENCH_EVERY_RUN,gate,$(ECO_BENCH_GATE_SIMULATOR))
