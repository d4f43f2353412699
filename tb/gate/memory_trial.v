// Block RAM shapes of the emulator, for the check of the DP16KD model
module memory_trial (
    input             clk,

    // delay line: one port writes and reads, the other reads
    input             line_write,
    input      [9:0]  line_address_a,
    input      [9:0]  line_address_b,
    input      [23:0] line_data,
    output reg [23:0] line_a,
    output reg [23:0] line_b,

    // keyframe ring and targets: one write port, one read port with enable
    input             ring_write,
    input      [10:0] ring_write_address,
    input             ring_read,
    input      [10:0] ring_read_address,
    input             target_write,
    input      [7:0]  target_write_address,
    input             target_read,
    input      [7:0]  target_read_address,
    input      [21:0] gain_data,
    output reg [21:0] ring_real_out,
    output reg [17:0] ring_imag_out,
    output reg [21:0] target_real_out,
    output reg [17:0] target_imag_out,

    // capture buffer: 8192 and 4096 words, one write port, one read port
    input             capture_write,
    input      [12:0] capture_write_address,
    input      [12:0] capture_read_address,
    output reg [23:0] capture_low_out,
    output reg [23:0] capture_high_out
);

    (* no_rw_check *)
    reg [23:0] samples [0:1023];

    always @(posedge clk) begin
        if (line_write)
            samples[line_address_a] <= line_data;
        line_a <= samples[line_address_a];
    end

    always @(posedge clk)
        line_b <= samples[line_address_b];

    reg [21:0] ring_real [0:2047];
    reg [17:0] ring_imag [0:2047];
    reg [21:0] target_real [0:255];
    reg [17:0] target_imag [0:255];

    always @(posedge clk) begin
        if (ring_write) begin
            ring_real[ring_write_address] <= gain_data;
            ring_imag[ring_write_address] <= gain_data[20:3];
        end
        if (ring_read) begin
            ring_real_out <= ring_real[ring_read_address];
            ring_imag_out <= ring_imag[ring_read_address];
        end
    end

    always @(posedge clk) begin
        if (target_write) begin
            target_real[target_write_address] <= ~gain_data;
            target_imag[target_write_address] <= gain_data[17:0];
        end
        if (target_read) begin
            target_real_out <= target_real[target_read_address];
            target_imag_out <= target_imag[target_read_address];
        end
    end

    (* no_rw_check *)
    reg [23:0] capture_low [0:8191];
    (* no_rw_check *)
    reg [23:0] capture_high [0:4095];

    integer word;

    initial begin
        for (word = 0; word < 8192; word = word + 1)
            capture_low[word] = 24'd0;
        for (word = 0; word < 4096; word = word + 1)
            capture_high[word] = 24'd0;
    end

    always @(posedge clk) begin
        if (capture_write)
            capture_low[capture_write_address] <= line_data;
        if (capture_write && !capture_write_address[12])
            capture_high[capture_write_address[11:0]] <= ~line_data;
        capture_low_out <= capture_low[capture_read_address];
        capture_high_out <= capture_high[capture_read_address[11:0]];
    end

endmodule
