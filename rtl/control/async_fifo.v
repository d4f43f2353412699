// Dual-clock FIFO with gray-coded pointers and a registered first-word output.
// The crossing, the reset flush and the read side are in fifo_pointers. A
// reset of either side drops every entry, and both sides stall until the
// other side has seen it.
module async_fifo #(
    parameter WIDTH = 32,
    parameter ADDRESS_WIDTH = 4
) (
    input              write_clock,
    input              write_reset,
    input              write_valid,
    output             write_ready,
    input  [WIDTH-1:0] write_data,
    output             write_flush,
    output             write_empty,

    input              read_clock,
    input              read_reset,
    output             read_valid,
    input              read_ready,
    output [WIDTH-1:0] read_data,
    output             read_flush
);
    localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;

    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];

    reg  [POINTER_WIDTH-1:0] write_binary;
    reg  [POINTER_WIDTH-1:0] write_gray;
    wire [POINTER_WIDTH-1:0] read_gray_sync;
    wire                     write_clear;
    wire                     fetch;
    wire [ADDRESS_WIDTH-1:0] read_address;
    reg  [WIDTH-1:0]         output_data;

    fifo_pointers #(.ADDRESS_WIDTH(ADDRESS_WIDTH)) pointers (
        .write_clock    (write_clock),
        .write_reset    (write_reset),
        .write_gray     (write_gray),
        .read_gray_sync (read_gray_sync),
        .write_flush    (write_flush),
        .write_clear    (write_clear),
        .read_clock     (read_clock),
        .read_reset     (read_reset),
        .read_ready     (read_ready),
        .fetch          (fetch),
        .read_address   (read_address),
        .read_valid     (read_valid),
        .read_flush     (read_flush)
    );

    // write side
    wire full = write_gray == {~read_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_sync[POINTER_WIDTH-3:0]};
    wire write_enable = write_valid && write_ready;
    wire [POINTER_WIDTH-1:0] write_binary_next = write_binary + 1'b1;

    assign write_ready = !write_flush && !full;
    assign write_empty = write_gray == read_gray_sync;

    always @(posedge write_clock) begin
        if (write_enable)
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;

        if (write_clear) begin
            write_binary <= {POINTER_WIDTH{1'b0}};
            write_gray   <= {POINTER_WIDTH{1'b0}};
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // output register
    always @(posedge read_clock)
        if (fetch)
            output_data <= memory[read_address];

    assign read_data = output_data;
endmodule
