// Clause 22 management master for the Ethernet PHY.
// A start sends one frame: 32 preamble ones, start, opcode, PHY and register
// address, turnaround and 16 data bits, most significant bit first, followed
// by one idle bit. Each bit lasts 2 * HALF_PERIOD clock cycles. MDC is low in
// the first half and high in the second, so MDIO changes a half period away
// from the rising edge on which the PHY samples it.
module mdio_master #(
    parameter HALF_PERIOD = 15
) (
    input             clock,
    input             reset,

    input             start,
    input             read,
    input      [4:0]  phy_address,
    input      [4:0]  register_address,
    input      [15:0] write_data,
    output            busy,
    output reg [15:0] read_data,
    output reg        no_answer,

    output reg        mdc,
    output reg        mdio_out,
    output reg        mdio_drive,
    input             mdio_in
);
    localparam [5:0] LAST_TICK = 2 * HALF_PERIOD - 1;

    reg        running;
    reg [5:0]  tick;
    reg [6:0]  bit_index;
    reg [31:0] frame;
    reg        reading;
    reg [16:0] received;
    reg        mdio_meta;
    reg        mdio_sync;

    // The pin is sampled two cycles before MDC rises, well after the PHY's
    // 300 ns output delay from the previous rising edge.
    always @(posedge clock) begin
        mdio_meta <= mdio_in;
        mdio_sync <= mdio_meta;
    end

    assign busy = running;

    // The preamble is counted, so only the 32 bits after it are shifted out.
    wire in_preamble = bit_index < 7'd32;
    wire driven = reading ? bit_index < 7'd46 : bit_index < 7'd64;

    always @(posedge clock) begin
        if (reset) begin
            running    <= 1'b0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_drive <= 1'b0;
            read_data  <= 16'd0;
            no_answer  <= 1'b0;
        end else if (!running) begin
            if (start) begin
                running   <= 1'b1;
                tick      <= 6'd0;
                bit_index <= 7'd0;
                reading   <= read;
                frame     <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address, 2'b10, read ? 16'hFFFF : write_data};
            end
        end else begin
            tick <= tick == LAST_TICK ? 6'd0 : tick + 6'd1;

            // falling edge: next bit out
            if (tick == 6'd0) begin
                mdc        <= 1'b0;
                mdio_out   <= in_preamble || frame[31];
                mdio_drive <= driven;
            end

            // rising edge: second turnaround bit and data in
            if (tick == HALF_PERIOD[5:0] && bit_index < 7'd64) begin
                mdc <= 1'b1;
                received <= {received[15:0], mdio_sync};
            end

            if (tick == LAST_TICK) begin
                bit_index <= bit_index + 7'd1;
                if (!in_preamble)
                    frame <= {frame[30:0], 1'b1};
                if (bit_index == 7'd64) begin
                    running <= 1'b0;
                    if (reading) begin
                        no_answer <= received[16];
                        read_data <= received[15:0];
                    end
                end
            end
        end
    end
endmodule
