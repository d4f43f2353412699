// Device top level: every pin of the LFE5U-85F-8BG554C design
module emulator_top #(
    parameter LANES = 24
) (
    input        refclk,
    input        board_reset_n,
    input  [9:0] node_rx,
    output [9:0] node_tx,
    input  [3:0] mesh_a_rx,
    output [3:0] mesh_a_tx,
    input  [3:0] mesh_b_rx,
    output [3:0] mesh_b_tx,

    input        eth_rxc,
    input        eth_rx_ctl,
    input  [3:0] eth_rxd,
    output       eth_txc,
    output       eth_tx_ctl,
    output [3:0] eth_txd,
    output       eth_mdc,
    inout        eth_mdio,
    output       eth_reset_n,

    output [3:0] led
);

    // The clock nets are named here only so that the LPF frequency
    // constraints find them after flattening.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        clk_edge;
    wire        clk_core;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        clk_ctrl;
    // The receive-clock reset synchroniser takes the control reset
    // asynchronously, while control-domain logic uses it synchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire        reset_ctrl;
    /* verilator lint_on SYNCASYNCNET */
    wire        clk_eth_tx;
    wire        clk_eth_tx_90;
    wire        reset_eth_tx;
    wire        reg_valid;
    wire        system_valid;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    wire        reg_ready;
    wire        system_ready;
    wire        reg_read_valid;
    wire        system_read_valid;
    wire [31:0] reg_read_data;
    wire [31:0] system_read_data;
    wire [255:0] host_status;
    wire        host_idle;
    wire        host_pause;
    wire        core_reset_request;
    wire        ctrl_reset_request;
    wire        eth_tx_reset_request;
    wire        mdio_out;
    wire        mdio_drive;

    emulator_system #(.LANES(LANES)) system (
        .refclk              (refclk),
        .board_reset_n       (board_reset_n),
        .node_rx             (node_rx),
        .node_tx             (node_tx),
        .mesh_a_rx           (mesh_a_rx),
        .mesh_a_tx           (mesh_a_tx),
        .mesh_b_rx           (mesh_b_rx),
        .mesh_b_tx           (mesh_b_tx),
        .led                 (led),
        .clk_edge            (clk_edge),
        .clk_core            (clk_core),
        .clk_ctrl            (clk_ctrl),
        .reset_ctrl          (reset_ctrl),
        .reg_valid           (system_valid),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_ready           (system_ready),
        .reg_read_valid      (system_read_valid),
        .reg_read_data       (system_read_data),
        .host_status         (host_status),
        .clk_eth_tx          (clk_eth_tx),
        .clk_eth_tx_90       (clk_eth_tx_90),
        .reset_eth_tx        (reset_eth_tx),
        .core_reset_request  (core_reset_request),
        .ctrl_reset_request  (ctrl_reset_request),
        .eth_tx_reset_request(eth_tx_reset_request)
    );

    // receive clock straight from its PCLK pin
    wire clk_eth_rx = eth_rxc;
    wire reset_eth_rx;

    reset_sync eth_rx_reset (
        .clock      (clk_eth_rx),
        .reset_in   (reset_ctrl),
        .reset_out  (reset_eth_rx)
    );

    host_port host (
        .clk_ctrl      (clk_ctrl),
        .ctrl_reset    (reset_ctrl),
        .clk_eth_rx    (clk_eth_rx),
        .eth_rx_reset  (reset_eth_rx),
        .clk_eth_tx    (clk_eth_tx),
        .clk_eth_tx90  (clk_eth_tx_90),
        .eth_tx_reset  (reset_eth_tx),
        .rgmii_rxd     (eth_rxd),
        .rgmii_rx_ctl  (eth_rx_ctl),
        .rgmii_txc     (eth_txc),
        .rgmii_txd     (eth_txd),
        .rgmii_tx_ctl  (eth_tx_ctl),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_ready     (reg_ready),
        .reg_read_valid(reg_read_valid),
        .reg_read_data (reg_read_data),
        .host_status   (host_status),
        .request_pause (host_pause),
        .idle          (host_idle)
    );

    // domain resets and PHY management
    board_control board (
        .clk_ctrl            (clk_ctrl),
        .ctrl_reset          (reset_ctrl),
        .reg_valid           (reg_valid),
        .reg_write           (reg_write),
        .reg_address         (reg_address),
        .reg_write_data      (reg_write_data),
        .reg_ready           (reg_ready),
        .reg_read_valid      (reg_read_valid),
        .reg_read_data       (reg_read_data),
        .system_valid        (system_valid),
        .system_ready        (system_ready),
        .system_read_valid   (system_read_valid),
        .system_read_data    (system_read_data),
        .host_idle           (host_idle),
        .host_pause          (host_pause),
        .core_reset_request  (core_reset_request),
        .ctrl_reset_request  (ctrl_reset_request),
        .eth_tx_reset_request(eth_tx_reset_request),
        .mdc                 (eth_mdc),
        .mdio_out            (mdio_out),
        .mdio_drive          (mdio_drive),
        .mdio_in             (eth_mdio)
    );

    assign eth_mdio = mdio_drive ? mdio_out : 1'bz;

    // The PHY leaves reset with the board alone, so a control reset keeps the link up.
    assign eth_reset_n = board_reset_n;

endmodule
