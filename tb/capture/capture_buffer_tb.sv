// Smoke testbench of the capture buffer against its register rules
`timescale 1ns/1ps
module capture_buffer_tb;
    // Phase of receiver_strobe. 5 is the tap path with a latency of 12 cycles,
    // 0 to 4 are latencies of 13 to 17.
    parameter RECEIVER_PHASE = 5;

    localparam DEPTH = 12288;
    localparam HISTORY = 1 << 17;
    localparam RECEIVER_LAG = RECEIVER_PHASE == 5 ? 3 : 4;

    localparam [15:0] SOURCE  = 16'h0300;
    localparam [15:0] START   = 16'h0301;
    localparam [15:0] LENGTH  = 16'h0302;
    localparam [15:0] CONTROL = 16'h0303;
    localparam [15:0] POINTER = 16'h0304;
    localparam [15:0] DATA    = 16'h0400;
    localparam [31:0] DEPTH_FIELD = 32'h3000_0000;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg             reset = 1'b1;
    reg [31:0]      sample_index = 32'd0;
    reg [2:0]       phase = 3'd0;
    reg             strobe = 1'b0;
    reg [18*24-1:0] stream_word = 0;
    reg [17:0]      stream_data = 18'd0;
    reg [17:0]      stream_loss = 18'd0;
    reg [10*24-1:0] receiver_word = 0;
    reg             receiver_strobe = 1'b0;
    reg             bus_valid = 1'b0;
    reg             bus_write = 1'b0;
    reg [15:0]      bus_address = 16'd0;
    reg [31:0]      bus_write_data = 32'd0;
    wire [31:0]     bus_read_data;

    capture_buffer dut (
        .clk_core        (clk),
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

    // planted faults in the expectations
    reg [8*16-1:0] break_name;
    initial if (!$value$plusargs("break=%s", break_name)) break_name = "";

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    task check(input [8*64-1:0] name, input ok);
        if (ok)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s at cycle %0d", name, cycle);
            if (break_name != "") begin
                $display("capture: %0d passed, %0d failed (break=%0s)", passed, failed, break_name);
                $finish;
            end
        end
    endtask

    // source values
    function [23:0] hash(input [31:0] source, input [31:0] number);
        reg [31:0] h;
        begin
            h = number * 32'h9E3779B1 + source * 32'h85EBCA77 + 32'h1234567;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            h = h ^ (h >> 12);
            hash = h[23:0];
        end
    endfunction

    function has_data(input [31:0] stream, input [31:0] number);
        has_data = stream == 0 || (number + stream) % 29 != 0;
    endfunction

    function has_loss(input [31:0] stream, input [31:0] number);
        has_loss = stream != 0 && (number + 3 * stream) % 41 == 0;
    endfunction

    function [23:0] expected_word(input [4:0] source, input [31:0] number);
        if (source < 18) begin
            if (has_data(source, number) && (!has_loss(source, number) || break_name == "gating"))
                expected_word = hash(source, number);
            else
                expected_word = 24'd0;
        end else if (source < 28)
            expected_word = hash(source + 22, number);
        else
            expected_word = 24'd0;
    endfunction

    function expected_gap(input [4:0] source, input [31:0] number);
        if (source < 18)
            expected_gap = !has_data(source, number) || has_loss(source, number);
        else
            expected_gap = source >= 28;
    endfunction

    // sample timing: phase from the end of reset, strobe of sample 0 after the lock
    integer since_reset = 0;
    reg     started = 1'b0;
    integer stream_cycle [0:HISTORY-1];
    integer receiver_cycle [0:HISTORY-1];
    reg [31:0] receiver_number;
    reg [31:0] noise;
    reg [18*24-1:0] stream_next;
    reg [17:0] data_next, loss_next;
    reg [10*24-1:0] receiver_next;
    integer item;

    always begin
        @(posedge clk);
        #1;
        cycle = cycle + 1;
        strobe = 1'b0;
        receiver_strobe = 1'b0;
        if (reset) begin
            since_reset = 0;
            sample_index = 32'd0;
            phase = 3'd0;
            started = 1'b0;
        end else begin
            since_reset = since_reset + 1;
            phase = since_reset % 6;
            if (since_reset >= 12 && phase == 3'd0) begin
                strobe = 1'b1;
                if (started)
                    sample_index = sample_index + 32'd1;
                started = 1'b1;
                stream_cycle[sample_index % HISTORY] = cycle;
            end
            if (since_reset >= 12 && phase == RECEIVER_PHASE) begin
                receiver_strobe = 1'b1;
                receiver_number = sample_index - RECEIVER_LAG + (break_name == "lag" ? 1 : 0);
                receiver_cycle[receiver_number % HISTORY] = cycle;
            end
        end

        // words are valid only at their strobes
        noise = $random;
        stream_next = {18{noise[23:0]}};
        data_next = noise[17:0];
        loss_next = noise[31:14];
        receiver_next = {10{noise[31:8]}};
        if (strobe)
            for (item = 0; item < 18; item = item + 1) begin
                stream_next[24 * item +: 24] = hash(item, sample_index);
                data_next[item] = has_data(item, sample_index);
                loss_next[item] = has_loss(item, sample_index);
            end
        if (receiver_strobe)
            for (item = 0; item < 10; item = item + 1)
                receiver_next[24 * item +: 24] = hash(item + 40, receiver_number);
        stream_word = stream_next;
        stream_data = data_next;
        stream_loss = loss_next;
        receiver_word = receiver_next;
    end

    // Read data is zero in every cycle that follows no read of ours.
    function ours(input [15:0] address);
        ours = (address >= 16'h0300 && address <= 16'h0304) || address[15:8] == 8'h04;
    endfunction

    reg idle_wrong = 1'b0;

    always @(posedge clk) begin
        #2;
        if (!(bus_valid && !bus_write && ours(bus_address)) && bus_read_data != 32'd0) begin
            if (!idle_wrong)
                check("read data zero when not addressed", 1'b0);
            idle_wrong = 1'b1;
        end
    end

    // bus access, commands in one cycle from the falling edge
    integer command_cycle;

    task write_register(input [15:0] address, input [31:0] data);
        begin
            @(negedge clk);
            bus_valid = 1'b1;
            bus_write = 1'b1;
            bus_address = address;
            bus_write_data = data;
            command_cycle = cycle;
            @(negedge clk);
            bus_valid = 1'b0;
            bus_write = 1'b0;
        end
    endtask

    task read_register(input [15:0] address, output [31:0] data);
        begin
            @(negedge clk);
            bus_valid = 1'b1;
            bus_write = 1'b0;
            bus_address = address;
            command_cycle = cycle;
            @(negedge clk);
            data = bus_read_data;
            bus_valid = 1'b0;
        end
    endtask

    // a data read in the cycle right after the pointer write
    task pointer_then_read(input [31:0] pointer, output [31:0] data);
        begin
            @(negedge clk);
            bus_valid = 1'b1;
            bus_write = 1'b1;
            bus_address = POINTER;
            bus_write_data = pointer;
            @(negedge clk);
            bus_write = 1'b0;
            bus_address = DATA + 16'd17;
            @(negedge clk);
            data = bus_read_data;
            bus_valid = 1'b0;
        end
    endtask

    task idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task wait_samples(input integer samples);
        idle(6 * samples);
    endtask

    task core_reset(input integer cycles);
        begin
            @(negedge clk);
            reset = 1'b1;
            idle(cycles);
            reset = 1'b0;
        end
    endtask

    reg [31:0] value;

    task wait_done(input integer limit);
        integer polls;
        begin
            polls = 0;
            read_register(CONTROL, value);
            while (!value[2] && polls < limit) begin
                idle(50);
                read_register(CONTROL, value);
                polls = polls + 1;
            end
            check("capture done in time", value[2]);
        end
    endtask

    // capture settings and the expected result
    reg [4:0]  capture_source;
    reg        capture_at_index;
    reg [31:0] capture_start;
    reg [13:0] capture_length;
    integer    arm_cycle;
    integer    stop_cycle;
    reg [31:0] capture_first;
    integer    capture_count;
    reg        capture_gap;

    task arm(input [4:0] source, input at_index, input [31:0] start, input [13:0] length);
        begin
            capture_source = source;
            capture_at_index = at_index;
            capture_start = start;
            capture_length = length;
            stop_cycle = -1;
            write_register(SOURCE, {23'd0, at_index, 3'd0, source});
            write_register(START, start);
            write_register(LENGTH, {18'd0, length});
            write_register(CONTROL, 32'd1);
            arm_cycle = command_cycle;
        end
    endtask

    function integer take_cycle(input [31:0] number);
        take_cycle = capture_source >= 18 && capture_source < 28 ? receiver_cycle[number % HISTORY]
                                                                 : stream_cycle[number % HISTORY];
    endfunction

    // The first sample is the first one taken after the arm write whose
    // number is at or past the start, and each is written two cycles later.
    task expect_result(input [31:0] from);
        integer limit, k;
        reg [31:0] number;
        begin
            number = from - 8;
            k = 0;
            while (k < HISTORY && !(take_cycle(number) > arm_cycle
                                    && (!capture_at_index || $signed(number - capture_start) >= 0))) begin
                number = number + 1;
                k = k + 1;
            end
            capture_first = number + (break_name == "first" ? 1 : 0);
            limit = capture_length == 0 || capture_length > DEPTH ? DEPTH : capture_length;
            capture_count = 0;
            capture_gap = 1'b0;
            for (k = 0; k < limit; k = k + 1)
                if (take_cycle(number + k) > arm_cycle
                    && (stop_cycle < 0 || take_cycle(number + k) + 2 < stop_cycle)) begin
                    capture_count = capture_count + 1;
                    capture_gap = capture_gap | expected_gap(capture_source, number + k);
                end
            if (stop_cycle >= 0 && break_name == "stop")
                capture_count = capture_count + 1;
        end
    endtask

    task read_words(input integer first_place, input integer count, input [8*40-1:0] name);
        integer k, wrong;
        begin
            wrong = 0;
            write_register(POINTER, first_place);
            for (k = 0; k < count; k = k + 1) begin
                read_register(DATA + ((first_place + k) % 256), value);
                if (value != {8'd0, expected_word(capture_source, capture_first + first_place + k)}) begin
                    if (wrong < 4)
                        $display("  word %0d of sample %0d: read %h, expected %h", first_place + k,
                                 capture_first + first_place + k, value,
                                 expected_word(capture_source, capture_first + first_place + k));
                    wrong = wrong + 1;
                end
            end
            check(name, wrong == 0);
        end
    endtask

    task verify(input [31:0] from, input [8*40-1:0] name);
        begin
            expect_result(from);
            read_register(CONTROL, value);
            check({name, ": status"}, value[2:0] == 3'b100);
            check({name, ": count"}, value[29:16] == capture_count);
            check({name, ": gap"}, value[3] == capture_gap);
            read_register(START, value);
            check({name, ": first sample"}, value == (capture_count > 0 ? capture_first : capture_start));
            if (capture_count > 0)
                read_words(0, capture_count, {name, ": words"});
        end
    endtask

    reg [31:0] index_now, kept_value, count_before;

    initial begin
        for (item = 0; item < HISTORY; item = item + 1) begin
            stream_cycle[item] = 0;
            receiver_cycle[item] = 0;
        end
        idle(5);

        // first cycle after reset, then the values after configuration
        reset = 1'b0;
        bus_valid = 1'b1;
        bus_write = 1'b0;
        bus_address = CONTROL;
        @(negedge clk);
        bus_valid = 1'b0;
        check("control read in the first cycle after reset", bus_read_data == 32'd0);
        read_register(SOURCE, value);
        check("source after configuration", value == 32'd0);
        read_register(START, value);
        check("start after configuration", value == 32'd0);
        read_register(LENGTH, value);
        check("length after configuration", value == 32'd0);
        read_register(POINTER, value);
        check("pointer after configuration, depth", value == (break_name == "depth" ? 32'h3001_0000 : DEPTH_FIELD));
        read_register(16'h0305, value);
        check("0x0305 reads zero", value == 32'd0);
        read_register(16'h0307, value);
        check("0x0307 reads zero", value == 32'd0);
        read_register(16'h02FF, value);
        check("0x02FF reads zero", value == 32'd0);
        read_register(16'h0500, value);
        check("0x0500 reads zero", value == 32'd0);
        write_register(16'h0305, 32'hFFFF_FFFF);
        read_register(CONTROL, value);
        check("write to 0x0305 ignored", value == 32'd0);
        read_register(16'h04FF, value);
        check("data window top reads memory", value == 32'd0);
        read_register(POINTER, value);
        check("data window top advances the pointer", value == (DEPTH_FIELD | 32'd1));
        write_register(DATA + 16'd3, 32'h0000_0100);
        read_register(POINTER, value);
        check("data write ignored", value == (DEPTH_FIELD | 32'd1));
        wait_samples(20);

        // immediate capture of a stream with losses and missing data
        index_now = sample_index;
        arm(5'd5, 1'b0, 32'd0, 14'd300);
        wait_done(200);
        verify(index_now, "stream 5 at once");

        // capture of a receiver at a sample number ahead, settings locked while armed
        index_now = sample_index;
        arm(5'd21, 1'b1, index_now + 32'd40, 14'd200);
        read_register(CONTROL, value);
        check("armed before the start", value[2:0] == 3'b001);
        write_register(SOURCE, 32'd7);
        write_register(START, 32'd5);
        write_register(LENGTH, 32'd9);
        read_register(SOURCE, value);
        check("source locked while armed", (value == {23'd0, 1'b1, 3'd0, 5'd21}) != (break_name == "busy"));
        read_register(LENGTH, value);
        check("length locked while armed", value[13:0] == 14'd200);
        read_register(START, value);
        check("start locked while armed", value == index_now + 32'd40);
        wait_samples(45);
        read_register(CONTROL, value);
        check("running after the start", value[2:0] == 3'b010);
        wait_done(200);
        verify(index_now, "receiver 3 at an index");

        // a start index that has passed starts with the next sample
        index_now = sample_index;
        arm(5'd27, 1'b1, index_now - 32'd20, 14'd50);
        wait_done(200);
        verify(index_now, "receiver 9 late");
        check("late start is after the index", capture_first != capture_start);

        // one sample of the clean stream
        index_now = sample_index;
        arm(5'd0, 1'b0, 32'd0, 14'd1);
        wait_done(200);
        verify(index_now, "stream 0 one sample");

        // stop while running, and an arm while running changes nothing
        index_now = sample_index;
        arm(5'd13, 1'b0, 32'd0, 14'd0);
        wait_samples(60);
        read_register(CONTROL, value);
        count_before = value[29:16];
        write_register(CONTROL, 32'd1);
        read_register(CONTROL, value);
        check("arm while running ignored", value[1] && value[29:16] >= count_before);
        wait_samples(40);
        write_register(CONTROL, 32'd2);
        stop_cycle = command_cycle;
        verify(index_now, "stream 13 stopped");

        // stop while armed, then arm and stop together
        arm(5'd4, 1'b1, sample_index + 32'd100000, 14'd10);
        write_register(CONTROL, 32'd2);
        read_register(CONTROL, value);
        check("stop while armed", value == 32'h0000_0004);
        read_register(START, value);
        check("start kept when nothing recorded", value == capture_start);
        write_register(CONTROL, 32'd3);
        read_register(CONTROL, value);
        check("stop wins over arm", value == 32'h0000_0004);

        // a source number above 27 records zeros
        index_now = sample_index;
        arm(5'd28, 1'b0, 32'd0, 14'd20);
        wait_done(200);
        verify(index_now, "source 28");

        // pointer writes, a read right after one, and the wrap
        index_now = sample_index;
        arm(5'd18, 1'b0, 32'd0, 14'd1000);
        wait_done(400);
        verify(index_now, "receiver 0");
        kept_value = capture_first;
        pointer_then_read(32'd777, value);
        check("read right after a pointer write", value == {8'd0, expected_word(5'd18, capture_first + 777)});
        read_register(POINTER, value);
        check("pointer advanced", value == (DEPTH_FIELD | 32'd778));
        write_register(POINTER, DEPTH);
        read_register(POINTER, value);
        check("pointer write of the depth loads zero", value == DEPTH_FIELD);
        write_register(POINTER, 32'h0000_3FFF);
        read_register(POINTER, value);
        check("pointer write of 0x3FFF loads zero", value == DEPTH_FIELD);
        write_register(POINTER, 32'hFFFF_0005);
        read_register(POINTER, value);
        check("pointer ignores bits 31 to 14", value == (DEPTH_FIELD | 32'd5));
        write_register(POINTER, DEPTH - 1);
        read_register(DATA, value);
        read_register(POINTER, value);
        check("pointer wraps", value == (break_name == "wrap" ? DEPTH_FIELD | DEPTH : DEPTH_FIELD));

        // core reset in the middle of a capture
        arm(5'd2, 1'b0, 32'd0, 14'd0);
        write_register(POINTER, 32'd4321);
        wait_samples(50);
        core_reset(3);
        bus_valid = 1'b1;
        bus_write = 1'b0;
        bus_address = CONTROL;
        @(negedge clk);
        bus_valid = 1'b0;
        check("control read in the first cycle after a core reset", bus_read_data == 32'd0);
        read_register(SOURCE, value);
        check("source kept", value == (break_name == "kept" ? 32'd0 : 32'd2));
        read_register(LENGTH, value);
        check("length kept", value[13:0] == 14'd0);
        read_register(POINTER, value);
        check("pointer kept", value == (DEPTH_FIELD | 32'd4321));
        wait_samples(30);
        read_register(CONTROL, value);
        check("nothing recorded after the reset", value == 32'd0);
        capture_source = 5'd18;
        capture_first = kept_value;
        read_words(500, 8, "memory kept");

        // a settings write in the first cycle after a core reset
        core_reset(2);
        bus_valid = 1'b1;
        bus_write = 1'b1;
        bus_address = SOURCE;
        bus_write_data = 32'd22;
        @(negedge clk);
        bus_valid = 1'b0;
        bus_write = 1'b0;
        read_register(SOURCE, value);
        check("source write in the first cycle after a core reset", value == 32'd22);
        wait_samples(10);
        index_now = sample_index;
        arm(5'd22, 1'b1, 32'd8, 14'd30);
        wait_done(200);
        verify(index_now, "receiver 4 after a reset");

        // whole depth, read in part while it runs
        index_now = sample_index;
        arm(5'd12, 1'b0, 32'd0, 14'd0);
        wait_samples(3000);
        read_register(CONTROL, value);
        count_before = value[29:16];
        expect_result(index_now);
        read_words(100, count_before - 100, "words read while running");
        wait_done(2000);
        verify(index_now, "stream 12 whole depth");
        write_register(POINTER, DEPTH - 1);
        read_register(DATA, value);
        check("last word", value == {8'd0, expected_word(5'd12, capture_first + DEPTH - 1)});

        // a length above the depth stops when full
        index_now = sample_index;
        arm(5'd19, 1'b0, 32'd0, 14'd16383);
        wait_done(2000);
        verify(index_now, "receiver 1 above the depth");
        pointer_then_read(32'd9000, value);
        check("read right after a pointer write, second memory",
              value == {8'd0, expected_word(5'd19, capture_first + 9000)});

        idle(10);
        $display("capture: %0d passed, %0d failed%0s", passed, failed,
                 break_name == "" ? "" : {" (break=", break_name, ")"});
        $finish;
    end

    initial begin
        #50_000_000;
        $display("capture: time-out");
        $finish;
    end
endmodule
