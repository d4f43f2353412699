// Pointer crossing, flush handshake and read side shared by the dual-clock FIFOs.
// The FIFO keeps its memory and write pointer and hands in the gray pointer
// that the reader may use. We carry it into the read clock, run the read
// pointer and the output-valid flag, and carry the read pointer back. A reset
// of either side flushes the FIFO through fifo_flush. The pointers take no
// value at reset because clearing them before the other side has stalled
// would show it a multi-bit pointer jump.
module fifo_pointers #(
    parameter ADDRESS_WIDTH = 4
) (
    input                          write_clock,
    input                          write_reset,
    input      [ADDRESS_WIDTH:0]   write_gray,
    output reg [ADDRESS_WIDTH:0]   read_gray_sync,
    output                         write_flush,
    output                         write_clear,

    input                          read_clock,
    input                          read_reset,
    input                          read_ready,
    output                         fetch,
    output     [ADDRESS_WIDTH-1:0] read_address,
    output                         read_valid,
    output                         read_flush
);
    localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;

    reg  [POINTER_WIDTH-1:0] read_gray_meta;
    reg  [POINTER_WIDTH-1:0] read_binary;
    reg  [POINTER_WIDTH-1:0] read_gray;
    reg  [POINTER_WIDTH-1:0] write_gray_meta;
    reg  [POINTER_WIDTH-1:0] write_gray_sync;
    reg                      output_valid;

    wire write_hold;
    wire write_echo;
    wire read_hold;
    wire read_echo;
    wire read_clear;

    // reset handshake
    fifo_flush write_control (
        .clock             (write_clock),
        .reset             (write_reset),
        .peer_hold         (read_hold),
        .peer_echo         (read_echo),
        .peer_pointer_zero (read_gray_sync == {POINTER_WIDTH{1'b0}}),
        .hold              (write_hold),
        .echo              (write_echo),
        .flush             (write_flush),
        .clear_pointer     (write_clear)
    );

    fifo_flush read_control (
        .clock             (read_clock),
        .reset             (read_reset),
        .peer_hold         (write_hold),
        .peer_echo         (write_echo),
        .peer_pointer_zero (write_gray_sync == {POINTER_WIDTH{1'b0}}),
        .hold              (read_hold),
        .echo              (read_echo),
        .flush             (read_flush),
        .clear_pointer     (read_clear)
    );

    // read pointer into the write clock
    always @(posedge write_clock) begin
        read_gray_meta <= read_gray;
        read_gray_sync <= read_gray_meta;
    end

    // read side
    wire empty = read_gray == write_gray_sync;
    wire [POINTER_WIDTH-1:0] read_binary_next = read_binary + 1'b1;

    assign fetch = !read_flush && !empty && (!output_valid || read_ready);

    always @(posedge read_clock) begin
        write_gray_meta <= write_gray;
        write_gray_sync <= write_gray_meta;

        if (read_flush)
            output_valid <= 1'b0;
        else if (fetch)
            output_valid <= 1'b1;
        else if (read_ready)
            output_valid <= 1'b0;

        if (read_clear) begin
            read_binary <= {POINTER_WIDTH{1'b0}};
            read_gray   <= {POINTER_WIDTH{1'b0}};
        end else if (fetch) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // An entry already in the output register is dropped by a flush, so valid
    // is gated here to keep it from leaving in the first cycle of a reset.
    assign read_address = read_binary[ADDRESS_WIDTH-1:0];
    assign read_valid   = output_valid && !read_flush;
endmodule
