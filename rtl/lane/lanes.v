// Lanes of the core: 18 receive lanes (nodes 0 to 9, mesh A imports 10 to 13,
// mesh B imports 14 to 17) and 18 transmit lanes (nodes 0 to 9, mesh A
// exports 0 to 3, mesh B exports 4 to 7). Receive lanes align, watch for loss
// and hand their last word to the read path at the strobe. Node transmit
// lanes send the receiver words, and export lanes forward a chosen receive
// lane cut through at the 4-bit level, keeping its word phase.

module lanes #(
    // Shortest import arrival after the local words of the same sample, in
    // cycles, for the one-hop latency match (derived in the lanes notes)
    parameter integer ARRIVAL_SPREAD_START = 8,
    // With 1 the shared logic and every lane take their own register copy of
    // reset, one cycle behind the port. With 0 they all take the port.
    parameter integer RESET_COPIES = 0
) (
    input  wire             clk_core,
    input  wire             reset,
    // Asserted without a clock edge by a reset that stops clk_core, released
    // on a clk_core edge while reset is still high
    input  wire             line_hold,

    input  wire [2:0]       phase,
    input  wire             strobe,

    input  wire [18*4-1:0]  rx_bits,
    output wire [18*4-1:0]  tx_bits,
    output wire [17:0]      delay_load,
    output wire [17:0]      delay_move,
    output wire [17:0]      delay_direction,

    input  wire [10*24-1:0] receiver_word,
    input  wire             receiver_strobe,

    output wire [18*24-1:0] stream_word,
    output wire [17:0]      stream_data,
    output reg  [17:0]      stream_loss,

    output reg  [1:0]       latency_measured,
    output reg              latency_measured_valid,
    output wire             latency_auto,
    output reg              latency_latch,

    input  wire             bus_valid,
    input  wire             bus_write,
    input  wire [15:0]      bus_address,
    // The lane registers use the low eight bits of a write.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]      bus_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0]      bus_read_data
);

    localparam integer STREAMS = 18;
    localparam integer NODES   = 10;
    localparam integer EXPORTS = 8;
    localparam [4:0]   NO_SOURCE = 5'd31;

    integer lane;
    integer status_lane;
    integer source_lane;
    integer written_index;
    integer delay_lane_index;
    integer local_lane;
    integer pick_lane;
    integer import_lane;
    integer match_lane;

    function [2:0] next_index(input [2:0] value);
        next_index = (value == 3'd5) ? 3'd0 : value + 3'd1;
    endfunction

    // Core reset for the shared logic. Keep stops synthesis from merging it
    // with the copies in the lanes, which all hold the same value.
    reg shared_reset_copy;

    initial
        shared_reset_copy = 1'b1;

    (* keep *)
    always @(posedge clk_core)
        shared_reset_copy <= reset;

    wire shared_reset = RESET_COPIES != 0 ? shared_reset_copy : reset;

    // Register decode. Writes are refused during a reset, because the
    // settings below survive it.
    wire bus_write_now = bus_valid && bus_write && !shared_reset;
    wire [4:0] bus_item = bus_address[4:0];
    wire select_control = bus_address == 16'h0100;
    wire select_imports = bus_address == 16'h01F0;
    wire select_status  = bus_address[15:5] == 11'h00C && bus_item < 5'd18;
    wire select_loss    = bus_address[15:5] == 11'h00D && bus_item < 5'd18;
    wire select_export  = bus_address[15:5] == 11'h00E && bus_item < 5'd8;
    wire select_flag    = bus_address[15:5] == 11'h010 && bus_item < 5'd18;
    wire select_delay   = bus_address[15:5] == 11'h011 && bus_item < 5'd18;

    // Host settings are kept through a core reset and start from the
    // configuration values, so the lanes come back without the host.
    reg        outputs_enabled;
    reg        latency_automatic;
    reg [7:0]  latency_imports;
    reg        latch_pending;

    initial begin
        outputs_enabled   = 1'b0;
        latency_automatic = 1'b1;
        latency_imports   = 8'hFF;
    end

    wire       control_write = bus_write_now && select_control;

    always @(posedge clk_core) begin
        if (control_write) begin
            outputs_enabled   <= bus_write_data[0];
            latency_automatic <= bus_write_data[1];
        end
        if (bus_write_now && select_imports)
            latency_imports <= bus_write_data[7:0];
    end

    // Latch pulse for H. After a core reset with the outputs still enabled we
    // wait for the first valid measurement and latch once, because the
    // measurement is only valid again once the lanes carry data.
    always @(posedge clk_core) begin
        if (shared_reset) begin
            latency_latch <= 1'b0;
            latch_pending <= 1'b1;
        end else begin
            latency_latch <= (control_write && bus_write_data[0] && !outputs_enabled)
                          || (latch_pending && !control_write && outputs_enabled && latency_measured_valid);
            if (control_write || !outputs_enabled || latency_measured_valid)
                latch_pending <= 1'b0;
        end
    end

    assign latency_auto = latency_automatic;

    // Word phase reference for alignment. It runs through a core reset,
    // because the receive offsets are kept relative to it.
    reg [2:0] cycle;

    initial
        cycle = 3'd0;

    always @(posedge clk_core)
        cycle <= next_index(cycle);

    // One tick in 2,048 words for the search words of unaligned lanes. The
    // tick register itself is copied into every transmit lane.
    reg [10:0] search_words;
    wire       search_tick_next = !shared_reset && cycle == 3'd5 && search_words == 11'd2047;

    always @(posedge clk_core) begin
        if (shared_reset)
            search_words <= 11'd0;
        else if (cycle == 3'd5)
            search_words <= search_words + 11'd1;
    end

    // Receive lanes
    wire [3:0]  rx_group       [0:STREAMS-1];
    wire [2:0]  rx_group_index [0:STREAMS-1];
    wire [23:0] rx_word        [0:STREAMS-1];
    wire [2:0]  rx_arrival     [0:STREAMS-1];
    wire [4:0]  rx_bit_offset  [0:STREAMS-1];
    wire [STREAMS-1:0] rx_aligned;
    wire [STREAMS-1:0] rx_provisional;
    wire [STREAMS-1:0] rx_realigned;
    wire [STREAMS-1:0] rx_loss;
    wire [STREAMS-1:0] rx_restarted;
    wire [STREAMS-1:0] rx_flagged;
    wire [STREAMS-1:0] rx_word_data;
    wire [STREAMS-1:0] rx_request;
    wire [STREAMS-1:0] rx_far_seen;
    wire [STREAMS-1:0] rx_training;
    wire [STREAMS-1:0] rx_mute;

    // Every receive lane counts the word phase itself, so that no register
    // drives the lanes of both sides. The copies start from the same value and
    // never stop, so they always equal cycle, and keep stops synthesis from
    // merging them.
    genvar item;
    generate
        for (item = 0; item < STREAMS; item = item + 1) begin : receive
            reg [2:0] word_cycle;
            reg       lane_reset_copy;
            wire      lane_reset = RESET_COPIES != 0 ? lane_reset_copy : reset;

            initial begin
                word_cycle = 3'd0;
                lane_reset_copy = 1'b1;
            end

            (* keep *)
            always @(posedge clk_core) begin
                word_cycle <= next_index(word_cycle);
                lane_reset_copy <= reset;
            end

            lane_receive receiver (
                .clk            (clk_core),
                .reset          (lane_reset),
                .rx_bits        (rx_bits[4 * item +: 4]),
                .cycle          (word_cycle),
                .phase          (phase),
                .group          (rx_group[item]),
                .group_index    (rx_group_index[item]),
                .aligned        (rx_aligned[item]),
                .provisional    (rx_provisional[item]),
                .realigned      (rx_realigned[item]),
                .loss           (rx_loss[item]),
                .restarted      (rx_restarted[item]),
                .flagged        (rx_flagged[item]),
                .word           (rx_word[item]),
                .word_data      (rx_word_data[item]),
                .request_active (rx_request[item]),
                .far_seen       (rx_far_seen[item]),
                .training_seen  (rx_training[item]),
                .mute_seen      (rx_mute[item]),
                .arrival        (rx_arrival[item]),
                .bit_offset     (rx_bit_offset[item])
            );

            assign stream_word[24 * item +: 24] = rx_word[item];
            assign stream_data[item] = rx_word_data[item];
        end
    endgenerate

    // Loss since the last strobe. Training after data on an aligned lane
    // mutes the stream the same way, although the lane stays aligned.
    wire [STREAMS-1:0] rx_mute_now = rx_loss | rx_restarted;

    always @(posedge clk_core) begin
        if (shared_reset)
            stream_loss <= {STREAMS{1'b0}};
        else if (strobe)
            stream_loss <= rx_mute_now;
        else
            stream_loss <= stream_loss | rx_mute_now;
    end

    // Lane status, registered for the bus read. The second copy lets the
    // placer put one register near its lane and one near the read
    // multiplexer, which keeps the long route out of the read cycle.
    reg [9:0] status_word [0:STREAMS-1];
    reg [9:0] status_near [0:STREAMS-1];

    always @(posedge clk_core) begin
        for (status_lane = 0; status_lane < STREAMS; status_lane = status_lane + 1) begin
            status_word[status_lane] <= {rx_provisional[status_lane], rx_bit_offset[status_lane],
                                         rx_mute[status_lane], rx_training[status_lane],
                                         rx_request[status_lane], rx_aligned[status_lane]};
            status_near[status_lane] <= status_word[status_lane];
        end
    end

    // Node transmit lanes
    reg  [2:0]  node_index;
    reg         node_restart;
    reg  [4:0]  node_ready_count;
    reg  [23:0] node_word [0:NODES-1];
    reg  [NODES-1:0] node_small;

    function [3:0] word_group(input [23:0] value, input [2:0] index);
        case (index)
            3'd0:    word_group = value[23:20];
            3'd1:    word_group = value[19:16];
            3'd2:    word_group = value[15:12];
            3'd3:    word_group = value[11:8];
            3'd4:    word_group = value[7:4];
            default: word_group = value[3:0];
        endcase
    endfunction

    initial
        node_index = 3'd0;

    // The restart count feeds all ten node lanes, so its compare is
    // registered.
    wire [4:0]  node_ready_next = node_restart ? 5'd16
                                : (node_index == 3'd0 && node_ready_count != 5'd0) ? node_ready_count - 5'd1
                                : node_ready_count;

    // The word counter runs through a core reset, so the node lanes keep
    // their word phase and send MUTE during the reset. The receiver strobe
    // comes back at the same place after the reset and needs no restart.
    wire        node_restarting_next = !shared_reset && (node_restart
                                     || (node_ready_count != 5'd0 && !(node_index == 3'd0 && node_ready_count == 5'd1)));

    always @(posedge clk_core) begin
        node_index <= receiver_strobe ? 3'd0 : next_index(node_index);
        if (shared_reset) begin
            node_restart     <= 1'b0;
            node_ready_count <= 5'd0;
        end else begin
            node_restart     <= receiver_strobe && node_index != 3'd5;
            node_ready_count <= node_ready_next;
        end
    end

    generate
        for (item = 0; item < NODES; item = item + 1) begin : node_transmit
            // Each node lane keeps its own copy of the word counter, the
            // start, the restart flag and the search tick, so that no
            // register drives the lanes of both sides. The counter copies see
            // the same strobe and start from the same value as node_index,
            // so they never differ from it.
            reg  [2:0] word_index;
            reg        word_start;
            reg        restarting;
            reg        tick;
            reg        lane_reset_copy;
            wire       lane_reset = RESET_COPIES != 0 ? lane_reset_copy : reset;
            wire       load = receiver_strobe || word_index == 3'd5;

            // The held receiver word is stale after a reset, so the lane has
            // no source until the first receiver strobe after it.
            reg        source_ready;

            initial begin
                word_index = 3'd0;
                word_start = 1'b1;
                lane_reset_copy = 1'b1;
                source_ready = 1'b0;
            end

            always @(posedge clk_core or posedge line_hold) begin
                if (line_hold)
                    source_ready <= 1'b0;
                else if (lane_reset)
                    source_ready <= 1'b0;
                else if (receiver_strobe)
                    source_ready <= 1'b1;
            end

            (* keep *)
            always @(posedge clk_core) begin
                word_index <= receiver_strobe ? 3'd0 : next_index(word_index);
                word_start <= load;
                restarting <= node_restarting_next;
                tick       <= search_tick_next;
                lane_reset_copy <= reset;
            end

            // Receiver words are saturated to plus or minus 2031, so I[11:4]
            // is never 0x80 or 0x7F here and only 0x00 needs a flag.
            always @(posedge clk_core) begin
                if (load) begin
                    node_word[item]  <= receiver_word[24 * item +: 24];
                    node_small[item] <= receiver_word[24 * item + 16 +: 8] == 8'h00;
                end
            end

            lane_transmit transmitter (
                .clk              (clk_core),
                .reset            (lane_reset),
                .hold             (line_hold),
                .group            (word_group(node_word[item], word_index)),
                .source_control   (1'b0),
                .source_small     (node_small[item]),
                .group_index      (word_index),
                .start            (word_start),
                .source_valid     (source_ready),
                .restarting       (restarting),
                .phase_known      (1'b1),
                .outputs_enabled  (outputs_enabled),
                .receiver_aligned (rx_aligned[item]),
                .receiver_provisional (rx_provisional[item]),
                .request_active   (rx_request[item]),
                .search_tick      (tick),
                .far_seen         (rx_far_seen[item]),
                .tx_bits          (tx_bits[4 * item +: 4])
            );
        end
    endgenerate

    // Forwarding sources, one register stage so the route across the die
    // between the two sides ends in a flip-flop
    reg [3:0]  source_group [0:STREAMS-1];
    reg [STREAMS-1:0] source_start;
    reg [STREAMS-1:0] source_aligned;

    // A realignment drops source_aligned for one cycle, which the export
    // sees as a new source.
    always @(posedge clk_core) begin
        for (source_lane = 0; source_lane < STREAMS; source_lane = source_lane + 1) begin
            source_group[source_lane] <= rx_group[source_lane];
            source_start[source_lane] <= rx_group_index[source_lane] == 3'd0;
        end
        if (shared_reset)
            source_aligned <= {STREAMS{1'b0}};
        else
            source_aligned <= rx_aligned & ~rx_realigned;
    end

    // Written stream number, one-hot, shared by the exports
    reg [STREAMS-1:0] written_stream;

    always @(*) begin
        for (written_index = 0; written_index < STREAMS; written_index = written_index + 1)
            written_stream[written_index] = {27'd0, bus_write_data[4:0]} == written_index;
    end

    // Export lanes. Mesh A exports choose among nodes 0 to 9 and mesh B
    // imports 14 to 17, mesh B exports among nodes 0 to 9 and mesh A imports
    // 10 to 13, so each export sees 14 candidates.
    wire [5*EXPORTS-1:0] export_sources;

    generate
        for (item = 0; item < EXPORTS; item = item + 1) begin : export_lane
            localparam integer TX_LANE = NODES + item;

            reg  [4:0]  chosen;
            reg  [13:0] pick;
            wire [13:0] pick_written;
            wire        write_here = bus_write_now && select_export && bus_item == item;

            // The 14 candidates in a one-hot AND-OR, which costs fewer LUTs
            // than a binary multiplexer. A stream the export may not carry
            // leaves pick clear, so the export sends MUTE.
            wire [6*14-1:0] candidates;
            genvar other;
            for (other = 0; other < 14; other = other + 1) begin : candidate
                localparam integer LANE = (other < NODES) ? other : (item < 4) ? other + 4 : other;
                assign candidates[6 * other +: 6] = {source_group[LANE], source_start[LANE], source_aligned[LANE]};
                assign pick_written[other] = written_stream[LANE];
            end

            reg [5:0] candidate_now;
            integer   candidate_index;

            always @(*) begin
                candidate_now = 6'd0;
                for (candidate_index = 0; candidate_index < 14; candidate_index = candidate_index + 1)
                    candidate_now = candidate_now | ({6{pick[candidate_index]}} & candidates[6 * candidate_index +: 6]);
            end

            initial begin
                chosen       = NO_SOURCE;
                pick         = 14'd0;
            end

            always @(posedge clk_core) begin
                if (write_here) begin
                    chosen <= bus_write_data[4:0];
                    pick   <= pick_written;
                end
            end

            assign export_sources[5 * item +: 5] = chosen;

            reg       changed;
            reg [3:0] select_group;
            reg       select_start;
            reg       select_valid;
            reg [3:0] hold_group;
            reg       hold_valid;

            // hold_valid && select_valid, registered a cycle early because
            // the word choice at the first group needs it
            reg       source_ready;

            // The classes of the held group are registered, so the word
            // choice needs one LUT for I[11:4]. Those of the selected group
            // are taken from its register, which keeps the compare out of
            // the selection cycle.
            wire      select_zero  = select_group == 4'h0;
            wire      select_ones  = select_group == 4'hF;
            wire      select_eight = select_group == 4'h8;
            wire      select_seven = select_group == 4'h7;
            reg       hold_zero, hold_eight, hold_seven;
            wire      export_control = hold_eight && select_zero;
            wire      export_small   = (hold_seven && select_ones) || (hold_zero && select_zero);
            reg [2:0] export_index;
            reg       export_start;
            reg       restart;
            reg [4:0] ready_count;
            reg       restarting;
            reg       phase_known;
            reg       tick;
            reg       lane_reset_copy;
            wire      lane_reset = RESET_COPIES != 0 ? lane_reset_copy : reset;

            (* keep *)
            always @(posedge clk_core) begin
                tick <= search_tick_next;
                lane_reset_copy <= reset;
            end

            initial begin
                export_index = 3'd0;
                export_start = 1'b1;
                phase_known  = 1'b0;
                select_valid = 1'b0;
                lane_reset_copy = 1'b1;
            end

            always @(posedge clk_core) begin
                select_group <= candidate_now[5:2];
                select_start <= candidate_now[1];
                hold_group   <= select_group;
                hold_zero    <= select_zero;
                hold_eight   <= select_eight;
                hold_seven   <= select_seven;
                // The word phase survives a core reset. The source relocks
                // at the phase it had before, so the far end sees MUTE
                // during the reset and no move afterwards.
                export_index <= (select_valid && select_start) ? 3'd0 : next_index(export_index);
                export_start <= (select_valid && select_start) || export_index == 3'd5;
                if (select_valid)
                    phase_known <= 1'b1;
                if (lane_reset) begin
                    changed      <= 1'b0;
                    select_valid <= 1'b0;
                    hold_valid   <= 1'b0;
                    source_ready <= 1'b0;
                    restart      <= 1'b0;
                    ready_count  <= 5'd0;
                    restarting   <= 1'b0;
                end else begin
                    changed      <= write_here;
                    select_valid <= candidate_now[0];
                    hold_valid   <= select_valid;
                    source_ready <= select_valid && candidate_now[0];
                    restart      <= changed || (select_valid && !hold_valid)
                                 || (select_valid && select_start && export_index != 3'd5);
                    if (restart)
                        ready_count <= 5'd16;
                    else if (export_index == 3'd0 && ready_count != 5'd0)
                        ready_count <= ready_count - 5'd1;

                    // ready_count != 0 in the next cycle, kept as a flag
                    // for the word choice
                    restarting <= restart || (ready_count != 5'd0 && !(export_index == 3'd0 && ready_count == 5'd1));
                end
            end

            lane_transmit transmitter (
                .clk              (clk_core),
                .reset            (lane_reset),
                .hold             (line_hold),
                .group            (hold_group),
                .source_control   (export_control),
                .source_small     (export_small),
                .group_index      (export_index),
                .start            (export_start),
                .source_valid     (source_ready),
                .restarting       (restarting),
                .phase_known      (phase_known),
                .outputs_enabled  (outputs_enabled),
                .receiver_aligned (rx_aligned[TX_LANE]),
                .receiver_provisional (rx_provisional[TX_LANE]),
                .request_active   (rx_request[TX_LANE]),
                .search_tick      (tick),
                .far_seen         (rx_far_seen[TX_LANE]),
                .tx_bits          (tx_bits[4 * TX_LANE +: 4])
            );
        end
    endgenerate

    // Loss and flag counters
    // The two counts of a lane share one word of a LUT RAM. A sweep visits a
    // lane a cycle and adds what the lane collected since its last visit, so
    // each lane keeps a one-bit and a two-bit pending count instead of two
    // 16-bit counters. A bus write takes the sweep's cycle to clear its half
    // of the word, so a count can lag its lane by a few words. The sweep
    // reads in one cycle and writes in the next, and a sweep read of the word
    // being written takes the new value. Bus reads have a read port of their
    // own, so the sweep address stays out of the bus read timing.
    reg  [31:0] count_memory [0:31];
    reg  [STREAMS-1:0] count_written;
    reg  [STREAMS-1:0] loss_pending;
    reg  [1:0]  flag_pending [0:STREAMS-1];
    reg  [4:0]  sweep_lane;
    reg  [STREAMS-1:0] sweep_select;

    reg  [4:0]  held_address;
    reg  [31:0] held_value;
    reg         held_write;
    reg         held_loss;
    reg  [1:0]  held_flags;
    reg         held_clear_loss;
    reg         held_clear_flag;

    wire        count_access  = bus_write_now && (select_loss || select_flag);
    wire [4:0]  count_address = count_access ? bus_item : sweep_lane;

    wire [16:0] loss_sum  = {1'b0, held_value[15:0]} + {16'd0, held_loss};
    wire [16:0] flag_sum  = {1'b0, held_value[31:16]} + {15'd0, held_flags};
    wire [15:0] loss_next = held_clear_loss ? 16'd0 : loss_sum[16] ? 16'hFFFF : loss_sum[15:0];
    wire [15:0] flag_next = held_clear_flag ? 16'd0 : flag_sum[16] ? 16'hFFFF : flag_sum[15:0];
    wire [31:0] count_update = {flag_next, loss_next};

    // A sweep read follows the bus access that held it back, so its forward
    // compare is taken a cycle early. The sweep needs no valid bit of its own
    // lane: a word it reaches for the first time since the reset reads as
    // zero either way, because a bus write before that stores zeros.
    reg         held_on_sweep;
    reg         sweep_wrapped;
    wire        count_forward = held_write && (count_access ? held_address == bus_item : held_on_sweep);
    wire        count_valid   = count_access ? count_written[bus_item] : sweep_wrapped;
    wire [31:0] count_stored  = count_forward ? count_update
                              : count_valid ? count_memory[count_address] : 32'd0;

    always @(posedge clk_core) begin
        if (held_write)
            count_memory[held_address] <= count_update;
    end

    // A read in the cycle after a clearing write sees the cleared half. It
    // can miss the sweep's last addition, which is only a lag.
    wire        read_held  = held_address == bus_item;
    wire [31:0] count_kept = count_written[bus_item] ? count_memory[bus_item] : 32'd0;
    wire [31:0] count_read = {(read_held && held_clear_flag) ? 16'd0 : count_kept[31:16],
                              (read_held && held_clear_loss) ? 16'd0 : count_kept[15:0]};

    // The sweep keeps its lane one-hot as well, so the pending counts are
    // picked with an AND-OR instead of an 18-to-1 multiplexer.
    reg  [1:0]  flags_swept;
    integer     swept_lane;

    initial begin
        sweep_lane   = 5'd0;
        sweep_select = {{(STREAMS-1){1'b0}}, 1'b1};
    end

    always @(*) begin
        flags_swept = 2'd0;
        for (swept_lane = 0; swept_lane < STREAMS; swept_lane = swept_lane + 1)
            flags_swept = flags_swept | ({2{sweep_select[swept_lane]}} & flag_pending[swept_lane]);
    end

    always @(posedge clk_core) begin
        held_address    <= count_address;
        held_value      <= count_stored;
        held_loss       <= !count_access && |(loss_pending & sweep_select);
        held_flags      <= count_access ? 2'd0 : flags_swept;
        held_clear_loss <= count_access && select_loss;
        held_clear_flag <= count_access && select_flag;
        held_on_sweep   <= count_access && bus_item == sweep_lane;
        if (shared_reset) begin
            count_written <= {STREAMS{1'b0}};
            sweep_lane    <= 5'd0;
            sweep_select  <= {{(STREAMS-1){1'b0}}, 1'b1};
            sweep_wrapped <= 1'b0;
            held_write    <= 1'b0;
        end else begin
            held_write <= 1'b1;
            if (held_write)
                count_written[held_address] <= 1'b1;
            if (!count_access) begin
                sweep_lane   <= (sweep_lane == 5'd17) ? 5'd0 : sweep_lane + 5'd1;
                sweep_select <= {sweep_select[STREAMS-2:0], sweep_select[STREAMS-1]};
                if (sweep_lane == 5'd17)
                    sweep_wrapped <= 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        for (lane = 0; lane < STREAMS; lane = lane + 1) begin : pending
            reg       taken;
            reg [1:0] flags_left;
            taken      = !count_access && sweep_select[lane];
            flags_left = taken ? 2'd0 : flag_pending[lane];
            if (shared_reset) begin
                loss_pending[lane] <= 1'b0;
                flag_pending[lane] <= 2'd0;
            end else begin
                loss_pending[lane] <= (loss_pending[lane] && !taken) || rx_loss[lane];
                flag_pending[lane] <= (rx_flagged[lane] && flags_left != 2'd3) ? flags_left + 2'd1 : flags_left;
            end
        end
    end

    // Input delay setting
    // The settings live in a LUT RAM and one stepper serves every lane. A
    // write marks its lane, and the stepper takes the marked lanes in turn
    // and moves each DELAYF from the tap it holds to the new setting, one tap
    // every fourth cycle, so a lane waits at most 17 x 515 cycles for its
    // turn while no lane is written again. A second RAM holds the tap each
    // DELAYF has been sent to. Both start at zero from the bitstream, as the
    // DELAYF does, and are kept through a core reset. A lane marked for a
    // reload has its DELAYF loaded with tap 0 and stepped up to the setting.
    reg  [6:0]  delay_memory [0:31];
    reg  [6:0]  delay_position [0:31];
    integer     delay_word;

    initial begin
        for (delay_word = 0; delay_word < 32; delay_word = delay_word + 1) begin
            delay_memory[delay_word]   = 7'd0;
            delay_position[delay_word] = 7'd0;
        end
    end

    reg  [STREAMS-1:0] delay_waiting;
    reg  [STREAMS-1:0] delay_reload;

    reg  [STREAMS-1:0] delay_lane;
    reg  [STREAMS-1:0] delay_load_pulse;
    reg  [STREAMS-1:0] delay_move_pulse;
    reg  [STREAMS-1:0] delay_down;
    reg         delay_busy;
    reg  [6:0]  delay_steps;
    reg  [6:0]  delay_target;
    reg  [6:0]  delay_from;
    reg         delay_reloading;
    reg  [1:0]  delay_tick;
    reg         delay_loading;
    reg         delay_settling;
    reg         delay_moving;

    initial begin
        delay_waiting = {STREAMS{1'b0}};
        delay_reload  = {STREAMS{1'b0}};
        delay_busy    = 1'b0;
    end

    wire        delay_access  = bus_write_now && select_delay;
    wire [STREAMS-1:0] delay_first = delay_waiting & ~(delay_waiting - {{(STREAMS-1){1'b0}}, 1'b1});
    reg  [4:0]  delay_first_index;

    // The pick is registered, so the priority logic stays out of the RAM
    // read that also feeds the bus. A pick that is a cycle old is still a
    // waiting lane, because only a start clears one.
    reg  [STREAMS-1:0] delay_pick;
    reg  [4:0]  delay_pick_index;
    reg         delay_pick_valid;

    always @(*) begin
        delay_first_index = 5'd0;
        for (delay_lane_index = STREAMS - 1; delay_lane_index >= 0; delay_lane_index = delay_lane_index - 1)
            if (delay_waiting[delay_lane_index])
                delay_first_index = delay_lane_index[4:0];
    end

    wire [6:0]  delay_stored  = delay_memory[delay_pick_index];
    wire [6:0]  delay_held    = delay_position[delay_pick_index];
    wire [6:0]  delay_read    = delay_memory[bus_item];
    wire        delay_start   = !delay_busy && !delay_access && delay_pick_valid && !shared_reset;

    always @(posedge clk_core) begin
        if (delay_access)
            delay_memory[bus_item] <= bus_write_data[6:0];
        if (delay_start)
            delay_position[delay_pick_index] <= delay_stored;
    end

    // The distance and direction are taken in the cycle after the start,
    // with the load pulse, and no move comes before the cycle after that.
    wire [6:0]  delay_origin   = delay_reloading ? 7'd0 : delay_from;
    wire        delay_lower    = delay_target < delay_origin;
    wire [6:0]  delay_distance = delay_lower ? delay_origin - delay_target : delay_target - delay_origin;
    wire        delay_move_now = delay_busy && !delay_loading && !delay_settling && delay_tick == 2'd0
                                 && delay_steps != 7'd0;

    // A core reset leaves every DELAYF where it is, because the position RAM
    // is kept, except one that was moving: its tap is unknown, so it is
    // marked for a reload.
    wire [STREAMS-1:0] delay_cut = delay_busy ? delay_lane : {STREAMS{1'b0}};

    always @(posedge clk_core) begin
        delay_pick       <= delay_first;
        delay_pick_index <= delay_first_index;
        if (delay_start) begin
            delay_lane      <= delay_pick;
            delay_target    <= delay_stored;
            delay_from      <= delay_held;
            delay_reloading <= |(delay_pick & delay_reload);
        end
        if (shared_reset) begin
            delay_pick_valid <= 1'b0;
            delay_waiting    <= delay_waiting | delay_cut;
            delay_reload     <= delay_reload | delay_cut;
            delay_load_pulse <= {STREAMS{1'b0}};
            delay_move_pulse <= {STREAMS{1'b0}};
            delay_down       <= {STREAMS{1'b0}};
            delay_loading    <= 1'b0;
            delay_settling   <= 1'b0;
            delay_moving     <= 1'b0;
            delay_busy       <= 1'b0;
            delay_steps      <= 7'd0;
            delay_tick       <= 2'd0;
        end else begin
            delay_tick       <= delay_tick + 2'd1;
            delay_pick_valid <= delay_waiting != {STREAMS{1'b0}} && !delay_start;
            if (delay_access) begin
                delay_waiting[bus_item] <= 1'b1;
            end else if (delay_start) begin
                delay_waiting <= delay_waiting & ~delay_pick;
            end
            if (delay_start)
                delay_reload <= delay_reload & ~delay_pick;

            delay_loading    <= delay_start;
            delay_settling   <= delay_loading;
            delay_moving     <= delay_move_now;
            delay_load_pulse <= (delay_loading && delay_reloading) ? delay_lane : {STREAMS{1'b0}};
            delay_move_pulse <= delay_move_now ? delay_lane : {STREAMS{1'b0}};

            if (delay_loading) begin
                delay_steps <= delay_distance;
                delay_down  <= delay_lower ? delay_lane : {STREAMS{1'b0}};
            end else if (delay_moving) begin
                delay_steps <= delay_steps - 7'd1;
            end

            if (delay_start)
                delay_busy <= 1'b1;
            else if (!delay_loading && !delay_settling && !delay_moving && delay_steps == 7'd0)
                delay_busy <= 1'b0;
        end
    end

    assign delay_load      = delay_load_pulse;
    assign delay_move      = delay_move_pulse;
    assign delay_direction = delay_down;

    // Latency match from arrival cycles. A word whose last bit is on rx_bits
    // at phase p reaches stream_word two cycles later, so it waits
    // (4 - p) mod 6 cycles for the strobe. The import arrives
    // ARRIVAL_SPREAD_START + ((p_I - p_L - ARRIVAL_SPREAD_START) mod 6) cycles
    // after the local word, and H is the number of strobes between the two.
    function [127:0] match_table(input integer start);
        integer local_phase;
        integer import_phase;
        integer spread;
        integer total;
        begin
            match_table = 128'd0;
            for (local_phase = 0; local_phase < 8; local_phase = local_phase + 1)
                for (import_phase = 0; import_phase < 8; import_phase = import_phase + 1) begin
                    spread  = start + (import_phase - local_phase - start + 60) % 6;
                    total   = spread + (10 - import_phase) % 6 - (10 - local_phase) % 6;
                    match_table[2 * (8 * local_phase + import_phase) +: 2] =
                        (total >= 18) ? 2'd3 : (total >= 12) ? 2'd2 : (total >= 6) ? 2'd1 : 2'd0;
                end
        end
    endfunction

    localparam [127:0] MATCH = match_table(ARRIVAL_SPREAD_START);

    reg [2:0] local_arrival;
    reg       local_found;
    reg [2:0] local_pick;
    reg       local_any;
    reg [NODES-1:0] local_ready;
    reg [2:0] local_arrivals [0:NODES-1];

    // Node lane states are registered near the rule first, because the
    // lanes sit on both sides.
    always @(posedge clk_core) begin
        for (local_lane = 0; local_lane < NODES; local_lane = local_lane + 1) begin
            local_arrivals[local_lane] <= rx_arrival[local_lane];
            if (shared_reset)
                local_ready[local_lane] <= 1'b0;
            else
                local_ready[local_lane] <= rx_aligned[local_lane] && rx_word_data[local_lane];
        end
    end

    always @(*) begin
        local_pick = 3'd0;
        local_any  = 1'b0;
        for (pick_lane = NODES - 1; pick_lane >= 0; pick_lane = pick_lane - 1) begin
            if (local_ready[pick_lane]) begin
                local_pick = local_arrivals[pick_lane];
                local_any  = 1'b1;
            end
        end
    end

    reg [1:0]  import_match [NODES:STREAMS-1];
    reg [STREAMS-1:NODES] import_found;

    always @(posedge clk_core) begin
        if (shared_reset) begin
            local_arrival <= 3'd0;
            local_found   <= 1'b0;
            import_found  <= {(STREAMS-NODES){1'b0}};
        end else begin
            local_arrival <= local_pick;
            local_found   <= local_any;
            for (import_lane = NODES; import_lane < STREAMS; import_lane = import_lane + 1)
                import_found[import_lane] <= rx_aligned[import_lane] && rx_word_data[import_lane]
                                          && latency_imports[import_lane - NODES];
        end
        for (import_lane = NODES; import_lane < STREAMS; import_lane = import_lane + 1)
            import_match[import_lane] <= MATCH[2 * {local_arrival, rx_arrival[import_lane]} +: 2];
    end

    // The set of H values among the imports, one stage later, so the
    // agreement check is a compare of four bits.
    reg [3:0] match_values;
    reg [3:0] match_seen;
    reg       match_local;

    always @(*) begin
        match_values = 4'd0;
        for (match_lane = NODES; match_lane < STREAMS; match_lane = match_lane + 1)
            match_values = match_values | ({4{import_found[match_lane]}} & (4'd1 << import_match[match_lane]));
    end

    always @(posedge clk_core) begin
        if (shared_reset) begin
            match_seen             <= 4'd0;
            match_local            <= 1'b0;
            latency_measured       <= 2'd0;
            latency_measured_valid <= 1'b0;
        end else begin
            match_seen             <= match_values;
            match_local            <= local_found;
            latency_measured       <= match_seen[2] ? 2'd2 : match_seen[1] ? 2'd1 : match_seen[3] ? 2'd3 : 2'd0;
            latency_measured_valid <= match_local && (match_seen == 4'b0010 || match_seen == 4'b0100);
        end
    end

    // Register reads
    // The selects are exclusive, so the read data is a plain AND-OR.
    wire        read_now   = bus_valid && !bus_write;
    wire [31:0] read_value = ({32{select_control}} & {30'd0, latency_automatic, outputs_enabled})
                           | ({32{select_imports}} & {24'd0, latency_imports})
                           | ({32{select_status}}  & {17'd0, status_near[bus_item][8:6], 2'd0, status_near[bus_item]})
                           | ({32{select_loss}}    & {16'd0, count_read[15:0]})
                           | ({32{select_flag}}    & {16'd0, count_read[31:16]})
                           | ({32{select_export}}  & {27'd0, export_sources[5 * bus_item[2:0] +: 5]})
                           | ({32{select_delay}}   & {25'd0, delay_read});

    always @(posedge clk_core)
        bus_read_data <= read_now ? read_value : 32'd0;

endmodule
