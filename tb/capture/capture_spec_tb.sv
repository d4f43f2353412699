// Capture buffer acceptance testbench, checked against the interface rules
`timescale 1ns/1ps

module capture_spec_tb;

    localparam int DEPTH      = 12288;
    localparam int STREAMS    = 18;
    localparam int RECEIVERS  = 10;
    localparam int LOCK_DELAY = 20;

    localparam logic [15:0] SOURCE_ADDRESS  = 16'h0300;
    localparam logic [15:0] START_ADDRESS   = 16'h0301;
    localparam logic [15:0] LENGTH_ADDRESS  = 16'h0302;
    localparam logic [15:0] CONTROL_ADDRESS = 16'h0303;
    localparam logic [15:0] POINTER_ADDRESS = 16'h0304;
    localparam logic [15:0] DATA_ADDRESS    = 16'h0400;

    localparam logic [31:0] ARM  = 32'h1;
    localparam logic [31:0] STOP = 32'h2;

    // Every check carries one of these names, and +break=<name> inverts that
    // check alone. A run with a break stops at the first failure of its check.
    typedef enum int {
        idle_zero, first_access, config_registers, config_memory, depth,
        unmapped_read, unmapped_write, foreign_read, foreign_write,
        register_readback, pointer_write,
        status, state_code, transition, finishes,
        arm_status, arm_boundary, start_number, words_stream, words_receiver,
        index_start, index_passed, index_far, index_wrap,
        length_one, length_zero, length_12287, length_full, length_above,
        stop_idle, stop_armed, stop_running, stop_gap, stop_done, arm_and_stop,
        locked_armed, locked_running, unlocked, arm_while_armed, arm_while_running,
        gap_nodata, gap_loss, gap_clean, gap_receiver, gap_outside, source_zero,
        pointer_increment, pointer_wrap, read_after_pointer, window_alias, window_write,
        read_along, read_unwritten,
        reset_clears, reset_keeps, reset_memory, reset_in_flight, reset_rearm,
        check_last
    } check_t;

    // DUT
    logic                      clk_core = 1'b0;
    logic                      reset = 1'b1;
    logic [31:0]               sample_index = '0;
    logic [2:0]                phase = '0;
    logic                      strobe = 1'b0;
    logic [STREAMS*24-1:0]     stream_word = '0;
    logic [STREAMS-1:0]        stream_data = '0;
    logic [STREAMS-1:0]        stream_loss = '0;
    logic [RECEIVERS*24-1:0]   receiver_word = '0;
    logic                      receiver_strobe = 1'b0;
    logic                      bus_valid = 1'b0;
    logic                      bus_write = 1'b0;
    logic [15:0]               bus_address = '0;
    logic [31:0]               bus_write_data = '0;
    wire  [31:0]               bus_read_data;

    always #4 clk_core = ~clk_core;

    capture_buffer capture (
        .clk_core        (clk_core),
        .reset           (reset),
        .sample_index    (sample_index),
        .phase           (phase),
        .strobe          (strobe),
        .stream_word     (stream_word),
        .stream_data     (stream_data),
        .stream_loss     (stream_loss),
        .receiver_word   (receiver_word),
        .receiver_strobe (receiver_strobe),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_read_data   (bus_read_data)
    );

    // Run options
    int     receiver_phase = 5;
    int     seed = 1;
    string  break_name = "";
    logic   break_valid = 1'b0;
    check_t broken;

    // Results
    int     passed = 0;
    int     failed = 0;
    int     check_count [0:check_last];
    string  first_group [0:check_last];
    string  group = "start";
    string  only_group = "";
    logic   long_runs = 1'b1;
    longint cycle = 0;

    // Sample timing
    logic        timing_locked = 1'b0;
    int          lock_wait = LOCK_DELAY;
    logic [31:0] timing_index = '0;
    logic [2:0]  timing_phase = '0;
    logic        receiver_live = 1'b0;
    logic        jump_pending = 1'b0;
    logic [31:0] jump_value;
    logic [31:0] next_index;
    logic [2:0]  next_phase;
    logic        next_locked;

    // Stream word faults
    logic        faults_everywhere = 1'b0;
    logic [31:0] fault_low = '0;
    logic [31:0] fault_high = '0;
    int          force_gap = 0;
    logic        zero_words = 1'b0;

    // Held inputs between strobes and on an idle bus, for the whole-depth
    // captures, which would otherwise take most of the run time
    logic        quiet = 1'b0;

    // Command for the next cycle
    logic        command_valid = 1'b0;
    logic        command_write = 1'b0;
    logic [15:0] command_address;
    logic [31:0] command_data;
    check_t      command_check;
    logic        reset_request = 1'b0;
    logic [31:0] last_read;

    // Expected response of the command in flight
    int          expect_kind = 0;
    logic [31:0] expect_first;
    logic [31:0] expect_second;
    check_t      expect_check;
    logic [15:0] expect_address;

    // Reference model of the rules
    logic [4:0]  model_source = '0;
    logic        model_at_index = 1'b0;
    logic [31:0] model_start = '0;
    logic [13:0] model_length = '0;
    logic [13:0] model_pointer = '0;
    logic        model_armed = 1'b0;
    logic        model_running = 1'b0;
    logic        model_done = 1'b0;
    logic        model_gap = 1'b0;
    int          model_count = 0;
    int          model_taken = 0;
    logic [23:0] model_memory [0:DEPTH-1];
    logic [23:0] model_before [0:DEPTH-1];
    int          before_epoch [0:DEPTH-1];
    int          arm_epoch = 0;
    logic [23:0] model_taken_word [0:DEPTH-1];
    int          count_seen = 0;
    logic        loose = 1'b0;

    logic        pending_valid = 1'b0;
    longint      pending_due;
    int          pending_slot;
    logic [23:0] pending_word;
    logic        pending_gap;
    logic [31:0] pending_number;

    longint      alternate_cycle = -1;
    logic [31:0] alternate_control;
    logic [31:0] alternate_start;
    logic        start_loose = 1'b0;
    logic [31:0] start_other;

    // Checks

    task automatic finish_run();
        check_t id;
        string  names;
        string  note;
        logic   long_only;
        if (!break_valid && only_group == "") begin
            names = "";
            id = id.first();
            repeat (id.num() - 1) begin
                names = {names, " ", id.name()};
                long_only = id == length_zero || id == length_12287 || id == length_full || id == length_above
                            || id == read_along || id == read_unwritten;
                if (check_count[id] == 0 && (long_runs || !long_only)) begin
                    failed++;
                    $display("FAIL %s never checked", id.name());
                end
                if (check_count[id] != 0)
                    $display("first %s %s", id.name(), first_group[id]);
                id = id.next();
            end
            $display("labels:%s", names);
        end
        note = "";
        if (!long_runs)
            note = ", no whole-depth captures";
        if (only_group != "")
            note = {note, ", group ", only_group};
        $display("capture spec (receiver phase %0d%s): %0d passed, %0d failed", receiver_phase, note, passed, failed);
        $finish;
    endtask

    // Messages are formatted only on a failure, which keeps the run short
    function automatic logic verdict(input check_t id, input logic pass);
        if (check_count[id] == 0)
            first_group[id] = group;
        check_count[id]++;
        if (break_valid && id == broken)
            pass = !pass;
        if (pass)
            passed++;
        return pass;
    endfunction

    task automatic fail(input check_t id, input string what);
        failed++;
        if (failed <= 40 || (break_valid && id == broken))
            $display("FAIL %s cycle %0d: %s", id.name(), cycle, what);
        if (break_valid && id == broken)
            finish_run();
    endtask

    task automatic check(input check_t id, input logic pass, input string what);
        if (!verdict(id, pass))
            fail(id, what);
    endtask

    task automatic expect_value(input check_t id, input logic [31:0] got, input logic [31:0] want, input string what);
        if (!verdict(id, got === want))
            fail(id, $sformatf("%s read 0x%08h, expected 0x%08h", what, got, want));
    endtask

    // Model helpers

    function automatic logic [31:0] control_word(input logic armed, input logic running, input logic done,
                                                 input logic gap, input int count);
        return {2'b00, 14'(count), 12'h000, gap, done, running, armed};
    endfunction

    function automatic logic [31:0] model_control();
        return control_word(model_armed, model_running, model_done, model_gap, model_count);
    endfunction

    function automatic int capture_length(input logic [13:0] length);
        return (length == 0 || length > DEPTH) ? DEPTH : length;
    endfunction

    // Memory as it was at the last arm, saved word by word as the capture writes
    function automatic logic [23:0] before_word(input int slot);
        return before_epoch[slot] == arm_epoch ? model_before[slot] : model_memory[slot];
    endfunction

    function automatic logic capture_active();
        return model_armed || model_running || pending_valid;
    endfunction

    function automatic int receiver_lag(input int take_phase);
        return take_phase == 5 ? 3 : 4;
    endfunction

    // Expected read data of a command in the cycle being driven. The kinds
    // are 0 for no read of ours (data must be zero), 1 for one value, 2 for
    // either of two values and 3 for a value that the rules leave open.
    task set_expectation();
        int          slot;
        expect_kind = 0;
        expect_check = idle_zero;
        expect_address = command_address;
        if (!command_valid || command_write)
            return;
        expect_check = command_check;
        expect_kind = 1;
        expect_first = 32'h0;
        expect_second = 32'h0;
        case (command_address)
            SOURCE_ADDRESS:  expect_first = {23'h0, model_at_index, 3'h0, model_source};
            LENGTH_ADDRESS:  expect_first = {18'h0, model_length};
            POINTER_ADDRESS: expect_first = {2'b00, 14'h3000, 2'b00, model_pointer};
            START_ADDRESS: begin
                expect_first = model_start;
                if (loose) begin
                    expect_kind = 3;
                end else if (alternate_cycle == cycle) begin
                    expect_kind = 2;
                    expect_second = alternate_start;
                end else if (start_loose) begin
                    expect_kind = 2;
                    expect_second = start_other;
                end
            end
            CONTROL_ADDRESS: begin
                expect_first = model_control();
                if (loose) begin
                    expect_kind = 3;
                end else if (alternate_cycle == cycle) begin
                    expect_kind = 2;
                    expect_second = alternate_control;
                end
            end
            default: begin
                if (command_address[15:8] == 8'h04) begin
                    slot = model_pointer;
                    if (loose && capture_active()) begin
                        expect_kind = 2;
                        expect_first = {8'h0, before_word(slot)};
                        expect_second = 32'h0;
                    end else if (!capture_active()) begin
                        expect_first = {8'h0, model_memory[slot]};
                    end else if (slot < count_seen) begin
                        expect_first = {8'h0, model_taken_word[slot]};
                    end else if (slot < model_taken) begin
                        expect_kind = 2;
                        expect_first = {8'h0, before_word(slot)};
                        expect_second = {8'h0, model_taken_word[slot]};
                    end else begin
                        expect_first = {8'h0, before_word(slot)};
                    end
                end
            end
        endcase
    endtask

    task compare_response();
        logic [31:0] got;
        logic        pass;
        got = bus_read_data;
        last_read = got;
        case (expect_kind)
            0: pass = got === 32'h0;
            1: pass = got === expect_first;
            2: pass = got === expect_first || got === expect_second;
            default: pass = 1'b1;
        endcase
        if (expect_kind == 0) begin
            if ((got !== 32'h0 || cycle % 64 == 0) && !verdict(idle_zero, got === 32'h0))
                fail(idle_zero, $sformatf("read data 0x%08h without a read of ours", got));
        end else if (expect_kind != 3 && !verdict(expect_check, pass)) begin
            if (expect_kind == 1)
                fail(expect_check, $sformatf("0x%04h read 0x%08h, expected 0x%08h", expect_address, got, expect_first));
            else
                fail(expect_check, $sformatf("0x%04h read 0x%08h, expected 0x%08h or 0x%08h", expect_address, got,
                                             expect_first, expect_second));
        end
        if (expect_kind != 0 && expect_address == CONTROL_ADDRESS && capture_active() && !loose)
            if (got[29:16] > count_seen)
                count_seen = got[29:16];
    endtask

    // State of the model at the clock edge that ends the driven cycle
    task model_edge();
        logic        busy;
        logic        stop;
        logic        take;
        logic [31:0] number;
        logic [23:0] word;
        logic        gap;
        int          which;

        if (!reset && !command_valid && !(pending_valid && pending_due == cycle)
            && !((model_armed || model_running) && (strobe || receiver_strobe)))
            return;

        if (reset) begin
            if (pending_valid && model_count == 0) begin
                start_loose = 1'b1;
                start_other = pending_number;
            end
            pending_valid = 1'b0;
            model_armed = 1'b0;
            model_running = 1'b0;
            model_done = 1'b0;
            model_gap = 1'b0;
            model_count = 0;
            model_taken = 0;
            count_seen = 0;
            return;
        end

        busy = model_armed || model_running;
        stop = command_valid && command_write && command_address == CONTROL_ADDRESS && command_data[1] && busy;

        // sample write, two cycles after its take
        if (pending_valid && pending_due == cycle) begin
            pending_valid = 1'b0;
            if (!stop) begin
                alternate_cycle = cycle + 1;
                alternate_control = model_control();
                alternate_start = model_start;
                if (before_epoch[pending_slot] != arm_epoch) begin
                    model_before[pending_slot] = model_memory[pending_slot];
                    before_epoch[pending_slot] = arm_epoch;
                end
                model_memory[pending_slot] = pending_word;
                model_count++;
                model_gap = model_gap | pending_gap;
                if (model_count == 1) begin
                    model_armed = 1'b0;
                    model_running = 1'b1;
                    model_start = pending_number;
                    start_loose = 1'b0;
                end
                if (model_count == capture_length(model_length)) begin
                    model_running = 1'b0;
                    model_done = 1'b1;
                end
            end
        end

        // register commands
        if (command_valid && command_write) begin
            case (command_address)
                SOURCE_ADDRESS: if (!busy) begin
                    model_source = command_data[4:0];
                    model_at_index = command_data[8];
                end
                START_ADDRESS: if (!busy) begin
                    model_start = command_data;
                    start_loose = 1'b0;
                end
                LENGTH_ADDRESS: if (!busy) model_length = command_data[13:0];
                POINTER_ADDRESS: model_pointer = command_data[13:0] >= DEPTH ? 14'd0 : command_data[13:0];
                CONTROL_ADDRESS: begin
                    if (stop) begin
                        if (pending_valid && model_count == 0) begin
                            start_loose = 1'b1;
                            start_other = pending_number;
                        end
                        pending_valid = 1'b0;
                        model_armed = 1'b0;
                        model_running = 1'b0;
                        model_done = 1'b1;
                    end else if (command_data[1:0] == 2'b01 && !busy) begin
                        model_armed = 1'b1;
                        model_done = 1'b0;
                        model_gap = 1'b0;
                        model_count = 0;
                        model_taken = 0;
                        count_seen = 0;
                        loose = model_source >= 28;
                        arm_epoch++;
                    end
                end
                default: ;
            endcase
        end else if (command_valid && command_address[15:8] == 8'h04) begin
            model_pointer = model_pointer == DEPTH - 1 ? 14'd0 : model_pointer + 14'd1;
        end

        // sample take
        if (model_source < STREAMS || model_source >= 28) begin
            take = strobe;
            number = sample_index;
        end else begin
            take = receiver_strobe;
            number = sample_index - receiver_lag(phase);
        end
        if (model_source < STREAMS) begin
            which = model_source;
            gap = !stream_data[which] || stream_loss[which];
            word = gap ? 24'h0 : stream_word[which*24 +: 24];
        end else if (model_source < 28) begin
            which = model_source - STREAMS;
            gap = 1'b0;
            word = receiver_word[which*24 +: 24];
        end else begin
            gap = 1'b1;
            word = 24'h0;
        end
        if (take && busy && !stop && model_taken < capture_length(model_length)) begin
            if (model_taken > 0 || !model_at_index || (number - model_start) < 32'h8000_0000) begin
                if (pending_valid) begin
                    $display("ERROR bench: two samples in flight at cycle %0d", cycle);
                    $finish;
                end
                pending_valid = 1'b1;
                pending_due = cycle + 2;
                pending_slot = model_taken;
                pending_word = word;
                pending_gap = gap;
                pending_number = number;
                model_taken_word[model_taken] = word;
                model_taken++;
            end
        end
    endtask

    // Stimulus of one cycle

    task drive_timing();
        if (reset_request) begin
            timing_locked = 1'b0;
            lock_wait = LOCK_DELAY;
            timing_index = '0;
            timing_phase = '0;
            receiver_live = 1'b0;
            jump_pending = 1'b0;
            strobe = 1'b0;
        end else if (!timing_locked) begin
            if (lock_wait == 0) begin
                timing_locked = 1'b1;
                timing_phase = 3'd0;
            end else begin
                lock_wait--;
            end
            strobe = timing_locked;
        end else begin
            if (timing_phase == 5) begin
                timing_phase = 3'd0;
                timing_index = jump_pending ? jump_value : timing_index + 1;
                jump_pending = 1'b0;
            end else begin
                timing_phase = timing_phase + 3'd1;
            end
            strobe = timing_phase == 0;
        end
        if (timing_locked && timing_index >= receiver_lag(receiver_phase))
            receiver_live = 1'b1;
        sample_index = timing_index;
        phase = timing_phase;
        receiver_strobe = timing_locked && receiver_live && timing_phase == receiver_phase;
    endtask

    // Words differ between streams by a fixed pattern, so one random value a
    // cycle is enough and the bench stays fast in Icarus.
    function automatic logic [STREAMS*24-1:0] stream_pattern();
        for (int s = 0; s < STREAMS; s++)
            stream_pattern[s*24 +: 24] = 24'h9E3779 * (s + 1);
    endfunction

    function automatic logic [RECEIVERS*24-1:0] receiver_pattern();
        for (int r = 0; r < RECEIVERS; r++)
            receiver_pattern[r*24 +: 24] = 24'h5BD1E9 * (r + 3);
    endfunction

    localparam logic [STREAMS*24-1:0]   STREAM_PATTERN   = stream_pattern();
    localparam logic [RECEIVERS*24-1:0] RECEIVER_PATTERN = receiver_pattern();

    // Stream inputs carry other values in the cycles around the strobe
    task drive_words();
        logic [31:0] value;
        logic [31:0] other;
        int          which;
        if (strobe) begin
            value = $random(seed);
            stream_word = {STREAMS{value[23:0]}} ^ STREAM_PATTERN;
            stream_data = '1;
            stream_loss = '0;
            if (faults_everywhere || (sample_index - fault_low) < (fault_high - fault_low)) begin
                other = $random(seed);
                stream_data = ~(value[17:0] & other[17:0]);
                stream_loss = value[31:14] & other[31:14];
            end
            if (zero_words && value[25:24] == 0) begin
                which = value[30:26] % STREAMS;
                stream_word[which*24 +: 24] = 24'h0;
            end
            if (force_gap == 1)
                stream_data = '0;
            if (force_gap == 2)
                stream_loss = '1;
            force_gap = 0;
        end else if (!quiet && (phase == 1 || phase == 5)) begin
            value = $random(seed);
            stream_word = {STREAMS{value[23:0]}} ^ ~STREAM_PATTERN;
            stream_data = value[17:0];
            stream_loss = value[31:14];
        end
        if (receiver_strobe) begin
            value = $random(seed);
            receiver_word = {RECEIVERS{value[23:0]}} ^ RECEIVER_PATTERN;
            which = value[27:24] % RECEIVERS;
            receiver_word[which*24 +: 24] = 24'h0;
        end
    endtask

    task drive_bus();
        logic [31:0] noise;
        bus_valid = command_valid;
        if (quiet) begin
            bus_write = command_write;
            bus_address = command_address;
            bus_write_data = command_data;
        end else if (command_valid) begin
            noise = $random(seed);
            bus_write = command_write;
            bus_address = command_address;
            bus_write_data = command_write ? command_data : noise;
        end else begin
            noise = $random(seed);
            bus_write = noise[31];
            bus_address = noise[30] ? {8'h03, noise[7:0]} : (noise[29] ? {8'h04, noise[15:8]} : noise[15:0]);
            bus_write_data = {noise[15:0], noise[31:16]};
        end
    endtask

    // Timing of the cycle after the one just driven, if no reset comes
    task preview_timing();
        next_locked = timing_locked || lock_wait == 0;
        next_index = timing_index;
        next_phase = timing_phase;
        if (timing_locked) begin
            next_phase = timing_phase == 5 ? 3'd0 : timing_phase + 3'd1;
            if (timing_phase == 5)
                next_index = jump_pending ? jump_value : timing_index + 1;
        end else begin
            next_phase = 3'd0;
        end
    endtask

    task tick();
        reset = reset_request;
        drive_timing();
        drive_words();
        drive_bus();
        set_expectation();
        @(posedge clk_core);
        model_edge();
        @(negedge clk_core);
        compare_response();
        cycle++;
        command_valid = 1'b0;
        reset_request = 1'b0;
        preview_timing();
    endtask

    // Idle cycles of a locked timing with held inputs and no command, with
    // the least work a cycle. The model sees only the cycles that matter.
    task quiet_cycles(input int cycles);
        bus_valid = 1'b0;
        expect_kind = 0;
        repeat (cycles) begin
            if (timing_phase == 5) begin
                timing_phase = 3'd0;
                timing_index = timing_index + 1;
            end else begin
                timing_phase = timing_phase + 3'd1;
            end
            sample_index = timing_index;
            phase = timing_phase;
            strobe = timing_phase == 0;
            receiver_strobe = receiver_live && timing_phase == receiver_phase;
            if (strobe || receiver_strobe)
                drive_words();
            @(posedge clk_core);
            if (strobe || receiver_strobe || pending_valid)
                model_edge();
            @(negedge clk_core);
            if (bus_read_data !== 32'h0 || cycle % 64 == 0)
                if (!verdict(idle_zero, bus_read_data === 32'h0))
                    fail(idle_zero, $sformatf("read data 0x%08h without a read of ours", bus_read_data));
            cycle++;
        end
        preview_timing();
    endtask

    // Bus access

    task automatic idle(input int cycles);
        if (quiet && timing_locked && receiver_live && !jump_pending)
            quiet_cycles(cycles);
        else
            repeat (cycles) tick();
    endtask

    task automatic bus_write_word(input logic [15:0] address, input logic [31:0] data);
        command_valid = 1'b1;
        command_write = 1'b1;
        command_address = address;
        command_data = data;
        tick();
    endtask

    task automatic bus_read_word(input check_t id, input logic [15:0] address, output logic [31:0] data);
        command_valid = 1'b1;
        command_write = 1'b0;
        command_address = address;
        command_data = 32'h0;
        command_check = id;
        tick();
        data = last_read;
    endtask

    function automatic logic [15:0] window_address();
        logic [31:0] value;
        value = $random(seed);
        return {8'h04, value[7:0]};
    endfunction

    task automatic read_words(input check_t id, input int first, input int count);
        logic [31:0] value;
        bus_write_word(POINTER_ADDRESS, first);
        repeat (count)
            bus_read_word(id, window_address(), value);
    endtask

    task automatic core_reset(input int cycles);
        repeat (cycles) begin
            reset_request = 1'b1;
            tick();
        end
    endtask

    // Commands land in the next cycle whose phase is the given one
    task automatic idle_until_phase(input int wanted);
        while (!(next_locked && next_phase == wanted))
            tick();
    endtask

    task automatic wait_lock();
        while (!next_locked)
            tick();
    endtask

    task automatic configure(input int source, input logic at_index, input logic [31:0] start, input int length);
        bus_write_word(SOURCE_ADDRESS, {23'h0, at_index, 3'h0, 5'(source)});
        bus_write_word(START_ADDRESS, start);
        bus_write_word(LENGTH_ADDRESS, length);
    endtask

    // Poll CONTROL every cycle until done, checking the state sequence
    task automatic wait_done(input int limit, output logic [31:0] value);
        logic [31:0] previous;
        logic        legal;
        logic        sparse;
        int          polls;
        previous = 32'hffff_ffff;
        for (polls = 0; polls < limit; polls++) begin
            sparse = quiet && model_running && model_count + 3 < capture_length(model_length);
            if (sparse) begin
                idle(23);
                polls += 23;
            end
            bus_read_word(status, CONTROL_ADDRESS, value);
            if (!verdict(state_code, (value[2:0] == 3'b000 || value[2:0] == 3'b001 || value[2:0] == 3'b010
                             || value[2:0] == 3'b100)))
                fail(state_code, $sformatf("state bits %03b", value[2:0]));
            if (previous != 32'hffff_ffff) begin
                case (previous[2:0])
                    3'b001: legal = value[2:0] != 3'b000 && (sparse || value[29:16] <= 1);
                    3'b010: legal = (value[2:0] == 3'b010 || value[2:0] == 3'b100) && value[29:16] >= previous[29:16];
                    default: legal = value[2:0] == previous[2:0];
                endcase
                if (!verdict(transition, legal))
                    fail(transition, $sformatf("CONTROL 0x%08h after 0x%08h", value, previous));
            end
            previous = value;
            if (value[2])
                break;
        end
        check(finishes, polls < limit, $sformatf("not done after %0d cycles", limit));
        while (capture_active())
            tick();
    endtask

    function automatic int period_limit(input int samples);
        return samples * 6 + 40;
    endfunction

    // First sample numbers for an arm in the next cycle
    function automatic logic [31:0] first_stream_number();
        return next_index + 1;
    endfunction

    function automatic logic [31:0] first_receiver_number();
        logic [31:0] period;
        period = receiver_phase > next_phase ? next_index : next_index + 1;
        return period - receiver_lag(receiver_phase);
    endfunction

    // Tests

    task automatic test_configuration();
        logic [31:0] value;
        bus_read_word(first_access, CONTROL_ADDRESS, value);
        expect_value(first_access, value, 32'h0, "CONTROL in the first cycle after the reset");
        bus_read_word(config_registers, SOURCE_ADDRESS, value);
        expect_value(config_registers, value, 32'h0, "SOURCE");
        bus_read_word(config_registers, START_ADDRESS, value);
        expect_value(config_registers, value, 32'h0, "START");
        bus_read_word(config_registers, LENGTH_ADDRESS, value);
        expect_value(config_registers, value, 32'h0, "LENGTH");
        bus_read_word(config_registers, POINTER_ADDRESS, value);
        expect_value(config_registers, value[13:0], 32'h0, "POINTER");
        expect_value(depth, value[31:14], 32'h0C000, "POINTER depth field");

        // stop and arm-with-stop while idle
        bus_write_word(CONTROL_ADDRESS, STOP);
        bus_read_word(stop_idle, CONTROL_ADDRESS, value);
        expect_value(stop_idle, value, 32'h0, "CONTROL after a stop while idle");
        bus_write_word(CONTROL_ADDRESS, STOP | ARM);
        bus_read_word(arm_and_stop, CONTROL_ADDRESS, value);
        expect_value(arm_and_stop, value, 32'h0, "CONTROL after arm and stop while idle");

        // whole memory
        bus_write_word(POINTER_ADDRESS, 0);
        for (int i = 0; i < DEPTH; i++) begin
            bus_read_word(config_memory, window_address(), value);
            if (value !== 32'h0 || i % 1024 == 0)
                expect_value(config_memory, value, 32'h0, $sformatf("word %0d", i));
        end
        bus_read_word(pointer_wrap, POINTER_ADDRESS, value);
        expect_value(pointer_wrap, value, 32'h3000_0000, "POINTER after 12,288 reads");
    endtask

    task automatic check_registers(input check_t id, input logic [31:0] source, input logic [31:0] start,
                                   input logic [31:0] length);
        logic [31:0] value;
        bus_read_word(id, SOURCE_ADDRESS, value);
        expect_value(id, value, source, "SOURCE");
        bus_read_word(id, START_ADDRESS, value);
        expect_value(id, value, start, "START");
        bus_read_word(id, LENGTH_ADDRESS, value);
        expect_value(id, value, length, "LENGTH");
    endtask

    task automatic test_addresses();
        logic [31:0] value;
        logic [15:0] foreign [0:20];

        configure(9, 1'b0, 32'h1234_5678, 77);
        bus_write_word(POINTER_ADDRESS, 100);

        for (int a = 16'h0305; a <= 16'h03FF; a++) begin
            bus_read_word(unmapped_read, a, value);
            expect_value(unmapped_read, value, 32'h0, $sformatf("0x%04h", a));
        end
        for (int a = 16'h0305; a <= 16'h03FF; a++) begin
            value = $random(seed);
            bus_write_word(a, a[0] ? {value[31:2], 2'b01} : {value[31:14], 14'd5});
        end
        bus_read_word(unmapped_write, CONTROL_ADDRESS, value);
        expect_value(unmapped_write, value, 32'h0, "CONTROL after writes to 0x0305 to 0x03FF");
        bus_read_word(unmapped_write, POINTER_ADDRESS, value);
        expect_value(unmapped_write, value, 32'h3000_0064, "POINTER after writes to 0x0305 to 0x03FF");
        check_registers(unmapped_write, 32'h9, 32'h1234_5678, 32'd77);

        foreign = '{16'h0000, 16'h0001, 16'h0100, 16'h02FF, 16'h0200, 16'h0500, 16'h05FF, 16'h0700,
                    16'h0B03, 16'h1303, 16'h2304, 16'h4300, 16'h8303, 16'h8400, 16'h1400, 16'h0C00,
                    16'h0603, 16'h0204, 16'hFFFF, 16'h7303, 16'hF404};
        foreach (foreign[i]) begin
            bus_read_word(foreign_read, foreign[i], value);
            expect_value(foreign_read, value, 32'h0, $sformatf("0x%04h", foreign[i]));
        end
        foreach (foreign[i]) begin
            bus_write_word(foreign[i], ARM);
            bus_write_word(foreign[i], 32'h0000_0123);
        end
        bus_read_word(foreign_write, CONTROL_ADDRESS, value);
        expect_value(foreign_write, value, 32'h0, "CONTROL after writes elsewhere");
        bus_read_word(foreign_write, POINTER_ADDRESS, value);
        expect_value(foreign_write, value, 32'h3000_0064, "POINTER after writes elsewhere");
        check_registers(foreign_write, 32'h9, 32'h1234_5678, 32'd77);
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] pattern [0:3];

        // read back in the cycle after each write
        pattern = '{32'h0000_011F, 32'h0000_0005, 32'h0000_0100, 32'h0000_001B};
        foreach (pattern[i]) begin
            bus_write_word(SOURCE_ADDRESS, pattern[i]);
            bus_read_word(register_readback, SOURCE_ADDRESS, value);
            expect_value(register_readback, value, pattern[i], "SOURCE");
        end
        pattern = '{32'hDEAD_BEEF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h8000_0001};
        foreach (pattern[i]) begin
            bus_write_word(START_ADDRESS, pattern[i]);
            bus_read_word(register_readback, START_ADDRESS, value);
            expect_value(register_readback, value, pattern[i], "START");
        end
        pattern = '{32'h0000_3FFF, 32'h0000_0000, 32'h0000_3000, 32'h0000_2FFF};
        foreach (pattern[i]) begin
            bus_write_word(LENGTH_ADDRESS, pattern[i]);
            bus_read_word(register_readback, LENGTH_ADDRESS, value);
            expect_value(register_readback, value, pattern[i], "LENGTH");
        end

        // pointer load rules
        pattern = '{32'hFFFF_C005, 32'h0000_3000, 32'h0000_3FFF, 32'h0001_2FFF};
        foreach (pattern[i]) begin
            bus_write_word(POINTER_ADDRESS, pattern[i]);
            bus_read_word(pointer_write, POINTER_ADDRESS, value);
            expect_value(pointer_write, value[15:0], pattern[i][13:0] >= DEPTH ? 32'h0 : pattern[i][13:0],
                         $sformatf("POINTER after writing 0x%08h", pattern[i]));
            expect_value(depth, value[31:16], 32'h3000, "POINTER depth field");
        end
        bus_write_word(POINTER_ADDRESS, 32'h7FFF_3001);
        bus_read_word(pointer_write, POINTER_ADDRESS, value);
        expect_value(pointer_write, value, 32'h3000_0000, "POINTER after writing 0x7FFF3001");
    endtask

    // Immediate capture with the arm in a given phase
    task automatic capture_now(input int source, input int length, input int arm_phase, input check_t id,
                               output logic [31:0] first_number);
        logic [31:0] value;
        configure(source, 1'b0, 32'h0, length);
        idle_until_phase(arm_phase);
        first_number = source < STREAMS || source >= 28 ? first_stream_number() : first_receiver_number();
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_read_word(arm_status, CONTROL_ADDRESS, value);
        expect_value(arm_status, value, 32'h1, "CONTROL in the cycle after the arm");
        wait_done(period_limit(length), value);
        if (source < 28)
            expect_value(id, value, {2'b00, 14'(length), 16'h0004} | (model_gap ? 32'h8 : 32'h0), "CONTROL at done");
    endtask

    task automatic test_immediate();
        logic [31:0] first;
        logic [31:0] value;

        // the sample taken in the arm cycle is left out, the next one is the first
        for (int p = 0; p < 6; p++) begin
            capture_now(5, 9, p, words_stream, first);
            bus_read_word(arm_boundary, START_ADDRESS, value);
            expect_value(arm_boundary, value, first, $sformatf("START, stream arm in phase %0d", p));
            read_words(words_stream, 0, 9);
        end
        for (int p = 0; p < 6; p++) begin
            capture_now(18 + p, 7, p, words_receiver, first);
            bus_read_word(arm_boundary, START_ADDRESS, value);
            expect_value(arm_boundary, value, first, $sformatf("START, receiver arm in phase %0d", p));
            read_words(words_receiver, 0, 7);
        end

        // every stream and receiver
        for (int source = 0; source < 28; source++) begin
            capture_now(source, 4, source % 6, source < STREAMS ? words_stream : words_receiver, first);
            bus_read_word(start_number, START_ADDRESS, value);
            expect_value(start_number, value, first, $sformatf("START of source %0d", source));
            read_words(source < STREAMS ? words_stream : words_receiver, 0, 5);
        end

        // one sample
        capture_now(2, 1, 3, length_one, first);
        read_words(length_one, 0, 2);
        capture_now(26, 1, 1, length_one, first);
        read_words(length_one, 0, 2);
    endtask

    task automatic test_index();
        logic [31:0] value;
        logic [31:0] start;

        // a start ahead, with faulty samples just before and after the capture
        start = next_index + 7;
        configure(9, 1'b1, start, 12);
        fault_low = start + 12;
        fault_high = start;
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(18);
        bus_read_word(index_start, CONTROL_ADDRESS, value);
        expect_value(index_start, value, 32'h1, "CONTROL before the start sample");
        wait_done(period_limit(20), value);
        expect_value(gap_outside, value, 32'h000C_0004, "CONTROL, faults only outside the capture");
        bus_read_word(index_start, START_ADDRESS, value);
        expect_value(index_start, value, start, "START");
        read_words(words_stream, 0, 13);
        idle(36);
        fault_low = 0;
        fault_high = 0;

        // receiver at an index
        start = next_index + 5;
        configure(22, 1'b1, start, 10);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(20), value);
        bus_read_word(index_start, START_ADDRESS, value);
        expect_value(index_start, value, start, "START, receiver");
        read_words(words_receiver, 0, 11);

        // a start already passed begins at once
        configure(11, 1'b1, next_index - 50, 6);
        idle_until_phase(2);
        start = first_stream_number();
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(7), value);
        bus_read_word(index_passed, START_ADDRESS, value);
        expect_value(index_passed, value, start, "START after a passed index");
        read_words(words_stream, 0, 7);

        configure(25, 1'b1, next_index - 10, 6);
        idle_until_phase(4);
        start = first_receiver_number();
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(8), value);
        bus_read_word(index_passed, START_ADDRESS, value);
        expect_value(index_passed, value, start, "START after a passed index, receiver");

        // 2^31 + 1 ahead counts as passed, 2^31 ahead does not
        bus_write_word(SOURCE_ADDRESS, 32'h0000_010C);
        bus_write_word(LENGTH_ADDRESS, 5);
        idle_until_phase(1);
        start = first_stream_number();
        bus_write_word(START_ADDRESS, start + 32'h8000_0001);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(6), value);
        bus_read_word(index_far, START_ADDRESS, value);
        expect_value(index_far, value, start, "START, index 2^31 + 1 ahead");

        idle_until_phase(1);
        bus_write_word(START_ADDRESS, first_stream_number() + 32'h8000_0000);
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(150);
        bus_read_word(index_far, CONTROL_ADDRESS, value);
        expect_value(index_far, value, 32'h1, "CONTROL with the index 2^31 ahead");
        bus_write_word(CONTROL_ADDRESS, STOP);
        bus_read_word(stop_armed, CONTROL_ADDRESS, value);
        expect_value(stop_armed, value, 32'h4, "CONTROL after a stop while armed");
        idle(30);
        bus_read_word(stop_armed, CONTROL_ADDRESS, value);
        expect_value(stop_armed, value, 32'h4, "CONTROL some samples after the stop");

        // across the wrap of sample_index
        jump_pending = 1'b1;
        jump_value = 32'hFFFF_FFF0;
        idle(12);
        configure(0, 1'b1, 32'h0000_0004, 8);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(30), value);
        bus_read_word(index_wrap, START_ADDRESS, value);
        expect_value(index_wrap, value, 32'h4, "START across the wrap");
        read_words(words_stream, 0, 9);

        jump_pending = 1'b1;
        jump_value = 32'hFFFF_FFF0;
        idle(12);
        configure(21, 1'b0, 32'h0, 40);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(42), value);
        bus_read_word(index_wrap, START_ADDRESS, value);
        check(index_wrap, value > 32'hFFFF_FFE0, $sformatf("START 0x%08h before the wrap", value));
        read_words(words_receiver, 0, 41);

        jump_pending = 1'b1;
        jump_value = 32'h0012_0000;
        idle(12);
    endtask

    task automatic test_gap();
        logic [31:0] value;
        logic [31:0] start;
        logic [31:0] first;

        // one missing word and one loss in a clean stream
        configure(14, 1'b0, 32'h0, 12);
        idle_until_phase(1);
        start = first_stream_number();
        bus_write_word(CONTROL_ADDRESS, ARM);
        while (next_index != start + 3) tick();
        idle_until_phase(0);
        force_gap = 1;
        wait_done(period_limit(13), value);
        expect_value(gap_nodata, value, 32'h000C_000C, "CONTROL after a missing word");
        read_words(gap_nodata, 3, 1);
        expect_value(gap_nodata, last_read, 32'h0, "word of the missing sample");
        read_words(words_stream, 0, 12);

        configure(7, 1'b0, 32'h0, 12);
        idle_until_phase(1);
        start = first_stream_number();
        bus_write_word(CONTROL_ADDRESS, ARM);
        while (next_index != start + 11) tick();
        idle_until_phase(0);
        force_gap = 2;
        wait_done(period_limit(13), value);
        expect_value(gap_loss, value, 32'h000C_000C, "CONTROL after a loss in the last sample");
        read_words(gap_loss, 11, 1);
        expect_value(gap_loss, last_read, 32'h0, "word of the lost sample");

        // the arm clears the gap
        configure(7, 1'b0, 32'h0, 30);
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_read_word(arm_status, CONTROL_ADDRESS, value);
        expect_value(arm_status, value, 32'h1, "CONTROL after an arm from done with gap");

        // zero data words are no gap
        zero_words = 1'b1;
        wait_done(period_limit(30), value);
        expect_value(gap_clean, value, 32'h001E_0004, "CONTROL with zero data words");
        read_words(words_stream, 0, 30);
        zero_words = 1'b0;

        // random faults
        faults_everywhere = 1'b1;
        capture_now(16, 40, 0, words_stream, first);
        bus_read_word(gap_nodata, CONTROL_ADDRESS, value);
        expect_value(gap_nodata, value[3], 32'h1, "gap bit with random faults");
        read_words(gap_nodata, 0, 41);

        // receivers never set the gap, zero words included
        capture_now(19, 40, 2, gap_receiver, first);
        bus_read_word(gap_receiver, CONTROL_ADDRESS, value);
        expect_value(gap_receiver, value, 32'h0028_0004, "CONTROL of a receiver with faulty streams");
        read_words(words_receiver, 0, 40);
        faults_everywhere = 1'b0;
    endtask

    task automatic test_zero_sources();
        logic [31:0] value;
        logic [31:0] first;
        for (int source = 28; source < 32; source++) begin
            capture_now(source, 6 + source - 28, source % 6, source_zero, first);
            loose = 1'b0;
            bus_read_word(source_zero, CONTROL_ADDRESS, value);
            expect_value(source_zero, value, {2'b00, 14'(6 + source - 28), 16'h000C}, $sformatf("CONTROL, source %0d", source));
            read_words(source_zero, 0, 10);
        end
    endtask

    // Stop a running capture a given number of cycles after a take
    task automatic stop_after_take(input int source, input int offset, input logic missing, input check_t id);
        logic [31:0] value;
        logic [31:0] earlier;
        int          take_phase;
        int          counted;
        take_phase = source < STREAMS ? 0 : receiver_phase;
        configure(source, 1'b0, 32'h0, 100);
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(40);
        idle_until_phase((take_phase + 5) % 6);
        bus_read_word(status, CONTROL_ADDRESS, earlier);
        if (missing)
            force_gap = 1;
        idle(offset);
        bus_write_word(CONTROL_ADDRESS, STOP);
        idle(4);
        counted = earlier[29:16] + (offset >= 3 ? 1 : 0);
        bus_read_word(id, CONTROL_ADDRESS, value);
        expect_value(id, value, {2'b00, 14'(counted), 12'h0, missing && offset >= 3, 3'b100},
                     $sformatf("CONTROL after a stop %0d cycles after the take", offset));
        read_words(id, 0, counted + 1);
    endtask

    task automatic test_stop();
        logic [31:0] value;
        logic [31:0] first;

        for (int offset = 0; offset < 6; offset++)
            stop_after_take(offset % 2 ? 4 : 13, offset, 1'b0, stop_running);
        for (int offset = 0; offset < 6; offset++)
            stop_after_take(18 + offset, offset, 1'b0, stop_running);
        for (int offset = 1; offset < 5; offset++)
            stop_after_take(6, offset, 1'b1, stop_gap);

        // stop and arm-with-stop while done change nothing
        bus_read_word(status, CONTROL_ADDRESS, first);
        bus_write_word(CONTROL_ADDRESS, STOP);
        bus_read_word(stop_done, CONTROL_ADDRESS, value);
        expect_value(stop_done, value, first, "CONTROL after a stop while done");
        bus_write_word(CONTROL_ADDRESS, STOP | ARM);
        bus_read_word(arm_and_stop, CONTROL_ADDRESS, value);
        expect_value(arm_and_stop, value, first, "CONTROL after arm and stop while done");

        // arm-with-stop while running stops
        configure(8, 1'b0, 32'h0, 50);
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(60);
        bus_write_word(CONTROL_ADDRESS, STOP | ARM);
        bus_read_word(arm_and_stop, CONTROL_ADDRESS, value);
        expect_value(arm_and_stop, value[2:0], 32'h4, "state after arm and stop while running");
        idle(12);
        bus_read_word(arm_and_stop, CONTROL_ADDRESS, first);
        expect_value(arm_and_stop, first, value, "CONTROL some samples later");
        read_words(arm_and_stop, 0, 12);

        // stop while armed at an index, then settings open in the next cycle
        configure(10, 1'b1, next_index + 100, 50);
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(20);
        bus_write_word(CONTROL_ADDRESS, STOP);
        bus_write_word(LENGTH_ADDRESS, 33);
        bus_write_word(SOURCE_ADDRESS, 3);
        bus_write_word(START_ADDRESS, 32'h55);
        bus_read_word(stop_armed, CONTROL_ADDRESS, value);
        expect_value(stop_armed, value, 32'h4, "CONTROL after a stop while armed");
        check_registers(unlocked, 32'h3, 32'h55, 32'd33);
    endtask

    task automatic test_locked();
        logic [31:0] value;
        logic [31:0] start;
        logic [31:0] running_control;

        start = next_index + 30;
        configure(15, 1'b1, start, 20);
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_write_word(SOURCE_ADDRESS, 32'h0000_0014);
        bus_write_word(START_ADDRESS, start + 100);
        bus_write_word(LENGTH_ADDRESS, 5);
        check_registers(locked_armed, 32'h0000_010F, start, 32'd20);

        // an arm while armed changes nothing
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_read_word(arm_while_armed, CONTROL_ADDRESS, value);
        expect_value(arm_while_armed, value, 32'h1, "CONTROL after an arm while armed");
        while (!model_running) tick();
        idle(30);
        bus_write_word(SOURCE_ADDRESS, 32'h0000_0002);
        bus_write_word(START_ADDRESS, 32'h0);
        bus_write_word(LENGTH_ADDRESS, 8);
        check_registers(locked_running, 32'h0000_010F, start, 32'd20);
        wait_done(period_limit(20), value);
        expect_value(locked_running, value, 32'h0014_0004, "CONTROL at done");
        read_words(words_stream, 0, 21);
        bus_read_word(arm_while_armed, START_ADDRESS, value);
        expect_value(arm_while_armed, value, start, "START");

        // settings open again once done
        bus_write_word(SOURCE_ADDRESS, 32'h0000_0002);
        bus_write_word(START_ADDRESS, 32'h0);
        bus_write_word(LENGTH_ADDRESS, 8);
        check_registers(unlocked, 32'h2, 32'h0, 32'd8);

        // an arm while running keeps the count and the gap
        faults_everywhere = 1'b1;
        configure(1, 1'b0, 32'h0, 40);
        bus_write_word(CONTROL_ADDRESS, ARM);
        force_gap = 1;
        idle(120);
        faults_everywhere = 1'b0;
        bus_read_word(status, CONTROL_ADDRESS, running_control);
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_read_word(arm_while_running, CONTROL_ADDRESS, value);
        check(arm_while_running, value[1] && value[3] == running_control[3] && value[29:16] >= running_control[29:16],
              $sformatf("CONTROL 0x%08h after an arm while running, 0x%08h before", value, running_control));
        wait_done(period_limit(40), value);
        expect_value(arm_while_running, value, {16'h0028, 12'h0, model_gap, 3'b100}, "CONTROL at done");
        read_words(words_stream, 0, 41);
    endtask

    task automatic test_pointer();
        logic [31:0] value;
        int          starts [0:6];

        // a read in the cycle right after each pointer write
        starts = '{0, 1, 8191, 8192, 12287, 4095, 10000};
        foreach (starts[i]) begin
            bus_write_word(POINTER_ADDRESS, starts[i]);
            bus_read_word(read_after_pointer, window_address(), value);
            expect_value(read_after_pointer, value, {8'h0, model_memory[starts[i]]}, $sformatf("word %0d", starts[i]));
            bus_read_word(pointer_increment, window_address(), value);
            bus_read_word(pointer_increment, POINTER_ADDRESS, value);
            expect_value(pointer_increment, value, 32'h3000_0000 | ((starts[i] + 2) % DEPTH), "POINTER after two reads");
        end

        // wrap from 12,287 to 0
        bus_write_word(POINTER_ADDRESS, 12286);
        for (int i = 0; i < 4; i++) begin
            bus_read_word(pointer_wrap, window_address(), value);
            expect_value(pointer_wrap, value, {8'h0, model_memory[(12286 + i) % DEPTH]}, "word across the wrap");
        end
        bus_read_word(pointer_wrap, POINTER_ADDRESS, value);
        expect_value(pointer_wrap, value, 32'h3000_0002, "POINTER after the wrap");

        // every address of the window
        bus_write_word(POINTER_ADDRESS, 20);
        for (int a = 16'h0400; a <= 16'h04FF; a++)
            bus_read_word(window_alias, a, value);
        bus_read_word(window_alias, POINTER_ADDRESS, value);
        expect_value(window_alias, value, 32'h3000_0000 + 20 + 256, "POINTER after the whole window");

        // writes to the window
        bus_write_word(POINTER_ADDRESS, 7);
        bus_write_word(16'h0400, 32'h00AB_CDEF);
        bus_write_word(16'h04C3, 32'h0012_3456);
        bus_read_word(window_write, POINTER_ADDRESS, value);
        expect_value(window_write, value, 32'h3000_0007, "POINTER after writes to the window");
        bus_read_word(window_write, DATA_ADDRESS, value);
        expect_value(window_write, value, {8'h0, model_memory[7]}, "word 7 after writes to the window");
    endtask

    // Core reset a given number of cycles after a take, and a first access
    task automatic reset_after_take(input int source, input int offset, input int cycles, input int access);
        logic [31:0] value;
        logic [31:0] earlier;
        logic [31:0] source_word;
        logic [31:0] start_word;
        int          take_phase;
        int          written;
        int          pointer;
        take_phase = source < STREAMS ? 0 : receiver_phase;
        source_word = source;
        configure(source, 1'b0, 32'h0, 200);
        bus_write_word(POINTER_ADDRESS, 5000 + offset);
        pointer = 5000 + offset;
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(50);
        idle_until_phase((take_phase + 5) % 6);
        bus_read_word(status, CONTROL_ADDRESS, earlier);
        idle(offset);
        core_reset(cycles);
        written = earlier[29:16] + (offset >= 3 ? 1 : 0);

        case (access)
            0: begin
                bus_read_word(first_access, CONTROL_ADDRESS, value);
                expect_value(first_access, value, 32'h0, "CONTROL in the first cycle after the reset");
            end
            1: begin
                bus_read_word(first_access, DATA_ADDRESS, value);
                bus_read_word(first_access, POINTER_ADDRESS, value);
                expect_value(first_access, value, 32'h3000_0000 + pointer + 1, "POINTER after a read in the first cycle");
            end
            default: begin
                bus_write_word(POINTER_ADDRESS, 3);
                bus_read_word(first_access, DATA_ADDRESS, value);
            end
        endcase
        bus_read_word(reset_clears, CONTROL_ADDRESS, value);
        expect_value(reset_clears, value, 32'h0, "CONTROL after a reset while running");
        bus_read_word(reset_keeps, START_ADDRESS, start_word);
        check_registers(reset_keeps, source_word, start_word, 32'd200);
        idle(80);
        bus_read_word(reset_clears, CONTROL_ADDRESS, value);
        expect_value(reset_clears, value, 32'h0, "CONTROL some samples after the reset");

        // the word of the sample taken last before the reset
        read_words(reset_memory, 0, written);
        bus_read_word(offset == 2 ? reset_in_flight : reset_memory, DATA_ADDRESS, value);

        // The model follows a failed in-flight word, so the cases after it
        // are judged on their own.
        if (offset == 2 && value[23:0] === model_taken_word[written])
            model_memory[written] = value[23:0];
        bus_read_word(reset_memory, DATA_ADDRESS, value);
        bus_read_word(reset_memory, DATA_ADDRESS, value);
    endtask

    task automatic test_reset();
        logic [31:0] value;

        reset_after_take(3, 0, 1, 0);
        reset_after_take(3, 1, 6, 1);
        reset_after_take(9, 1, 1, 0);
        reset_after_take(26, 1, 1, 2);
        reset_after_take(17, 2, 1, 2);
        reset_after_take(17, 3, 3, 0);
        reset_after_take(12, 2, 4, 1);
        reset_after_take(20, 1, 2, 1);
        reset_after_take(20, 2, 1, 0);
        reset_after_take(27, 3, 1, 2);
        reset_after_take(27, 4, 5, 0);

        // reset while armed, then an arm in the first cycle after a reset
        configure(4, 1'b1, next_index + 500, 10);
        bus_write_word(CONTROL_ADDRESS, ARM);
        idle(10);
        core_reset(2);
        bus_read_word(reset_clears, CONTROL_ADDRESS, value);
        expect_value(reset_clears, value, 32'h0, "CONTROL after a reset while armed");
        wait_lock();
        idle(40);
        bus_read_word(reset_clears, CONTROL_ADDRESS, value);
        expect_value(reset_clears, value, 32'h0, "CONTROL after a reset while armed, later");

        configure(23, 1'b0, 32'h0, 6);
        core_reset(3);
        bus_write_word(CONTROL_ADDRESS, ARM);
        bus_read_word(first_access, CONTROL_ADDRESS, value);
        expect_value(first_access, value, 32'h1, "CONTROL after an arm in the first cycle after the reset");
        wait_done(period_limit(LOCK_DELAY / 6 + 12), value);
        expect_value(reset_rearm, value, 32'h0006_0004, "CONTROL of a capture armed at the reset");
        bus_read_word(reset_rearm, START_ADDRESS, value);
        expect_value(reset_rearm, value, 32'h0, "START of a receiver capture armed at the reset");
        read_words(words_receiver, 0, 7);

        // a reset while done clears done, count and gap
        bus_read_word(status, CONTROL_ADDRESS, value);
        core_reset(1);
        bus_read_word(reset_clears, CONTROL_ADDRESS, value);
        expect_value(reset_clears, value, 32'h0, "CONTROL after a reset while done");

        // a capture at an index is armed again with a new start
        wait_lock();
        configure(13, 1'b1, 32'd30, 10);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(50), value);
        expect_value(reset_rearm, value, 32'h000A_0004, "CONTROL of a capture at index 30 after the reset");
        bus_read_word(reset_rearm, START_ADDRESS, value);
        expect_value(reset_rearm, value, 32'd30, "START of a capture at index 30 after the reset");
        read_words(reset_rearm, 0, 11);
    endtask

    task automatic long_capture(input int source, input logic at_index, input int length, input check_t id,
                                input int expected);
        logic [31:0] value;
        configure(source, at_index, next_index + 3, length);
        bus_write_word(CONTROL_ADDRESS, ARM);
        wait_done(period_limit(DEPTH), value);
        expect_value(id, value, {2'b00, 14'(expected), 12'h0, model_gap, 3'b100}, $sformatf("CONTROL at done, length %0d", length));
    endtask

    task automatic test_length_zero();
        quiet = 1'b1;
        long_capture(3, 1'b0, 0, length_zero, DEPTH);
        read_words(length_zero, 0, 20);
        read_words(length_zero, 8180, 20);
        read_words(length_zero, 12270, 20);
        quiet = 1'b0;
    endtask

    // Read along while a whole-depth capture runs
    task automatic test_read_along();
        logic [31:0] value;
        logic [31:0] control;
        int          pointer;
        longint      deadline;
        quiet = 1'b1;
        configure(24, 1'b1, next_index + 2, DEPTH);
        bus_write_word(CONTROL_ADDRESS, ARM);
        pointer = 0;
        bus_write_word(POINTER_ADDRESS, 0);
        deadline = cycle + period_limit(DEPTH);
        do begin
            idle(18);
            bus_read_word(status, CONTROL_ADDRESS, control);
            while (pointer < control[29:16]) begin
                bus_read_word(read_along, window_address(), value);
                pointer++;
            end
            if (pointer < DEPTH - 2) begin
                bus_read_word(read_unwritten, window_address(), value);
                bus_read_word(read_unwritten, window_address(), value);
                bus_write_word(POINTER_ADDRESS, pointer);
            end
        end while (!control[2] && cycle < deadline);
        check(finishes, control[2] == 1'b1, "whole-depth capture not done");
        expect_value(length_full, control, 32'h3000_0004, "CONTROL at done, length 12,288");
        read_words(length_full, 0, 20);
        read_words(length_full, 8180, 20);
        read_words(length_full, 12270, 20);
        quiet = 1'b0;
    endtask

    task automatic test_length_12287();
        quiet = 1'b1;
        long_capture(17, 1'b0, 12287, length_12287, 12287);
        read_words(length_12287, 12280, 10);
        read_words(length_12287, 0, 4);
        quiet = 1'b0;
    endtask

    task automatic test_length_above();
        quiet = 1'b1;
        long_capture(19, 1'b0, 12289, length_above, DEPTH);
        read_words(length_above, 12280, 10);
        long_capture(1, 1'b1, 16383, length_above, DEPTH);
        read_words(length_above, 12280, 10);
        read_words(length_above, 8185, 10);
        quiet = 1'b0;
    endtask

    // A run can be limited to one group of tests (+group=name), which is
    // how the break runs reach their check quickly.
    function automatic logic selected(input string name);
        group = name;
        return only_group == "" || only_group == name;
    endfunction

    initial begin
        check_t id;
        string  name;
        if ($value$plusargs("receiver_phase=%d", receiver_phase) && (receiver_phase < 0 || receiver_phase > 5)) begin
            $display("ERROR receiver_phase must be 0 to 5");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("group=%s", only_group));
        if ($test$plusargs("short"))
            long_runs = 1'b0;
        if ($value$plusargs("break=%s", break_name)) begin
            id = id.first();
            repeat (id.num() - 1) begin
                name = id.name();
                if (name == break_name) begin
                    broken = id;
                    break_valid = 1'b1;
                end
                id = id.next();
            end
            if (!break_valid) begin
                $display("ERROR unknown break %s", break_name);
                $finish;
            end
        end
        for (int i = 0; i <= check_last; i++)
            check_count[i] = 0;
        for (int i = 0; i < DEPTH; i++) begin
            model_memory[i] = 24'h0;
            before_epoch[i] = 0;
        end

        @(negedge clk_core);
        preview_timing();
        core_reset(4);
        if (selected("configuration")) test_configuration();
        wait_lock();
        if (selected("addresses")) test_addresses();
        if (selected("registers")) test_registers();
        if (selected("immediate")) test_immediate();
        if (selected("index")) test_index();
        if (selected("gap")) test_gap();
        if (selected("zero_sources")) test_zero_sources();
        if (selected("stop")) test_stop();
        if (selected("locked")) test_locked();
        if (selected("pointer")) test_pointer();
        if (selected("reset")) test_reset();
        if (long_runs) begin
            if (selected("length_zero")) test_length_zero();
            if (selected("read_along")) test_read_along();
            if (selected("length_12287")) test_length_12287();
            if (selected("length_above")) test_length_above();
        end
        finish_run();
    end

    initial begin
        #400ms;
        $display("ERROR time-out");
        $display("capture spec (receiver phase %0d): time-out", receiver_phase);
        $finish;
    end

endmodule
