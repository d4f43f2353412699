// Ethernet host port: RGMII MAC, crossings and the request engine.
// Received frames cross from clk_eth_rx to clk_ctrl in a packet FIFO, so the
// engine only sees whole frames that passed the CRC and address checks.
// Responses cross from clk_ctrl to clk_eth_tx in a plain FIFO. The MAC
// counters cross as gray codes and are read through control_regs. While
// request_pause is high the engine finishes its request and starts no other,
// and idle tells board_control when its answer has left the response FIFO.
module host_port #(
    parameter [47:0] MAC_ADDRESS = 48'h02_00_00_00_00_01
) (
    input          clk_ctrl,
    input          ctrl_reset,
    input          clk_eth_rx,
    input          eth_rx_reset,
    input          clk_eth_tx,
    input          clk_eth_tx90,
    input          eth_tx_reset,

    input  [3:0]   rgmii_rxd,
    input          rgmii_rx_ctl,
    output         rgmii_txc,
    output [3:0]   rgmii_txd,
    output         rgmii_tx_ctl,

    output         reg_valid,
    output         reg_write,
    output [15:0]  reg_address,
    output [31:0]  reg_write_data,
    input          reg_ready,
    input          reg_read_valid,
    input  [31:0]  reg_read_data,

    output [255:0] host_status,
    input          request_pause,
    output         idle
);
    localparam [15:0] ETHER_TYPE = 16'h88B5;

    wire        receive_valid;
    wire [34:0] receive_data;
    wire        receive_ready;
    wire        receive_commit;
    wire        receive_discard;
    wire        receive_flush;
    wire [15:0] frames_gray;
    wire [15:0] errors_gray;
    wire [15:0] ignored_gray;
    wire [15:0] overflow_gray;

    wire        request_valid;
    wire        request_ready;
    wire [34:0] request_data;
    wire        request_flush;

    wire        response_valid;
    wire        response_ready;
    wire [34:0] response_data;
    wire        response_flush;
    wire        response_empty;
    wire        engine_idle;

    wire        transmit_valid;
    wire        transmit_ready;
    wire [34:0] transmit_data;
    wire        transmit_flush;
    wire [15:0] sent_gray;
    wire [15:0] underruns_gray;

    wire [15:0] repeats;

    // receive
    rgmii_rx #(.MAC_ADDRESS(MAC_ADDRESS), .ETHER_TYPE(ETHER_TYPE)) receiver (
        .clk_eth_rx    (clk_eth_rx),
        .reset         (eth_rx_reset),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .fifo_valid    (receive_valid),
        .fifo_data     (receive_data),
        .fifo_ready    (receive_ready),
        .fifo_commit   (receive_commit),
        .fifo_discard  (receive_discard),
        .fifo_flush    (receive_flush),
        .frames_gray   (frames_gray),
        .errors_gray   (errors_gray),
        .ignored_gray  (ignored_gray),
        .overflow_gray (overflow_gray)
    );

    packet_fifo #(.WIDTH(35), .ADDRESS_WIDTH(10)) request_fifo (
        .write_clock   (clk_eth_rx),
        .write_reset   (eth_rx_reset),
        .write_valid   (receive_valid),
        .write_ready   (receive_ready),
        .write_data    (receive_data),
        .write_commit  (receive_commit),
        .write_discard (receive_discard),
        .write_flush   (receive_flush),
        .read_clock    (clk_ctrl),
        .read_reset    (ctrl_reset),
        .read_valid    (request_valid),
        .read_ready    (request_ready),
        .read_data     (request_data),
        .read_flush    (request_flush)
    );

    // requests
    host_engine #(.MAC_ADDRESS(MAC_ADDRESS), .ETHER_TYPE(ETHER_TYPE)) engine (
        .clk_ctrl       (clk_ctrl),
        .reset          (ctrl_reset),
        .rx_valid       (request_valid),
        .rx_ready       (request_ready),
        .rx_data        (request_data),
        .rx_flush       (request_flush),
        .tx_valid       (response_valid),
        .tx_ready       (response_ready),
        .tx_data        (response_data),
        .tx_flush       (response_flush),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ready      (reg_ready),
        .reg_read_valid (reg_read_valid),
        .reg_read_data  (reg_read_data),
        .pause          (request_pause),
        .idle           (engine_idle),
        .repeats        (repeats)
    );

    // The last words of a response still sit in the transmitter when the
    // FIFO reads empty, and board_control allows for them.
    assign idle = engine_idle && response_empty;

    // transmit
    async_fifo #(.WIDTH(35), .ADDRESS_WIDTH(9)) response_fifo (
        .write_clock (clk_ctrl),
        .write_reset (ctrl_reset),
        .write_valid (response_valid),
        .write_ready (response_ready),
        .write_data  (response_data),
        .write_flush (response_flush),
        .write_empty (response_empty),
        .read_clock  (clk_eth_tx),
        .read_reset  (eth_tx_reset),
        .read_valid  (transmit_valid),
        .read_ready  (transmit_ready),
        .read_data   (transmit_data),
        .read_flush  (transmit_flush)
    );

    rgmii_tx transmitter (
        .clk_eth_tx     (clk_eth_tx),
        .clk_eth_tx90   (clk_eth_tx90),
        .reset          (eth_tx_reset),
        .fifo_valid     (transmit_valid),
        .fifo_ready     (transmit_ready),
        .fifo_data      (transmit_data),
        .fifo_flush     (transmit_flush),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .frames_gray    (sent_gray),
        .underruns_gray (underruns_gray)
    );

    // counters into clk_ctrl
    // Each counter steps at most once per frame, far slower than clk_ctrl,
    // so its gray code passes two flops without a handshake. A reset of the
    // source domain clears a counter in one step, which a sample can catch
    // half done. We therefore take a counter only when two samples in a row
    // agree, because the jump is over by the next sample.
    reg [95:0] counters_meta;
    reg [95:0] counters_sync;
    reg [95:0] counters_last;
    reg [95:0] counters_held;
    integer counter;

    always @(posedge clk_ctrl) begin
        counters_meta <= {underruns_gray, sent_gray, overflow_gray, ignored_gray, errors_gray, frames_gray};
        counters_sync <= counters_meta;
        counters_last <= counters_sync;
        for (counter = 0; counter < 6; counter = counter + 1)
            if (counters_sync[16 * counter +: 16] == counters_last[16 * counter +: 16])
                counters_held[16 * counter +: 16] <= counters_last[16 * counter +: 16];
    end

    function [15:0] gray_to_binary;
        input [15:0] gray;
        integer i;
        begin
            gray_to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    assign host_status = {
        gray_to_binary(counters_held[95:80]), gray_to_binary(counters_held[79:64]),
        16'd0, repeats,
        16'd0, gray_to_binary(counters_held[63:48]),
        16'd0, gray_to_binary(counters_held[47:32]),
        16'd0, gray_to_binary(counters_held[31:16]),
        16'd0, gray_to_binary(counters_held[15:0]),
        16'd0, MAC_ADDRESS[47:32],
        MAC_ADDRESS[31:0]
    };
endmodule
