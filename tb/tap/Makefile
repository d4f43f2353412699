# Tap path unit test, lint and out-of-context runs, all into build/tap
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tap
RTL := $(addprefix $(ROOT)/rtl/tap/,tap_lane.v row_bus.v receiver_sum.v noise_generator.v keyframe_engine.v tap_path.v)
LANES ?= 24
FAULTS := round noise offset level slope late newflag saturate hand clearerror \
  resetnoise resetkeep resetclear resetdecision firstaccess emptyhold clashtag handnew \
  prelock strobelate

.PHONY: test faults equiv lint synth clean ooc

test: $(BUILD)/obj_$(LANES)/Vtap_path
	$<

$(BUILD)/obj_$(LANES)/Vtap_path: $(RTL) tap_path_tb.cpp tap_model.cpp tap_model.h
	mkdir -p $(BUILD)/obj_$(LANES)
	verilator --cc --exe --build -j 2 -O2 -Wall -GLANES=$(LANES) \
	  -CFLAGS "-O2 -DLANES=$(LANES)" --top-module tap_path \
	  --Mdir $(BUILD)/obj_$(LANES) -o Vtap_path \
	  $(RTL) $(abspath tap_path_tb.cpp) $(abspath tap_model.cpp)

# every planted fault in the reference must be caught
faults: $(BUILD)/obj_$(LANES)/Vtap_path
	@for fault in $(FAULTS); do \
	  if $< $$fault > $(BUILD)/fault_$$fault.log; then \
	    echo "fault $$fault not caught"; exit 1; \
	  else \
	    echo "fault $$fault caught: $$(tail -1 $(BUILD)/fault_$$fault.log)"; \
	  fi; \
	done

# The carry-cell adder must equal its plain expression, and a copy with a
# wrong LUT value must not.
equiv:
	mkdir -p $(BUILD)/equiv
	sed 's/16.h665A/16'"'"'h665B/' $(ROOT)/rtl/tap/receiver_sum.v > $(BUILD)/equiv/receiver_sum_broken.v
	sed 's|rtl/tap/receiver_sum.v|$(BUILD)/equiv/receiver_sum_broken.v|' select_adder.ys > $(BUILD)/equiv/broken.ys
	cd $(ROOT) && yosys -q -l $(BUILD)/equiv/select_adder.log tb/tap/select_adder.ys > /dev/null
	@echo "select_adder equal to its expression"
	@if cd $(ROOT) && yosys -q -l $(BUILD)/equiv/broken.log $(BUILD)/equiv/broken.ys > /dev/null 2>&1; then \
	  echo "broken select_adder not caught"; exit 1; \
	else \
	  echo "broken select_adder caught"; \
	fi

lint:
	verilator --lint-only -Wall -GLANES=24 --top-module tap_path $(RTL)
	verilator --lint-only -Wall -GLANES=26 --top-module tap_path $(RTL)

synth:
	mkdir -p $(BUILD)/synth_$(LANES)
	yosys -q -l $(BUILD)/synth_$(LANES)/yosys.log -p "read_verilog $(RTL); \
	  chparam -set LANES $(LANES) tap_path; \
	  synth_ecp5 -top tap_path -nowidelut -json $(BUILD)/synth_$(LANES)/tap_path.json; \
	  tee -o $(BUILD)/synth_$(LANES)/stat.txt stat"

clean:
	rm -rf $(BUILD)

# Out-of-context place and route of one module at 160 MHz, for example
#   make ooc TOP=row_bus PARAMS="-set INPUTS 9 -set LEVELS 3" NAME=row_bus9
# Seeds can run side by side, each in its own folder:
#   make ooc SEED=1 & make ooc SEED=2
TOP ?= tap_path
PARAMS ?= -set LANES $(LANES)
SEED ?= 1
NAME ?= $(TOP)_$(LANES)_seed$(SEED)
OOC := $(BUILD)/ooc_$(NAME)

ooc:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_verilog $(RTL); chparam $(PARAMS) $(TOP); \
	  synth_ecp5 -top $(TOP) -nowidelut -json $(OOC)/netlist.json; tee -o $(OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 \
	  --placer static --seed $(SEED) --json $(OOC)/netlist.json --report $(OOC)/report.json \
	  --sdf $(OOC)/routed.sdf --write $(OOC)/routed.json \
	  --log $(OOC)/nextpnr.log > /dev/null 2>&1
	grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|MULT18|DP16KD|TRELLIS_RAMW" $(OOC)/nextpnr.log | tail -8
