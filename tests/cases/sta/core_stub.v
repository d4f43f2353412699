// Stand-in for emulator_core in the system crossing trial, all in clk_core
module emulator_core #(
    parameter LANES = 24,
    parameter BUS_COPIES = 1
) (
    input              clk_core,
    input              reset,
    input              line_hold,
    input              strobe_reference,

    input  [18*4-1:0]  rx_bits,
    output reg [18*4-1:0] tx_bits,
    output reg [17:0]  delay_load,
    output reg [17:0]  delay_move,
    output reg [17:0]  delay_direction,

    input  [BUS_COPIES-1:0]    bus_valid,
    input  [BUS_COPIES-1:0]    bus_write,
    input  [16*BUS_COPIES-1:0] bus_address,
    input  [32*BUS_COPIES-1:0] bus_write_data,
    output reg [31:0]          bus_read_data
);

    reg [31:0] stored;
    reg [7:0]  strobes;

    // every command bit stays in use, so the command FIFO keeps its width
    always @(posedge clk_core) begin
        if (reset) begin
            stored <= 32'd0;
            strobes <= 8'd0;
        end else begin
            if (bus_valid[0])
                stored <= bus_write_data[31:0] ^ {bus_address[15:0], bus_address[15:0]} ^ {31'd0, bus_write[0]};
            if (strobe_reference)
                strobes <= strobes + 8'd1;
        end

        bus_read_data <= stored ^ {24'd0, strobes} ^ {LANES[7:0], 24'd0};
    end

    // lanes looped back, delay controls from the stored word
    always @(posedge clk_core or posedge line_hold) begin
        if (line_hold)
            tx_bits <= {18*4{1'b0}};
        else
            tx_bits <= rx_bits;
    end

    always @(posedge clk_core) begin
        delay_load <= stored[17:0] & {18{bus_valid[0]}};
        delay_move <= stored[17:0] & {18{strobes[0]}};
        delay_direction <= stored[31:14];
    end

endmodule
