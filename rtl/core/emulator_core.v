// Core datapath in clk_core: lanes, read path and tap path on one register bus
module emulator_core #(
    parameter LANES = 24,
    // bus copies from control_regs, dealt to the lanes, read path, tap path and capture in turn
    parameter BUS_COPIES = 1
) (
    input              clk_core,
    input              reset,
    input              line_hold,
    input              strobe_reference,

    input  [18*4-1:0]  rx_bits,
    output [18*4-1:0]  tx_bits,
    output [17:0]      delay_load,
    output [17:0]      delay_move,
    output [17:0]      delay_direction,

    input  [BUS_COPIES-1:0]    bus_valid,
    input  [BUS_COPIES-1:0]    bus_write,
    input  [16*BUS_COPIES-1:0] bus_address,
    input  [32*BUS_COPIES-1:0] bus_write_data,
    output reg [31:0]          bus_read_data
);

    localparam integer LANES_COPY   = 0;
    localparam integer READ_COPY    = 1 % BUS_COPIES;
    localparam integer TAP_COPY     = 2 % BUS_COPIES;
    localparam integer CAPTURE_COPY = 3 % BUS_COPIES;

    // The reset arrives straight from the flop that samples the synchronizer.
    // The lanes and the tap path copy it for every lane and receiver inside,
    // and the read path, capture and the read data register take their
    // copies here, so every register that takes the core reset sees it on
    // the same edge.
    reg read_reset;
    reg capture_reset;
    reg data_reset;

    initial begin
        read_reset    = 1'b1;
        capture_reset = 1'b1;
        data_reset    = 1'b1;
    end

    (* keep *)
    always @(posedge clk_core)
        read_reset <= reset;

    (* keep *)
    always @(posedge clk_core)
        capture_reset <= reset;

    (* keep *)
    always @(posedge clk_core)
        data_reset <= reset;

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

    lanes #(.RESET_COPIES(1)) lanes (
        .clk_core              (clk_core),
        .reset                 (reset),
        .line_hold             (line_hold),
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
        .bus_valid             (bus_valid[LANES_COPY]),
        .bus_write             (bus_write[LANES_COPY]),
        .bus_address           (bus_address[16*LANES_COPY +: 16]),
        .bus_write_data        (bus_write_data[32*LANES_COPY +: 32]),
        .bus_read_data         (lanes_read_data)
    );

    read_path #(.LANES(LANES)) read (
        .clk_core              (clk_core),
        .reset                 (read_reset),
        .strobe_reference      (strobe_reference),
        .stream_word           (stream_word),
        .stream_data           (stream_data),
        .stream_loss           (stream_loss),
        .latency_measured      (latency_measured),
        .latency_measured_valid(latency_measured_valid),
        .latency_auto          (latency_auto),
        .latency_latch         (latency_latch),
        .bus_valid             (bus_valid[READ_COPY]),
        .bus_write             (bus_write[READ_COPY]),
        .bus_address           (bus_address[16*READ_COPY +: 16]),
        .bus_write_data        (bus_write_data[32*READ_COPY +: 32]),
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

    tap_path #(.LANES(LANES), .RESET_COPIES(1)) tap (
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
        .bus_valid             (bus_valid[TAP_COPY]),
        .bus_write             (bus_write[TAP_COPY]),
        .bus_address           (bus_address[16*TAP_COPY +: 16]),
        .bus_write_data        (bus_write_data[32*TAP_COPY +: 32]),
        .bus_read_data         (tap_read_data)
    );

    capture_buffer capture (
        .clk_core              (clk_core),
        .reset                 (capture_reset),
        .sample_index          (sample_index),
        .phase                 (phase),
        .strobe                (strobe),
        .stream_word           (stream_word),
        .stream_data           (stream_data),
        .stream_loss           (stream_loss),
        .receiver_word         (receiver_word),
        .receiver_strobe       (receiver_strobe),
        .bus_valid             (bus_valid[CAPTURE_COPY]),
        .bus_write             (bus_write[CAPTURE_COPY]),
        .bus_address           (bus_address[16*CAPTURE_COPY +: 16]),
        .bus_write_data        (bus_write_data[32*CAPTURE_COPY +: 32]),
        .bus_read_data         (capture_read_data)
    );

    // bus read data, two cycles after the command
    always @(posedge clk_core)
        if (data_reset)
            bus_read_data <= 32'd0;
        else
            bus_read_data <= lanes_read_data | read_read_data | tap_read_data | capture_read_data;

endmodule
