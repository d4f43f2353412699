# Top-level smoke case on the synthesized emulator_system netlist
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/gate
JOBS ?= 8
TIMEOUT ?= 3600
NETLIST := $(BUILD)/emulator_system.v
CELLS := $(BUILD)/ecp5_cells.v
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
MODELS := $(ROOT)/tb/gate/MULT18X18D.v $(ROOT)/tb/gate/DP16KD.v

RTL := $(addprefix $(ROOT)/,$(filter-out %/emulator_top.v,$(shell grep -v '^\#' $(ROOT)/rtl/files.f)))

.PHONY: all netlist smoke multiplier memory clean

all: smoke

netlist: $(NETLIST)

# Same front end and mapping as flow/synth.sh, with emulator_system on top.
# Internal names are hidden before the netlist is written. With the full
# hierarchical names the class header that Verilator writes is 25 MB, and
# every C++ file of the build has to read it.
$(NETLIST): $(RTL) $(ROOT)/tb/gate/Makefile
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "\
		read_verilog -DSYNTHESIS $(RTL); \
		synth_ecp5 -top emulator_system -nowidelut; \
		delete t:\$$scopeinfo; \
		tee -o $(BUILD)/cells.txt stat; \
		rename -hide; \
		write_verilog -noattr $@"

# Yosys's cell models include their helpers by relative path, which
# Verilator does not search, so the preprocessed text goes to the build
# folder. NO_INCLUDES drops the flip-flop and I/O wrapper cells, which two of
# the files include and the netlist does not use. MULT18X18D is only a black
# box there, and DP16KD has its ports and parameters but drives no output, so
# it is cut out and both come from tb/gate.
$(CELLS): $(YOSYS_CELLS)/cells_sim.v $(ROOT)/tb/gate/Makefile
	mkdir -p $(BUILD)
	verilator -E -P -DNO_INCLUDES -I$(YOSYS_CELLS) $< \
		| awk '/^module DP16KD\(/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' > $@
	grep -q '^module TRELLIS_DPR16X4' $@
	! grep -q '^module DP16KD' $@

# Testbench build
# The sources and Verilator settings are those of tb/top/Makefile, except
# that the C++ is compiled in JOBS groups at once. The netlist makes about
# 1,200 small files, and compiled one by one each of them spends most of its
# time reading the class header.
TOP_SETTING = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(ROOT)/tb/top DUT_MODULE=emulator_system \
	--eval 'print-%: ; @: $$(info $$($$*))' print-$(1))
TOP_FLAGS := $(call TOP_SETTING,VERILATOR_FLAGS)
FLAGS := $(subst -j 1 --output-groups 0,-j $(JOBS) --output-groups $(JOBS),$(TOP_FLAGS))
TESTBENCH := $(call TOP_SETTING,SOURCES) $(call TOP_SETTING,BRIDGE)
PRIMITIVES := $(call TOP_SETTING,PRIMITIVES)
MODEL := $(call TOP_SETTING,MODEL)
SIMULATOR := $(BUILD)/obj/Vtb_top

$(SIMULATOR): $(TESTBENCH) $(PRIMITIVES) $(NETLIST) $(CELLS) $(MODELS) $(MODEL) $(ROOT)/tb/gate/Makefile \
		$(ROOT)/tb/top/Makefile
	$(if $(findstring --output-groups $(JOBS),$(FLAGS)),,$(error tb/top/Makefile no longer sets -j 1 --output-groups 0))
	mkdir -p $(BUILD)/obj
	verilator $(FLAGS) --Mdir $(BUILD)/obj $(TESTBENCH) $(PRIMITIVES) $(NETLIST) $(CELLS) $(MODELS) \
		> $(BUILD)/obj/verilator.log 2>&1 || { tail -40 $(BUILD)/obj/verilator.log; exit 1; }

smoke: multiplier memory $(SIMULATOR)
	python3 $(ROOT)/tb/top/run_cases.py --simulator $(SIMULATOR) --logs $(BUILD)/logs --timeout $(TIMEOUT) --smoke

