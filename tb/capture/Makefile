# Capture buffer smoke testbench (Icarus) and its planted faults
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/capture
RTL   := $(ROOT)/rtl/capture/capture_buffer.v

# receiver strobe in phase 5 (tap path latency 12) and in phase 0 (13)
PHASES := 5 0
BREAKS := lag gating first stop kept wrap busy depth

.PHONY: test sim broken spec core synth ooc lint clean
.SECONDARY:

test: sim broken spec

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

# Acceptance testbench from the interface rules. The whole-depth captures do
# not depend on the receiver phase, so the phase-0 run leaves them out. Each
# break inverts one named check and runs only the group of tests where the
# clean run first used it, which must then report that check as failing. A
# listed miss already fails in the clean run, which stands as its evidence.
SPEC_BREAKS := idle_zero first_access config_registers config_memory depth unmapped_read unmapped_write \
	foreign_read foreign_write register_readback pointer_write status state_code transition finishes \
	arm_status arm_boundary start_number words_stream words_receiver index_start index_passed index_far \
	index_wrap length_one length_zero length_12287 length_full length_above stop_idle stop_armed \
	stop_running stop_gap stop_done arm_and_stop locked_armed locked_running unlocked arm_while_armed \
	arm_while_running gap_nodata gap_loss gap_clean gap_receiver gap_outside source_zero pointer_increment \
	pointer_wrap read_after_pointer window_alias window_write read_along read_unwritten reset_clears \
	reset_keeps reset_memory reset_in_flight reset_rearm

# Checks that fail on the present RTL. They stay in, their failures are
# listed, and a listed check that passes fails the target.
SPEC_MISSES :=

spec: $(BUILD)/spec_5.log $(BUILD)/spec_0.log $(foreach b,$(SPEC_BREAKS),$(BUILD)/spec_break_$(b).log)
	@for p in 5 0; do grep '^capture spec' $(BUILD)/spec_$$p.log; done
	@for m in $(SPEC_MISSES); do echo "known miss: $$(grep -m 1 "^FAIL $$m " $(BUILD)/spec_5.log)"; done
	@echo "breaks: all $(words $(SPEC_BREAKS)) checks seen failing"

$(BUILD)/spec.vvp: $(RTL) capture_spec_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s capture_spec_tb $(RTL) capture_spec_tb.sv

$(BUILD)/spec_5.log: SPEC_ARGS := +receiver_phase=5
$(BUILD)/spec_0.log: SPEC_ARGS := +receiver_phase=0 +short
$(BUILD)/spec_%.log: $(BUILD)/spec.vvp
	vvp -n $< $(SPEC_ARGS) > $@.run
	@grep -q "^capture spec .*: [0-9]* passed, [0-9]* failed$$" $@.run || { tail -n 20 $@.run; exit 1; }
	@failing="$$(sed -n 's/^FAIL \([a-z_0-9]*\) .*/\1/p' $@.run | sort -u | xargs)"; \
	  if [ "$$failing" != "$$(echo $(SPEC_MISSES) | tr ' ' '\n' | sort | xargs)" ]; then \
	    grep '^FAIL' $@.run | head -n 20; echo "failing checks: '$$failing', listed misses: '$(SPEC_MISSES)'"; exit 1; fi
	@if [ "$$(sed -n 's/^labels: //p' $@.run)" != "$(SPEC_BREAKS)" ]; then \
	  echo "the checks of the bench and SPEC_BREAKS differ"; sed -n 's/^labels: //p' $@.run; exit 1; fi
	mv $@.run $@

$(BUILD)/spec_break_%.log: $(BUILD)/spec_5.log
	@group=$$(awk '$$1 == "first" && $$2 == "$*" { print $$3 }' $<); \
	  if [ -z "$$group" ]; then echo "break=$*: no group, the clean run never used this check"; exit 1; fi; \
	  if [ -n "$(filter $*,$(SPEC_MISSES))" ]; then grep "^FAIL $* " $< > $@.run; \
	  else vvp -n $(BUILD)/spec.vvp +receiver_phase=5 +break=$* +group=$$group > $@.run; fi
	@grep -q "^FAIL $* " $@.run || { echo "break=$*: not caught"; tail -n 5 $@.run; exit 1; }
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
