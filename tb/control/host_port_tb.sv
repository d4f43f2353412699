// host_port, board_control and control_regs driven with frames at the RGMII pins
`timescale 1ns / 1ps

module host_port_tb;
    localparam [47:0] DUT_MAC  = 48'h02_43_45_4D_55_01;
    localparam [47:0] HOST_MAC = 48'h02_00_00_00_00_AA;
    localparam [15:0] ETHER_TYPE = 16'h88B5;
    localparam [15:0] PUSH_ADDRESS = 16'h010C;
    localparam [15:0] HOST_REPEATS = 16'h0016;
    localparam [15:0] DOMAIN_RESET = 16'h0020;
    localparam [31:0] RESET_KEY = 32'h52450000;
    localparam [15:0] MDIO_COMMAND = 16'h0021;
    localparam [15:0] MDIO_STATUS = 16'h0022;
    localparam [4:0]  PHY_ADDRESS = 5'd3;

    localparam OK = 0, BAD_VERSION = 1, BAD_OPCODE = 2, BAD_LENGTH = 3, BUSY = 4;
    localparam READ = 1, WRITE = 2, WRITE_LIST = 3;

    reg clk_ctrl = 0;
    reg clk_core = 0;
    reg clk_eth_rx = 0;
    reg clk_eth_tx = 0;
    reg clk_eth_tx90 = 0;
    reg ctrl_reset = 1;
    reg core_reset = 1;
    reg eth_rx_reset = 1;
    reg eth_tx_reset = 1;

    reg  [3:0]  rgmii_rxd = 0;
    reg         rgmii_rx_ctl = 0;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;

    wire        reg_valid;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    wire        reg_ready;
    wire        reg_read_valid;
    wire [31:0] reg_read_data;
    wire [255:0] host_status;
    wire        system_valid;
    wire        system_ready;
    wire        system_read_valid;
    wire [31:0] system_read_data;
    wire        host_idle;
    wire        host_pause;

    // Domain resets as at the top level: the testbench's own reset or the
    // board_control request, through three-flop synchronizers, with the
    // receive side following the control domain.
    wire core_reset_request;
    wire ctrl_reset_request;
    wire eth_tx_reset_request;
    wire ctrl_domain_reset;
    wire core_domain_reset;
    wire eth_rx_domain_reset;
    wire eth_tx_domain_reset;

    reset_sync ctrl_sync (.clock(clk_ctrl), .reset_in(ctrl_reset | ctrl_reset_request),
                          .reset_out(ctrl_domain_reset));
    reset_sync core_sync (.clock(clk_core), .reset_in(core_reset | core_reset_request),
                          .reset_out(core_domain_reset));
    reset_sync eth_rx_sync (.clock(clk_eth_rx), .reset_in(eth_rx_reset | ctrl_domain_reset),
                            .reset_out(eth_rx_domain_reset));
    reset_sync eth_tx_sync (.clock(clk_eth_tx), .reset_in(eth_tx_reset | eth_tx_reset_request),
                            .reset_out(eth_tx_domain_reset));

    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg  [31:0] bus_read_data = 0;

    host_port #(.MAC_ADDRESS(DUT_MAC)) dut (
        .clk_ctrl       (clk_ctrl),
        .ctrl_reset     (ctrl_domain_reset),
        .clk_eth_rx     (clk_eth_rx),
        .eth_rx_reset   (eth_rx_domain_reset),
        .clk_eth_tx     (clk_eth_tx),
        .clk_eth_tx90   (clk_eth_tx90),
        .eth_tx_reset   (eth_tx_domain_reset),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_txc      (rgmii_txc),
        .rgmii_txd      (rgmii_txd),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ready      (reg_ready),
        .reg_read_valid (reg_read_valid),
        .reg_read_data  (reg_read_data),
        .host_status    (host_status),
        .request_pause  (host_pause),
        .idle           (host_idle)
    );

    // PHY management pins with the board's pull-up
    wire mdc;
    wire mdio_out;
    wire mdio_drive;
    reg  phy_drive = 0;
    reg  phy_out = 1;
    wire mdio = mdio_drive ? mdio_out : phy_drive ? phy_out : 1'b1;

    board_control board (
        .clk_ctrl            (clk_ctrl),
        .ctrl_reset          (ctrl_domain_reset),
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
        .mdc                 (mdc),
        .mdio_out            (mdio_out),
        .mdio_drive          (mdio_drive),
        .mdio_in             (mdio)
    );

    control_regs #(.LANES(24)) registers (
        .clk_ctrl       (clk_ctrl),
        .ctrl_reset     (ctrl_domain_reset),
        .reg_valid      (system_valid),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ready      (system_ready),
        .reg_read_valid (system_read_valid),
        .reg_read_data  (system_read_data),
        .host_status    (host_status),
        .clk_core       (clk_core),
        .core_reset     (core_domain_reset),
        .bus_valid      (bus_valid),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic check(input condition, input [8*96-1:0] what);
        if (condition)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // drifting clocks
    integer seed = 1;
    string break_mode = "";
    real eth_rx_period = 8.0;
    real ctrl_drift = 0.03;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("break=%s", break_mode)) ;
        if ($value$plusargs("rx_period=%f", eth_rx_period)) ;
        if ($value$plusargs("ctrl_drift=%f", ctrl_drift)) ;
    end

    real angle = 0.0;
    always begin
        angle = angle + 0.002;
        #(16.667 * (0.5 + ctrl_drift * $sin(angle))) clk_ctrl = ~clk_ctrl;
    end
    always #(4.1667) clk_core = ~clk_core;
    always #(eth_rx_period / 2.0) clk_eth_rx = ~clk_eth_rx;
    reg tx_clock_running = 1;
    always begin
        #2.0 clk_eth_tx90 = clk_eth_tx;
        #2.0 clk_eth_tx = tx_clock_running ? ~clk_eth_tx : 1'b0;
    end

    // core blocks: registered read data behind a registered OR
    reg [31:0] core_memory [0:65535];
    reg [31:0] block_data = 0;
    integer    pushes = 0;
    integer    address_index;

    initial
        for (address_index = 0; address_index < 65536; address_index = address_index + 1)
            core_memory[address_index] = address_index * 32'h01000193;

    always @(posedge clk_core) begin
        block_data    <= (bus_valid && !bus_write) ? core_memory[bus_address] : 32'd0;
        bus_read_data <= block_data;
        if (bus_valid && bus_write) begin
            core_memory[bus_address] <= bus_write_data;
            if (bus_address == PUSH_ADDRESS)
                pushes = pushes + 1;
        end
    end

    // PHY management model at PHY_ADDRESS. It answers clause 22 frames and
    // records the timing seen at the pins.
    reg [15:0] phy_registers [0:31];
    integer    phy_ones = 0;
    integer    phy_bit = -1;
    reg [31:0] phy_frame;
    realtime   mdc_rise = 0;
    realtime   mdc_fall = 0;
    realtime   mdio_change = 0;
    realtime   min_high = 1e9;
    realtime   min_low = 1e9;
    realtime   min_period = 1e9;
    realtime   min_setup = 1e9;
    realtime   min_hold = 1e9;
    realtime   mdio_frame_end = 0;
    integer    mdio_frames = 0;
    integer    contention = 0;
    realtime   phy_delay;

    integer register_index;
    initial
        for (register_index = 0; register_index < 32; register_index = register_index + 1)
            phy_registers[register_index] = 16'h0000;

    always @(mdio_out or mdio_drive) begin
        if (mdio_drive && $realtime - mdc_rise < 500.0 && $realtime - mdc_rise < min_hold)
            min_hold = $realtime - mdc_rise;
        mdio_change = $realtime;
    end

    always @(mdio_drive or phy_drive)
        if (mdio_drive && phy_drive)
            contention = contention + 1;

    always @(negedge mdc) begin
        if (mdc_rise > 0 && $realtime - mdc_rise < min_high)
            min_high = $realtime - mdc_rise;
        mdc_fall = $realtime;
    end

    always @(posedge mdc) begin
        if ($realtime - mdc_fall < min_low)
            min_low = $realtime - mdc_fall;
        if ($realtime - mdc_rise < min_period)
            min_period = $realtime - mdc_rise;
        if (mdio_drive && $realtime - mdio_change < min_setup)
            min_setup = $realtime - mdio_change;
        mdc_rise = $realtime;
        phy_delay = ($urandom % 301);

        // preamble, then 32 frame bits
        if (phy_bit < 0) begin
            if (mdio === 1'b1)
                phy_ones = phy_ones + 1;
            else begin
                if (phy_ones >= 32) begin
                    phy_frame = 32'd0;
                    phy_bit = 1;
                end
                phy_ones = 0;
            end
        end else begin
            phy_frame[31 - phy_bit] = mdio;
            phy_bit = phy_bit + 1;
            if (phy_bit == 14 && (phy_frame[31:30] != 2'b01 || phy_frame[27:23] != PHY_ADDRESS))
                phy_bit = -1;
            else if (phy_bit == 15 && phy_frame[29:28] == 2'b10) begin
                phy_out <= #(phy_delay) 1'b0;
                phy_drive <= #(phy_delay) 1'b1;
            end else if (phy_bit >= 16 && phy_bit < 32 && phy_frame[29:28] == 2'b10)
                phy_out <= #(phy_delay) phy_registers[phy_frame[22:18]][31 - phy_bit];
            else if (phy_bit == 32) begin
                if (phy_frame[29:28] == 2'b01 && phy_frame[17:16] == 2'b10)
                    phy_registers[phy_frame[22:18]] = phy_frame[15:0];
                phy_drive <= #(phy_delay) 1'b0;
                mdio_frame_end = $realtime;
                mdio_frames = mdio_frames + 1;
                phy_bit = -1;
            end
        end
    end

    // domain resets seen by the blocks
    realtime core_reset_rise = 0, core_reset_fall = 0;
    realtime ctrl_reset_rise = 0, ctrl_reset_fall = 0;
    realtime tx_reset_rise = 0, tx_reset_fall = 0;
    integer  core_resets = 0, ctrl_resets = 0, tx_resets = 0;
    realtime last_core_write = 0;
    realtime response_end = 0;

    always @(posedge core_domain_reset) begin
        core_reset_rise = $realtime;
        core_resets = core_resets + 1;
    end
    always @(negedge core_domain_reset) core_reset_fall = $realtime;
    always @(posedge ctrl_domain_reset) begin
        ctrl_reset_rise = $realtime;
        ctrl_resets = ctrl_resets + 1;
    end
    always @(negedge ctrl_domain_reset) ctrl_reset_fall = $realtime;
    always @(posedge eth_tx_domain_reset) begin
        tx_reset_rise = $realtime;
        tx_resets = tx_resets + 1;
    end
    always @(negedge eth_tx_domain_reset) tx_reset_fall = $realtime;
    always @(posedge clk_core)
        if (bus_valid && bus_write)
            last_core_write = $realtime;

    // CRC-32 as on the wire
    function automatic [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc_step = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_step = (crc_step[0] ^ data[i]) ? ((crc_step >> 1) ^ 32'hEDB88320) : (crc_step >> 1);
        end
    endfunction

    // frame under construction and the one received last
    reg [7:0] frame [0:2047];
    integer   frame_length;
    reg [7:0] response [0:2047];
    integer   response_length;
    integer   responses_seen = 0;
    reg       response_bad;

    task automatic put_byte(input [7:0] value);
        begin
            frame[frame_length] = value;
            frame_length = frame_length + 1;
        end
    endtask

    task automatic put_half(input [15:0] value);
        begin
            put_byte(value[15:8]);
            put_byte(value[7:0]);
        end
    endtask

    task automatic put_word(input [31:0] value);
        begin
            put_half(value[31:16]);
            put_half(value[15:0]);
        end
    endtask

    task automatic start_request(input [47:0] destination, input [15:0] ether_type, input [7:0] version,
                                 input [7:0] opcode, input [15:0] sequence_number, input [15:0] count,
                                 input [15:0] address);
        begin
            frame_length = 0;
            put_half(destination[47:32]);
            put_word(destination[31:0]);
            put_half(HOST_MAC[47:32]);
            put_word(HOST_MAC[31:0]);
            put_half(ether_type);
            put_byte(version);
            put_byte(opcode);
            put_half(sequence_number);
            put_half(count);
            put_half(address);
            put_half(16'd0);
        end
    endtask

    // Pads to 60 bytes and appends the FCS, spoiled when asked.
    task automatic finish_frame(input spoil_crc, input pad);
        reg [31:0] crc;
        integer i;
        begin
            while (pad && frame_length < 60)
                put_byte(8'h00);
            crc = 32'hFFFFFFFF;
            for (i = 0; i < frame_length; i = i + 1)
                crc = crc_step(crc, frame[i]);
            crc = ~crc;
            if (spoil_crc)
                crc = crc ^ 32'h00010000;
            put_byte(crc[7:0]);
            put_byte(crc[15:8]);
            put_byte(crc[23:16]);
            put_byte(crc[31:24]);
        end
    endtask

    // PHY side of the receive pins: the low nibble is sampled on the rising
    // edge of RXC and the high nibble on the falling edge.
    task automatic line_byte(input [7:0] value, input valid, input error);
        begin
            @(negedge clk_eth_rx);
            #(eth_rx_period / 4.0);
            rgmii_rxd = value[3:0];
            rgmii_rx_ctl = valid;
            @(posedge clk_eth_rx);
            #(eth_rx_period / 4.0);
            rgmii_rxd = value[7:4];
            rgmii_rx_ctl = valid ^ error;
        end
    endtask

    integer abort_at = -1;
    reg     aborting = 0;

    task automatic send_frame;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                line_byte(8'h55, 1, 0);
            line_byte(8'hD5, 1, 0);
            for (i = 0; i < frame_length; i = i + 1) begin
                line_byte(frame[i], 1, 0);
                if (i == abort_at)
                    aborting = 1;
            end
            for (i = 0; i < 12; i = i + 1)
                line_byte(8'h00, 0, 0);
        end
    endtask

    // PHY side of the transmit pins, sampled on both edges of TXC
    reg [3:0] low_nibble;
    reg       low_control;
    reg       in_frame = 0;
    reg [7:0] line [0:2047];
    reg       line_error = 0;
    integer   line_length = 0;
    integer   gap = 100;
    integer   short_gaps = 0;

    always @(posedge rgmii_txc) begin
        low_nibble  <= rgmii_txd;
        low_control <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (low_control) begin
            if (!in_frame && gap < 12)
                short_gaps = short_gaps + 1;
            if (!in_frame)
                line_error = 0;
            in_frame = 1;
            line[line_length] = {rgmii_txd, low_nibble};
            line_length = line_length + 1;
            if (low_control ^ rgmii_tx_ctl)
                line_error = 1;
        end else begin
            if (in_frame)
                take_response;
            in_frame = 0;
            line_length = 0;
            if (gap < 100)
                gap = gap + 1;
        end
        if (low_control)
            gap = 0;
    end

    // header, framing and arrival of every response, by arrival number
    reg [191:0] answer_header [0:255];
    reg         answer_bad [0:255];
    realtime    answer_time [0:255];

    task automatic take_response;
        reg [31:0]  crc;
        reg [191:0] header;
        integer i;
        begin
            response_bad = line_error;
            for (i = 0; i < 7; i = i + 1)
                if (line[i] != 8'h55)
                    response_bad = 1;
            if (line[7] != 8'hD5)
                response_bad = 1;
            crc = 32'hFFFFFFFF;
            for (i = 8; i < line_length; i = i + 1)
                crc = crc_step(crc, line[i]);
            if (crc != 32'hDEBB20E3 || line_length - 8 < 64)
                response_bad = 1;
            response_length = line_length - 12;
            for (i = 0; i < response_length; i = i + 1)
                response[i] = line[i + 8];
            header = 192'd0;
            for (i = 0; i < 24; i = i + 1)
                header = {header[183:0], response[i]};
            answer_header[responses_seen % 256] = header;
            answer_bad[responses_seen % 256] = response_bad;
            answer_time[responses_seen % 256] = $realtime;
            responses_seen = responses_seen + 1;
            response_end = $realtime;
        end
    endtask

    function automatic [31:0] response_word(input integer offset);
        response_word = {response[offset], response[offset + 1], response[offset + 2], response[offset + 3]};
    endfunction

    // Sends the frame built so far and waits for a response. Returns 0 when
    // none came within the time limit.
    integer got_response;
    task automatic exchange(input integer wait_ns);
        integer seen_before;
        integer waited;
        begin
            seen_before = responses_seen;
            send_frame;
            waited = 0;
            while (responses_seen == seen_before && waited < wait_ns) begin
                #100;
                waited = waited + 100;
            end
            got_response = responses_seen != seen_before;
        end
    endtask

    // Checks the response header against the request.
    task automatic check_header(input [7:0] opcode, input [15:0] sequence_number, input [7:0] status,
                                input [15:0] count, input [15:0] address, input [8*64-1:0] what);
        begin
            check(got_response, {what, ": response"});
            if (got_response) begin
                check(!response_bad, {what, ": framing and FCS"});
                check({response[0], response[1], response[2], response[3], response[4], response[5]} == HOST_MAC,
                      {what, ": destination"});
                check({response[6], response[7], response[8], response[9], response[10], response[11]} == DUT_MAC,
                      {what, ": source"});
                check(response_word(12) == {ETHER_TYPE, 8'd1, opcode | 8'h80}, {what, ": type, version, opcode"});
                check(response_word(16) == {sequence_number, status, 8'd0}, {what, ": sequence and status"});
                if (response_word(16) != {sequence_number, status, 8'd0})
                    $display("     got %h", response_word(16));
                check(response_word(20) == {count, address}, {what, ": count and address"});
            end
        end
    endtask

    function automatic [31:0] status_word(input integer index);
        status_word = host_status[32 * index +: 32];
    endfunction

    // requests
    integer sequence_number = 100;
    reg [31:0] scratch_value = 0;
    integer i;
    integer pushes_before;
    integer counter_before;
    reg     data_good;
    reg [31:0] sent_word;

    task automatic read_request(input [15:0] address, input [15:0] count, input [8*40-1:0] what);
        begin
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, count, address);
            finish_frame(0, 1);
            exchange(80000);
            check_header(READ, sequence_number, OK, count, address, what);
            data_good = got_response;
            for (i = 0; i < count && got_response; i = i + 1)
                if (response_word(24 + 4 * i) !== core_value(address + i))
                    data_good = 0;
            check(data_good, {what, ": read data"});
        end
    endtask

    function automatic [31:0] core_value(input [15:0] address);
        case (address)
            16'h0000: core_value = 32'h43454D55;
            16'h0001: core_value = {7'd0, 5'd18, 4'd10, 8'd144, 8'd24};
            16'h0002: core_value = 32'h00000001;
            16'h0003: core_value = scratch_value;
            16'h0010: core_value = DUT_MAC[31:0];
            16'h0011: core_value = {16'd0, DUT_MAC[47:32]};
            default:  core_value = address < 16'h0100 ? 32'd0 : core_memory[address];
        endcase
    endfunction


    task automatic write_request(input [15:0] address, input [15:0] count, input [31:0] base,
                                 input [8*40-1:0] what);
        begin
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, count, address);
            for (i = 0; i < count; i = i + 1)
                put_word(base + i * 32'h00010001);
            finish_frame(0, 1);
            exchange(80000);
            check_header(WRITE, sequence_number, OK, 0, address, what);
            data_good = 1;
            for (i = 0; i < count; i = i + 1)
                if (address + i >= 16'h0100 && core_memory[address + i] !== base + i * 32'h00010001)
                    data_good = 0;
            check(data_good, {what, ": written data"});
        end
    endtask

    // one register through its own request
    reg [31:0] read_value;

    task automatic read_one(input [15:0] address, input [8*64-1:0] what);
        begin
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, address);
            finish_frame(0, 1);
            exchange(80000);
            check_header(READ, sequence_number, OK, 1, address, what);
            read_value = got_response ? response_word(24) : 32'hXXXXXXXX;
        end
    endtask

    task automatic write_one(input [15:0] address, input [31:0] value, input [8*40-1:0] what);
        begin
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, address);
            put_word(value);
            finish_frame(0, 1);
            exchange(80000);
            check_header(WRITE, sequence_number, OK, 0, address, what);
        end
    endtask

    task automatic put_pair(input [15:0] address, input [31:0] value);
        begin
            put_half(address);
            put_half(16'h0000);
            put_word(value);
        end
    endtask

    task automatic mdio_wait(input [8*40-1:0] what);
        integer polls;
        begin
            polls = 0;
            read_one(MDIO_STATUS, what);
            while (read_value[16] === 1'b1 && polls < 100) begin
                #2000;
                read_one(MDIO_STATUS, what);
                polls = polls + 1;
            end
            check(read_value[16] === 1'b0, {what, ": MDIO busy cleared"});
        end
    endtask

    function automatic [31:0] mdio_command(input read, input [4:0] phy, input [4:0] register_number,
                                           input [15:0] data);
        mdio_command = {5'd0, read, phy, register_number, data};
    endfunction

    // Waits until the control domain has been reset a given number of times.
    task automatic wait_control_resets(input integer count, input integer limit_ns);
        integer waited;
        begin
            waited = 0;
            while (ctrl_resets < count && waited < limit_ns) begin
                #100;
                waited = waited + 100;
            end
            repeat (40) @(posedge clk_ctrl);
        end
    endtask

    integer  core_before;
    integer  ctrl_before;
    integer  tx_before;
    realtime answer_end;

    // DOMAIN_RESET writes taken by board_control
    integer reset_writes = 0;
    always @(posedge clk_ctrl)
        if (reg_valid && reg_ready && reg_write && reg_address == DOMAIN_RESET)
            reset_writes = reset_writes + 1;

    function automatic [191:0] expected_header(input [7:0] opcode, input [15:0] sequence_number,
                                               input [7:0] status, input [15:0] count, input [15:0] address);
        expected_header = {HOST_MAC, DUT_MAC, ETHER_TYPE, 8'd1, opcode | 8'h80, sequence_number, status, 8'd0,
                           count, address};
    endfunction

    // responses from a given arrival number on with this header and good framing
    function automatic integer good_answers(input integer first, input [191:0] header);
        integer index;
        begin
            good_answers = 0;
            for (index = first; index < responses_seen; index = index + 1)
                if (answer_header[index % 256] == header && !answer_bad[index % 256])
                    good_answers = good_answers + 1;
        end
    endfunction

    // Copies of the frame built last, one every 5 us, as a host sends them
    // when the answers do not come back.
    localparam real RETRY_INTERVAL = 5000.0;
    realtime copy_start [0:31];
    realtime copy_end [0:31];
    integer  copies_sent;

    task automatic next_copy_time;
        if (copy_start[copies_sent - 1] + RETRY_INTERVAL > $realtime)
            #(copy_start[copies_sent - 1] + RETRY_INTERVAL - $realtime);
    endtask

    task automatic send_copy;
        begin
            copy_start[copies_sent] = $realtime;
            send_frame;
            copy_end[copies_sent] = $realtime;
            copies_sent = copies_sent + 1;
        end
    endtask

    // The answer to a core or transmit reset request is lost, and the host
    // sends the same frame every 5 us until well after the reset. Every copy
    // must be answered, all but the first from the cache, and the write must
    // run once.
    task automatic retried_reset(input [2:0] domains, input [8*32-1:0] what);
        reg [191:0] header;
        reg [15:0]  repeats_before;
        reg [15:0]  repeats_expected;
        integer     first_answer;
        integer     writes_before;
        integer     answered;
        integer     waited;
        integer     copy;
        integer     before_reset;
        integer     after_reset;
        realtime    reset_rise;
        realtime    reset_fall;
        begin
            read_one(HOST_REPEATS, {what, ": HOST_REPEATS before"});
            repeats_before = read_value[15:0];
            core_before = core_resets;
            ctrl_before = ctrl_resets;
            tx_before = tx_resets;
            writes_before = reset_writes;

            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, DOMAIN_RESET);
            put_word(RESET_KEY | domains);
            finish_frame(0, 1);
            header = expected_header(WRITE, sequence_number, OK, 0, DOMAIN_RESET);
            first_answer = responses_seen;
            copies_sent = 0;
            send_copy;
            repeat (9) begin
                next_copy_time;
                send_copy;
            end

            waited = 0;
            while (responses_seen < first_answer + copies_sent && waited < 40000) begin
                #100;
                waited = waited + 100;
            end
            answered = responses_seen - first_answer;

            // A copy that ran the write again would raise a second reset
            // about 17 us after its answer.
            #25000;

            reset_rise = domains[2] ? tx_reset_rise : core_reset_rise;
            reset_fall = domains[2] ? tx_reset_fall : core_reset_fall;
            before_reset = 0;
            after_reset = 0;
            for (copy = 1; copy < copies_sent; copy = copy + 1) begin
                if (copy_end[copy] < reset_rise)
                    before_reset = before_reset + 1;
                if (copy_start[copy] > reset_fall)
                    after_reset = after_reset + 1;
            end
            check(before_reset > 0 && after_reset > 0, {what, ": copies sent before and after the reset"});
            check(answered == copies_sent && responses_seen == answered + first_answer
                  && good_answers(first_answer, header) == copies_sent,
                  {what, ": every copy answered"});
            check(reset_writes == writes_before + 1, {what, ": write ran once"});
            if (domains[2])
                check(tx_resets == tx_before + 1, {what, ": transmit domain reset once"});
            if (domains[0])
                check(core_resets == core_before + 1, {what, ": core domain reset once"});
            check((domains[0] || core_resets == core_before) && ctrl_resets == ctrl_before
                  && (domains[2] || tx_resets == tx_before), {what, ": no other domain reset"});

            read_one(HOST_REPEATS, {what, ": HOST_REPEATS after"});
            repeats_expected = repeats_before + copies_sent - 1;
            check(read_value[15:0] == repeats_expected, {what, ": HOST_REPEATS counts the copies"});
            $display("%0s: %0d copies, %0d answered, %0d sent before the reset and %0d after it,",
                     what, copies_sent, answered, before_reset, after_reset,
                     " reset %0.0f ns after the first answer", reset_rise - answer_time[first_answer % 256]);
        end
    endtask

    // Lost answer to a control reset request. The copies that arrive before
    // the reset ends are flushed with the request FIFO, and the first one
    // after it finds the cache empty and runs the write again. Its answer
    // reaches the host, which stops, so the control domain is reset twice.
    task automatic retried_control_reset;
        reg [191:0] header;
        integer     first_answer;
        integer     writes_before;
        integer     writes_after;
        integer     repeats_after;
        integer     copy;
        integer     before_reset;
        integer     after_reset;
        realtime    first_rise;
        realtime    first_fall;
        begin
            core_before = core_resets;
            ctrl_before = ctrl_resets;
            tx_before = tx_resets;
            writes_before = reset_writes;

            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, DOMAIN_RESET);
            put_word(RESET_KEY | 32'd2);
            finish_frame(0, 1);
            header = expected_header(WRITE, sequence_number, OK, 0, DOMAIN_RESET);
            first_answer = responses_seen;
            copies_sent = 0;
            send_copy;
            next_copy_time;
            check(responses_seen == first_answer + 1 && good_answers(first_answer, header) == 1,
                  "retried control reset: first answer");

            while (responses_seen <= first_answer + 1 && copies_sent < 12) begin
                send_copy;
                next_copy_time;
            end
            first_rise = ctrl_reset_rise;
            first_fall = ctrl_reset_fall;
            writes_after = reset_writes;
            repeats_after = status_word(6);

            before_reset = 0;
            after_reset = 0;
            for (copy = 1; copy < copies_sent; copy = copy + 1) begin
                if (copy_end[copy] < first_rise)
                    before_reset = before_reset + 1;
                if (copy_start[copy] > first_fall)
                    after_reset = after_reset + 1;
            end
            check(ctrl_resets == ctrl_before + 1 && before_reset > 0,
                  "retried control reset: copies sent before the reset");
            check(ctrl_resets > ctrl_before && responses_seen == first_answer + 2
                  && answer_time[(first_answer + 1) % 256] > first_fall,
                  "retried control reset: copies before the reset dropped");
            check(good_answers(first_answer + 1, header) == 1,
                  "retried control reset: copy after the reset answered");
            check(writes_after == writes_before + 2 && repeats_after == 0,
                  "retried control reset: copy after the reset ran again");

            wait_control_resets(ctrl_before + 2, 40000);
            #25000;
            check(ctrl_resets == ctrl_before + 2, "retried control reset: control domain reset twice");
            check(core_resets == core_before && tx_resets == tx_before,
                  "retried control reset: no other domain reset");
            read_one(HOST_REPEATS, "retried control reset: HOST_REPEATS");
            check(read_value == 32'd0, "retried control reset: HOST_REPEATS cleared");
            $display("retried control reset: %0d copies, %0d sent before the first reset and %0d after it",
                     copies_sent, before_reset, after_reset);
        end
    endtask

    // Routed skew on the MAC counter crossing. Each bit reaches its first
    // synchronizer flop up to 7.5 ns after its source flop changes, inside
    // the crossing's 8 ns bound, so a change of several bits can be sampled
    // part old and part new, as on the board. Zero-delay simulation would
    // never show that.
    wire [95:0] counter_source = {dut.transmitter.underruns_gray, dut.transmitter.frames_gray,
                                  dut.receiver.overflow_gray, dut.receiver.ignored_gray,
                                  dut.receiver.errors_gray, dut.receiver.frames_gray};
    reg  [95:0] source_now = {96{1'bx}};
    reg  [95:0] source_before = {96{1'bx}};
    realtime    source_change [0:95];
    real        bit_skew [0:95];
    reg  [95:0] skewed_sample;
    reg  [95:0] skewed_meta = {96{1'bx}};
    integer     skewed_samples = 0;
    integer     bit_index;

    initial begin
        for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
            source_change[bit_index] = 0.0;
            bit_skew[bit_index] = 0.25 + 7.25 * ((5 * bit_index) % 16) / 15.0;
        end
        force dut.counters_meta = skewed_meta;
    end

    realtime    last_source_change = 0.0;

    always @(counter_source) begin
        for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1)
            if (counter_source[bit_index] !== source_now[bit_index]) begin
                source_before[bit_index] = source_now[bit_index];
                source_now[bit_index] = counter_source[bit_index];
                source_change[bit_index] = $realtime;
            end
        last_source_change = $realtime;
    end

    always @(posedge clk_ctrl) begin : skew_sampler
        integer b;
        skewed_sample = source_now;
        if ($realtime - last_source_change < 8.0)
            for (b = 0; b < 96; b = b + 1)
                if ($realtime - bit_skew[b] < source_change[b])
                    skewed_sample[b] = source_before[b];
        if (skewed_sample !== counter_source)
            skewed_samples = skewed_samples + 1;
        #0.001 skewed_meta = skewed_sample;
    end

    // MAC counters as a register read returns them, in every clk_ctrl cycle
    // while watched. A read must give the count from before the reset or one
    // more, or a count of at most one, which the counter can reach after it.
    localparam COUNTERS = 6;
    reg         watch_counters = 0;
    reg         watch_started = 0;
    reg  [15:0] counter_old [0:COUNTERS-1];
    reg  [15:0] counter_read [0:COUNTERS-1];
    integer     counter_slack = 1;
    integer     watched_reads = 0;
    integer     torn_reads = 0;
    integer     counter_number;

    function automatic [15:0] mac_counter(input integer number);
        case (number)
            0: mac_counter = status_word(2);
            1: mac_counter = status_word(3);
            2: mac_counter = status_word(4);
            3: mac_counter = status_word(5);
            4: mac_counter = status_word(7) & 32'hFFFF;
            default: mac_counter = status_word(7) >> 16;
        endcase
    endfunction

    always @(posedge clk_ctrl) begin
        if (watch_counters && !watch_started)
            for (counter_number = 0; counter_number < COUNTERS; counter_number = counter_number + 1)
                counter_old[counter_number] = mac_counter(counter_number);
        watch_started = watch_counters;
        if (watch_counters) begin
            watched_reads = watched_reads + 1;
            for (counter_number = 0; counter_number < COUNTERS; counter_number = counter_number + 1) begin
                counter_read[counter_number] = mac_counter(counter_number);
                if (counter_read[counter_number] > counter_slack
                    && (counter_read[counter_number] < counter_old[counter_number]
                        || counter_read[counter_number] > counter_old[counter_number] + counter_slack)) begin
                    torn_reads = torn_reads + 1;
                    if (torn_reads <= 8)
                        $display("     counter %0d read %0d at %0t, %0d before the reset", counter_number,
                                 counter_read[counter_number], $time, counter_old[counter_number]);
                end
            end
        end
    end

    realtime ctrl_edge = 0;
    realtime ctrl_period = 16.667;
    always @(posedge clk_ctrl) begin
        ctrl_period = $realtime - ctrl_edge;
        ctrl_edge = $realtime;
    end

    // Watches the counters from before a reset of one Ethernet domain until
    // well after it. The reset is placed so that the counters clear (two
    // source edges after it is asserted) a random 0.5 to 7 ns before a
    // clk_ctrl edge, inside the skew window. When the two clocks run close
    // to 2:1 that phase can take long to come round, so after 20 source
    // cycles any phase in the window will do, and after 40 any at all.
    integer placed_resets = 0;

    task automatic watch_reset(input receive, input integer first, input integer last, input [8*40-1:0] what);
        integer  torn_before;
        integer  number;
        integer  tries;
        reg      cleared;
        reg      placed;
        reg      mid_frame;
        real     target;
        realtime change;
        realtime next_edge;
        begin
            torn_before = torn_reads;
            watch_counters = 1;
            repeat (4) @(posedge clk_ctrl);
            target = 0.5 + ($urandom % 6500) / 1000.0;
            placed = 0;
            for (tries = 0; tries < 40 && !placed; tries = tries + 1) begin
                if (receive)
                    @(posedge clk_eth_rx);
                else
                    @(posedge clk_eth_tx);
                change = $realtime + 2.0 * (receive ? eth_rx_period : 8.0);
                next_edge = ctrl_edge;
                while (next_edge <= change)
                    next_edge = next_edge + ctrl_period;
                placed = next_edge - change > target - 0.4 && next_edge - change < target + 0.4
                         || tries >= 20 && next_edge - change > 0.3 && next_edge - change < 7.2;
            end
            if (placed)
                placed_resets = placed_resets + 1;
            #0.1;
            mid_frame = receive ? rgmii_rx_ctl : in_frame;
            if (receive) begin
                eth_rx_reset = 1;
                repeat (3) @(posedge clk_eth_rx);
                eth_rx_reset = 0;
            end else begin
                eth_tx_reset = 1;
                repeat (2) @(posedge clk_eth_tx);
                eth_tx_reset = 0;
            end
            repeat (200) @(posedge clk_ctrl);
            watch_counters = 0;
            @(posedge clk_ctrl);

            cleared = 1;
            for (number = first; number <= last; number = number + 1)
                if (mac_counter(number) > counter_slack)
                    cleared = 0;
            check(mid_frame, {what, ": reset in mid-frame"});
            check(cleared, {what, ": counters restarted"});
            check(torn_reads == torn_before, {what, ": no torn counter read"});
        end
    endtask

    // Ignored and bad frames raise the receive counters to values whose gray
    // codes have several bits set, and a request cut by the reset is on the
    // line when it comes.
    task automatic torn_receive_counters;
        integer round;
        integer frame_number;
        integer reads_before;
        integer skewed_before;
        integer placed_before;
        integer torn_before;
        integer errors_wanted [0:7];
        integer ignored_wanted [0:7];
        begin
            errors_wanted = '{5, 10, 13, 6, 11, 9, 14, 4};
            ignored_wanted = '{10, 5, 6, 13, 9, 11, 4, 14};
            reads_before = watched_reads;
            skewed_before = skewed_samples;
            placed_before = placed_resets;
            torn_before = torn_reads;
            for (round = 0; round < 8; round = round + 1) begin
                for (frame_number = mac_counter(1); frame_number < errors_wanted[round];
                     frame_number = frame_number + 1) begin
                    start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
                    finish_frame(1, 1);
                    send_frame;
                end
                for (frame_number = mac_counter(2); frame_number < ignored_wanted[round];
                     frame_number = frame_number + 1) begin
                    start_request(48'h02_00_00_00_00_55, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
                    finish_frame(0, 1);
                    send_frame;
                end
                for (frame_number = 0; frame_number < 5; frame_number = frame_number + 1)
                    read_request(16'h1000 + frame_number, 1, "request before a receive reset");
                #2000;
                check(mac_counter(1) == errors_wanted[round] && mac_counter(2) == ignored_wanted[round]
                      && mac_counter(0) >= 5, "receive counters raised before the reset");

                sequence_number = sequence_number + 1;
                start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
                finish_frame(0, 1);
                abort_at = 4;
                fork
                    send_frame;
                    begin
                        wait (aborting);
                        watch_reset(1, 0, 3, "receive reset");
                    end
                join
                abort_at = -1;
                aborting = 0;
                #3000;
            end
            check(watched_reads - reads_before > 8 * 200, "receive counters read in every cycle");
            check(placed_resets - placed_before >= 6, "receive resets placed in the skew window");
            check(skewed_samples > skewed_before, "receive reset sampled across the counter skew");
            $display("receive resets: %0d of 8 placed, %0d counter reads, %0d torn, %0d skewed samples",
                     placed_resets - placed_before, watched_reads - reads_before, torn_reads - torn_before,
                     skewed_samples - skewed_before);
        end
    endtask

    // Copies of one request sent back to back raise HOST_TX_FRAMES without
    // running anything, and the reset cuts the last answer.
    task automatic torn_transmit_counters;
        integer round;
        integer copy;
        integer copies;
        integer wanted;
        integer first;
        integer waited;
        integer reads_before;
        integer skewed_before;
        integer placed_before;
        integer torn_before;
        integer sent_wanted [0:7];
        begin
            sent_wanted = '{5, 10, 13, 6, 11, 9, 14, 4};
            reads_before = watched_reads;
            skewed_before = skewed_samples;
            placed_before = placed_resets;
            torn_before = torn_reads;
            // The first round cuts one answer after all the earlier traffic.
            for (round = -1; round < 8; round = round + 1) begin
                #3000;
                wanted = round < 0 ? mac_counter(4) : sent_wanted[round];
                check(round < 0 || mac_counter(4) <= counter_slack, "transmit counters low before the burst");
                sequence_number = sequence_number + 1;
                start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
                finish_frame(0, 1);
                first = responses_seen;
                copies = wanted - mac_counter(4) + 1;
                for (copy = 0; copy < copies; copy = copy + 1)
                    send_frame;
                waited = 0;
                while (!(responses_seen - first == copies - 1 && in_frame && line_length > 12) && waited < 40000) begin
                    #10;
                    waited = waited + 10;
                end
                check(in_frame && mac_counter(4) == wanted, "last answer of the burst on the line");
                watch_reset(0, 4, 5, "transmit reset");
            end
            check(watched_reads - reads_before > 9 * 200, "transmit counters read in every cycle");
            check(placed_resets - placed_before >= 7, "transmit resets placed in the skew window");
            check(skewed_samples > skewed_before, "transmit reset sampled across the counter skew");
            $display("transmit resets: %0d of 9 placed, %0d counter reads, %0d torn, %0d skewed samples",
                     placed_resets - placed_before, watched_reads - reads_before, torn_reads - torn_before,
                     skewed_samples - skewed_before);
        end
    endtask

    // A host that does not wait for answers queues many of them, and then
    // writes DOMAIN_RESET. The answer to that write must leave the line
    // whole before the reset starts.
    task automatic queued_answers_reset(input [2:0] domains, input integer write_copies, input [8*40-1:0] what);
        reg [191:0] read_header;
        reg [191:0] write_header;
        reg [191:0] reset_header;
        integer     first_answer;
        integer     reset_answer;
        integer     writes_before;
        integer     answers_good;
        integer     copy;
        integer     waited;
        realtime    started;
        realtime    reset_rise;
        begin
            core_before = core_resets;
            ctrl_before = ctrl_resets;
            tx_before = tx_resets;
            writes_before = reset_writes;
            first_answer = responses_seen;

            // one READ of 256 core registers, four times 2 us apart
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 256, 16'h2000);
            finish_frame(0, 1);
            read_header = expected_header(READ, sequence_number, OK, 256, 16'h2000);
            for (copy = 0; copy < 4; copy = copy + 1) begin
                started = $realtime;
                send_frame;
                if (copy < 3)
                    #(started + 2000.0 - $realtime);
            end

            // one one-word WRITE, back to back
            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, 16'h1300);
            put_word(32'h0C30_0000 + write_copies);
            finish_frame(0, 1);
            write_header = expected_header(WRITE, sequence_number, OK, 0, 16'h1300);
            for (copy = 0; copy < write_copies; copy = copy + 1)
                send_frame;

            sequence_number = sequence_number + 1;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, DOMAIN_RESET);
            put_word(RESET_KEY | domains);
            finish_frame(0, 1);
            reset_header = expected_header(WRITE, sequence_number, OK, 0, DOMAIN_RESET);
            send_frame;

            waited = 0;
            while ((domains[1] ? ctrl_resets == ctrl_before : tx_resets == tx_before) && waited < 300000) begin
                #100;
                waited = waited + 100;
            end
            reset_rise = domains[1] ? ctrl_reset_rise : tx_reset_rise;
            #20000;

            answers_good = 0;
            for (copy = 0; copy < 4 + write_copies + 1; copy = copy + 1)
                if (first_answer + copy < responses_seen && !answer_bad[(first_answer + copy) % 256]
                    && answer_header[(first_answer + copy) % 256]
                       == (copy < 4 ? read_header : copy < 4 + write_copies ? write_header : reset_header))
                    answers_good = answers_good + 1;
            reset_answer = first_answer + 4 + write_copies;
            check(domains[1] ? ctrl_resets == ctrl_before + 1 : tx_resets == tx_before + 1,
                  {what, ": reset carried out once"});
            check(reset_writes == writes_before + 1, {what, ": write ran once"});
            check(responses_seen == reset_answer + 1 && answers_good == 4 + write_copies + 1,
                  {what, ": every answer whole"});
            check(responses_seen > reset_answer && answer_header[reset_answer % 256] == reset_header
                  && !answer_bad[reset_answer % 256] && answer_time[reset_answer % 256] < reset_rise,
                  {what, ": reset answer whole before the reset"});
            if (responses_seen > reset_answer)
                $display("%0s: %0d answers, %0d whole, reset %0.0f ns after the end of the last answer", what,
                         responses_seen - first_answer, answers_good, reset_rise - answer_time[reset_answer % 256]);
            else
                $display("%0s: %0d answers, %0d whole, no answer to the reset write", what,
                         responses_seen - first_answer, answers_good);

            if (domains[1]) begin
                scratch_value = 0;
                wait_control_resets(ctrl_before + 1, 1000);
            end
            wait (!host_pause);
            read_request(16'h1300, 1, {what, ": read after the reset"});
        end
    endtask

    task automatic queued_answers;
        begin
            queued_answers_reset(3'b100, 16, "queued answers, transmit reset");
            queued_answers_reset(3'b100, 12, "12 queued writes, transmit reset");
            queued_answers_reset(3'b010, 16, "queued answers, control reset");
        end
    endtask

    // clk_ctrl cycles of the last DOMAIN_RESET write and of the last rise and
    // fall of the transmit request, each counted in the cycle that has it
    integer ctrl_cycle = 0;
    integer reset_write_cycle = -1;
    integer tx_request_rise = -1;
    integer tx_request_fall = -1;
    reg     tx_request_before = 0;

    always @(posedge clk_ctrl) begin
        if (reg_valid && reg_ready && reg_write && reg_address == DOMAIN_RESET)
            reset_write_cycle = ctrl_cycle;
        if (eth_tx_reset_request === 1'b1 && !tx_request_before)
            tx_request_rise = ctrl_cycle;
        if (eth_tx_reset_request !== 1'b1 && tx_request_before)
            tx_request_fall = ctrl_cycle;
        tx_request_before = eth_tx_reset_request === 1'b1;
        ctrl_cycle = ctrl_cycle + 1;
    end

    // The transmit clock stops with answers queued, so the response FIFO
    // never drains and only the 8,192-cycle limit can start the reset. The
    // flush at the reset drops every queued answer, the one to the reset
    // write included, and a retry of that write is answered from the cache.
    localparam LIMIT_CYCLES = 8192;

    task automatic stopped_transmitter(input [8*40-1:0] what);
        reg [15:0]  reset_sequence;
        reg [15:0]  repeats_before;
        integer     first_answer;
        integer     writes_before;
        integer     rise_before;
        integer     write_cycle;
        integer     copy;
        integer     waited;
        begin
            read_one(HOST_REPEATS, {what, ": HOST_REPEATS before"});
            repeats_before = read_value[15:0];
            core_before = core_resets;
            ctrl_before = ctrl_resets;
            tx_before = tx_resets;
            writes_before = reset_writes;
            rise_before = tx_request_rise;
            first_answer = responses_seen;
            tx_clock_running = 0;

            // three READs of 16 words and the reset write, back to back
            for (copy = 0; copy < 3; copy = copy + 1) begin
                sequence_number = sequence_number + 1;
                start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 16, 16'h1000 + 16 * copy);
                finish_frame(0, 1);
                send_frame;
            end
            sequence_number = sequence_number + 1;
            reset_sequence = sequence_number;
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, reset_sequence, 1, DOMAIN_RESET);
            put_word(RESET_KEY | 32'd4);
            finish_frame(0, 1);
            send_frame;

            waited = 0;
            while (reset_writes == writes_before && waited < 20000) begin
                #100;
                waited = waited + 100;
            end
            check(reset_writes == writes_before + 1, {what, ": reset write taken"});
            write_cycle = reset_write_cycle;

            // reset at the limit
            while (tx_request_rise == rise_before && ctrl_cycle < write_cycle + LIMIT_CYCLES + 2000)
                @(posedge clk_ctrl);
            check(tx_request_rise != rise_before && tx_request_rise - write_cycle == LIMIT_CYCLES,
                  {what, ": transmit reset 8192 cycles after the write"});
            if (tx_request_rise != rise_before)
                $display("%0s: transmit request %0d clk_ctrl cycles after the write", what,
                         tx_request_rise - write_cycle);
            else
                $display("%0s: no transmit request %0d clk_ctrl cycles after the write", what,
                         ctrl_cycle - write_cycle);
            check(responses_seen == first_answer, {what, ": nothing sent while the clock is stopped"});

            // pulse, and the domain held in reset without its clock
            while (tx_request_fall < tx_request_rise && ctrl_cycle < tx_request_rise + 200)
                @(posedge clk_ctrl);
            check(tx_request_rise != rise_before && tx_request_fall - tx_request_rise == 64,
                  {what, ": transmit request high for 64 cycles"});
            check(tx_resets == tx_before + 1 && eth_tx_domain_reset === 1'b1,
                  {what, ": transmit domain in reset until its clock runs"});
            check(core_resets == core_before && ctrl_resets == ctrl_before, {what, ": only the transmit domain reset"});
            waited = 0;
            while (host_pause && waited < 20000) begin
                #100;
                waited = waited + 100;
            end

            // clock back
            tx_clock_running = 1;
            #20000;
            check(responses_seen == first_answer && eth_tx_domain_reset === 1'b0 && tx_resets == tx_before + 1,
                  {what, ": queued answers dropped by the reset"});

            // retry of the lost answer, then a new request
            start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, reset_sequence, 1, DOMAIN_RESET);
            put_word(RESET_KEY | 32'd4);
            finish_frame(0, 1);
            exchange(80000);
            check_header(WRITE, reset_sequence, OK, 0, DOMAIN_RESET, {what, ": retry of the reset write"});
            #25000;
            check(reset_writes == writes_before + 1 && tx_resets == tx_before + 1,
                  {what, ": retry answered from the cache"});
            read_one(HOST_REPEATS, {what, ": HOST_REPEATS after"});
            check(read_value[15:0] == repeats_before + 16'd1, {what, ": HOST_REPEATS counts the retry"});
            read_one(16'h0017, {what, ": frames sent after the reset"});
            check(read_value[15:0] == 16'd2, {what, ": HOST_TX_FRAMES restarted by the reset"});
            read_request(16'h1000, 16, {what, ": read after the clock returned"});
        end
    endtask

    // planted faults
    initial begin
        #1;
        if (break_mode == "crc")
            force dut.receiver.crc_good = 1'b1;
        if (break_mode == "repeat")
            force dut.engine.cache_valid = 1'b0;
        if (break_mode == "pad")
            force dut.transmitter.length = 11'd100;
        if (break_mode == "pause")
            force board.host_pause = 1'b0;
    end

    // A core reset that clears the response cache, and a control reset that
    // keeps it. The cache is put back once the request FIFO flush has ended,
    // because the flush clears it too.
    always @(posedge core_domain_reset)
        if (break_mode == "core_cache")
            dut.engine.cache_valid = 1'b0;

    reg [15:0] kept_sequence;
    reg        kept_valid = 0;
    always @(posedge ctrl_domain_reset) begin
        kept_sequence = dut.engine.last_sequence;
        kept_valid = dut.engine.cache_valid === 1'b1;
    end
    always @(negedge ctrl_domain_reset)
        if (break_mode == "control_cache" && kept_valid) begin
            @(posedge clk_ctrl);
            wait (!dut.request_flush);
            @(posedge clk_ctrl);
            dut.engine.last_sequence = kept_sequence;
            dut.engine.cache_valid = 1'b1;
        end

    // limit
    initial begin
        #20ms;
        check(0, "time limit reached");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1);
    end

    initial begin
        $display("host port, seed %0d, receive clock %0.3f ns, control clock drift %0.1f%%", seed, eth_rx_period,
                 200.0 * ctrl_drift);
        void'($urandom(seed));
        repeat (8) @(posedge clk_ctrl);
        core_reset = 0;
        ctrl_reset = 0;
        eth_rx_reset = 0;
        eth_tx_reset = 0;
        repeat (40) @(posedge clk_ctrl);

        // identity and host registers
        read_request(16'h0000, 4, "read identity");
        read_request(16'h0010, 2, "read MAC address");

        // queued answers alone, for the run at a fixed clk_ctrl
        if ($test$plusargs("queued_only")) begin
            queued_answers;
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1);
            $finish;
        end

        // the reset limit alone, for the run at a fixed clk_ctrl
        if ($test$plusargs("limit_only")) begin
            stopped_transmitter("stopped transmit clock");
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1);
            $finish;
        end

        // bursts
        write_request(16'h1000, 16, 32'h11110000, "write burst");
        read_request(16'h1000, 16, "read burst back");
        write_request(16'h0003, 1, 32'h5C5C0000, "write SCRATCH");
        scratch_value = 32'h5C5C0000;
        read_request(16'h0003, 1, "read SCRATCH");
        write_request(16'h2000, 256, 32'h22220000, "write 256 words");
        read_request(16'h2000, 256, "read 256 words");

        // pairs
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE_LIST, sequence_number, 6, 0);
        for (i = 0; i < 6; i = i + 1) begin
            put_half(16'h1100 + 16'h0013 * i);
            put_half(16'h0000);
            put_word(32'h3333A000 + i);
        end
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE_LIST, sequence_number, OK, 0, 0, "write list");
        data_good = 1;
        for (i = 0; i < 6; i = i + 1)
            if (core_memory[16'h1100 + 16'h0013 * i] !== 32'h3333A000 + i)
                data_good = 0;
        check(data_good, "write list: written data");

        // A repeated sequence number is answered from the cache and not run again.
        pushes_before = pushes;
        counter_before = status_word(6);
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, PUSH_ADDRESS);
        put_word(32'h00000402);
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE, sequence_number, OK, 0, PUSH_ADDRESS, "push");
        exchange(80000);
        check_header(WRITE, sequence_number, OK, 0, PUSH_ADDRESS, "push repeated");
        check(pushes == pushes_before + 1, "repeated push ran once");
        check(status_word(6) == counter_before + 1, "repeat counted");

        // errors answered with a status
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 2, READ, sequence_number, 1, 16'h0000);
        finish_frame(0, 1);
        exchange(80000);
        check_header(READ, sequence_number, BAD_VERSION, 0, 0, "bad version");

        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, 8'h07, sequence_number, 1, 16'h0000);
        finish_frame(0, 1);
        exchange(80000);
        check_header(8'h07, sequence_number, BAD_OPCODE, 0, 0, "bad opcode");

        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 257, 16'h1000);
        finish_frame(0, 1);
        exchange(80000);
        check_header(READ, sequence_number, BAD_LENGTH, 0, 16'h1000, "read too long");

        sequence_number = sequence_number + 1;
        pushes_before = pushes;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 40, PUSH_ADDRESS);
        for (i = 0; i < 10; i = i + 1)
            put_word(i);
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE, sequence_number, BAD_LENGTH, 0, PUSH_ADDRESS, "write short of data");
        check(pushes == pushes_before, "short write did nothing");

        // dropped frames: bad CRC, runt, other address, other type
        counter_before = status_word(3);
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
        finish_frame(1, 1);
        exchange(20000);
        check(!got_response, "bad CRC not answered");
        check(status_word(3) == counter_before + 1, "bad CRC counted");

        counter_before = status_word(3);
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
        finish_frame(0, 0);
        exchange(20000);
        check(!got_response, "short frame not answered");
        check(status_word(3) == counter_before + 1, "short frame counted");

        counter_before = status_word(4);
        start_request(48'h02_00_00_00_00_55, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
        finish_frame(0, 1);
        exchange(20000);
        check(!got_response, "other address not answered");
        start_request(DUT_MAC, 16'h0800, 1, READ, sequence_number, 1, 16'h0000);
        finish_frame(0, 1);
        exchange(20000);
        check(!got_response, "other type not answered");
        check(status_word(4) == counter_before + 2, "other address and type counted");

        start_request(48'hFF_FF_FF_FF_FF_FF, ETHER_TYPE, 1, READ, sequence_number, 1, 16'h0000);
        finish_frame(0, 1);
        exchange(80000);
        check_header(READ, sequence_number, OK, 1, 0, "broadcast");

        // BUSY while the core is held in reset, then the retry runs
        sequence_number = sequence_number + 1;
        core_reset = 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 2, 16'h1000);
        finish_frame(0, 1);
        exchange(80000);
        check_header(READ, sequence_number, BUSY, 0, 16'h1000, "busy");
        @(posedge clk_core);
        core_reset = 0;
        exchange(80000);
        check_header(READ, sequence_number, OK, 2, 16'h1000, "retry after busy");

        // receive reset in mid-frame: the frame is lost and the cache cleared
        pushes_before = pushes;
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, PUSH_ADDRESS);
        put_word(32'h00000403);
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE, sequence_number, OK, 0, PUSH_ADDRESS, "push before receive reset");
        abort_at = 30;
        fork
            exchange(20000);
            begin
                wait (aborting);
                @(posedge clk_eth_rx);
                eth_rx_reset = 1;
                repeat (3) @(posedge clk_eth_rx);
                eth_rx_reset = 0;
            end
        join
        abort_at = -1;
        aborting = 0;
        check(!got_response, "frame cut by receive reset not answered");
        check(pushes == pushes_before + 1, "frame cut by receive reset did nothing");
        exchange(80000);
        check_header(WRITE, sequence_number, OK, 0, PUSH_ADDRESS, "retry after receive reset");
        check(pushes == pushes_before + 2, "cache cleared by receive reset");

        // a frame in the first cycle after a receive reset
        @(posedge clk_eth_rx);
        eth_rx_reset = 1;
        repeat (20) @(posedge clk_eth_rx);
        eth_rx_reset = 0;
        read_request(16'h1000, 4, "read right after receive reset");

        // transmit reset in the middle of a long response, then a retry
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 256, 16'h2000);
        finish_frame(0, 1);
        fork
            exchange(80000);
            begin
                wait (in_frame && line_length > 200);
                @(posedge clk_eth_tx);
                eth_tx_reset = 1;
                repeat (2) @(posedge clk_eth_tx);
                eth_tx_reset = 0;
            end
        join
        check(!got_response || response_bad, "response cut by transmit reset");
        exchange(80000);
        check_header(READ, sequence_number, OK, 256, 16'h2000, "retry after transmit reset");
        data_good = got_response;
        for (i = 0; i < 256 && got_response; i = i + 1)
            if (response_word(24 + 4 * i) !== core_memory[16'h2000 + i])
                data_good = 0;
        check(data_good, "retry after transmit reset: read data");

        // a request right after a transmit reset
        @(posedge clk_eth_tx);
        eth_tx_reset = 1;
        @(posedge clk_eth_tx);
        eth_tx_reset = 0;
        read_request(16'h0000, 2, "read right after transmit reset");

        // control reset in the middle of a request
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, READ, sequence_number, 256, 16'h2000);
        finish_frame(0, 1);
        fork
            exchange(20000);
            begin
                wait (dut.engine.state == 4'd7);
                @(posedge clk_ctrl);
                ctrl_reset = 1;
                repeat (2) @(posedge clk_ctrl);
                ctrl_reset = 0;
            end
        join
        check(!got_response, "request cut by control reset not answered");
        @(posedge clk_ctrl);
        ctrl_reset = 1;
        repeat (2) @(posedge clk_ctrl);
        ctrl_reset = 0;
        read_request(16'h0000, 1, "read right after control reset");

        // PHY management: a write, a read back and the status bits
        write_one(MDIO_COMMAND, mdio_command(0, PHY_ADDRESS, 5'd4, 16'hA5C3), "MDIO write");
        read_one(MDIO_STATUS, "MDIO status during a frame");
        check(read_value[16] === 1'b1, "MDIO busy during a frame");
        mdio_wait("MDIO write");
        check(phy_registers[4] == 16'hA5C3, "MDIO write reached the PHY register");
        write_one(MDIO_COMMAND, mdio_command(1, PHY_ADDRESS, 5'd4, 16'h0000), "MDIO read");
        mdio_wait("MDIO read");
        check(read_value[15:0] == 16'hA5C3 && read_value[18:17] == 2'b00, "MDIO read data");
        read_one(MDIO_COMMAND, "MDIO command read back");
        check(read_value == mdio_command(1, PHY_ADDRESS, 5'd4, 16'h0000), "MDIO command read back");

        // a second command while the first runs is ignored
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE_LIST, sequence_number, 2, 0);
        put_pair(MDIO_COMMAND, mdio_command(0, PHY_ADDRESS, 5'd5, 16'h1111));
        put_pair(MDIO_COMMAND, mdio_command(0, PHY_ADDRESS, 5'd6, 16'h2222));
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE_LIST, sequence_number, OK, 0, 0, "MDIO commands back to back");
        mdio_wait("MDIO commands back to back");
        check(phy_registers[5] == 16'h1111 && phy_registers[6] == 16'h0000 && read_value[17] === 1'b1,
              "MDIO command while busy ignored");
        read_one(MDIO_COMMAND, "MDIO command after one was ignored");
        check(read_value == mdio_command(0, PHY_ADDRESS, 5'd5, 16'h1111), "MDIO command keeps the one taken");

        // no PHY at another address
        write_one(MDIO_COMMAND, mdio_command(1, 5'd7, 5'd1, 16'h0000), "MDIO read of an absent PHY");
        mdio_wait("MDIO read of an absent PHY");
        check(read_value[18] === 1'b1 && read_value[17] === 1'b0 && read_value[15:0] == 16'hFFFF,
              "MDIO absent PHY flagged");
        check(mdio_frames == 3 && contention == 0, "MDIO frames seen by the PHY");

        // core reset from the host: the answer goes out first, writes of the
        // same request land before the reset, and a request sent at once
        // runs after it
        read_one(DOMAIN_RESET, "DOMAIN_RESET read");
        check(read_value == 32'd0, "DOMAIN_RESET reads zero");

        // a write burst across the local registers resets nothing
        core_before = core_resets;
        ctrl_before = ctrl_resets;
        tx_before = tx_resets;
        write_request(16'h0003, 32, 32'h00070007, "burst over the local registers");
        mdio_wait("burst over the local registers");
        #30000;
        check(core_resets == core_before && ctrl_resets == ctrl_before && tx_resets == tx_before,
              "DOMAIN_RESET without its key ignored");
        scratch_value = 32'h00070007;
        core_before = core_resets;
        ctrl_before = ctrl_resets;
        tx_before = tx_resets;
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE_LIST, sequence_number, 3, 0);
        put_pair(16'h1200, 32'h600D0001);
        put_pair(DOMAIN_RESET, RESET_KEY | 32'd1);
        put_pair(16'h1201, 32'h600D0002);
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE_LIST, sequence_number, OK, 0, 0, "core reset request");
        answer_end = response_end;
        check(core_resets == core_before, "reset before the answer left the line");
        write_request(16'h1202, 1, 32'h600D0003, "request right after a core reset request");
        check(core_resets == core_before + 1, "core reset carried out");
        check(core_resets == core_before + 1 && response_end > core_reset_fall, "request after a domain reset answered before it");
        check(response_end - answer_end < 22000.0, "request after a domain reset answered within 22 us");
        $display("request after the core reset request answered %0.0f ns after the answer", response_end - answer_end);
        check(core_reset_rise - answer_end > 15000.0 && core_reset_rise - answer_end < 19000.0,
              "core reset 15 to 19 us after the answer");
        check(core_reset_fall - core_reset_rise > 64 * 15.6 && core_reset_fall - core_reset_rise < 64 * 17.7 + 30.0,
              "core reset length");
        check(core_memory[16'h1200] == 32'h600D0001 && core_memory[16'h1201] == 32'h600D0002,
              "writes of the reset request reached the core");
        check(ctrl_resets == ctrl_before && tx_resets == tx_before, "only the core domain reset");
        $display("core reset %0.0f ns after the answer, %0.0f ns long", core_reset_rise - answer_end,
                 core_reset_fall - core_reset_rise);

        // Ethernet transmit reset from the host
        core_before = core_resets;
        tx_before = tx_resets;
        write_one(DOMAIN_RESET, RESET_KEY | 32'd4, "transmit reset request");
        answer_end = response_end;
        check(tx_resets == tx_before, "reset before the answer left the line");
        read_one(16'h0017, "frames sent after the transmit reset");
        check(tx_resets == tx_before + 1, "transmit reset carried out");
        check(tx_resets == tx_before + 1 && response_end > tx_reset_fall, "request after a domain reset answered before it");
        check(read_value[15:0] == 16'd0, "HOST_TX_FRAMES restarted by the transmit reset");
        check(tx_reset_rise - answer_end > 15000.0 && tx_reset_rise - answer_end < 19000.0,
              "transmit reset 15 to 19 us after the answer");
        check(core_resets == core_before && ctrl_resets == ctrl_before, "only the transmit domain reset");

        // control reset from the host: a request sent at once is dropped and
        // its retry runs once
        write_one(16'h0003, 32'h5C5C1234, "SCRATCH before a control reset");
        tx_before = tx_resets;
        write_one(DOMAIN_RESET, RESET_KEY | 32'd2, "control reset request");
        answer_end = response_end;
        check(ctrl_resets == ctrl_before, "reset before the answer left the line");
        pushes_before = pushes;
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE, sequence_number, 1, PUSH_ADDRESS);
        put_word(32'h00000404);
        finish_frame(0, 1);
        exchange(30000);
        check(!got_response, "request waiting for a control reset dropped");
        check(ctrl_resets == ctrl_before + 1, "control reset carried out");
        check(pushes == pushes_before, "request waiting for a control reset did nothing");
        check(ctrl_reset_rise - answer_end > 15000.0 && ctrl_reset_rise - answer_end < 19000.0,
              "control reset 15 to 19 us after the answer");
        check(ctrl_reset_fall - ctrl_reset_rise < 6 * 17.4, "control reset length");
        exchange(80000);
        check_header(WRITE, sequence_number, OK, 0, PUSH_ADDRESS, "retry after the control reset");
        check(pushes == pushes_before + 1, "retry after the control reset ran once");
        scratch_value = 0;
        read_request(16'h0003, 1, "SCRATCH after the control reset");
        check(core_resets == core_before && tx_resets == tx_before, "only the control domain reset");

        // all three at once: core and transmit together, control last
        core_before = core_resets;
        ctrl_before = ctrl_resets;
        tx_before = tx_resets;
        write_one(DOMAIN_RESET, RESET_KEY | 32'd7, "reset of every domain");
        wait_control_resets(ctrl_before + 1, 40000);
        check(ctrl_resets == ctrl_before + 1, "control reset not carried out");
        check(core_resets == core_before + 1 && tx_resets == tx_before + 1, "core and transmit resets carried out");
        check(tx_reset_rise - core_reset_rise < 20.0 && core_reset_rise - tx_reset_rise < 20.0,
              "core and transmit resets together");
        check(ctrl_reset_rise > core_reset_rise + 64 * 16.0, "control reset after the others");
        read_request(16'h0000, 1, "read after resetting every domain");

        // a control reset waits for a running MDIO frame
        ctrl_before = ctrl_resets;
        sequence_number = sequence_number + 1;
        start_request(DUT_MAC, ETHER_TYPE, 1, WRITE_LIST, sequence_number, 2, 0);
        put_pair(MDIO_COMMAND, mdio_command(0, PHY_ADDRESS, 5'd9, 16'h0BAD));
        put_pair(DOMAIN_RESET, RESET_KEY | 32'd2);
        finish_frame(0, 1);
        exchange(80000);
        check_header(WRITE_LIST, sequence_number, OK, 0, 0, "control reset during an MDIO frame");
        wait_control_resets(ctrl_before + 1, 80000);
        check(ctrl_resets == ctrl_before + 1, "control reset carried out");
        check(phy_registers[9] == 16'h0BAD && mdio_frame_end < ctrl_reset_rise,
              "control reset waited for the MDIO frame");
        read_request(16'h0000, 1, "read after the control reset");

        // lost answers to reset requests, retried across the reset
        retried_reset(3'b100, "retried transmit reset");
        retried_reset(3'b101, "retried core and transmit reset");
        retried_control_reset;
        read_request(16'h0000, 1, "read after the retried resets");

        // counters read in every cycle across receive and transmit resets
        torn_receive_counters;
        torn_transmit_counters;

        // answers queued by a host that does not wait, then DOMAIN_RESET
        queued_answers;

        // transmit reset started by the limit while clk_eth_tx is stopped
        stopped_transmitter("stopped transmit clock");

        check(min_period >= 400.0, "MDC period");
        check(min_high >= 160.0, "MDC high time");
        check(min_low >= 160.0, "MDC low time");
        check(min_setup >= 10.0 && min_hold >= 10.0, "MDIO setup and hold at the PHY");
        $display("MDC period %0.1f ns, high %0.1f ns, low %0.1f ns, MDIO setup %0.1f ns, hold %0.1f ns",
                 min_period, min_high, min_low, min_setup, min_hold);

        check(short_gaps == 0, "inter-frame gap");
        check(status_word(5) == 0, "no receive overflow");
        sent_word = status_word(7);
        check(sent_word[31:16] == 16'd0, "no transmit underrun");
        $display("%0d responses, %0d frames received, %0d sent since the last transmit reset",
                 responses_seen, status_word(2), sent_word[15:0]);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
