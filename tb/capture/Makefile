# Capture buffer smoke testbench (Icarus) and its planted faults
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/capture
RTL   := $(ROOT)/rtl/capture/capture_buffer.v

# receiver strobe in phase 5 (tap path latency 12) and in phase 0 (13)
PHASES := 5 0
BREAKS := lag gating first stop kept wrap busy depth

.PHONY: test sim broken core synth ooc lint clean
.SECONDARY:

test: sim broken

sim: $(foreach p,$(PHASES),$(BUILD)/sim_$(p).log)
	@for p in $(PHASES); do echo "receiver phase $$p: $$(grep '^capture:' $(BUILD)/sim_$$p.log)"; done

$(BUILD)/tb_%.vvp: $(RTL) capture_buffer_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -P capture_buffer_tb.RECEIVER_PHASE=$* -o $@ -s capture_buffer_tb $(RTL) capture_buffer_tb.sv

$(BUILD)/sim_%.log: $(BUILD)/tb_%.vvp
	vvp -n $< > $@.run
	@grep -q "^capture: [0-9]* passed, 0 failed$$" $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

# Each break corrupts one expectation, and the run must then fail.
broken: $(foreach b,$(BREAKS),$(BUILD)/broken_$(b).log)
	@for b in $(BREAKS); do echo "break=$$b: $$(grep '^FAIL' $(BUILD)/broken_$$b.log)"; done

$(BUILD)/broken_%.log: $(BUILD)/tb_5.vvp
	vvp -n $< +break=$* > $@.run
	@if grep -q "^capture: [0-9]* passed, 0 failed" $@.run || ! grep -q "^capture: " $@.run; then \
	  echo "break=$*: not caught"; tail -n 5 $@.run; exit 1; fi
	mv $@.run $@

# Receiver numbering inside emulator_core against the noise model (Verilator,
# a few minutes a lane count, outside the smoke test)
CORE_RTL := $(addprefix $(ROOT)/,$(shell grep -E '^rtl/(core|lane|read|tap|capture)/' $(ROOT)/rtl/files.f))

core: $(BUILD)/core_24.log $(BUILD)/core_26.log
	@for l in 24 26; do grep '^capture core' $(BUILD)/core_$$l.log; done
	@$(BUILD)/core_24/Vcore_tb +break > $(BUILD)/core_break.log
	@if grep -q "passed, 0 failed" $(BUILD)/core_break.log || ! grep -q "^capture core" $(BUILD)/core_break.log; then \
	  echo "core +break: not caught"; exit 1; fi
	@echo "core +break: $$(grep -c '^FAIL' $(BUILD)/core_break.log) checks failed as planted"

$(BUILD)/core_%/Vcore_tb: $(CORE_RTL) core_tb.sv
	mkdir -p $(BUILD)/core_$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module core_tb -GLANES=$* \
	  --Mdir $(BUILD)/core_$* -j 2 core_tb.sv $(CORE_RTL) > $(BUILD)/core_$*/verilator.log 2>&1 \
	  || { tail -n 20 $(BUILD)/core_$*/verilator.log; exit 1; }

$(BUILD)/core_%.log: $(BUILD)/core_%/Vcore_tb
	$< > $@.run
	@grep -q "^capture core ($* lanes): [0-9]* passed, 0 failed$$" $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

# Out-of-context synthesis and place and route, two seeds, one core each
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 160 --threads 1
SEEDS   := 1 2

synth: $(BUILD)/ooc/capture.json

$(BUILD)/ooc/capture.json: $(RTL)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog $(RTL); synth_ecp5 -nowidelut -top capture_buffer -json $@; tee -q -o $(BUILD)/ooc/stat.txt stat"

ooc: $(foreach s,$(SEEDS),$(BUILD)/ooc/seed_$(s).log)
	@grep -E "DP16KD|LUT4|CCU2C|TRELLIS_FF" $(BUILD)/ooc/stat.txt
	@for s in $(SEEDS); do echo "seed $$s: $$(grep 'Max frequency' $(BUILD)/ooc/seed_$$s.log | tail -n 1)"; \
	  grep -E "TRELLIS_COMB" $(BUILD)/ooc/seed_$$s.log | head -n 1; done

$(BUILD)/ooc/seed_%.log: $(BUILD)/ooc/capture.json
	$(NEXTPNR) --seed $* --json $< --log $@.run --report $(BUILD)/ooc/report_$*.json > /dev/null 2>&1 || { tail -n 5 $@.run; exit 1; }
	mv $@.run $@

lint:
	verilator --lint-only -Wall --top-module capture_buffer $(RTL)

clean:
	rm -rf $(BUILD)
