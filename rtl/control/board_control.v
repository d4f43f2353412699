// Domain reset requests and PHY management, on the register bus at the top level.
// We sit between the host port and emulator_system and answer 0x0020 to
// 0x0027 in clk_ctrl. A DOMAIN_RESET write only records the request and stops
// the host port from starting another request. Once the host port is idle
// with its response FIFO empty and the MDIO master has been idle for
// QUIET_CYCLES, the core and Ethernet transmit requests are raised together
// for PULSE_CYCLES, and a control request comes last because it resets this
// module too. LIMIT_CYCLES after the write the resets start in any case.
module board_control #(
    parameter QUIET_CYCLES = 1024,
    parameter LIMIT_CYCLES = 8192,
    parameter PULSE_CYCLES = 64,
    parameter SETTLE_CYCLES = 128,
    parameter MDIO_HALF_PERIOD = 15
) (
    input             clk_ctrl,
    input             ctrl_reset,

    input             reg_valid,
    input             reg_write,
    input      [15:0] reg_address,
    input      [31:0] reg_write_data,
    output            reg_ready,
    output            reg_read_valid,
    output     [31:0] reg_read_data,

    output            system_valid,
    input             system_ready,
    input             system_read_valid,
    input      [31:0] system_read_data,

    input             host_idle,
    output            host_pause,

    output            core_reset_request,
    output            ctrl_reset_request,
    output            eth_tx_reset_request,

    output            mdc,
    output            mdio_out,
    output            mdio_drive,
    input             mdio_in
);
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] QUIET   = 3'd1;
    localparam [2:0] PULSE   = 3'd2;
    localparam [2:0] CONTROL = 3'd3;
    localparam [2:0] SETTLE  = 3'd4;

    localparam [10:0] QUIET_LAST  = QUIET_CYCLES - 1;
    localparam integer LIMIT_COUNT = LIMIT_CYCLES - 1;
    localparam [12:0] LIMIT_LAST  = LIMIT_COUNT[12:0];
    localparam [12:0] PULSE_LAST  = PULSE_CYCLES - 1;
    localparam [12:0] SETTLE_LAST = SETTLE_CYCLES - 1;

    // A DOMAIN_RESET write counts only with this key in bits 31 to 16, so a
    // write burst across the local registers cannot reset anything.
    localparam [15:0] RESET_KEY = 16'h5245;

    reg        system_read_pending;
    reg        local_read_valid;
    reg [31:0] local_read_data;
    reg [31:0] local_data;

    reg [2:0]  state;
    reg [12:0] count;
    reg [10:0] quiet;
    reg [2:0]  waiting;
    reg        control_next;
    reg        core_request;
    reg        ctrl_request;
    reg        eth_tx_request;

    reg [26:0] mdio_command;
    reg        mdio_ignored;
    wire       mdio_busy;
    wire [15:0] mdio_read_data;
    wire       mdio_no_answer;

    // bus split
    wire local_access = reg_address[15:3] == 13'h0004;

    assign system_valid   = reg_valid && !local_access;
    assign reg_ready      = local_access ? !ctrl_reset && !system_read_pending : system_ready;
    assign reg_read_valid = local_read_valid || system_read_valid;
    assign reg_read_data  = local_read_valid ? local_read_data : system_read_data;

    wire local_accept = reg_valid && local_access && reg_ready;
    wire reset_write = local_accept && reg_write && reg_address[2:0] == 3'd0
                       && reg_write_data[31:16] == RESET_KEY;
    wire mdio_write = local_accept && reg_write && reg_address[2:0] == 3'd1;
    wire [2:0] reset_bits = reset_write ? reg_write_data[2:0] : 3'd0;

    always @(*) begin
        case (reg_address[2:0])
            3'd0:    local_data = {29'd0, waiting | {eth_tx_request, control_next, core_request}};
            3'd1:    local_data = {5'd0, mdio_command};
            3'd2:    local_data = {13'd0, mdio_no_answer, mdio_ignored, mdio_busy, mdio_read_data};
            default: local_data = 32'd0;
        endcase
    end

    always @(posedge clk_ctrl) begin
        if (ctrl_reset) begin
            system_read_pending <= 1'b0;
            local_read_valid    <= 1'b0;
            local_read_data     <= 32'd0;
            mdio_command        <= 27'd0;
            mdio_ignored        <= 1'b0;
        end else begin
            if (system_valid && system_ready && !reg_write)
                system_read_pending <= 1'b1;
            else if (system_read_valid)
                system_read_pending <= 1'b0;

            local_read_valid <= local_accept && !reg_write;
            if (local_accept && !reg_write)
                local_read_data <= local_data;

            if (mdio_write) begin
                mdio_ignored <= mdio_busy;
                if (!mdio_busy)
                    mdio_command <= reg_write_data[26:0];
            end
        end
    end

    // reset sequence
    // The requests leave through continuous assignments, so that a testbench
    // that forces and releases the request nets of emulator_top gets the
    // register value back on release in Verilator too.
    assign core_reset_request   = core_request;
    assign ctrl_reset_request   = ctrl_request;
    assign eth_tx_reset_request = eth_tx_request;
    assign host_pause = state != IDLE || waiting != 3'd0;

    always @(posedge clk_ctrl) begin
        if (ctrl_reset) begin
            state          <= IDLE;
            count          <= 13'd0;
            quiet          <= 11'd0;
            waiting        <= 3'd0;
            control_next   <= 1'b0;
            core_request   <= 1'b0;
            ctrl_request   <= 1'b0;
            eth_tx_request <= 1'b0;
        end else begin
            waiting <= waiting | reset_bits;
            count   <= count + 13'd1;

            case (state)
                // The write's own cycle counts towards the limit.
                IDLE: begin
                    count <= waiting != 3'd0 ? 13'd2 : 13'd1;
                    quiet <= 11'd0;
                    if (waiting != 3'd0)
                        state <= QUIET;
                end

                // A transmitter that never drains its FIFO must not block a
                // reset that may be the host's way out, so the limit counts
                // from the write whatever the host port does. Only a running
                // management frame holds it back.
                QUIET: begin
                    quiet <= !host_idle || mdio_busy ? 11'd0 : quiet + 11'd1;
                    if (count == LIMIT_LAST)
                        count <= count;

                    if (!mdio_busy && ((host_idle && quiet == QUIET_LAST) || count == LIMIT_LAST)) begin
                        core_request   <= waiting[0];
                        eth_tx_request <= waiting[2];
                        control_next   <= waiting[1];
                        waiting        <= reset_bits;
                        count          <= 13'd0;
                        state          <= waiting[0] || waiting[2] ? PULSE : CONTROL;
                    end
                end

                PULSE:
                    if (count == PULSE_LAST) begin
                        core_request   <= 1'b0;
                        eth_tx_request <= 1'b0;
                        count          <= 13'd0;
                        state                <= control_next ? CONTROL : SETTLE;
                    end

                // Our own reset follows within a cycle and ends the sequence.
                CONTROL: begin
                    ctrl_request <= 1'b1;
                    control_next <= 1'b0;
                    count        <= 13'd0;
                    state        <= SETTLE;
                end

                default: begin
                    ctrl_request <= 1'b0;
                    if (count == SETTLE_LAST)
                        state <= IDLE;
                end
            endcase
        end
    end

    // PHY management
    mdio_master #(.HALF_PERIOD(MDIO_HALF_PERIOD)) mdio (
        .clock            (clk_ctrl),
        .reset            (ctrl_reset),
        .start            (mdio_write && !mdio_busy),
        .read             (reg_write_data[26]),
        .phy_address      (reg_write_data[25:21]),
        .register_address (reg_write_data[20:16]),
        .write_data       (reg_write_data[15:0]),
        .busy             (mdio_busy),
        .read_data        (mdio_read_data),
        .no_answer        (mdio_no_answer),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_drive       (mdio_drive),
        .mdio_in          (mdio_in)
    );
endmodule
