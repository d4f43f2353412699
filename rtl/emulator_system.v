// Emulator without its Ethernet host port: pins, clocks, lane cells, core and register file
module emulator_system #(
    parameter LANES = 24
) (
    input         refclk,
    input         board_reset_n,
    input  [9:0]  node_rx,
    output [9:0]  node_tx,
    input  [3:0]  mesh_a_rx,
    output [3:0]  mesh_a_tx,
    input  [3:0]  mesh_b_rx,
    output [3:0]  mesh_b_tx,
    output [3:0]  led,

    output        clk_edge,
    output        clk_core,
    output        clk_ctrl,
    output        reset_ctrl,
    input         reg_valid,
    input         reg_write,
    input  [15:0] reg_address,
    input  [31:0] reg_write_data,
    output        reg_ready,
    output        reg_read_valid,
    output [31:0] reg_read_data,
    input  [255:0] host_status,

    output        clk_eth_tx,
    output        clk_eth_tx_90,
    output        reset_eth_tx,

    input         core_reset_request,
    input         ctrl_reset_request,
    input         eth_tx_reset_request
);

    wire gear_reset_left;
    wire gear_reset_right;
    wire reset_core;
    wire line_hold;
    wire main_locked;
    wire eth_locked;
    wire strobe_reference;

    clock_reset clocks (
        .refclk              (refclk),
        .board_reset_n       (board_reset_n),
        .core_reset_request  (core_reset_request),
        .ctrl_reset_request  (ctrl_reset_request),
        .eth_tx_reset_request(eth_tx_reset_request),
        .clk_edge            (clk_edge),
        .clk_core            (clk_core),
        .clk_ctrl            (clk_ctrl),
        .clk_eth_tx          (clk_eth_tx),
        .clk_eth_tx_90       (clk_eth_tx_90),
        .gear_reset_left     (gear_reset_left),
        .gear_reset_right    (gear_reset_right),
        .reset_core          (reset_core),
        .line_hold           (line_hold),
        .reset_ctrl          (reset_ctrl),
        .reset_eth_tx        (reset_eth_tx),
        .main_locked         (main_locked),
        .eth_locked          (eth_locked),
        .strobe_reference    (strobe_reference)
    );

    // lane order: node 0-9, mesh A 0-3, mesh B 0-3
    wire [17:0] rx_pad = {mesh_b_rx, mesh_a_rx, node_rx};
    wire [17:0] tx_pad;
    assign {mesh_b_tx, mesh_a_tx, node_tx} = tx_pad;

    wire [18*4-1:0] rx_bits;
    wire [18*4-1:0] tx_bits;
    wire [17:0]     delay_load;
    wire [17:0]     delay_move;
    wire [17:0]     delay_direction;

    genvar lane;
    generate
        for (lane = 0; lane < 18; lane = lane + 1) begin : cells
            // left side: nodes 0-4 and mesh A
            localparam LEFT = (lane < 5) || (lane >= 10 && lane < 14);
            wire gear_reset = LEFT ? gear_reset_left : gear_reset_right;

            lane_rx_cell receive (
                .pad            (rx_pad[lane]),
                .clk_edge       (clk_edge),
                .clk_core       (clk_core),
                .gear_reset     (gear_reset),
                .delay_load     (delay_load[lane]),
                .delay_move     (delay_move[lane]),
                .delay_direction(delay_direction[lane]),
                .delay_limit    (),
                .group_slip     (1'b0),
                .bits           (rx_bits[lane*4 +: 4])
            );

            lane_tx_cell transmit (
                .bits      (tx_bits[lane*4 +: 4]),
                .clk_edge  (clk_edge),
                .clk_core  (clk_core),
                .gear_reset(gear_reset),
                .pad       (tx_pad[lane])
            );
        end
    endgenerate

    // Core bus, one copy for each of the lanes, read path, tap path and capture
    localparam integer BUS_COPIES = 4;

    wire [BUS_COPIES-1:0]    bus_valid;
    wire [BUS_COPIES-1:0]    bus_write;
    wire [16*BUS_COPIES-1:0] bus_address;
    wire [32*BUS_COPIES-1:0] bus_write_data;
    wire [31:0]              bus_read_data;

    // The bus master takes its own copy of the core reset, as every core
    // block does, so it stops and starts on the very cycle the blocks do. The
    // status light shows this copy.
    reg bus_reset;

    initial
        bus_reset = 1'b1;

    (* keep *)
    always @(posedge clk_core)
        bus_reset <= reset_core;

    control_regs #(.LANES(LANES), .BUS_COPIES(BUS_COPIES)) control (
        .clk_ctrl      (clk_ctrl),
        .ctrl_reset    (reset_ctrl),
        .clk_core      (clk_core),
        .core_reset    (bus_reset),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_ready     (reg_ready),
        .reg_read_valid(reg_read_valid),
        .reg_read_data (reg_read_data),
        .host_status   (host_status),
        .bus_valid     (bus_valid),
        .bus_write     (bus_write),
        .bus_address   (bus_address),
        .bus_write_data(bus_write_data),
        .bus_read_data (bus_read_data)
    );

    emulator_core #(.LANES(LANES), .BUS_COPIES(BUS_COPIES)) core (
        .clk_core        (clk_core),
        .reset           (reset_core),
        .line_hold       (line_hold),
        .strobe_reference(strobe_reference),
        .rx_bits         (rx_bits),
        .tx_bits         (tx_bits),
        .delay_load      (delay_load),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .bus_valid       (bus_valid),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_write_data  (bus_write_data),
        .bus_read_data   (bus_read_data)
    );

    // status lights
    reg [25:0] heartbeat;
    always @(posedge clk_ctrl)
        if (reset_ctrl)
            heartbeat <= 26'd0;
        else
            heartbeat <= heartbeat + 26'd1;

    assign led = {heartbeat[25], eth_locked, main_locked, ~bus_reset};

endmodule
