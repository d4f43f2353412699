// Place-and-route probe of the bridged edge clock: two lanes each way on
// either side, a word source on the left and a die-crossing loop to the right

module probe_top (
    input        refclk,
    input        board_reset_n,
    input  [1:0] node_rx,
    output [1:0] node_tx,
    input  [1:0] mesh_b_rx,
    output [1:0] mesh_b_tx,
    output [3:0] led
);

    localparam integer LANES = 2;

    wire clk_edge;
    wire clk_core;
    wire clk_ctrl;
    wire clk_eth_tx;
    wire clk_eth_tx_90;
    wire gear_reset_left;
    wire gear_reset_right;
    wire reset_core;
    wire reset_ctrl;
    wire reset_eth_tx;
    wire main_locked;
    wire eth_locked;
    wire strobe_reference;

    clock_reset clocks (
        .refclk(refclk),
        .board_reset_n(board_reset_n),
        .core_reset_request(1'b0),
        .ctrl_reset_request(1'b0),
        .eth_tx_reset_request(1'b0),
        .clk_edge(clk_edge),
        .clk_core(clk_core),
        .clk_ctrl(clk_ctrl),
        .clk_eth_tx(clk_eth_tx),
        .clk_eth_tx_90(clk_eth_tx_90),
        .gear_reset_left(gear_reset_left),
        .gear_reset_right(gear_reset_right),
        .reset_core(reset_core),
        .line_hold(),
        .reset_ctrl(reset_ctrl),
        .reset_eth_tx(reset_eth_tx),
        .main_locked(main_locked),
        .eth_locked(eth_locked),
        .strobe_reference(strobe_reference)
    );

    // Sample phase, set once by the strobe reference
    reg [2:0] phase;
    reg phase_set;
    reg [11:0] sample_count;

    always @(posedge clk_core) begin
        if (reset_core) begin
            phase <= 3'd0;
            phase_set <= 1'b0;
            sample_count <= 12'd0;
        end else if (strobe_reference && !phase_set) begin
            phase <= 3'd1;
            phase_set <= 1'b1;
            sample_count <= 12'd0;
        end else begin
            phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
            if (phase == 3'd5)
                sample_count <= sample_count + 12'd1;
        end
    end

    // Word source, one word a sample on each left lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [11:0] word_i = sample_count + 12'h100 * lane;
            wire [11:0] word_q = (sample_count ^ 12'hA5C) + lane;
            wire [23:0] word = {word_i, word_q};
            reg [3:0] source_group;
            wire [3:0] left_rx_bits;
            wire [3:0] right_rx_bits;
            reg [11:0] crossing;

            always @(posedge clk_core)
                source_group <= word[23 - 4 * phase -: 4];

            lane_tx_cell left_tx (
                .bits(source_group),
                .clk_edge(clk_edge),
                .clk_core(clk_core),
                .gear_reset(gear_reset_left),
                .pad(node_tx[lane])
            );

            lane_rx_cell #(
                .DELAY_VALUE(40)
            ) left_rx (
                .pad(node_rx[lane]),
                .clk_edge(clk_edge),
                .clk_core(clk_core),
                .gear_reset(gear_reset_left),
                .delay_load(1'b0),
                .delay_move(1'b0),
                .delay_direction(1'b0),
                .delay_limit(),
                .group_slip(1'b0),
                .bits(left_rx_bits)
            );

            // Three registers carry the groups across the die
            always @(posedge clk_core) begin
                crossing <= {crossing[7:0], left_rx_bits};
            end

            lane_tx_cell right_tx (
                .bits(crossing[11:8]),
                .clk_edge(clk_edge),
                .clk_core(clk_core),
                .gear_reset(gear_reset_right),
                .pad(mesh_b_tx[lane])
            );

            lane_rx_cell #(
                .DELAY_VALUE(40)
            ) right_rx (
                .pad(mesh_b_rx[lane]),
                .clk_edge(clk_edge),
                .clk_core(clk_core),
                .gear_reset(gear_reset_right),
                .delay_load(1'b0),
                .delay_move(1'b0),
                .delay_direction(1'b0),
                .delay_limit(),
                .group_slip(1'b0),
                .bits(right_rx_bits)
            );
        end
    endgenerate

    // Right-side parity keeps the last receivers in the netlist
    reg right_parity;

    always @(posedge clk_core)
        right_parity <= ^{lanes[0].right_rx_bits, lanes[1].right_rx_bits};

    // Ethernet clocks and control clock heartbeats
    reg [23:0] eth_count;
    reg eth_shifted;
    reg [23:0] ctrl_count;

    always @(posedge clk_eth_tx) begin
        if (reset_eth_tx)
            eth_count <= 24'd0;
        else
            eth_count <= eth_count + 24'd1;
    end

    always @(posedge clk_eth_tx_90)
        eth_shifted <= eth_count[23];

    always @(posedge clk_ctrl) begin
        if (reset_ctrl)
            ctrl_count <= 24'd0;
        else
            ctrl_count <= ctrl_count + 24'd1;
    end

    assign led = {right_parity, phase_set, eth_shifted ^ ctrl_count[23], main_locked & eth_locked};

endmodule
