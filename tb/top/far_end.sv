// Converter board or neighbour at the far end of one lane pair
`timescale 1ns / 1ps

module far_end #(
    parameter int LANE = 0,
    parameter longint REFERENCE_START_PS = 100_000
) (
    input  logic        rx,
    output logic        tx,

    input  logic        started,
    input  longint      phase_ps,
    input  int          data_mode,
    input  int          data_seed,
    input  logic [23:0] constant_word,
    input  logic        send_mute,
    // a fault seen elsewhere: the receiver drops its alignment at the rising edge
    input  logic        drop_alignment,
    // 1 a dead line, 2 one code violation and then a dead line
    input  int          fault,
    output int          fault_chassis,

    output logic        rx_aligned,
    output int          rx_realigns,
    output int          rx_losses,
    output int          rx_violations,
    output int          data_words_received
);

    import "DPI-C" function void bridge_sent(input int stream, input int chassis, input int word, input int is_data);
    import "DPI-C" function void bridge_received(input int lane, input int chassis, input int word, input int kind,
                                                 input longint start_ps);
    import "DPI-C" function void bridge_line(input int lane, input int chassis, input int word, input int kind,
                                             input int offset, input longint start_ps);
    import "DPI-C" function void bridge_line_held(input int lane, input int chassis, input int word, input int kind,
                                                  input int offset, input longint start_ps);
    import "DPI-C" function int bridge_line_watching();

    localparam longint SAMPLE_PS = 50_000;
    localparam longint BIT_PS = SAMPLE_PS / 24;
    localparam int REQUEST_HOLD = 2048;

    localparam logic [11:0] CONTROL_I = 12'h800;
    localparam logic [3:0] TYPE_SEARCH = 4'h5;
    localparam logic [3:0] TYPE_READY = 4'hA;
    localparam logic [3:0] TYPE_MUTE = 4'h3;

    // word kinds reported to the bridge
    localparam int KIND_DATA = 0;
    localparam int KIND_SEARCH = 1;
    localparam int KIND_READY = 2;
    localparam int KIND_MUTE = 3;
    localparam int KIND_VIOLATION = 4;

    function automatic longint now();
        realtime t;
        t = $realtime;
        return longint'(t * 1000.0 + 0.5);
    endfunction

    function automatic longint bit_start(input longint index);
        return REFERENCE_START_PS + (index * SAMPLE_PS) / 24;
    endfunction

    // Test data
    function automatic logic [63:0] mix(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E3779B97F4A7C15;
        z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
        z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
        return z ^ (z >> 31);
    endfunction

    // mode 0 is uniform over the data range, mode 1 the constant word
    function automatic logic [23:0] data_word(input int chassis);
        logic [63:0] h;
        int i_value;
        int q_value;
        if (data_mode == 1)
            return constant_word;
        h = mix({data_seed[15:0], LANE[15:0], chassis});
        i_value = int'(h[31:0] % 4063) - 2031;
        q_value = int'(h[63:32] % 4063) - 2031;
        return {i_value[11:0], q_value[11:0]};
    endfunction

    // Receive state
    logic ready_seen;
    logic [47:0] shift;
    longint edge_ps;
    longint rx_offset_ps;
    logic have_edge;
    int run_length [24];
    logic [3:0] last_sequence [24];
    int align_offset;
    int last_request_chassis;
    int violation_history [$];
    int stuck_words;
    longint rx_words;
    logic [71:0] history;
    logic [3:0] control_recent [24];
    int line_phase;
    int held_phase;

    initial begin
        tx = 1'b0;
        shift = '0;
        edge_ps = 0;
        rx_offset_ps = 0;
        have_edge = 1'b0;
        rx_aligned = 1'b0;
        rx_realigns = 0;
        rx_losses = 0;
        rx_violations = 0;
        ready_seen = 1'b0;
        data_words_received = 0;
        align_offset = 0;
        last_request_chassis = -1_000_000;
        stuck_words = 0;
        rx_words = 0;
        fault_chassis = -1;
        history = '0;
        line_phase = 0;
        held_phase = 0;
        for (int o = 0; o < 24; o++) begin
            run_length[o] = 0;
            last_sequence[o] = 4'h0;
            control_recent[o] = 4'b0000;
        end
    end

    // Transmit
    logic [3:0] tx_sequence = 4'h0;
    logic fault_started = 1'b0;

    task automatic choose_word(input int chassis, output logic [23:0] word);
        logic [23:0] data;
        if (fault == 0)
            fault_started = 1'b0;
        else if (!fault_started) begin
            fault_started = 1'b1;
            fault_chassis = chassis;
            if (fault == 2) begin
                word = {CONTROL_I, 12'hF00};
                bridge_sent(LANE, chassis, int'(word), 0);
                return;
            end
        end
        if (!started || fault != 0) begin
            word = 24'h000000;
        end else if (rx_aligned && chassis - last_request_chassis < REQUEST_HOLD) begin
            word = {CONTROL_I, TYPE_READY, 4'h0, tx_sequence};
            tx_sequence = tx_sequence + 4'h1;
        end else if (!ready_seen) begin
            word = {CONTROL_I, TYPE_SEARCH, 4'h0, tx_sequence};
            tx_sequence = tx_sequence + 4'h1;
        end else if (send_mute) begin
            word = {CONTROL_I, TYPE_MUTE, 8'h00};
        end else begin
            data = data_word(chassis);
            word = data;
            if (!rx_aligned && $signed(data[23:12]) >= 0 && $signed(data[23:12]) <= 15)
                word[23:12] = data[23:12] + 12'd2032;
            bridge_sent(LANE, chassis, int'(data), 1);
            return;
        end
        bridge_sent(LANE, chassis, int'(word), 0);
    endtask

    initial begin : transmitter
        longint first_ps;
        longint target_ps;
        longint now_ps;
        logic [23:0] word;
        int chassis;
        // phase_ps is taken once, before the first reference edge, and kept for the whole run
        #50;
        first_ps = REFERENCE_START_PS + phase_ps;
        chassis = 0;
        forever begin
            for (int b = 0; b < 24; b++) begin
                target_ps = first_ps + longint'(chassis) * SAMPLE_PS + (longint'(b) * SAMPLE_PS) / 24;
                now_ps = now();
                if (target_ps > now_ps)
                    #(real'(target_ps - now_ps) / 1000.0);
                if (b == 0)
                    choose_word(chassis, word);
                tx = word[23 - b];
            end
            chassis++;
        end
    end

    // Receive: edge tracking
    always @(rx) begin
        edge_ps = now();
        have_edge = 1'b1;
    end

    function automatic logic is_training(input logic [23:0] word, output logic [3:0] sequence_number);
        sequence_number = word[3:0];
        return word[23:12] == CONTROL_I && word[7:4] == 4'h0
               && (word[11:8] == TYPE_SEARCH || word[11:8] == TYPE_READY);
    endfunction

    task automatic declare_loss();
        rx_aligned = 1'b0;
        rx_losses++;
        violation_history.delete();
        stuck_words = 0;
    endtask

    always @(posedge drop_alignment)
        if (rx_aligned)
            declare_loss();

    // Line monitor
    function automatic logic is_control(input logic [23:0] word);
        return word[23:12] == CONTROL_I && word[7:4] == 4'h0
               && (word[11:8] == TYPE_SEARCH || word[11:8] == TYPE_READY || (word[11:8] == TYPE_MUTE && word[3:0] == 4'h0));
    endfunction

    function automatic int word_kind(input logic [23:0] word, output logic [23:0] restored);
        logic signed [11:0] i_value;
        logic signed [11:0] q_value;
        i_value = word[23:12];
        q_value = word[11:0];
        restored = word;
        if (word[23:12] == CONTROL_I) begin
            case (word[11:8])
                TYPE_SEARCH: return (word[7:4] == 0) ? KIND_SEARCH : KIND_VIOLATION;
                TYPE_READY: return (word[7:4] == 0) ? KIND_READY : KIND_VIOLATION;
                TYPE_MUTE: return (word[7:0] == 0) ? KIND_MUTE : KIND_VIOLATION;
                default: return KIND_VIOLATION;
            endcase
        end
        if (i_value >= 12'sd2032) begin
            restored[23:12] = word[23:12] - 12'd2032;
            return KIND_DATA;
        end
        if (i_value <= -12'sd2032 || q_value >= 12'sd2032 || q_value <= -12'sd2032)
            return KIND_VIOLATION;
        return KIND_DATA;
    endfunction

    // Bit k of control_recent is a control word at the k-th last word end of that offset.
    // Random data holds a control word at some offset about once in 21,000 words, but two in a
    // row at one offset only once in 10^10, so the monitor trusts only control words with a
    // neighbour at the same offset.
    function automatic logic confirmed(input logic [2:0] recent);
        return recent[1] && (recent[0] || recent[2]);
    endfunction

    // A word that overlaps a confirmed control word at another offset is not one the transmitter
    // sent. Two words after its end, those control words are the last but one and the last but
    // two of every other offset.
    function automatic logic overlapped();
        for (int o = 0; o < 24; o++)
            if (o != line_phase && (confirmed(control_recent[o][2:0]) || confirmed(control_recent[o][3:1])))
                return 1'b1;
        return 1'b0;
    endfunction

    // Every word at the phase of the last confirmed control word is reported whether or not
    // the receiver is aligned, so the bench sees what the emulator sends after a reset.
    task automatic monitor_word(input logic [23:0] word, input longint start_index, input logic held);
        logic [23:0] restored;
        int kind;
        kind = word_kind(word, restored);
        if (held)
            bridge_line_held(LANE, int'(start_index / 24), int'(restored), kind, held_phase,
                             bit_start(start_index) + rx_offset_ps);
        else
            bridge_line(LANE, int'(start_index / 24), int'(restored), kind, line_phase,
                        bit_start(start_index) + rx_offset_ps);
    endtask

    task automatic take_word(input logic [23:0] word, input longint start_index);
        int chassis;
        longint start_ps;
        logic signed [11:0] i_value;
        logic signed [11:0] q_value;
        logic [23:0] restored;
        int kind;
        chassis = int'(start_index / 24);
        start_ps = bit_start(start_index) + rx_offset_ps;
        i_value = word[23:12];
        q_value = word[11:0];
        restored = word;
        rx_words++;
        kind = KIND_DATA;

        if (word[23:12] == CONTROL_I) begin
            case (word[11:8])
                TYPE_SEARCH: kind = (word[7:4] == 0) ? KIND_SEARCH : KIND_VIOLATION;
                TYPE_READY: kind = (word[7:4] == 0) ? KIND_READY : KIND_VIOLATION;
                TYPE_MUTE: kind = (word[7:0] == 0) ? KIND_MUTE : KIND_VIOLATION;
                default: kind = KIND_VIOLATION;
            endcase
        end else if (i_value >= 12'sd2032) begin
            restored[23:12] = word[23:12] - 12'd2032;
            last_request_chassis = chassis;
        end else if (i_value <= -12'sd2032 || q_value >= 12'sd2032 || q_value <= -12'sd2032) begin
            kind = KIND_VIOLATION;
        end

        if (kind == KIND_SEARCH)
            last_request_chassis = chassis;
        if (kind == KIND_READY)
            ready_seen = 1'b1;
        if (kind == KIND_DATA)
            data_words_received++;

        // loss rules
        if (kind == KIND_VIOLATION) begin
            rx_violations++;
            violation_history.push_back(int'(rx_words));
            while (violation_history.size() > 0 && rx_words - violation_history[0] >= 256)
                void'(violation_history.pop_front());
            if (violation_history.size() >= 2) begin
                declare_loss();
                return;
            end
        end
        if (word == 24'h000000 || word == 24'hFFFFFF)
            stuck_words++;
        else
            stuck_words = 0;
        if (stuck_words >= 64) begin
            declare_loss();
            return;
        end

        bridge_received(LANE, chassis, int'(restored), kind, start_ps);
    endtask

    // Receive: one sample in the middle of every bit slot
    initial begin : receiver
        longint index;
        longint now_ps;
        longint offset_ps;
        longint sample_ps;
        logic [3:0] sequence_number;
        logic training;
        int offset;
        index = 0;
        forever begin
            // Follow the edge phase, but ignore picosecond jitter so an edge near the slot
            // boundary cannot move the sampling point by a whole bit.
            if (have_edge) begin
                longint since;
                longint moved;
                since = edge_ps - REFERENCE_START_PS;
                offset_ps = since - bit_start((since * 24) / SAMPLE_PS) + REFERENCE_START_PS;
                moved = (offset_ps - rx_offset_ps + 3 * BIT_PS / 2) % BIT_PS - BIT_PS / 2;
                if (moved > 100 || moved < -100)
                    rx_offset_ps = offset_ps;
            end
            sample_ps = bit_start(index) + rx_offset_ps + SAMPLE_PS / 48;
            now_ps = now();
            if (sample_ps > now_ps)
                #(real'(sample_ps - now_ps) / 1000.0);
            shift = {shift[46:0], rx};

            // training search at every offset, also while aligned
            offset = int'((index + 1) % 24);
            training = is_training(shift[23:0], sequence_number);
            if (training && run_length[offset] > 0 && sequence_number == last_sequence[offset] + 4'h1)
                run_length[offset]++;
            else
                run_length[offset] = training ? 1 : 0;
            last_sequence[offset] = sequence_number;
            if (run_length[offset] >= 8 && (!rx_aligned || offset != align_offset)) begin
                if (rx_aligned)
                    rx_realigns++;
                rx_aligned = 1'b1;
                align_offset = offset;
                violation_history.delete();
                stuck_words = 0;
            end

            if (rx_aligned && offset == align_offset && index >= 23)
                take_word(shift[23:0], index - 23);

            // The monitor judges a word two words after its end, when every control word that
            // overlaps it can be confirmed
            history = {history[70:0], rx};
            control_recent[offset] = {control_recent[offset][2:0], is_control(history[23:0])};
            if (index >= 95) begin
                int word_offset;
                word_offset = (offset + 1) % 24;
                if (confirmed(control_recent[word_offset][2:0]))
                    line_phase = word_offset;
                if (word_offset == line_phase && !overlapped())
                    monitor_word(history[70:47], index - 70, 1'b0);

                // While a reset is watched, every word at the phase the monitor had when the watch
                // began is reported as well, as a far end that keeps its offset decodes it
                if (bridge_line_watching() == 0)
                    held_phase = line_phase;
                else if (word_offset == held_phase)
                    monitor_word(history[70:47], index - 70, 1'b1);
            end
            index++;
        end
    end

endmodule
