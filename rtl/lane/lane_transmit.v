// Transmit protocol of one lane. At the first group of every word it picks
// SEARCH, READY, MUTE or the source word, and while our own receiver on the
// lane is unaligned it flags every data word whose I lies in 0 to 15. An
// unaligned lane that sent no flag for a whole period of search_tick puts one
// SEARCH in place of data, and a run of eight at every fourth tick, so a far
// end that never sees a flag from us still finds us. After a reset the lane
// sends SEARCH in place of data until its receiver aligns or 32 SEARCH words
// have gone out.

module lane_transmit (
    input  wire       clk,
    input  wire       reset,
    // Clears the transmit state without a clock edge, for resets that stop clk
    input  wire       hold,

    input  wire [3:0] group,
    input  wire       source_control,
    input  wire       source_small,
    input  wire [2:0] group_index,
    input  wire       start,
    input  wire       source_valid,
    input  wire       restarting,
    input  wire       phase_known,

    input  wire       outputs_enabled,
    input  wire       receiver_aligned,
    input  wire       receiver_provisional,
    input  wire       request_active,
    input  wire       search_tick,
    input  wire       far_seen,

    output reg  [3:0] tx_bits
);

    localparam [1:0] MODE_DATA   = 2'd0;
    localparam [1:0] MODE_SEARCH = 2'd1;
    localparam [1:0] MODE_READY  = 2'd2;
    localparam [1:0] MODE_MUTE   = 2'd3;

    reg  [1:0] mode;
    reg  [3:0] training_sequence;
    reg        flag_sent;
    reg  [3:0] search_left;
    reg  [2:0] unaligned_ticks;

    // Set by a reset until the receiver aligns or 32 SEARCH words have gone
    // out, so the far end always gets a run to align on
    reg        fresh;
    reg  [4:0] fresh_words;

    // A search word sent at the first group is taken off search_left in the
    // next cycle, which keeps the source word out of the count's update.
    reg        search_sent;
    wire [3:0] search_remaining = search_sent ? search_left - 4'd1 : search_left;
    wire       search_due = search_left[3:1] != 3'd0 || (search_left[0] && !search_sent);

    // source_control (I[11:4] = 0x80) and source_small (I[11:4] = 0x7F or
    // 0x00) describe the word whose first group is on `group`. start is a
    // register that marks group index 0.

    // The choice is planned a cycle ahead from the lane state, so only the
    // source word itself decides in the cycle of the first group.
    reg  [1:0] plan;
    reg        plan_data;
    reg        plan_search;
    reg        plan_flag;
    reg  [1:0] choice;

    // An export whose source is not aligned sends no data, and no READY
    // before a source has set its word phase, so the far end does not train
    // on a phase that the source would move.
    always @(*) begin
        if (!source_valid)
            choice = !receiver_aligned ? MODE_SEARCH
                   : (phase_known && request_active) ? MODE_READY : MODE_MUTE;
        else if (!outputs_enabled || restarting)
            choice = receiver_aligned ? MODE_READY : MODE_SEARCH;
        else if (receiver_aligned && (request_active || !far_seen))
            choice = MODE_READY;
        else if (receiver_provisional || search_due || fresh)
            choice = MODE_SEARCH;
        else
            choice = MODE_DATA;
    end

    // First group
    wire       send_data    = plan_data && source_valid && !source_control;
    wire [1:0] fallback     = plan_flag ? MODE_SEARCH : MODE_MUTE;
    wire [1:0] start_mode   = send_data ? MODE_DATA : plan_data ? fallback : plan;
    wire       start_search = plan_search || (plan_data && plan_flag && !send_data);
    wire [3:0] first_group  = !send_data ? 4'h8 : source_small ? {1'b0, {3{plan_flag}}} : group;

    // The other five groups are set up a cycle ahead: either the source
    // group passes, or the prepared control or flag group goes out. This
    // keeps the word decision out of every cycle but the first.
    reg        pass;
    reg  [3:0] prepared;

    // The word on the line runs on through a reset and the words after it
    // are MUTE. Cutting the word short would leave the far end a stray data
    // word or a violation. A reset that stops the clock has cut the word
    // already, and the state it left must not reach the line when the clock
    // runs again, so hold sets MUTE at once. After the two groups already
    // registered, every group comes from a MUTE word.
    initial begin
        plan        = MODE_MUTE;
        plan_data   = 1'b0;
        plan_search = 1'b0;
        plan_flag   = 1'b0;
        mode        = MODE_MUTE;
        pass        = 1'b0;
        prepared    = 4'h0;
        tx_bits     = 4'h0;
        fresh       = 1'b1;
        fresh_words = 5'd0;
    end

    always @(posedge clk) begin
        if (start) begin
            tx_bits  <= first_group;
            prepared <= (send_data && source_small) ? {4{plan_flag}} : 4'h0;
        end else begin
            tx_bits <= pass ? group : prepared;
            case (group_index)
                3'd2:    prepared <= (mode == MODE_SEARCH) ? 4'h5 : (mode == MODE_READY) ? 4'hA : 4'h3;
                3'd4:    prepared <= (mode == MODE_MUTE || reset) ? 4'h0 : training_sequence;
                default: prepared <= 4'h0;
            endcase
        end
    end

    always @(posedge clk or posedge hold) begin
        if (hold) begin
            mode <= MODE_MUTE;
            pass <= 1'b0;
        end else if (start) begin
            mode <= start_mode;
            pass <= send_data && !source_small;
        end else begin
            pass <= mode == MODE_DATA;
        end
    end

    // Reset values of the word plan, taken without an edge by hold and on
    // the edge by a reset that keeps the clock running
    task clear_plan;
        begin
            plan        <= MODE_MUTE;
            plan_data   <= 1'b0;
            plan_search <= 1'b0;
            plan_flag   <= 1'b0;
            training_sequence <= 4'd0;
            flag_sent   <= 1'b0;
            search_left <= 4'd0;
            search_sent <= 1'b0;
            unaligned_ticks <= 3'd0;
            fresh       <= 1'b1;
            fresh_words <= 5'd0;
        end
    endtask

    always @(posedge clk or posedge hold) begin
        if (hold) begin
            clear_plan;
        end else if (reset) begin
            clear_plan;
        end else begin
            plan        <= choice;
            plan_data   <= choice == MODE_DATA;
            plan_search <= choice == MODE_SEARCH;
            plan_flag   <= !receiver_aligned;

            if (receiver_aligned)
                fresh <= 1'b0;
            else if (fresh && start && plan_search) begin
                fresh_words <= fresh_words + 5'd1;
                if (fresh_words == 5'd31)
                    fresh <= 1'b0;
            end

            if (group_index == 3'd5 && (mode == MODE_SEARCH || mode == MODE_READY))
                training_sequence <= training_sequence + 4'd1;

            // Search word when no flag went out for a whole period
            flag_sent <= (flag_sent && !search_tick)
                      || (start && send_data && source_small && plan_flag);

            // Two ends that are both unaligned and never flag would each
            // see one SEARCH in 2,048 words and never align, so the search
            // word of every fourth period becomes a run of eight.
            if (receiver_aligned)
                unaligned_ticks <= 3'd0;
            else if (search_tick)
                unaligned_ticks <= (unaligned_ticks == 3'd4) ? 3'd1 : unaligned_ticks + 3'd1;

            search_sent <= 1'b0;
            if (receiver_aligned)
                search_left <= 4'd0;
            else if (search_tick && !flag_sent && unaligned_ticks == 3'd4)
                search_left <= 4'd8;
            else if (search_tick && !flag_sent && !search_due)
                search_left <= 4'd1;
            else begin
                search_left <= search_remaining;
                search_sent <= start && start_search && search_due;
            end
        end
    end

endmodule
