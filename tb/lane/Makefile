# Unit test of the lanes block
ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/lane
RTL      := $(addprefix $(ROOT)/rtl/lane/,lane_receive.v lane_transmit.v lanes.v)
BENCH    := $(BUILD)/obj/Vlanes
CASES    := bring_up one_direction shorter_cable search_to_mute loss full_scale latency request_bring_up \
            tone_relock quiet_request random_other_direction equal_phase_reroute latency_mask clip_2047 \
            delay_steps core_reset two_tone_relock delay_walk delay_reset

XCHECK   := $(BUILD)/xcheck.vvp

.PHONY: test broken mutants lint ooc clean

test: $(BENCH) $(XCHECK)
	$(BENCH)
	vvp -N $(XCHECK)
	python3 loss_chain.py

$(XCHECK): $(RTL) lanes_xcheck.v
	mkdir -p $(BUILD)
	iverilog -g2005 -o $@ -s lanes_xcheck lanes_xcheck.v $(RTL)

$(BENCH): $(RTL) lanes_tb.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O3 -j 2 -Wall --top-module lanes \
		-Mdir $(BUILD)/obj -CFLAGS "-O2 -std=c++17" $(RTL) $(CURDIR)/lanes_tb.cpp > $(BUILD)/verilate.log 2>&1 \
		|| { tail -30 $(BUILD)/verilate.log; exit 1; }

# Every case must fail when one of its inputs is broken.
broken: $(BENCH) $(XCHECK)
	@status=0; \
	if vvp -N $(XCHECK) +broken > $(BUILD)/broken_xcheck.log 2>&1; then \
		echo "broken xcheck: not detected"; status=1; else echo "broken xcheck: detected"; fi; \
	if python3 loss_chain.py --broken > $(BUILD)/broken_chain.log 2>&1; then \
		echo "broken loss_chain: not detected"; status=1; else echo "broken loss_chain: detected"; fi; \
	for name in $(CASES); do \
		if $(BENCH) --case $$name --broken > $(BUILD)/broken_$$name.log 2>&1; then \
			echo "broken $$name: not detected"; status=1; \
		else \
			echo "broken $$name: detected ($$(tail -1 $(BUILD)/broken_$$name.log))"; \
		fi; \
	done; exit $$status

lint:
	verilator --lint-only -Wall --top-module lanes $(RTL)

clean:
	rm -rf $(BUILD)/obj

# Out-of-context synthesis, then place and route on seeds 1 to 4, two at a time. Seeds 1 and 2
# must reach OOC_FREQ after routing, seeds 3 and 4 are reported.
OOC      := $(BUILD)/ooc
OOC_FREQ := 160

ooc: $(RTL)
	mkdir -p $(OOC)
	rm -f $(OOC)/pnr_*.log $(OOC)/report_*.json
	yosys -q -l $(OOC)/synth.log -p "read_verilog $(RTL); synth_ecp5 -nowidelut -top lanes -json $(OOC)/lanes.json"
	for pair in "1 2" "3 4"; do \
		for seed in $$pair; do \
			nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $$seed \
				--json $(OOC)/lanes.json --freq $(OOC_FREQ) --report $(OOC)/report_$$seed.json -l $(OOC)/pnr_$$seed.log \
				> /dev/null 2>&1 & \
		done; wait; \
	done
	@status=0; for seed in 1 2 3 4; do \
		grep -h "TRELLIS_COMB:" $(OOC)/pnr_$$seed.log 2>/dev/null | head -1 | sed "s/^Info:[[:space:]]*/seed $$seed /"; \
		line=$$(awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock .clk_core./ { found = $$0 } END { print found }' \
			$(OOC)/pnr_$$seed.log 2>/dev/null); \
		if [ -z "$$line" ]; then echo "seed $$seed: no routed Fmax for clk_core"; status=1; continue; fi; \
		echo "seed $$seed: $${line#*clk_core\': }"; \
		case "$$seed $$line" in "1 "*"PASS at"*|"2 "*"PASS at"*|"3 "*|"4 "*) ;; *) status=1 ;; esac; \
	done; exit $$status

# Planted faults: each copy of the RTL carries one fault that a named case must catch.
MUTANT_1 := lanes.v| ready_count <= 5'd16| ready_count <= 5'd0|equal_phase_reroute
MUTANT_2 := lane_receive.v|i_flagged ? {8'h00, word_i\[3:0\]} : word_i|word_i|one_direction
MUTANT_3 := lanes.v|export_control = hold_eight && select_zero|export_control = 1'b0|search_to_mute
MUTANT_4 := lane_transmit.v|search_left <= 4'd1|search_left <= 4'd0|tone_relock
MUTANT_5 := lane_receive.v|provisional <= 1'b1|aligned <= 1'b1|quiet_request
MUTANT_6 := lane_receive.v|? flag_count + 3'd1 : flag_count|? 3'd4 : flag_count|random_other_direction
MUTANT_7 := lane_receive.v|found_same && data_since_training|1'b0|equal_phase_reroute
MUTANT_8 := lanes.v|&& latency_imports\[import_lane - NODES\]||latency_mask
MUTANT_9 := lanes.v|(rx_flagged\[lane\] && flags_left|(1'b0 \&\& flags_left|clip_2047
MUTANT_10 := lane_transmit.v|search_left <= 4'd8|search_left <= 4'd1|two_tone_relock
MUTANT_11 := lane_transmit.v|tx_bits  <= first_group|tx_bits  <= reset ? 4'h0 : first_group|core_reset
MUTANT_12 := lanes.v|(latch_pending && !control_write|(1'b0 \&\& !control_write|core_reset
MUTANTS  := 1 2 3 4 5 6 7 8 9 10 11 12

mutants:
	@status=0; for index in $(MUTANTS); do \
		case $$index in 1) spec="$(MUTANT_1)";; 2) spec="$(MUTANT_2)";; 3) spec="$(MUTANT_3)";; \
			4) spec="$(MUTANT_4)";; 5) spec="$(MUTANT_5)";; 6) spec="$(MUTANT_6)";; \
			7) spec="$(MUTANT_7)";; 8) spec="$(MUTANT_8)";; 9) spec="$(MUTANT_9)";; \
			10) spec="$(MUTANT_10)";; 11) spec="$(MUTANT_11)";; 12) spec="$(MUTANT_12)";; esac; \
		file=$${spec%%|*}; rest=$${spec#*|}; old=$${rest%%|*}; rest=$${rest#*|}; new=$${rest%%|*}; name=$${rest#*|}; \
		dir=$(BUILD)/mutant_$$index; mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
		sed -i "s|$$old|$$new|" $$dir/rtl/$$file; \
		if cmp -s $$dir/rtl/$$file $(ROOT)/rtl/lane/$$file; then echo "mutant $$index: fault not planted"; status=1; continue; fi; \
		verilator --cc --exe --build -O3 -j 2 --top-module lanes -Mdir $$dir/obj -CFLAGS "-O2 -std=c++17" \
			$$dir/rtl/lane_receive.v $$dir/rtl/lane_transmit.v $$dir/rtl/lanes.v $(CURDIR)/lanes_tb.cpp > $$dir/build.log 2>&1 \
			|| { echo "mutant $$index: build failed"; status=1; continue; }; \
		if $$dir/obj/Vlanes --case $$name > $$dir/run.log 2>&1; then \
			echo "mutant $$index ($$file): not caught by $$name"; status=1; \
		else echo "mutant $$index ($$file): caught by $$name ($$(tail -1 $$dir/run.log))"; fi; \
	done; exit $$status
