// Stand-in for emulator_core in the system crossing trial, all in clk_core
module emulator_core #(
    parameter LANES = 24
) (
    input              clk_core,
    input              reset,
    input              strobe_reference,

    input  [18*4-1:0]  rx_bits,
    output reg [18*4-1:0] tx_bits,
    output reg [17:0]  delay_load,
    output reg [17:0]  delay_move,
    output reg [17:0]  delay_direction,

    input              bus_valid,
    input              bus_write,
    input  [15:0]      bus_address,
    input  [31:0]      bus_write_data,
    output reg [31:0]  bus_read_data
);

    reg [31:0] stored;
    reg [7:0]  strobes;

    // every command bit stays in use, so the command FIFO keeps its width
    always @(posedge clk_core) begin
        if (reset) begin
            stored <= 32'd0;
            strobes <= 8'd0;
        end else begin
            if (bus_valid)
                stored <= bus_write_data ^ {bus_address, bus_address} ^ {31'd0, bus_write};
            if (strobe_reference)
                strobes <= strobes + 8'd1;
        end

        bus_read_data <= stored ^ {24'd0, strobes} ^ {LANES[7:0], 24'd0};
    end

    // lanes looped back, delay controls from the stored word
    always @(posedge clk_core) begin
        tx_bits <= rx_bits;
        delay_load <= stored[17:0] & {18{bus_valid}};
        delay_move <= stored[17:0] & {18{strobes[0]}};
        delay_direction <= stored[31:14];
    end

endmodule
