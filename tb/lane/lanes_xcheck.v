// Four-state check: no unknown control output of the lanes block after reset
`timescale 1ns / 1ps

module lanes_xcheck;

    reg          clk_core = 1'b0;
    reg          reset = 1'b1;
    reg  [2:0]   phase = 3'd0;
    reg  [71:0]  rx_bits;
    reg  [239:0] receiver_word;
    reg          receiver_strobe = 1'b0;
    reg          bus_valid = 1'b0;

    wire [71:0]  tx_bits;
    wire [17:0]  delay_load, delay_move, delay_direction;
    wire [431:0] stream_word;
    wire [17:0]  stream_data, stream_loss;
    wire [1:0]   latency_measured;
    wire         latency_measured_valid, latency_auto, latency_latch;
    wire [31:0]  bus_read_data;

    integer cycle;
    integer failures = 0;
    integer checks = 0;

    lanes dut (
        .clk_core(clk_core), .reset(reset), .line_hold(1'b0), .phase(phase), .strobe(phase == 3'd0),
        .rx_bits(rx_bits), .tx_bits(tx_bits),
        .delay_load(delay_load), .delay_move(delay_move), .delay_direction(delay_direction),
        .receiver_word(receiver_word), .receiver_strobe(receiver_strobe),
        .stream_word(stream_word), .stream_data(stream_data), .stream_loss(stream_loss),
        .latency_measured(latency_measured), .latency_measured_valid(latency_measured_valid),
        .latency_auto(latency_auto), .latency_latch(latency_latch),
        .bus_valid(bus_valid), .bus_write(1'b0), .bus_address(16'h0000),
        .bus_write_data(32'd0), .bus_read_data(bus_read_data)
    );

    always #4.167 clk_core = ~clk_core;

    // The line and the receiver words stay unknown, as they would be
    // before the far end and the tap path have started.
    initial begin
        rx_bits = {72{1'bx}};
        receiver_word = {240{1'bx}};
        // +broken leaves the reset unknown instead of asserted
        if ($test$plusargs("broken"))
            reset = 1'bx;
        repeat (4) @(posedge clk_core);
        reset <= 1'b0;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk_core);
            phase = (phase == 3'd5) ? 3'd0 : phase + 3'd1;
            checks = checks + 1;
            if (^{tx_bits, delay_load, delay_move, delay_direction, stream_data, stream_loss,
                  latency_measured_valid, latency_auto, latency_latch, bus_read_data} === 1'bx) begin
                failures = failures + 1;
                if (failures < 4)
                    $display("unknown control output in cycle %0d: tx_bits %h", cycle, tx_bits);
            end
        end
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures != 0)
            $fatal(1, "unknown control outputs after reset");
        $finish;
    end

endmodule
