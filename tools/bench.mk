# BENCH IN POPPY
# Every run of design.json's bench, with the clock period that the sign-off
# command adds last. A run passes on BENCH PASS with no BENCH FAIL, since
# Poppy ends with status 0 after the bench's own $finish.
BENCH_BUILD := build/bench
BENCH_SIMULATOR = timeout 600 poppy sim -f $(abspath $(BENCH_BUILD)/files.f) --top wfsa_tb --timescale 1ns/1ps \
                  --threads $(THREADS) --seed 1
BENCH_PERIOD := +period_ns=1.0
BENCH_FILES = python3 -c 'import json, os; design = json.load(open("design.json")); \
                  print("\n".join(os.path.abspath(f) for f in design["files"] + design["bench"]["files"]))'
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_PASSED = grep -qx 'BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)

.PHONY: bench-files bench-sim bench-latency-bad
bench-files:
	mkdir -p $(BENCH_BUILD)
	$(BENCH_FILES) > $(BENCH_BUILD)/files.f
	printf '%s\n' $(abspath $(wildcard models/*.sv)) >> $(BENCH_BUILD)/files.f

bench-sim: bench-files
	status=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/^\+test=([a-z_]+).*/\1/'); \
	    $(BENCH_SIMULATOR) $$plusargs $(BENCH_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	    if $(call BENCH_PASSED,$(BENCH_BUILD)/$$name.log); then result=PASS; else result=FAIL; status=1; fi; \
	    echo "bench $$name: $$result"; \
	    grep -E '^(register accesses|BENCH FAIL)' $(BENCH_BUILD)/$$name.log; \
	done < <($(BENCH_RUNS)); \
	exit $$status

# NARROWED LATENCY RANGE
# The register run passes with the interface's range. Cut to 5 cycles it must
# fail on its first descriptor write, which takes 6. Starting at 6 it must
# fail on its first access, a request right after the register reset that
# takes 6 against 7 to 11.
BENCH_BAD := $(BENCH_BUILD)/latency-bad

bench-latency-bad: bench-files
	mkdir -p $(BENCH_BAD)
	$(BENCH_SIMULATOR) +test=regs $(BENCH_PERIOD) > $(BENCH_BAD)/range.log 2>&1; true
	$(call BENCH_PASSED,$(BENCH_BAD)/range.log)
	grep -E '^register accesses [0-9]+, .*\(range 5 to 10\)' $(BENCH_BAD)/range.log
	$(BENCH_SIMULATOR) +test=regs $(BENCH_PERIOD) +reg_latency_max=5 > $(BENCH_BAD)/max.log 2>&1; true
	! grep -qx 'BENCH PASS' $(BENCH_BAD)/max.log
	grep -E '^BENCH FAIL [0-9.]+ ns: reg_ack rose 6 reg_clk cycles after reg_req, outside 5 to 5$$' $(BENCH_BAD)/max.log
	$(BENCH_SIMULATOR) +test=regs $(BENCH_PERIOD) +reg_latency_min=6 > $(BENCH_BAD)/min.log 2>&1; true
	! grep -qx 'BENCH PASS' $(BENCH_BAD)/min.log
	grep -E '^BENCH FAIL [0-9.]+ ns: reg_ack rose 6 reg_clk cycles after reg_req, outside 7 to 11 for a request right after a register reset$$' \
	    $(BENCH_BAD)/min.log
