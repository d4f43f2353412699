// Dual-clock FIFO that passes whole packets.
// The writer commits a packet after its last entry or discards it, and the
// reader only sees committed entries. A commit moves the committed pointer by
// many entries at once, so the pointer that crosses is stepped after it one
// entry per write clock and stays a proper gray sequence. The crossing, the
// reset flush and the read side are in fifo_pointers.
module packet_fifo #(
    parameter WIDTH = 35,
    parameter ADDRESS_WIDTH = 10
) (
    input              write_clock,
    input              write_reset,
    input              write_valid,
    output             write_ready,
    input  [WIDTH-1:0] write_data,
    input              write_commit,
    input              write_discard,
    output             write_flush,

    input              read_clock,
    input              read_reset,
    output             read_valid,
    input              read_ready,
    output [WIDTH-1:0] read_data,
    output             read_flush
);
    localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;
    localparam [POINTER_WIDTH-1:0] DEPTH = 1 << ADDRESS_WIDTH;

    function [POINTER_WIDTH-1:0] gray_to_binary;
        input [POINTER_WIDTH-1:0] gray;
        integer i;
        begin
            gray_to_binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
            for (i = POINTER_WIDTH - 2; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];

    reg  [POINTER_WIDTH-1:0] write_binary;
    reg  [POINTER_WIDTH-1:0] commit_binary;
    reg  [POINTER_WIDTH-1:0] publish_binary;
    reg  [POINTER_WIDTH-1:0] publish_gray;
    reg  [POINTER_WIDTH-1:0] read_binary_seen;

    wire [POINTER_WIDTH-1:0] read_gray_sync;
    wire                     write_clear;
    wire                     fetch;
    wire [ADDRESS_WIDTH-1:0] read_address;
    reg  [WIDTH-1:0]         output_data;

    fifo_pointers #(.ADDRESS_WIDTH(ADDRESS_WIDTH)) pointers (
        .write_clock    (write_clock),
        .write_reset    (write_reset),
        .write_gray     (publish_gray),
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
    // The read pointer is decoded a cycle late and the full flag is
    // registered one entry early, which keeps the pointer arithmetic off the
    // write path at the cost of one entry.
    wire [POINTER_WIDTH-1:0] write_used = write_binary - read_binary_seen;
    reg  almost_full;
    wire write_enable = write_valid && write_ready;
    wire [POINTER_WIDTH-1:0] write_binary_next = write_binary + 1'b1;
    wire [POINTER_WIDTH-1:0] publish_binary_next = publish_binary + 1'b1;

    assign write_ready = !write_flush && !almost_full;

    always @(posedge write_clock) begin
        read_binary_seen <= gray_to_binary(read_gray_sync);
        almost_full      <= write_used >= DEPTH - 1'b1;

        if (write_enable)
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;

        if (write_clear) begin
            write_binary   <= {POINTER_WIDTH{1'b0}};
            commit_binary  <= {POINTER_WIDTH{1'b0}};
            publish_binary <= {POINTER_WIDTH{1'b0}};
            publish_gray   <= {POINTER_WIDTH{1'b0}};
        end else begin
            if (write_discard)
                write_binary <= commit_binary;
            else if (write_enable)
                write_binary <= write_binary_next;

            if (write_commit)
                commit_binary <= write_enable ? write_binary_next : write_binary;

            if (publish_binary != commit_binary) begin
                publish_binary <= publish_binary_next;
                publish_gray   <= publish_binary_next ^ (publish_binary_next >> 1);
            end
        end
    end

    // output register
    always @(posedge read_clock)
        if (fetch)
            output_data <= memory[read_address];

    assign read_data = output_data;
endmodule
