// Core datapath in clk_core: lanes, read path and tap path on one register bus
module emulator_core #(
    parameter LANES = 24
) (
    input              clk_core,
    input              reset,
    input              strobe_reference,

    input  [18*4-1:0]  rx_bits,
    output [18*4-1:0]  tx_bits,
    output [17:0]      delay_load,
    output [17:0]      delay_move,
    output [17:0]      delay_direction,

    input              bus_valid,
    input              bus_write,
    input  [15:0]      bus_address,
    input  [31:0]      bus_write_data,
    output reg [31:0]  bus_read_data
);

    wire [18*24-1:0]    stream_word;
    wire [17:0]         stream_data;
    wire [17:0]         stream_loss;
    wire [1:0]          latency_measured;
    wire                latency_measured_valid;
    wire                latency_auto;
    wire                latency_latch;
    wire [10*24-1:0]    receiver_word;
    wire                receiver_strobe;
    wire [LANES*24-1:0] lane_sample;
    wire [2:0]          lane_cycle;
    wire [31:0]         lane_sample_index;
    wire                boundary_ahead;
    wire [2:0]          phase;
    wire [31:0]         sample_index;
    wire                strobe;
    wire                commit_next;
    wire                shadow_filled;
    wire                shadow_error;
    wire [31:0]         lanes_read_data;
    wire [31:0]         read_read_data;
    wire [31:0]         tap_read_data;
    wire [31:0]         capture_read_data;

    lanes lanes (
        .clk_core              (clk_core),
        .reset                 (reset),
        .phase                 (phase),
        .strobe                (strobe),
        .rx_bits               (rx_bits),
        .tx_bits               (tx_bits),
        .delay_load            (delay_load),
        .delay_move            (delay_move),
        .delay_direction       (delay_direction),
        .receiver_word         (receiver_word),
        .receiver_strobe       (receiver_strobe),
        .stream_word           (stream_word),
        .stream_data           (stream_data),
        .stream_loss           (stream_loss),
        .latency_measured      (latency_measured),
        .latency_measured_valid(latency_measured_valid),
        .latency_auto          (latency_auto),
        .latency_latch         (latency_latch),
        .bus_valid             (bus_valid),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_read_data         (lanes_read_data)
    );

    read_path #(.LANES(LANES)) read (
        .clk_core              (clk_core),
        .reset                 (reset),
        .strobe_reference      (strobe_reference),
        .stream_word           (stream_word),
        .stream_data           (stream_data),
        .stream_loss           (stream_loss),
        .latency_measured      (latency_measured),
        .latency_measured_valid(latency_measured_valid),
        .latency_auto          (latency_auto),
        .latency_latch         (latency_latch),
        .bus_valid             (bus_valid),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_read_data         (read_read_data),
        .lane_sample           (lane_sample),
        .lane_cycle            (lane_cycle),
        .lane_sample_index     (lane_sample_index),
        .boundary_ahead        (boundary_ahead),
        .phase                 (phase),
        .sample_index          (sample_index),
        .strobe                (strobe),
        .commit_next           (commit_next),
        .shadow_filled         (shadow_filled),
        .shadow_error          (shadow_error)
    );

    tap_path #(.LANES(LANES)) tap (
        .clk_core              (clk_core),
        .reset                 (reset),
        .lane_sample           (lane_sample),
        .lane_cycle            (lane_cycle),
        .lane_sample_index     (lane_sample_index),
        .boundary_ahead        (boundary_ahead),
        .phase                 (phase),
        .sample_index          (sample_index),
        .shadow_filled         (shadow_filled),
        .shadow_error          (shadow_error),
        .commit_next           (commit_next),
        .receiver_word         (receiver_word),
        .receiver_strobe       (receiver_strobe),
        .bus_valid             (bus_valid),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_read_data         (tap_read_data)
    );

    capture_buffer capture (
        .clk_core              (clk_core),
        .reset                 (reset),
        .sample_index          (sample_index),
        .phase                 (phase),
        .strobe                (strobe),
        .stream_word           (stream_word),
        .stream_data           (stream_data),
        .stream_loss           (stream_loss),
        .receiver_word         (receiver_word),
        .receiver_strobe       (receiver_strobe),
        .bus_valid             (bus_valid),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_read_data         (capture_read_data)
    );

    // bus read data, two cycles after the command
    always @(posedge clk_core)
        if (reset)
            bus_read_data <= 32'd0;
        else
            bus_read_data <= lanes_read_data | read_read_data | tap_read_data | capture_read_data;

endmodule
