// Capture buffer inside emulator_core: receiver numbering against the noise model
`timescale 1ns/1ps
module core_tb;
    parameter LANES = 24;

    localparam [15:0] SAMPLE_INDEX = 16'h0102;
    localparam [15:0] SOURCE       = 16'h0300;
    localparam [15:0] START        = 16'h0301;
    localparam [15:0] LENGTH       = 16'h0302;
    localparam [15:0] CONTROL      = 16'h0303;
    localparam [15:0] POINTER      = 16'h0304;
    localparam [15:0] DATA         = 16'h0400;
    localparam [17:0] MANTISSA     = 18'd131071;
    localparam integer RECEIVER    = 3;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg         reset = 1'b1;
    reg         strobe_reference = 1'b0;
    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [15:0] bus_address = 16'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire [31:0] bus_read_data;
    wire [18*4-1:0] tx_bits;
    wire [17:0] delay_load, delay_move, delay_direction;

    emulator_core #(.LANES(LANES)) core (
        .clk_core         (clk),
        .reset            (reset),
        .line_hold        (1'b0),
        .strobe_reference (strobe_reference),
        .rx_bits          ({18*4{1'b0}}),
        .tx_bits          (tx_bits),
        .delay_load       (delay_load),
        .delay_move       (delay_move),
        .delay_direction  (delay_direction),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_data   (bus_write_data),
        .bus_read_data    (bus_read_data)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input [8*64-1:0] name, input ok);
        if (ok)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    // reference pulse every six cycles, as CLKOS3 gives it
    integer cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        strobe_reference <= cycle % 6 == 2;
    end

    // core bus, read data two cycles after the command
    task write_register(input [15:0] address, input [31:0] data);
        begin
            @(negedge clk);
            bus_valid = 1'b1;
            bus_write = 1'b1;
            bus_address = address;
            bus_write_data = data;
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
            @(negedge clk);
            bus_valid = 1'b0;
            @(negedge clk);
            data = bus_read_data;
        end
    endtask

    // receiver word of a sample with no tap: noise alone, rounded and limited
    function [11:0] component(input [31:0] bytes);
        integer z, noise, y;
        begin
            z = $signed(bytes[7:0]) + $signed(bytes[15:8]) + $signed(bytes[23:16]) + $signed(bytes[31:24]) + 2;
            noise = (z * $signed({14'd0, MANTISSA}) + 512) >>> 10;
            y = (noise + 32) >>> 6;
            if (y > 2031)
                y = 2031;
            if (y < -2031)
                y = -2031;
            component = y[11:0];
        end
    endfunction

    function [63:0] step(input [63:0] state);
        reg [63:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 7);
            x = x ^ (x << 17);
            step = x;
        end
    endfunction

    // +break moves the model by one sample, which the run must catch
    reg shifted;
    initial shifted = $test$plusargs("break");

    function [23:0] receiver_word(input [31:0] number);
        reg [63:0] state;
        integer k;
        begin
            state = 64'h9E3779B97F4A7C15 + RECEIVER;
            for (k = 0; k <= number + (shifted ? 1 : 0); k = k + 1)
                state = step(state);
            receiver_word = {component(state[31:0]), component(state[63:32])};
        end
    endfunction

    reg [31:0] value, index_now, first;
    reg [63:0] example;
    integer k, wrong;

    task read_capture(input [4:0] source, input [31:0] count, input [31:0] from, input [8*64-1:0] name);
        begin
            wrong = 0;
            write_register(POINTER, 32'd0);
            for (k = 0; k < count; k = k + 1) begin
                read_register(DATA + k[7:0], value);
                if (value[23:0] != (source < 18 ? 24'd0 : receiver_word(from + k))) begin
                    if (wrong < 4)
                        $display("  word %0d: read %h, expected %h", k, value,
                                 source < 18 ? 24'd0 : receiver_word(from + k));
                    wrong = wrong + 1;
                end
            end
            check(name, wrong == 0);
        end
    endtask

    initial begin
        // the specification's example for receiver 0
        example = step(64'h9E3779B97F4A7C15);
        check("noise model example", example == 64'hDC1B77AE0BF34DAD);

        repeat (20) @(negedge clk);
        reset = 1'b0;
        write_register(16'h0140 + 4 * RECEIVER, {14'd0, MANTISSA});
        repeat (300) @(negedge clk);

        // receiver at a sample number ahead
        read_register(SAMPLE_INDEX, index_now);
        check("samples running", index_now > 10);
        write_register(SOURCE, {23'd0, 1'b1, 3'd0, 5'(18 + RECEIVER)});
        write_register(START, index_now + 32'd30);
        write_register(LENGTH, 32'd100);
        write_register(CONTROL, 32'd1);
        repeat (6 * 140) @(negedge clk);
        read_register(CONTROL, value);
        check("receiver capture done", value[2:0] == 3'b100 && value[29:16] == 16'd100 && !value[3]);
        read_register(START, first);
        check("receiver capture starts at its index", first == index_now + 32'd30);
        read_capture(5'(18 + RECEIVER), 100, first, "receiver words at an index");

        // receiver at once
        write_register(SOURCE, {27'd0, 5'(18 + RECEIVER)});
        write_register(LENGTH, 32'd40);
        write_register(CONTROL, 32'd1);
        repeat (6 * 50) @(negedge clk);
        read_register(CONTROL, value);
        check("immediate capture done", value[2:0] == 3'b100 && value[29:16] == 16'd40);
        read_register(START, first);
        read_capture(5'(18 + RECEIVER), 40, first, "receiver words at once");

        // a stream without data records zeros
        write_register(SOURCE, 32'd4);
        write_register(LENGTH, 32'd20);
        write_register(CONTROL, 32'd1);
        repeat (6 * 30) @(negedge clk);
        read_register(CONTROL, value);
        check("stream capture done with a gap", value[3:0] == 4'b1100 && value[29:16] == 16'd20);
        read_capture(5'd4, 20, 0, "stream words zero");

        read_register(LENGTH, value);
        check("length through the core read register", value == 32'h0000_0014);
        read_register(POINTER, value);
        check("depth through the core read register", value == 32'h3000_0014);

        $display("capture core (%0d lanes): %0d passed, %0d failed", LANES, passed, failed);
        $finish;
    end
endmodule
