# Top-level testbench: Verilator build and the case runner
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/top
MODEL := $(ROOT)/build/model/libemulator_model.a
CASES ?=
TIMEOUT ?= 600
LONG_TIMEOUT ?= 7200

# The bench drives emulator_top through its pins. A synthesized emulator_system netlist
# replaces both (DUT_SOURCES, DUT_MODULE), gets its own OBJECTS folder and is driven on
# its register bus, because it has no host port.
DUT_MODULE ?= emulator_top
DUT_SOURCES ?= $(addprefix $(ROOT)/,$(shell grep -v '^\#' $(ROOT)/rtl/files.f))
OBJECTS ?= $(BUILD)/obj
DUT_DEFINES := $(if $(filter emulator_system,$(DUT_MODULE)),+define+SYSTEM_ONLY)

PRIMITIVES := $(filter-out %/probe_tb.v,$(wildcard $(ROOT)/tb/ecp5/*.v))
SOURCES := $(ROOT)/tb/top/host_phy.sv $(ROOT)/tb/top/tb_top.sv $(ROOT)/tb/top/far_end.sv
BRIDGE := $(ROOT)/tb/top/model_bridge.cpp
SIMULATOR := $(OBJECTS)/Vtb_top
RUN := python3 $(ROOT)/tb/top/run_cases.py --simulator $(SIMULATOR) --logs $(BUILD)/logs

# Every generated file is compiled on its own; one concatenated file takes gcc far longer at -O2.
VERILATOR_FLAGS := --binary --timing --top-module tb_top --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY \
	-O3 --x-assign fast --x-initial fast -j 1 --output-groups 0 --output-split 4000 --output-split-cfuncs 400 \
	+define+DUT_MODULE=$(DUT_MODULE) $(DUT_DEFINES) +define+CASE_DIR=\"$(ROOT)/tests/cases/top\" \
	-CFLAGS "-std=c++17 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	-MAKEFLAGS "VM_PARALLEL_BUILDS=1 OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: all build run extended smoke long clean

all: run

build: $(SIMULATOR)

$(MODEL):
	$(MAKE) -C $(ROOT)/model

$(SIMULATOR): $(SOURCES) $(BRIDGE) $(DUT_SOURCES) $(PRIMITIVES) $(MODEL) $(ROOT)/tb/top/Makefile
	mkdir -p $(OBJECTS)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJECTS) $(SOURCES) $(BRIDGE) $(PRIMITIVES) $(DUT_SOURCES) \
		> $(OBJECTS)/verilator.log 2>&1 || { tail -40 $(OBJECTS)/verilator.log; exit 1; }

run: $(SIMULATOR)
	$(RUN) --timeout $(TIMEOUT) --known-misses $(ROOT)/tests/known_misses.tsv $(CASES)

# The cases that do not fit CI's time, run with the release checks
extended: $(SIMULATOR)
	$(RUN) --timeout $(TIMEOUT) --known-misses $(ROOT)/tests/known_misses.tsv --extended

smoke: $(SIMULATOR)
	$(RUN) --timeout $(TIMEOUT) --smoke

long: $(SIMULATOR)
	$(RUN) --plusargs +long --plusargs +max_us=20000 --no-corrupt-check --timeout $(LONG_TIMEOUT) \
		$(or $(CASES),$(CASE_NAMES))

clean:
	rm -rf $(BUILD)

# Line coverage of the RTL over every case, in its own build. COVERAGE_TREE is the
# checkout whose rtl/ is measured, and DUT_SOURCES must then come from it too.
COVERAGE ?= $(ROOT)/build/coverage
COVERAGE_TREE ?= $(ROOT)
COVERAGE_SIMULATOR := $(COVERAGE)/obj/Vtb_top
COVERAGE_TARGET ?= 90
CASE_NAMES = $(shell cd $(ROOT)/tb/top && python3 -c "from run_cases import CASES, EXTENDED, SMOKE; print(*[c[0] for c in CASES + EXTENDED + SMOKE])")

.PHONY: coverage

# Every line of rtl/ that carries a coverage point counts, including the
# host port that only emulator_top reaches. The first input lists them as
# "file lines" from a coverage build of emulator_top, the second is the
# merged lcov file. A line is covered when any point on it was hit.
define COVERAGE_SUMMARY
FNR == NR {
    if ($$1 !~ /^rtl\//) next
    count = split($$2, range, ",")
    for (i = 1; i <= count; i++) {
        if (split(range[i], end, "-") == 1) end[2] = end[1]
        for (line = end[1]; line <= end[2]; line++) listed[$$1, line] = 1
    }
    next
}
/^SF:/ { file = substr($$0, 4); sub("^" root, "", file) }
/^DA:/ {
    split(substr($$0, 4), field, ",")
    if (field[2] > 0) hit[file, field[1]] = 1
}
function percent(part, whole) { return whole ? 100.0 * part / whole : 0 }
END {
    for (key in listed) {
        split(key, part, SUBSEP)
        count = split(part[1], path, "/")
        block = count == 2 ? "top" : path[2]
        lines[part[1]]++; block_lines[block]++; total_lines++
        if (key in hit) { covered[part[1]]++; block_covered[block]++; total_covered++ }
    }
    printf "%-36s %7s %7s %8s\n", "file", "lines", "covered", "percent"
    for (file in lines)
        printf "%-36s %7d %7d %7.1f%%\n", file, lines[file], covered[file], \
            percent(covered[file], lines[file]) | "sort"
    close("sort")
    printf "\n%-12s %7s %7s %8s\n", "block", "lines", "covered", "percent"
    for (block in block_lines)
        printf "%-12s %7d %7d %7.1f%%\n", block, block_lines[block], block_covered[block], \
            percent(block_covered[block], block_lines[block]) | "sort"
    close("sort")
    result = percent(total_covered, total_lines)
    printf "%-12s %7d %7d %7.1f%%\n\n", "rtl", total_lines, total_covered, result
    if (total_lines == 0 || result < target) {
        printf "line coverage %.1f%% is below the target of %d%%\n", result, target
        exit 1
    }
    printf "line coverage %.1f%% meets the target of %d%%\n", result, target
}
endef
export COVERAGE_SUMMARY

$(COVERAGE_SIMULATOR): $(SOURCES) $(BRIDGE) $(DUT_SOURCES) $(PRIMITIVES) $(MODEL) $(ROOT)/tb/top/Makefile
	mkdir -p $(COVERAGE)/obj
	verilator $(VERILATOR_FLAGS) --coverage-line +define+COVERAGE_RUN --Mdir $(COVERAGE)/obj $(SOURCES) $(BRIDGE) $(PRIMITIVES) \
		$(DUT_SOURCES) > $(COVERAGE)/obj/verilator.log 2>&1 || { tail -40 $(COVERAGE)/obj/verilator.log; exit 1; }

# Each case writes its own data file. Case failures are listed but do not
# stop the merge, and a case that writes no data fails the target.
coverage: $(COVERAGE_SIMULATOR)
	rm -rf $(COVERAGE)/data $(COVERAGE)/annotated $(COVERAGE)/whole
	mkdir -p $(COVERAGE)/data $(COVERAGE)/whole
	cd $(COVERAGE_TREE) && verilator --cc --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module emulator_top -y $(ROOT)/tb/ecp5 --Mdir $(COVERAGE)/whole $$(grep -v '^#' rtl/files.f) \
		> $(COVERAGE)/whole/verilator.log 2>&1 || { tail -20 $(COVERAGE)/whole/verilator.log; exit 1; }
	cat $(COVERAGE)/whole/*.cpp | sed -nE \
		's/.*__vlCoverInsert\(.*, first, "([^"]+)", [0-9]+, [0-9]+, "[^"]*", "[^"]*", "[^"]*", "([^"]*)"\);/\1 \2/p' \
		> $(COVERAGE)/rtl_lines.txt
	test -s $(COVERAGE)/rtl_lines.txt
	for name in $(CASE_NAMES); do \
		python3 $(ROOT)/tb/top/run_cases.py --simulator $(COVERAGE_SIMULATOR) --logs $(COVERAGE)/logs \
			--timeout $(TIMEOUT) --no-corrupt-check \
			--plusargs +verilator+coverage+file+$(COVERAGE)/data/$$name.dat $$name | grep -v ' passed, '; \
	done | tee $(COVERAGE)/cases.txt
	missing=0; for name in $(CASE_NAMES); do \
		test -s $(COVERAGE)/data/$$name.dat || { echo "no coverage data from $$name"; missing=1; }; \
	done; test $$missing = 0
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/data/*.dat
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat
	verilator_coverage --annotate $(COVERAGE)/annotated --annotate-min 1 $(COVERAGE)/merged.dat > /dev/null
	awk -v root=$(COVERAGE_TREE)/ -v target=$(COVERAGE_TARGET) "$$COVERAGE_SUMMARY" $(COVERAGE)/rtl_lines.txt \
		$(COVERAGE)/merged.info > $(COVERAGE)/summary.txt; status=$$?; cat $(COVERAGE)/summary.txt; exit $$status
