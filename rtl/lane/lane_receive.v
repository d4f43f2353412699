// One receive lane: word alignment, loss detection, request decoding and
// capture of the last word. Four bits arrive a cycle, so four of the 24 bit
// offsets close a word in every cycle, and a six-entry rotating record per
// offset spots a training run at any offset at all times. Request-based
// alignment and the loss rules watch the current offset only, and the bits
// at that offset leave as aligned 4-bit groups for mesh forwarding.

module lane_receive (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  rx_bits,
    input  wire [2:0]  cycle,
    input  wire [2:0]  phase,

    output reg  [3:0]  group,
    output reg  [2:0]  group_index,
    output reg         aligned,
    output reg         provisional,
    output reg         realigned,
    output reg         loss,
    output reg         restarted,
    output wire        flagged,

    output reg  [23:0] word,
    output reg         word_data,
    output wire        request_active,
    output reg         far_seen,
    output reg         training_seen,
    output reg         mute_seen,
    output reg  [2:0]  arrival,
    output wire [4:0]  bit_offset
);

    // A word at offset (offset_cycle, offset_bit) has its last bit in
    // rx_bits[offset_bit] in the cycle where cycle == offset_cycle.
    reg  [2:0]  offset_cycle;
    reg  [1:0]  offset_bit;
    reg  [2:0]  settle;

    // The offset is kept through a core reset and tested first afterwards.
    // The groups then run on at that offset, so a word that an export is
    // forwarding when the reset comes is finished intact.
    initial begin
        offset_cycle = 3'd0;
        offset_bit   = 2'd0;
    end

    reg  [22:0] history;
    wire [26:0] window = {history, rx_bits};

    function [2:0] next_cycle(input [2:0] value);
        next_cycle = (value == 3'd5) ? 3'd0 : value + 3'd1;
    endfunction

    function is_training(input [23:4] value);
        is_training = value[23:12] == 12'h800 && value[7:4] == 4'h0
                   && (value[11:8] == 4'h5 || value[11:8] == 4'hA);
    endfunction

    always @(posedge clk)
        history <= window[22:0];

    // Training runs at every offset
    reg  [27:0] run_state [0:5];
    reg  [27:0] run_update;
    reg  [3:0]  found;
    reg  [3:0]  found_ready;
    integer     slot;
    integer     entry;

    // The upper 20 bits of every candidate are already in `history`, so
    // their training decode is registered a cycle early from the window.
    reg  [3:0]  training_head;
    integer     head;

    always @(posedge clk) begin
        for (head = 0; head < 4; head = head + 1)
            training_head[head] <= is_training(window[head +: 20]);
    end

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin : candidates
            reg [3:0]  word_sequence;
            reg [2:0]  run;
            reg [3:0]  last_sequence;
            reg        continues;
            word_sequence = window[slot +: 4];
            run           = run_state[0][7 * slot + 4 +: 3];
            last_sequence = run_state[0][7 * slot +: 4];
            continues     = training_head[slot] && run != 3'd0 && word_sequence == last_sequence + 4'd1;
            found[slot] = continues && run == 3'd7;
            found_ready[slot] = window[slot + 8 +: 4] == 4'hA;
            run_update[7 * slot +: 4] = word_sequence;
            if (!training_head[slot])
                run_update[7 * slot + 4 +: 3] = 3'd0;
            else if (!continues)
                run_update[7 * slot + 4 +: 3] = 3'd1;
            else if (run == 3'd7)
                run_update[7 * slot + 4 +: 3] = 3'd7;
            else
                run_update[7 * slot + 4 +: 3] = run + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            for (entry = 0; entry < 6; entry = entry + 1)
                run_state[entry] <= 28'd0;
        end else begin
            for (entry = 0; entry < 5; entry = entry + 1)
                run_state[entry] <= run_state[entry + 1];
            run_state[5] <= run_update;
        end
    end

    // A found run is registered, and compared with the current offset a
    // cycle later, to keep the training decode out of the counter clears. If
    // the offset moves meanwhile, the next word of the run finds it again.
    reg  [3:0] found_at;
    reg  [3:0] found_at_ready;
    reg        found_by_ready;
    reg  [2:0] found_at_cycle;
    reg        found_new;
    reg        found_same;
    reg  [1:0] found_bit;
    reg  [2:0] found_cycle;

    wire [1:0] found_first = found_at[0] ? 2'd0 : found_at[1] ? 2'd1 : found_at[2] ? 2'd2 : 2'd3;
    wire       found_here  = aligned && found_at_cycle == offset_cycle && found_first == offset_bit;

    always @(posedge clk) begin
        found_at_cycle <= cycle;
        found_at_ready <= found_ready;
        found_by_ready <= found_at_ready[found_first];
        found_bit      <= found_first;
        found_cycle    <= found_at_cycle;
        if (reset) begin
            found_at   <= 4'd0;
            found_new  <= 1'b0;
            found_same <= 1'b0;
        end else begin
            found_at   <= found;
            found_new  <= (|found_at) && !found_here;
            found_same <= (|found_at) && found_here;
        end
    end

    // Aligned groups
    // The group that closes the word gets index 5.
    wire [3:0] index_sum = {1'b0, cycle} + 4'd5 - {1'b0, offset_cycle};

    always @(posedge clk) begin
        group       <= window[{3'd0, offset_bit} +: 4];
        group_index <= (index_sum >= 4'd6) ? index_sum[2:0] - 3'd6 : index_sum[2:0];
    end

    always @(posedge clk) begin
        if (reset)
            arrival <= 3'd0;
        else if (aligned && cycle == offset_cycle)
            arrival <= phase;
    end

    assign bit_offset = {arrival, ~offset_bit};

    // Word decode
    reg  [19:0] word_shift;
    wire [23:0] full_word = {word_shift, group};
    wire [11:0] word_i = full_word[23:12];
    wire [11:0] word_q = full_word[11:0];
    wire        word_end = group_index == 3'd5 && settle == 3'd0;

    // I and Q[11:4] are in word_shift by the last group, so their classes
    // are registered a cycle early from the bits that move there, and only
    // Q[3:0] is decoded in the cycle of the last group.
    wire [11:0] next_i = full_word[19:8];
    wire [7:0]  next_q = full_word[7:0];
    reg  i_control, i_flagged, i_reserved;
    reg  q_reserved_high, q_high_81, q_high_30, q_training, q_search, q_ready;

    always @(posedge clk) begin
        i_control       <= next_i == 12'h800;
        i_flagged       <= next_i[11:4] == 8'h7F;
        i_reserved      <= (next_i[11:4] == 8'h80 && next_i[3:0] != 4'h0) || next_i == 12'h810;
        q_reserved_high <= next_q == 8'h7F || next_q == 8'h80;
        q_high_81       <= next_q == 8'h81;
        q_high_30       <= next_q == 8'h30;
        q_training      <= next_q[3:0] == 4'h0 && (next_q[7:4] == 4'h5 || next_q[7:4] == 4'hA);
        q_search        <= next_q == 8'h50;
        q_ready         <= next_q == 8'hA0;
    end

    wire q_low_zero = group == 4'h0;
    wire q_reserved = q_reserved_high || (q_high_81 && q_low_zero);
    wire q_mute     = q_high_30 && q_low_zero;
    wire violation  = i_control ? !(q_training || q_mute) : (i_reserved || q_reserved);
    wire data       = !i_control && !violation;

    reg w_valid, w_violation, w_flagged, w_stuck, w_training, w_search, w_ready, w_mute, w_data;

    reg [5:0] stuck_count;

    // A violation or the 64th stuck word, which lose an aligned lane
    reg w_loss;

    // Stuck words are tracked group by group, which is cheaper than two
    // 24-bit compares.
    reg  zeros_so_far;
    reg  ones_so_far;
    wire zeros_now = (group_index == 3'd0 || zeros_so_far) && group == 4'h0;
    wire ones_now  = (group_index == 3'd0 || ones_so_far) && group == 4'hF;

    always @(posedge clk) begin
        word_shift <= full_word[19:0];
        if (reset) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= word_end;
        end
        w_violation <= violation;
        w_flagged   <= i_flagged && !violation;
        zeros_so_far <= zeros_now;
        ones_so_far  <= ones_now;
        w_stuck     <= zeros_now || ones_now;
        w_loss      <= violation || ((zeros_now || ones_now) && stuck_count == 6'd63);
        w_training  <= i_control && q_training;
        w_search    <= i_control && q_search;
        w_ready     <= i_control && q_ready;
        w_mute      <= i_control && q_mute;
        w_data      <= data;
    end

    // Capture
    always @(posedge clk) begin
        if (word_end && aligned) begin
            word[23:12] <= i_flagged ? {8'h00, word_i[3:0]} : word_i;
            word[11:0]  <= word_q;
        end
        if (reset || !aligned)
            word_data <= 1'b0;
        else if (word_end)
            word_data <= data;
    end

    // Word rules at the current offset
    reg  [2:0]  flag_count;
    reg         data_since_training;

    // Aligned, word_count counts the words since the last flagged or SEARCH
    // word and stops at 4095. Unaligned, it counts the clean words seen at
    // the offset under test. One incrementer serves both.
    reg  [11:0] word_count;

    // A word decoded just before an offset change belongs to the old offset.
    reg  just_moved;
    wire word_valid = w_valid && !just_moved;

    // Words are at least six cycles apart, so the counter compares can be
    // registered.
    reg count_full;

    always @(posedge clk)
        count_full <= word_count == 12'd4095;

    wire rule_loss = aligned && word_valid && w_loss;

    // Aligned, flag_count counts flagged and SEARCH words up to four, and a
    // request is noted at four. Unaligned, it counts flagged words only.
    wire       request_word = aligned ? (w_flagged || w_search) : w_flagged;
    wire [2:0] flags_next   = (request_word && !flag_count[2]) ? flag_count + 3'd1 : flag_count;
    wire       search_end   = !aligned && word_valid && !w_violation && count_full;
    wire       search_lock  = search_end && (flag_count[2] || (flag_count == 3'd3 && w_flagged));
    wire       search_skip  = !aligned && word_valid && (w_violation || (search_end && !search_lock));

    // Every rule above that clears the counts, in one term
    wire       counts_clear = found_new || (word_valid && (aligned ? w_loss : (w_violation || count_full)));

    // The partial count is dropped after 4,095 quiet words, which leaves room
    // for the one SEARCH in 2,048 words of a far end whose data carries no flags.
    wire       request_over = count_full || (word_count[11] && flag_count[2]);

    assign request_active = aligned && flag_count[2] && !word_count[11];
    assign flagged        = aligned && word_valid && w_flagged;

    always @(posedge clk) begin
        if (reset) begin
            stuck_count      <= 6'd0;
            word_count       <= 12'd0;
            far_seen         <= 1'b0;
            training_seen    <= 1'b0;
            mute_seen        <= 1'b0;
            flag_count       <= 3'd0;
        end else if (counts_clear) begin
            stuck_count      <= 6'd0;
            word_count       <= 12'd0;
            flag_count       <= 3'd0;
            // A READY run shows that the far end is up already, so no READY of
            // ours has to take the place of data.
            if (found_new || rule_loss) begin
                far_seen      <= found_new && found_by_ready;
                training_seen <= 1'b0;
                mute_seen     <= 1'b0;
            end
        end else if (word_valid && aligned) begin
            stuck_count <= w_stuck ? stuck_count + 6'd1 : 6'd0;

            if (request_word) begin
                word_count <= 12'd0;
                flag_count <= flags_next;
            end else begin
                if (!count_full)
                    word_count <= word_count + 12'd1;
                if (request_over)
                    flag_count <= 3'd0;
            end

            if (w_ready || w_mute || w_data)
                far_seen <= 1'b1;
            training_seen <= w_training;
            mute_seen     <= w_mute;
        end else if (word_valid) begin
            word_count   <= word_count + 12'd1;
            flag_count   <= flags_next;
        end
    end

    // Training after data at the current offset
    always @(posedge clk) begin
        if (reset || found_new || found_same || rule_loss)
            data_since_training <= 1'b0;
        else if (aligned && word_valid && w_data)
            data_since_training <= 1'b1;
    end

    // Offset and alignment
    always @(posedge clk) begin
        if (reset) begin
            aligned      <= 1'b0;
            provisional  <= 1'b0;
            realigned    <= 1'b0;
            loss         <= 1'b0;
            restarted    <= 1'b0;
            settle       <= 3'd6;
            just_moved   <= 1'b1;
        end else begin
            just_moved <= found_new || search_skip;
            realigned  <= found_new;
            loss       <= (found_new && aligned) || rule_loss;
            restarted  <= found_same && data_since_training;

            // A request lock is only provisional. The lane aligns when a
            // training run arrives, at that run's offset.
            if (found_new) begin
                offset_cycle <= found_cycle;
                offset_bit   <= found_bit;
                aligned      <= 1'b1;
                provisional  <= 1'b0;
            end else if (rule_loss) begin
                aligned <= 1'b0;
            end else if (search_lock) begin
                provisional <= 1'b1;
            end else if (search_skip) begin
                provisional <= 1'b0;
                offset_bit  <= offset_bit + 2'd1;
                if (offset_bit == 2'd3)
                    offset_cycle <= next_cycle(offset_cycle);
            end

            if (found_new || search_skip)
                settle <= 3'd6;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;
        end
    end

endmodule