# The MULT18X18D model against the behavioural branch of registered_multiplier
MULTIPLIER := $(BUILD)/multiplier
MULTIPLIER_SOURCES := $(ROOT)/tb/gate/multiplier_tb.v $(ROOT)/rtl/tap/tap_lane.v

multiplier: $(MULTIPLIER_SOURCES) $(ROOT)/tb/gate/MULT18X18D.v
	mkdir -p $(MULTIPLIER)/behavioural $(MULTIPLIER)/dsp $(MULTIPLIER)/corrupt
	iverilog -g2012 -o $(MULTIPLIER)/behavioural.vvp -s multiplier_tb $(MULTIPLIER_SOURCES)
	iverilog -g2012 -DSYNTHESIS -DNO_MULTIPLIER_SITES -o $(MULTIPLIER)/dsp.vvp -s multiplier_tb $(MULTIPLIER_SOURCES) \
		$(ROOT)/tb/gate/MULT18X18D.v
	cd $(MULTIPLIER)/behavioural && vvp -n ../behavioural.vvp > sim.log
	cd $(MULTIPLIER)/dsp && vvp -n ../dsp.vvp > sim.log
	cd $(MULTIPLIER)/corrupt && vvp -n ../dsp.vvp +corrupt > sim.log
	test $$(wc -l < $(MULTIPLIER)/dsp/products.txt) = 20000
	cmp $(MULTIPLIER)/behavioural/products.txt $(MULTIPLIER)/dsp/products.txt
	if cmp -s $(MULTIPLIER)/behavioural/products.txt $(MULTIPLIER)/corrupt/products.txt; then \
		echo "the flipped gain bit was not seen"; exit 1; fi
	@echo "MULT18X18D model: 20000 cycles equal to the behavioural branch, flipped gain bit seen"

# The DP16KD model: memory_trial as RTL against its own netlist. The netlist
# must hold the block RAM settings of the emulator (2, 4, 9, 18 and 36 bits).
MEMORY := $(BUILD)/memory
MEMORY_SOURCES := $(ROOT)/tb/gate/memory_tb.v $(ROOT)/tb/gate/memory_trial.v

memory: $(MEMORY_SOURCES) $(ROOT)/tb/gate/DP16KD.v $(CELLS)
	mkdir -p $(MEMORY)/behavioural $(MEMORY)/ebr $(MEMORY)/corrupt
	yosys -q -l $(MEMORY)/yosys.log -p "\
		read_verilog $(ROOT)/tb/gate/memory_trial.v; \
		synth_ecp5 -top memory_trial -nowidelut; \
		delete t:\$$scopeinfo; \
		rename -hide; \
		write_verilog -noattr $(MEMORY)/memory_trial.v"
	for width in 2 4 9 18 36; do \
		grep -q "DATA_WIDTH_A(32'd$$width)" $(MEMORY)/memory_trial.v || { echo "no $$width-bit DP16KD"; exit 1; }; \
	done
	iverilog -g2012 -o $(MEMORY)/behavioural.vvp -s memory_tb $(MEMORY_SOURCES)
	iverilog -g2012 -o $(MEMORY)/ebr.vvp -s memory_tb $(ROOT)/tb/gate/memory_tb.v $(MEMORY)/memory_trial.v \
		$(CELLS) $(ROOT)/tb/gate/DP16KD.v
	cd $(MEMORY)/behavioural && vvp -n ../behavioural.vvp > sim.log
	cd $(MEMORY)/ebr && vvp -n ../ebr.vvp > sim.log
	cd $(MEMORY)/corrupt && vvp -n ../ebr.vvp +corrupt > sim.log
	test $$(wc -l < $(MEMORY)/ebr/outputs.txt) = 22050
	! grep -q x $(MEMORY)/behavioural/outputs.txt
	cmp $(MEMORY)/behavioural/outputs.txt $(MEMORY)/ebr/outputs.txt
	if cmp -s $(MEMORY)/behavioural/outputs.txt $(MEMORY)/corrupt/outputs.txt; then \
		echo "the flipped data bit was not seen"; exit 1; fi
	@echo "DP16KD model: 22050 cycles equal to the RTL memories, flipped data bit seen"

clean:
	rm -rf $(BUILD)
