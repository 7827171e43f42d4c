# ============================================================================
# bench.mk : build and run the top-level testbench with Verilator
# ============================================================================

# Sources and runs from design.json
DESIGN_FIELD   = $(shell python3 -c 'import json, sys; value = json.load(open("design.json"))$(1); print("\n".join(value) if isinstance(value, list) else value)')

BENCH_DIR      := build/bench
BENCH_TOP      := $(call DESIGN_FIELD,["bench"]["top"])
BENCH_RTL      := $(call DESIGN_FIELD,["files"])
BENCH_SOURCES  := $(call DESIGN_FIELD,["bench"]["files"])
BENCH_MODELS   := tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_PERIOD   := $(call DESIGN_FIELD,["clocks"][0]["period_ns"])
BENCH_PROGRAM  := $(BENCH_DIR)/obj/V$(BENCH_TOP)

VERILATOR_BENCH_FLAGS := --binary --timing -Wno-fatal -j 4 \
                         --timescale 1ns/1ps \
                         --x-initial unique --x-assign unique \
                         --top-module $(BENCH_TOP) \
                         --Mdir $(BENCH_DIR)/obj

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
	    || { tail -n 40 $(BENCH_DIR)/verilator.log; exit 1; }

# Each run starts from the project root. Its verdict is the last line
# before the simulator's own closing lines, which begin with "- ".
bench: $(BENCH_PROGRAM)
	@mkdir -p $(BENCH_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/plusargs.txt
	@failed=0; \
	total_start=$$(date +%s%N); \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/logs/$$name.log; \
	    start=$$(date +%s%N); \
	    $(BENCH_PROGRAM) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | sed '/^[[:space:]]*$$/d' | tail -n 1); \
	    figures=$$(grep '^FIGURE ' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	    printf '%-40s %6d ms  %s  %s\n' "$$name" "$$milliseconds" "$$verdict" "$$figures"; \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	printf '%-40s %6d ms\n' "all runs" "$$(( ($$(date +%s%N) - total_start) / 1000000 ))"; \
	exit $$failed

# Conflict counts
# A second build binds counters into the RTL, which the bench itself must
# not reach, and runs every bench run through it. It fails when a case of
# the interface's conflict and reset tables is met by no run, or when one
# that cannot occur is counted.
CONFLICT_DIR     := build/bench_conflicts
CONFLICT_MONITOR := tests/conflicts/conflict_monitor.sv
CONFLICT_PROGRAM := $(CONFLICT_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench-conflicts

$(CONFLICT_PROGRAM): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) $(CONFLICT_MONITOR) design.json
	@mkdir -p $(CONFLICT_DIR)
	verilator $(subst $(BENCH_DIR)/obj,$(CONFLICT_DIR)/obj,$(VERILATOR_BENCH_FLAGS)) \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) $(CONFLICT_MONITOR) > $(CONFLICT_DIR)/verilator.log 2>&1 \
	    || { tail -n 40 $(CONFLICT_DIR)/verilator.log; exit 1; }

bench-conflicts: $(CONFLICT_PROGRAM)
	python3 tests/conflicts/conflict_table.py --program $(CONFLICT_PROGRAM) --period $(BENCH_PERIOD) \
	    --logs $(CONFLICT_DIR)/logs
