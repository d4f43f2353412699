// Top-level testbench of the emulator against the bit-exact model
`timescale 1ns / 1ps

`ifndef DUT_MODULE
`define DUT_MODULE emulator_top
`endif

module tb_top;

    import host_phy_faults::*;

    import "DPI-C" function void bridge_init(input int lanes, input int verbose, input int corrupt);
    import "DPI-C" function void bridge_set_phase(input int lane, input longint phase_ps);
    import "DPI-C" function void bridge_write(input int chassis, input int address, input int data);
    import "DPI-C" function int bridge_sensitive(input int address);
    import "DPI-C" function void bridge_hold(input int on);
    import "DPI-C" function void bridge_set_latency_match(input int chassis, input int h);
    import "DPI-C" function void bridge_sample_index(input int chassis_request, input int chassis_response,
                                                     input int value);
    import "DPI-C" function int bridge_current_sample(input int chassis);
    import "DPI-C" function void bridge_compare(input int enable);
    import "DPI-C" function void bridge_compare_from(input int chassis);
    import "DPI-C" function void bridge_core_reset(input int chassis);
    import "DPI-C" function int bridge_calibrate_output(input int chassis_from, input int chassis_to);
    import "DPI-C" function void bridge_stream_loss(input int stream, input int chassis);
    import "DPI-C" function void bridge_tick(input int chassis_now);
    import "DPI-C" function int bridge_model_sample();
    import "DPI-C" function int bridge_saturation_count(input int receiver);
    import "DPI-C" function int bridge_model_counter(input int which);
    import "DPI-C" function int bridge_count_sent(input int stream, input int chassis_from, input int chassis_to);
    import "DPI-C" function int bridge_count_kind(input int lane, input int kind, input int chassis_from,
                                                  input int chassis_to);
    import "DPI-C" function void bridge_note_failure(input string text);
    import "DPI-C" function void bridge_line_watch(input int on);
    import "DPI-C" function int bridge_line_scan(input int lane, input longint from_ps, input longint to_ps);
    import "DPI-C" function int bridge_line_output(input int chassis_from, input int chassis_to, input int earliest,
                                                   input int held);
    import "DPI-C" function int bridge_line_restart(input longint from_ps, input longint mute_until_ps, input int sample0,
                                                    input int chassis_to, input int keep_phase, input int old_from);
    import "DPI-C" function string bridge_line_message(input int index);
    import "DPI-C" function real bridge_line_figure(input int which);
    import "DPI-C" function real bridge_figure(input int which);
    import "DPI-C" function int bridge_report();

    localparam int LANES = 24;
    localparam int SLOTS = 6 * LANES;
    localparam int STREAMS = 18;
    localparam int RECEIVERS = 10;
    localparam int BOUNDARY = 2000;
    localparam longint REFERENCE_START_PS = 100_000;
    localparam longint SAMPLE_PS = 50_000;

    // Register addresses
    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] CAPABILITY = 16'h0001;
    localparam logic [15:0] SCRATCH = 16'h0003;
    localparam logic [15:0] HOST_RX_FRAMES = 16'h0012;
    localparam logic [15:0] HOST_REPEATS = 16'h0016;
    localparam logic [15:0] HOST_TX_FRAMES = 16'h0017;
    localparam logic [15:0] DOMAIN_RESET = 16'h0020;
    localparam logic [15:0] MDIO_COMMAND = 16'h0021;
    localparam logic [15:0] MDIO_STATUS = 16'h0022;
    localparam logic [15:0] CORE_CONTROL = 16'h0100;
    localparam logic [15:0] LATENCY_MATCH = 16'h0101;
    localparam logic [15:0] SAMPLE_INDEX = 16'h0102;
    localparam logic [15:0] GENERATION = 16'h0104;
    localparam logic [15:0] COMMIT = 16'h0105;
    localparam logic [15:0] TABLE_CLEAR = 16'h0106;
    localparam logic [15:0] TABLE_ERROR = 16'h0107;
    localparam logic [15:0] KEYFRAME_STATUS = 16'h0108;
    localparam logic [15:0] LATE_COUNT = 16'h0109;
    localparam logic [15:0] KEYFRAME_PUSH = 16'h010C;
    localparam logic [15:0] KEYFRAME_BOUNDARY = 16'h010D;
    localparam logic [15:0] STROBE_TRIM = 16'h010E;
    localparam logic [15:0] UNIT_SOURCE = 16'h0110;
    localparam logic [15:0] NOISE_LEVEL = 16'h0140;
    localparam logic [15:0] SEED_LOW = 16'h0141;
    localparam logic [15:0] SEED_HIGH = 16'h0142;
    localparam logic [15:0] SATURATION_COUNT = 16'h0143;
    localparam logic [15:0] LANE_STATUS = 16'h0180;
    localparam logic [15:0] LOSS_COUNT = 16'h01A0;
    localparam logic [15:0] EXPORT_SOURCE = 16'h01C0;
    localparam logic [15:0] LATENCY_IMPORTS = 16'h01F0;
    localparam logic [15:0] FLAG_COUNT = 16'h0200;
    localparam logic [15:0] LANE_DELAY = 16'h0220;
    localparam logic [15:0] SHADOW_SLOT = 16'h1000;
    localparam logic [15:0] KEYFRAME_GAIN = 16'h2000;

    // Host frames
    localparam logic [47:0] PORT_MAC = 48'h02_00_00_00_00_01;
    localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_AA;
    localparam logic [15:0] ETHER_TYPE = 16'h88B5;
    localparam logic [7:0] READ = 8'h01;
    localparam logic [7:0] WRITE = 8'h02;
    localparam logic [7:0] WRITE_LIST = 8'h03;
    localparam int OK = 0;
    localparam int BAD_VERSION = 1;
    localparam int BAD_OPCODE = 2;
    localparam int BAD_LENGTH = 3;
    localparam int BUSY = 4;
    localparam int NO_ANSWER = -1;

    // Reset domains
    localparam int CORE = 0;
    localparam int CONTROL = 1;
    localparam int ETH_TX = 2;
    localparam int ETH_RX = 3;

    // Chassis reference and sample count
    logic refclk = 1'b0;
    int chassis = -1;

    initial begin
        #(REFERENCE_START_PS / 1000);
        forever begin
            refclk = 1'b1;
            #25;
            refclk = 1'b0;
            #25;
        end
    end

    always @(posedge refclk) begin
        chassis = chassis + 1;
        bridge_tick(chassis);
    end

    function automatic int chassis_at(input longint time_ps);
        return int'((time_ps - REFERENCE_START_PS) / SAMPLE_PS);
    endfunction

    function automatic longint time_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Device under test
    logic board_reset_n = 1'b0;
    wire [17:0] dut_rx;
    wire [17:0] dut_tx;
    wire [3:0] led;

    // register bus as the bench drives it directly
    logic drive_valid = 1'b0;
    logic drive_write = 1'b0;
    logic [15:0] drive_address = '0;
    logic [31:0] drive_data = '0;

`ifdef SYSTEM_ONLY
    wire clk_ctrl;
    wire reset_ctrl;
    wire reg_ready;
    wire reg_read_valid;
    wire [31:0] reg_read_data;
    wire reg_valid = drive_valid;
    wire [15:0] reg_address = drive_address;
    wire clk_eth_tx;
    wire clk_eth_tx_90;
    wire reset_eth_tx;
    wire reset_eth_rx = 1'b0;
    logic core_reset_request = 1'b0;
    logic ctrl_reset_request = 1'b0;
    logic eth_tx_reset_request = 1'b0;

    `DUT_MODULE dut (
        .refclk(refclk),
        .board_reset_n(board_reset_n),
        .node_rx(dut_rx[9:0]),
        .node_tx(dut_tx[9:0]),
        .mesh_a_rx(dut_rx[13:10]),
        .mesh_a_tx(dut_tx[13:10]),
        .mesh_b_rx(dut_rx[17:14]),
        .mesh_b_tx(dut_tx[17:14]),
        .led(led),
        .clk_edge(),
        .clk_core(),
        .clk_ctrl(clk_ctrl),
        .reset_ctrl(reset_ctrl),
        .reg_valid(drive_valid),
        .reg_write(drive_write),
        .reg_address(drive_address),
        .reg_write_data(drive_data),
        .reg_ready(reg_ready),
        .reg_read_valid(reg_read_valid),
        .reg_read_data(reg_read_data),
        .host_status(256'd0),
        .clk_eth_tx(clk_eth_tx),
        .clk_eth_tx_90(clk_eth_tx_90),
        .reset_eth_tx(reset_eth_tx),
        .core_reset_request(core_reset_request),
        .ctrl_reset_request(ctrl_reset_request),
        .eth_tx_reset_request(eth_tx_reset_request)
    );
`else
    wire eth_rxc;
    wire eth_rx_ctl;
    wire [3:0] eth_rxd;
    wire eth_txc;
    wire eth_tx_ctl;
    wire [3:0] eth_txd;
    wire eth_mdc;
    wire eth_mdio;
    wire eth_reset_n;

    `DUT_MODULE dut (
        .refclk(refclk),
        .board_reset_n(board_reset_n),
        .node_rx(dut_rx[9:0]),
        .node_tx(dut_tx[9:0]),
        .mesh_a_rx(dut_rx[13:10]),
        .mesh_a_tx(dut_tx[13:10]),
        .mesh_b_rx(dut_rx[17:14]),
        .mesh_b_tx(dut_tx[17:14]),
        .eth_rxc(eth_rxc),
        .eth_rx_ctl(eth_rx_ctl),
        .eth_rxd(eth_rxd),
        .eth_txc(eth_txc),
        .eth_tx_ctl(eth_tx_ctl),
        .eth_txd(eth_txd),
        .eth_mdc(eth_mdc),
        .eth_mdio(eth_mdio),
        .eth_reset_n(eth_reset_n),
        .led(led)
    );

    host_phy phy (
        .rxc(eth_rxc),
        .rxd(eth_rxd),
        .rx_ctl(eth_rx_ctl),
        .txc(eth_txc),
        .txd(eth_txd),
        .tx_ctl(eth_tx_ctl),
        .phy_reset_n(eth_reset_n)
    );

    mdio_phy #(.ADDRESS(5'd3)) management (
        .mdc(eth_mdc),
        .mdio(eth_mdio)
    );

    // Nets inside emulator_top that the checks watch. The domain reset
    // requests are tied low in the image, so the bench forces them.
    wire clk_ctrl = dut.clk_ctrl;
    wire reset_ctrl = dut.reset_ctrl;
    wire reg_valid = dut.reg_valid;
    wire [15:0] reg_address = dut.reg_address;
    wire reg_ready = dut.reg_ready;
    wire reg_read_valid = dut.reg_read_valid;
    wire [31:0] reg_read_data = dut.reg_read_data;
    wire clk_eth_tx = dut.clk_eth_tx;
    wire reset_eth_tx = dut.reset_eth_tx;
    wire reset_eth_rx = dut.reset_eth_rx;
`endif

    // Far ends: one per lane pair, numbered like the streams
    logic [17:0] far_started = '0;
    longint far_phase [STREAMS];
    int far_mode [STREAMS];
    int far_seed [STREAMS];
    logic [23:0] far_constant [STREAMS];
    logic [17:0] far_mute = '0;
    logic [17:0] far_drop = '0;
    int far_fault [STREAMS];
    int far_fault_chassis [STREAMS];
    logic [17:0] far_aligned;
    int far_realigns [STREAMS];
    int far_losses [STREAMS];
    int far_violations [STREAMS];
    int far_data_words [STREAMS];

    for (genvar lane = 0; lane < STREAMS; lane++) begin : far
        far_end #(.LANE(lane), .REFERENCE_START_PS(REFERENCE_START_PS)) board (
            .rx(dut_tx[lane]),
            .tx(dut_rx[lane]),
            .started(far_started[lane]),
            .phase_ps(far_phase[lane]),
            .data_mode(far_mode[lane]),
            .data_seed(far_seed[lane]),
            .constant_word(far_constant[lane]),
            .send_mute(far_mute[lane]),
            .drop_alignment(far_drop[lane]),
            .fault(far_fault[lane]),
            .fault_chassis(far_fault_chassis[lane]),
            .rx_aligned(far_aligned[lane]),
            .rx_realigns(far_realigns[lane]),
            .rx_losses(far_losses[lane]),
            .rx_violations(far_violations[lane]),
            .data_words_received(far_data_words[lane])
        );
    end

    // Run options
    string case_name = "smoke";
    int long_run = 0;
    int verbose = 0;
    int corrupt = 0;
    int errors = 0;
    // Imports arrive as if a neighbour forwarded its own node input: our node phase, plus the
    // forward time measured on our own export lanes, plus 10 ns of mesh cable.
    localparam longint CABLE_PS = 10_000;
    localparam longint FORWARD_PS = 63_000;
    longint node_phase_ps = 12_000;
    longint mesh_phase_ps = 12_000 + FORWARD_PS + CABLE_PS;
    int run_seed = 1;

    function automatic void error(input string text);
        errors++;
        $display("ERROR at %0t ns (chassis %0d): %s", $time, chassis, text);
        bridge_note_failure(text);
    endfunction

    function automatic void note(input string text);
        $display("[%0d] %s", chassis, text);
    endfunction

    // Domain reset requests
    task automatic reset_request(input int domain, input logic value);
`ifdef SYSTEM_ONLY
        case (domain)
            CORE: core_reset_request = value;
            CONTROL: ctrl_reset_request = value;
            ETH_TX: eth_tx_reset_request = value;
            default: error("emulator_system has no receive reset");
        endcase
`else
        case (domain)
            CORE:
                if (value) force dut.core_reset_request = 1'b1;
                else release dut.core_reset_request;
            CONTROL:
                if (value) force dut.ctrl_reset_request = 1'b1;
                else release dut.ctrl_reset_request;
            ETH_TX:
                if (value) force dut.eth_tx_reset_request = 1'b1;
                else release dut.eth_tx_reset_request;
            // The image has no request for the receive reset alone, so its synchroniser output is forced
            default:
                if (value) force dut.reset_eth_rx = 1'b1;
                else release dut.reset_eth_rx;
        endcase
`endif
    endtask

    // Register transfers. One agent runs every transfer, through the host
    // port or straight on the register bus, so the two paths never overlap.
    typedef struct packed {
        logic [7:0] opcode;
        logic [15:0] address;
        logic [15:0] count;
    } transfer_t;

`ifdef SYSTEM_ONLY
    int use_host = 0;
`else
    int use_host = 1;
`endif
    transfer_t transfer_queue [$];
    logic [31:0] transfer_words [$];
    logic [31:0] transfer_results [$];
    int transfers_issued = 0;
    int transfers_done = 0;

    // The bench takes the register bus from the host port only while the engine is idle
    task automatic direct_bus(input logic enable);
`ifndef SYSTEM_ONLY
        if (enable) begin
            force dut.reg_valid = drive_valid;
            force dut.reg_write = drive_write;
            force dut.reg_address = drive_address;
            force dut.reg_write_data = drive_data;
        end else begin
            release dut.reg_valid;
            release dut.reg_write;
            release dut.reg_address;
            release dut.reg_write_data;
        end
        use_host = !enable;
`endif
    endtask

    // Register bus: drive at the falling edge, the transfer happens at the next rising edge
    task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, input int limit = 200_000);
        int waited;
        waited = 0;
        read_data = '0;
        @(negedge clk_ctrl);
        drive_valid = 1'b1;
        drive_write = write;
        drive_address = address;
        drive_data = data;
        #1;
        while (!reg_ready) begin
            @(negedge clk_ctrl);
            #1;
            waited++;
            if (waited > limit) begin
                error($sformatf("register %04h not accepted", address));
                drive_valid = 1'b0;
                return;
            end
        end
        @(posedge clk_ctrl);
        if (write)
            bridge_write(chassis, int'(address), int'(data));
        @(negedge clk_ctrl);
        drive_valid = 1'b0;
        drive_write = 1'b0;
        if (!write) begin
            waited = 0;
            #1;
            while (!reg_read_valid) begin
                @(negedge clk_ctrl);
                #1;
                waited++;
                if (waited > 20_000) begin
                    error($sformatf("no read data from %04h", address));
                    return;
                end
            end
            read_data = reg_read_data;
        end
    endtask

    task automatic bus_transfer(input transfer_t request, input logic [31:0] words [$]);
        logic [31:0] value;
        transfer_results.delete();
        for (int i = 0; i < int'(request.count); i++) begin
            if (request.opcode == READ) begin
                reg_transfer(1'b0, request.address + 16'(i), 32'd0, value);
                transfer_results.push_back(value);
            end else if (request.opcode == WRITE)
                reg_transfer(1'b1, request.address + 16'(i), words[i], value);
            else
                reg_transfer(1'b1, words[2 * i][15:0], words[2 * i + 1], value);
        end
    endtask

    // Host side of the port
    logic [15:0] host_sequence = 16'h0100;
    int host_retries = 0;
    int host_bad_frames = 0;
    int host_bad_frames_allowed = 0;
    int host_stale = 0;
    int host_request_end = 0;
    int host_answer_start = 0;
    longint host_answer_start_ps = 0;
    logic [7:0] host_last_answer [$];

    // Counters the port should show, kept as the bench sends and receives
    int expect_rx_frames = 0;
    int expect_rx_errors = 0;
    int expect_rx_ignored = 0;
    int expect_rx_overflows = 0;
    int expect_repeats = 0;
    int expect_tx_frames = 0;
    int expect_tx_cut = 0;

`ifndef SYSTEM_ONLY
    task automatic build_request_body(output logic [7:0] frame [$], input logic [7:0] opcode, input logic [15:0] sequence_number,
                                 input logic [15:0] count, input logic [15:0] address, input logic [31:0] words [$],
                                 input logic [7:0] version = 8'd1, input logic [47:0] destination = PORT_MAC,
                                 input logic [15:0] ether_type = ETHER_TYPE, input int pad_to = 60);
        frame.delete();
        for (int i = 5; i >= 0; i--)
            frame.push_back(destination[8 * i +: 8]);
        for (int i = 5; i >= 0; i--)
            frame.push_back(HOST_MAC[8 * i +: 8]);
        frame.push_back(ether_type[15:8]);
        frame.push_back(ether_type[7:0]);
        frame.push_back(version);
        frame.push_back(opcode);
        frame.push_back(sequence_number[15:8]);
        frame.push_back(sequence_number[7:0]);
        frame.push_back(count[15:8]);
        frame.push_back(count[7:0]);
        frame.push_back(opcode == WRITE_LIST ? 8'h00 : address[15:8]);
        frame.push_back(opcode == WRITE_LIST ? 8'h00 : address[7:0]);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        if (opcode == WRITE_LIST) begin
            for (int i = 0; i + 1 < words.size(); i += 2) begin
                frame.push_back(words[i][15:8]);
                frame.push_back(words[i][7:0]);
                frame.push_back(8'h00);
                frame.push_back(8'h00);
                for (int b = 3; b >= 0; b--)
                    frame.push_back(words[i + 1][8 * b +: 8]);
            end
        end else begin
            foreach (words[i])
                for (int b = 3; b >= 0; b--)
                    frame.push_back(words[i][8 * b +: 8]);
        end
        while (frame.size() < pad_to)
            frame.push_back(8'h00);
    endtask

    task automatic host_send_body(input logic [7:0] frame [$], input int faults = 0, input int gap = 12,
                             input logic wait_sent = 1'b1);
        phy.send(frame, faults, gap);
        if (wait_sent) begin
            while (phy.line_busy())
                #8;
            host_request_end = chassis;
        end
    endtask

    // Next well-formed frame from the port. Malformed ones are counted and dropped.
    task automatic host_next_answer_body(input longint timeout_ns, output logic [7:0] frame [$], output logic found);
        longint waited;
        int flags;
        longint start_ps;
        found = 1'b0;
        waited = 0;
        while (!found && waited < timeout_ns) begin
            if (phy.frame_lengths.size() == 0) begin
                #50;
                waited += 50;
                continue;
            end
            phy.take_frame(frame, flags, start_ps);
            if (flags != 0) begin
                host_bad_frames++;
                note($sformatf("frame from the port with flags %0h (%0d bytes)", flags, frame.size()));
                continue;
            end
            expect_tx_frames++;
            host_answer_start = chassis_at(start_ps);
            host_answer_start_ps = start_ps;
            found = 1'b1;
        end
    endtask

    // Wait for the answer with this sequence number. Answers to older copies are counted and dropped.
    task automatic host_wait_answer_body(input logic [15:0] sequence_number, input longint timeout_ns,
                                    output logic [7:0] frame [$], output logic found);
        longint deadline_ps;
        longint now_ps;
        deadline_ps = longint'($realtime * 1000.0) + timeout_ns * 1000;
        found = 1'b0;
        forever begin
            now_ps = longint'($realtime * 1000.0);
            if (now_ps >= deadline_ps)
                break;
            host_next_answer_body((deadline_ps - now_ps) / 1000, frame, found);
            if (!found)
                break;
            if (frame.size() >= 24 && {frame[16], frame[17]} == sequence_number)
                break;
            host_stale++;
            found = 1'b0;
        end
        if (found)
            host_last_answer = frame;
    endtask


    // Header and data checks of an answer, from the interface
    task automatic check_answer_body(input logic [7:0] frame [$], input logic [7:0] opcode, input logic [15:0] sequence_number,
                                input logic [15:0] count, input logic [15:0] address, output int status,
                                output logic [31:0] data [$]);
        logic [47:0] destination;
        logic [47:0] source;
        logic [15:0] words;
        logic [15:0] expected_words;
        data.delete();
        status = NO_ANSWER;
        if (frame.size() < 24) begin
            error($sformatf("answer of %0d bytes", frame.size()));
            return;
        end
        for (int i = 0; i < 6; i++) begin
            destination = {destination[39:0], frame[i]};
            source = {source[39:0], frame[6 + i]};
        end
        if (destination != HOST_MAC || source != PORT_MAC)
            error($sformatf("answer from %012h to %012h", source, destination));
        if ({frame[12], frame[13]} != ETHER_TYPE || frame[14] != 8'd1 || frame[15] != (opcode | 8'h80))
            error($sformatf("answer type %02h%02h version %0d opcode %02h to opcode %02h", frame[12], frame[13],
                            frame[14], frame[15], opcode));
        if ({frame[16], frame[17]} != sequence_number)
            error($sformatf("answer to sequence %0d, expected %0d", {frame[16], frame[17]}, sequence_number));
        status = int'(frame[18]);
        words = {frame[20], frame[21]};
        expected_words = opcode == READ && status == OK ? count : 16'd0;
        if (frame[19] != 8'd0 || words != expected_words || {frame[22], frame[23]} != address)
            error($sformatf("answer status %0d byte 19 %02h count %0d address %04h, expected count %0d address %04h",
                            status, frame[19], words, {frame[22], frame[23]}, expected_words, address));
        if (frame.size() < 24 + 4 * int'(words)) begin
            error($sformatf("answer of %0d bytes carries %0d words", frame.size(), words));
            return;
        end
        for (int i = 0; i < int'(words); i++)
            data.push_back({frame[24 + 4 * i], frame[25 + 4 * i], frame[26 + 4 * i], frame[27 + 4 * i]});
    endtask

    task automatic raw_exchange_body(input logic [7:0] frame [$], input int faults, input int expect_status,
                                input logic [7:0] opcode, input logic [15:0] count, input logic [15:0] address,
                                output logic [31:0] data [$]);
        logic [7:0] answer [$];
        logic found;
        int status;
        logic [15:0] sequence_number;
        sequence_number = {frame[16], frame[17]};
        host_send_body(frame, faults);
        host_wait_answer_body(sequence_number, expect_status == NO_ANSWER ? 15_000 : 60_000, answer, found);
        data.delete();
        if (!found) begin
            if (expect_status != NO_ANSWER)
                error($sformatf("no answer to sequence %0d, expected status %0d", sequence_number, expect_status));
            return;
        end
        if (expect_status == NO_ANSWER) begin
            error($sformatf("answer to sequence %0d, which should have been dropped", sequence_number));
            return;
        end
        check_answer_body(answer, opcode, sequence_number, count, address, status, data);
        if (status != expect_status)
            error($sformatf("sequence %0d answered with status %0d, expected %0d", sequence_number, status, expect_status));
    endtask

    // One process runs every frame-level step, so each body exists once in the
    // generated code. The wrappers below queue a step and wait for it.
    localparam int PORT_BUILD = 0;
    localparam int PORT_SEND = 1;
    localparam int PORT_NEXT = 2;
    localparam int PORT_WAIT = 3;
    localparam int PORT_CHECK = 4;
    localparam int PORT_EXCHANGE = 5;

    int port_step;
    logic port_busy = 1'b0;
    int port_requests = 0;
    int port_done = 0;
    logic [7:0] port_frame [$];
    logic [7:0] port_opcode;
    logic [15:0] port_sequence;
    logic [15:0] port_count;
    logic [15:0] port_address;
    logic [31:0] port_words [$];
    logic [7:0] port_version;
    logic [47:0] port_destination;
    logic [15:0] port_ether_type;
    int port_pad;
    int port_faults;
    int port_gap;
    logic port_wait_sent;
    longint port_timeout;
    logic port_found;
    int port_status;
    logic [31:0] port_data [$];

    initial
        forever begin
            wait (port_requests > port_done);
            case (port_step)
                PORT_BUILD:
                    build_request_body(port_frame, port_opcode, port_sequence, port_count, port_address, port_words,
                                       port_version, port_destination, port_ether_type, port_pad);
                PORT_SEND:
                    host_send_body(port_frame, port_faults, port_gap, port_wait_sent);
                PORT_NEXT:
                    host_next_answer_body(port_timeout, port_frame, port_found);
                PORT_WAIT:
                    host_wait_answer_body(port_sequence, port_timeout, port_frame, port_found);
                PORT_CHECK:
                    check_answer_body(port_frame, port_opcode, port_sequence, port_count, port_address, port_status,
                                      port_data);
                default:
                    raw_exchange_body(port_frame, port_faults, port_status, port_opcode, port_count, port_address,
                                      port_data);
            endcase
            port_done++;
        end

    task automatic port_acquire();
        while (port_busy)
            wait (!port_busy);
        port_busy = 1'b1;
    endtask

    task automatic port_run(input int step);
        port_step = step;
        port_requests++;
        wait (port_done == port_requests);
        port_busy = 1'b0;
    endtask

    task automatic build_request(output logic [7:0] frame [$], input logic [7:0] opcode,
                                 input logic [15:0] sequence_number, input logic [15:0] count,
                                 input logic [15:0] address, input logic [31:0] words [$],
                                 input logic [7:0] version = 8'd1, input logic [47:0] destination = PORT_MAC,
                                 input logic [15:0] ether_type = ETHER_TYPE, input int pad_to = 60);
        port_acquire();
        port_opcode = opcode;
        port_sequence = sequence_number;
        port_count = count;
        port_address = address;
        port_words = words;
        port_version = version;
        port_destination = destination;
        port_ether_type = ether_type;
        port_pad = pad_to;
        port_run(PORT_BUILD);
        frame = port_frame;
    endtask

    // Callers must own the port: the agent does between transfers, and a case does while
    // no transfer is pending.
    task automatic host_send(input logic [7:0] frame [$], input int faults = 0, input int gap = 12,
                             input logic wait_sent = 1'b1);
        port_acquire();
        port_frame = frame;
        port_faults = faults;
        port_gap = gap;
        port_wait_sent = wait_sent;
        port_run(PORT_SEND);
    endtask

    task automatic host_next_answer(input longint timeout_ns, output logic [7:0] frame [$], output logic found);
        port_acquire();
        port_timeout = timeout_ns;
        port_run(PORT_NEXT);
        frame = port_frame;
        found = port_found;
    endtask

    task automatic host_wait_answer(input logic [15:0] sequence_number, input longint timeout_ns,
                                    output logic [7:0] frame [$], output logic found);
        port_acquire();
        port_sequence = sequence_number;
        port_timeout = timeout_ns;
        port_run(PORT_WAIT);
        frame = port_frame;
        found = port_found;
    endtask

    task automatic check_answer(input logic [7:0] frame [$], input logic [7:0] opcode,
                                input logic [15:0] sequence_number, input logic [15:0] count,
                                input logic [15:0] address, output int status, output logic [31:0] data [$]);
        port_acquire();
        port_frame = frame;
        port_opcode = opcode;
        port_sequence = sequence_number;
        port_count = count;
        port_address = address;
        port_run(PORT_CHECK);
        status = port_status;
        data = port_data;
    endtask

    // Frames a host or a bad line can send, and what the port must do with each
    task automatic raw_exchange(input logic [7:0] frame [$], input int faults, input int expect_status,
                                input logic [7:0] opcode, input logic [15:0] count, input logic [15:0] address,
                                output logic [31:0] data [$]);
        port_acquire();
        port_frame = frame;
        port_faults = faults;
        port_status = expect_status;
        port_opcode = opcode;
        port_count = count;
        port_address = address;
        port_run(PORT_EXCHANGE);
        data = port_data;
    endtask

    function automatic logic [15:0] next_sequence();
        next_sequence = host_sequence;
        host_sequence++;
    endfunction
`endif

    task automatic host_transfer(input transfer_t request, input logic [31:0] words [$]);
`ifndef SYSTEM_ONLY
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [31:0] data [$];
        logic [15:0] sequence_number;
        logic found;
        logic hold;
        int status;
        longint timeout_ns;

        sequence_number = host_sequence;
        host_sequence++;
        build_request(frame, request.opcode, sequence_number, request.count, request.address, words);
        timeout_ns = 30_000 + 500 * longint'(request.count);
        transfer_results.delete();
        status = NO_ANSWER;
        hold = 1'b0;
        if (request.opcode == WRITE)
            for (int i = 0; i < int'(request.count); i++)
                hold |= bridge_sensitive(int'(request.address) + i) != 0;
        else if (request.opcode == WRITE_LIST)
            for (int i = 0; i + 1 < words.size(); i += 2)
                hold |= bridge_sensitive(int'(words[i][15:0])) != 0;
        if (hold)
            bridge_hold(1);

        // BUSY counts as no answer: retry with the same sequence number
        for (int attempt = 0; attempt < 6; attempt++) begin
            if (attempt > 0) begin
                host_retries++;
                note($sformatf("host retries sequence %0d (%s)", sequence_number, status == BUSY ? "BUSY" : "no answer"));
            end
            host_send(frame);
            expect_rx_frames++;
            host_wait_answer(sequence_number, timeout_ns, answer, found);
            if (!found) begin
                status = NO_ANSWER;
                continue;
            end
            check_answer(answer, request.opcode, sequence_number, request.count,
                         request.opcode == WRITE_LIST ? 16'd0 : request.address, status, data);
            if (status != BUSY)
                break;
        end
        if (status != OK) begin
            error($sformatf("request %0d (opcode %0d, address %04h, count %0d) ended with status %0d", sequence_number,
                            request.opcode, request.address, request.count, status));
            bridge_hold(0);
            return;
        end

        // The model sees the writes when their answer arrives
        if (request.opcode == READ)
            transfer_results = data;
        else if (request.opcode == WRITE)
            foreach (words[i])
                bridge_write(chassis, int'(request.address) + i, int'(words[i]));
        else
            for (int i = 0; i + 1 < words.size(); i += 2)
                bridge_write(chassis, int'(words[i][15:0]), int'(words[i + 1]));
        bridge_hold(0);
`endif
    endtask

    initial begin : transfer_agent
        transfer_t request;
        logic [31:0] words [$];
        int count;
        forever begin
            wait (transfer_queue.size() > 0);
            request = transfer_queue.pop_front();
            count = request.opcode == WRITE_LIST ? 2 * int'(request.count)
                    : request.opcode == WRITE ? int'(request.count) : 0;
            words.delete();
            repeat (count)
                words.push_back(transfer_words.pop_front());
            if (use_host)
                host_transfer(request, words);
            else
                bus_transfer(request, words);
            transfers_done++;
        end
    end

    task automatic transfer(input logic [7:0] opcode, input logic [15:0] address, input int count,
                            input logic [31:0] words [$], output logic [31:0] results [$]);
        int ticket;
        ticket = transfers_issued++;
        transfer_queue.push_back('{opcode, address, 16'(count)});
        foreach (words[i])
            transfer_words.push_back(words[i]);
        wait (transfers_done > ticket);
        results = transfer_results;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] words [$];
        logic [31:0] unused [$];
        words.push_back(data);
        transfer(WRITE, address, 1, words, unused);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic [31:0] words [$];
        logic [31:0] results [$];
        transfer(READ, address, 1, words, results);
        data = results.size() > 0 ? results[0] : 32'd0;
    endtask

    // Consecutive addresses, up to 256 words a frame
    task automatic write_block(input logic [15:0] address, input logic [31:0] words [$]);
        logic [31:0] part [$];
        logic [31:0] unused [$];
        for (int first = 0; first < words.size(); first += 256) begin
            part = words[first:(first + 256 < words.size() ? first + 255 : words.size() - 1)];
            transfer(WRITE, address + 16'(first), part.size(), part, unused);
        end
    endtask

    task automatic read_block(input logic [15:0] address, input int count, output logic [31:0] values [$]);
        logic [31:0] none [$];
        logic [31:0] part [$];
        values.delete();
        for (int first = 0; first < count; first += 256) begin
            transfer(READ, address + 16'(first), count - first > 256 ? 256 : count - first, none, part);
            values = {values, part};
        end
    endtask

    function automatic void put(ref logic [31:0] pairs [$], input logic [15:0] address, input logic [31:0] data);
        pairs.push_back(32'(address));
        pairs.push_back(data);
    endfunction

    // Address and data pairs, up to 186 a frame
    task automatic write_pairs(input logic [31:0] pairs [$]);
        logic [31:0] part [$];
        logic [31:0] unused [$];
        for (int first = 0; first < pairs.size(); first += 372) begin
            part = pairs[first:(first + 372 < pairs.size() ? first + 371 : pairs.size() - 1)];
            transfer(WRITE_LIST, 16'd0, part.size() / 2, part, unused);
        end
    endtask

    // No transfer while the logic behind the port is in reset. led[0] shows the core out of
    // reset, and the specification lets core accesses through for six clk_ctrl cycles after
    // a core reset starts.
    logic core_offer = 1'b0;
    int core_reset_cycles = 0;

    always @(negedge clk_ctrl) begin
        #1;
        if (reset_ctrl === 1'b1 && reg_ready === 1'b1)
            error("reg_ready high while the control domain is in reset");
        core_offer = reg_valid && reg_ready && reg_address >= 16'h0100 && led[0] === 1'b0;
    end

    always @(posedge clk_ctrl) begin
        core_reset_cycles = led[0] === 1'b0 ? core_reset_cycles + 1 : 0;
        if (core_offer && led[0] === 1'b0 && core_reset_cycles > 6)
            error($sformatf("register %04h accepted %0d cycles into a core reset", reg_address, core_reset_cycles));
    end

    // Sample timing
    task automatic wait_chassis(input int count);
        repeat (count) @(posedge refclk);
    endtask

    function automatic int dut_sample();
        return bridge_current_sample(chassis);
    endfunction

    task automatic wait_sample(input int sample);
        while (dut_sample() < sample)
            @(posedge refclk);
    endtask

    // Through the host port the read falls between the end of the request and the start of its answer
    task automatic read_sample_index();
        logic [31:0] value;
        int requested;
        requested = chassis;
        read_register(SAMPLE_INDEX, value);
        if (use_host)
            bridge_sample_index(host_request_end, (host_request_end + host_answer_start) / 2, int'(value));
        else
            bridge_sample_index(requested, chassis, int'(value));
        if (verbose)
            note($sformatf("SAMPLE_INDEX %0d", value));
    endtask

    // Tables and keyframes
    logic [31:0] table_entry [SLOTS];
    int gain_real [SLOTS];
    int gain_imag [SLOTS];
    int gain_shift [SLOTS];
    int gain_written [SLOTS];
    int generation = 0;

    task automatic read_table(input string name);
        int file;
        int count;
        int slot, receiver, unit, copy, delay, is_new;
        string line;
        for (int s = 0; s < SLOTS; s++)
            table_entry[s] = 32'd0;
        file = $fopen({`CASE_DIR, "/", name}, "r");
        if (file == 0) begin
            error({"cannot open table ", name});
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() == 0 || line[0] == "#")
                continue;
            count = $sscanf(line, "%d %d %d %d %d %d", slot, receiver, unit, copy, delay, is_new);
            if (count != 6)
                continue;
            table_entry[slot] = {9'd0, delay[9:0], copy[1:0], unit[4:0], receiver[3:0], is_new[0], 1'b1};
        end
        $fclose(file);
    endtask

    // TABLE_CLEAR, the slots and GENERATION go in one list, as the packer writes them
    task automatic load_shadow_body(input int new_generation);
        logic [31:0] value;
        logic [31:0] pairs [$];
        put(pairs, TABLE_CLEAR, 32'd1);
        for (int s = 0; s < SLOTS; s++)
            if (table_entry[s][0])
                put(pairs, SHADOW_SLOT + 16'(s), table_entry[s]);
        put(pairs, GENERATION, 32'({8'(new_generation), 8'd0}));
        write_pairs(pairs);

        // SHADOW_SLOT is write-only, so the table is checked through the
        // loader's error bits and, later, the output comparison.
        read_register(TABLE_ERROR, value);
        if (value != 0)
            error($sformatf("TABLE_ERROR %08h after loading a legal table", value));
        write_register(COMMIT, 32'd1);
    endtask

    // Long tasks run in their own process and callers wait for them. Verilator would
    // otherwise inline every call into the case coroutine, which takes gcc minutes to compile.
    int load_shadow_new_generation;
    int load_shadow_requests = 0;
    int load_shadow_done = 0;

    initial
        forever begin
            wait (load_shadow_requests > load_shadow_done);
            load_shadow_body(load_shadow_new_generation);
            load_shadow_done++;
        end

    task automatic load_shadow(input int new_generation);
        load_shadow_new_generation = new_generation;
        load_shadow_requests++;
        wait (load_shadow_done == load_shadow_requests);
    endtask

    // A push copies the staged gains over 3 x SLOTS core cycles, and a gain written
    // meanwhile may or may not reach the keyframe, so new gains wait 4 us after a push.
    longint last_push_ps = -10_000_000;

    function automatic void note_push();
        last_push_ps = longint'($realtime * 1000.0);
    endfunction

    // Gains that changed since the last push, in runs of consecutive slots
    task automatic write_staged_gains();
        logic [31:0] run [$];
        int first;
        while (longint'($realtime * 1000.0) < last_push_ps + 4_000_000)
            #100;
        for (int s = 0; s <= SLOTS; s++) begin
            if (s < SLOTS && gain_written[s] != 1) begin
                if (run.size() == 0)
                    first = s;
                run.push_back({10'd0, 4'(gain_shift[s]), 18'(gain_real[s])});
                run.push_back({14'd0, 18'(gain_imag[s])});
                gain_written[s] = 1;
            end else if (run.size() > 0) begin
                write_block(KEYFRAME_GAIN + 16'(2 * first), run);
                run.delete();
            end
        end
    endtask

    task automatic push_keyframe_body(input int keyframe_generation, input int boundary, input int flags);
        logic [31:0] value;
        logic [31:0] pairs [$];
        write_staged_gains();
        if ((flags & 1) == 0 && dut_sample() > boundary * BOUNDARY - 300)
            error($sformatf("keyframe for boundary %0d pushed too late (sample %0d)", boundary, dut_sample()));
        put(pairs, KEYFRAME_BOUNDARY, 32'(boundary));
        put(pairs, KEYFRAME_PUSH, 32'({8'(SLOTS), 8'(keyframe_generation)}));
        write_pairs(pairs);
        note_push();
        read_register(KEYFRAME_STATUS, value);
        if ((flags & 2) != 0) begin
            wait_chassis(20);
            note($sformatf("push of generation %0d for boundary %0d %s, %0d queued", keyframe_generation, boundary,
                           value[8] ? "refused" : "taken", value[2:0]));
            if (value[8] != (bridge_model_counter(7) != 0))
                error($sformatf("keyframe push for boundary %0d %s, %0d queued, and %s by the model (%0d queued)",
                                boundary, value[8] ? "refused" : "taken", value[2:0],
                                bridge_model_counter(7) != 0 ? "refused" : "taken", bridge_model_counter(6)));
            if (value[8])
                push_refusals++;
        end else if (value[8])
            error($sformatf("keyframe push for boundary %0d refused, %0d queued (model %0d queued)", boundary,
                            value[2:0], bridge_model_counter(6)));
        if (value[8])
            write_register(KEYFRAME_STATUS, 32'h100);
    endtask

    int push_refusals = 0;
    int push_keyframe_generation;
    int push_keyframe_boundary;
    int push_keyframe_flags;
    int push_keyframe_requests = 0;
    int push_keyframe_done = 0;

    initial
        forever begin
            wait (push_keyframe_requests > push_keyframe_done);
            push_keyframe_body(push_keyframe_generation, push_keyframe_boundary, push_keyframe_flags);
            push_keyframe_done++;
        end

    // flags: 1 the push may be late, 2 the push may be refused if the model refuses it too
    task automatic push_keyframe(input int keyframe_generation, input int boundary, input int flags = 0);
        push_keyframe_generation = keyframe_generation;
        push_keyframe_boundary = boundary;
        push_keyframe_flags = flags;
        push_keyframe_requests++;
        wait (push_keyframe_done == push_keyframe_requests);
    endtask

    task automatic set_gain(input int slot, input int real_part, input int imag_part, input int shift);
        if (gain_real[slot] != real_part || gain_imag[slot] != imag_part || gain_shift[slot] != shift)
            gain_written[slot] = 0;
        gain_real[slot] = real_part;
        gain_imag[slot] = imag_part;
        gain_shift[slot] = shift;
    endtask

    // random complex gains with shifts low_shift to low_shift + 4
    task automatic random_gains(input int low_shift = 2);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, $urandom_range(0, 131070) - 65535, $urandom_range(0, 131070) - 65535,
                     $urandom_range(low_shift, low_shift + 4));
    endtask

    // Board reset, then the PHY link and the control domain
    task automatic power_up();
        board_reset_n = 1'b0;
        #2000;
        board_reset_n = 1'b1;
        wait (reset_ctrl === 1'b0);
`ifndef SYSTEM_ONLY
        if (use_host)
            wait (phy.link_up === 1'b1);
`endif
    endtask

    // Bring-up
    task automatic start_body(input logic far_first);
        logic [31:0] value;
        logic [31:0] values [$];
        logic [31:0] pairs [$];
        int waited;

        for (int lane = 0; lane < STREAMS; lane++) begin
            far_phase[lane] = lane < 10 ? node_phase_ps : mesh_phase_ps;
            bridge_set_phase(lane, far_phase[lane]);
            far_seed[lane] = run_seed;
        end
        far_started = far_first ? '1 : '0;
        power_up();

        read_block(ID, 2, values);
        if (values[0] != 32'h43454D55)
            error($sformatf("ID reads %08h", values[0]));
        if (values[1][7:0] != 8'(LANES) || values[1][15:8] != 8'(SLOTS) || values[1][19:16] != 4'd10
                || values[1][24:20] != 5'd18)
            error($sformatf("CAPABILITY reads %08h", values[1]));

        wait (led[0] === 1'b1);
        read_sample_index();
        for (int k = 0; k < RECEIVERS; k++)
            put(pairs, NOISE_LEVEL + 16'(4 * k), 32'(16384 + 4096 * k));
        for (int e = 0; e < 8; e++)
            put(pairs, EXPORT_SOURCE + 16'(e), 32'(e));
        write_pairs(pairs);
        read_block(NOISE_LEVEL, 4 * RECEIVERS, values);
        for (int k = 0; k < RECEIVERS; k++)
            if (values[4 * k] != {10'd0, 4'd0, 18'(16384 + 4096 * k)})
                error($sformatf("NOISE_LEVEL[%0d] reads %08h after writing %08h", k, values[4 * k],
                                16384 + 4096 * k));

        if (!far_first) begin
            wait_chassis(300);
            note("far ends start");
            far_started = '1;
        end

        // every lane aligned at both ends
        waited = 0;
        forever begin
            logic all;
            all = far_aligned[9:0] == '1 && far_aligned[17:10] == '1;
            if (all) begin
                read_block(LANE_STATUS, STREAMS, values);
                for (int lane = 0; lane < STREAMS; lane++)
                    all = all && values[lane][0];
            end
            if (all)
                break;
            wait_chassis(20);
            waited += 20;
            if (waited > 4000) begin
                error($sformatf("lanes not aligned after %0d samples (far ends %05h)", waited, far_aligned));
                read_block(LANE_STATUS, STREAMS, values);
                for (int lane = 0; lane < STREAMS; lane++)
                    note($sformatf("LANE_STATUS[%0d] = %08h", lane, values[lane]));
                return;
            end
        end
        note($sformatf("all lanes aligned at sample %0d", dut_sample()));
        read_block(LANE_STATUS, STREAMS, values);
        for (int lane = 0; lane < STREAMS; lane++)
            if (verbose || lane == 0 || lane == 10)
                note($sformatf("LANE_STATUS[%0d] = %08h (bit offset %0d, arrival cycle %0d)", lane, values[lane],
                               values[lane][8:4], values[lane][14:12]));

        // latency match from the measured import arrival
        waited = 0;
        do begin
            read_register(LATENCY_MATCH, value);
            wait_chassis(10);
            waited += 10;
        end while (!value[10] && waited < 2000);
        if (!value[10])
            error($sformatf("latency match never measured (LATENCY_MATCH %08h)", value));
        note($sformatf("LATENCY_MATCH %08h: H in use %0d, measured %0d", value, value[1:0], value[9:8]));
        bridge_set_latency_match(chassis, int'(value[1:0]));
        write_register(CORE_CONTROL, 32'h3);

        // data both ways once the request hold has run out
        waited = 0;
        while (!data_flowing() && waited < 6000) begin
            wait_chassis(20);
            waited += 20;
        end
        if (!data_flowing()) begin
            error("no data words from the emulator or the far ends");
            return;
        end
        wait_chassis(50);
        settle_far_ends();
        if (!calibrate(50))
            return;
        read_register(LATENCY_MATCH, value);
        bridge_set_latency_match(chassis, int'(value[1:0]));
    endtask

    logic start_far_first;
    int start_requests = 0;
    int start_done = 0;

    initial
        forever begin
            wait (start_requests > start_done);
            start_body(start_far_first);
            start_done++;
        end

    task automatic start(input logic far_first);
        start_far_first = far_first;
        start_requests++;
        wait (start_done == start_requests);
    endtask

    // Export lanes realign once when their source is first set, so far-end counts start after bring-up
    int settled_losses [STREAMS];
    int settled_realigns [STREAMS];
    int settled_violations [STREAMS];
    int expected_losses [STREAMS];

    function automatic void settle_far_ends();
        for (int lane = 0; lane < STREAMS; lane++) begin
            settled_losses[lane] = far_losses[lane];
            settled_realigns[lane] = far_realigns[lane];
            settled_violations[lane] = far_violations[lane];
        end
    endfunction

    function automatic logic data_flowing();
        for (int r = 0; r < RECEIVERS; r++)
            if (far_data_words[r] < 10)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int calibrate(input int window);
        int ok;
        ok = bridge_calibrate_output(chassis - window - 8, chassis - 8);
        if (ok == 0)
            error("receiver words do not follow the noise sequence");
        else
            bridge_compare_from(chassis - window - 8);
        return ok;
    endfunction

    // Commit a table at a boundary with a keyframe of fresh gains
    task automatic commit_at(input string table_name, input int boundary);
        write_staged_gains();
        wait_sample((boundary - 1) * BOUNDARY + 100);
        read_table(table_name);
        generation = (generation + 1) % 256;
        load_shadow(generation);
        push_keyframe(generation, boundary);
        note($sformatf("%s armed for boundary %0d (generation %0d)", table_name, boundary, generation));
    endtask

    task automatic keyframe_at(input int boundary);
        write_staged_gains();
        wait_sample((boundary - 1) * BOUNDARY + 100);
        push_keyframe(generation, boundary);
    endtask

    // First boundary whose keyframe can still be pushed well before its decision sample
    function automatic int next_boundary();
        return (dut_sample() + 1300) / BOUNDARY + 1;
    endfunction

    // Host counters at 0x0012 to 0x0017. The read itself is the last frame received.
    task automatic check_host_counters();
        logic [31:0] values [$];
        int expected [6];
        if (!use_host)
            return;
        read_block(HOST_RX_FRAMES, 6, values);
        expected = '{expect_rx_frames, expect_rx_errors, expect_rx_ignored, expect_rx_overflows, expect_repeats,
                     expect_tx_frames - 1};
        for (int i = 0; i < 6; i++)
            if (values[i][15:0] != 16'(expected[i]))
                error($sformatf("host counter %04h reads %0d, expected %0d", HOST_RX_FRAMES + 16'(i),
                                values[i][15:0], expected[i]));
        if (values[5][31:16] != 16'(expect_tx_cut))
            error($sformatf("HOST_TX_FRAMES shows %0d frames cut short, expected %0d", values[5][31:16],
                            expect_tx_cut));
        note($sformatf("host counters: %0d received, %0d errors, %0d ignored, %0d overflows, %0d repeats, %0d sent, %0d cut",
                       values[0], values[1], values[2], values[3], values[4], values[5][15:0], values[5][31:16]));
    endtask

    // Check the far-end view and the counters at the end of a case
    task automatic finish_checks_body(input int expected_generation);
        logic [31:0] value;
        logic [31:0] values [$];
        wait_chassis(40);
        read_block(LOSS_COUNT, STREAMS, values);
        for (int lane = 0; lane < STREAMS; lane++) begin
            if (values[lane] != 32'(expected_losses[lane]))
                error($sformatf("LOSS_COUNT[%0d] = %0d, expected %0d", lane, values[lane], expected_losses[lane]));
            if (far_losses[lane] != settled_losses[lane] || far_realigns[lane] != settled_realigns[lane]
                    || far_violations[lane] != settled_violations[lane])
                error($sformatf("far end %0d saw %0d code violations, declared %0d losses and realigned %0d times after bring-up",
                                lane, far_violations[lane] - settled_violations[lane],
                                far_losses[lane] - settled_losses[lane], far_realigns[lane] - settled_realigns[lane]));
        end
        read_register(GENERATION, value);
        if (expected_generation >= 0 && value[7:0] != 8'(expected_generation))
            error($sformatf("active generation %0d, expected %0d", value[7:0], expected_generation));
        check_host_counters();
        if (host_retries > 0)
            error($sformatf("host retried %0d times", host_retries));
        if (host_bad_frames > host_bad_frames_allowed)
            error($sformatf("%0d frames from the port were malformed", host_bad_frames));
    endtask

    int finish_checks_expected_generation;
    int finish_checks_requests = 0;
    int finish_checks_done = 0;

    initial
        forever begin
            wait (finish_checks_requests > finish_checks_done);
            finish_checks_body(finish_checks_expected_generation);
            finish_checks_done++;
        end

    task automatic finish_checks(input int expected_generation);
        finish_checks_expected_generation = expected_generation;
        finish_checks_requests++;
        wait (finish_checks_done == finish_checks_requests);
    endtask

    task automatic report_figures();
        real forward_low, forward_high;
        // constant test data cannot tell one sample from the next
        if (far_mode[0] == 1)
            return;
        forward_low = bridge_figure(3);
        forward_high = bridge_figure(4);
        if (bridge_figure(5) > 0)
            note($sformatf("forward node to export pin: %0.3f to %0.3f ns over %0d words, %0d unmatched",
                           forward_low, forward_high, int'(bridge_figure(5)), int'(bridge_figure(6))));
        if (bridge_figure(0) > 0)
            note($sformatf("pin to pin, zero-delay tap: local %0.3f ns, import from its mesh pin %0.3f ns, one hop %0.3f ns",
                           bridge_figure(0), bridge_figure(1), bridge_figure(2)));
    endtask

    // The one-hop figure only means something while the imports arrive where a neighbour would put them
    task automatic check_forward();
        real assumed;
        assumed = real'(mesh_phase_ps - node_phase_ps - CABLE_PS) / 1000.0;
        if (bridge_figure(5) < 100) begin
            error("export lanes forwarded too few node words");
            return;
        end
        if (bridge_figure(6) > 0)
            error($sformatf("export lanes sent %0d data words that their source never sent (chassis %0d to %0d)",
                            int'(bridge_figure(6)), int'(bridge_figure(10)), int'(bridge_figure(11))));
        if (bridge_figure(4) - bridge_figure(3) > 0.01)
            error("forward time varies from word to word");
        if (bridge_figure(3) < assumed - 4.2 || bridge_figure(3) > assumed + 4.2)
            error($sformatf("forward time %0.3f ns, but the mesh far ends assume %0.3f ns", bridge_figure(3), assumed));
    endtask

    int core_reset_end = 0;

    // led[0] shows the core out of reset, on the clk_core edge where the lanes enter and leave it
    longint core_reset_fall_ps = 0;
    longint core_reset_rise_ps = 0;

    always @(negedge led[0])
        core_reset_fall_ps = time_ps();

    always @(posedge led[0])
        core_reset_rise_ps = time_ps();

    // After a core reset: lanes realign, the outputs are enabled again and the comparison restarts
    task automatic recover_core_reset();
        logic [31:0] value;
        logic [31:0] values [$];
        read_sample_index();
        read_register(SAMPLE_INDEX, value);
        if (int'(value) > chassis - core_reset_end + 50)
            error($sformatf("SAMPLE_INDEX %0d, %0d samples after a core reset", value, chassis - core_reset_end));
        read_register(GENERATION, value);
        if (value[7:0] != 8'(generation))
            error($sformatf("active generation %0d after a core reset, expected %0d kept", value[7:0], generation));
        read_register(CORE_CONTROL, value);
        note($sformatf("CORE_CONTROL %08h after the core reset", value));
        write_register(CORE_CONTROL, 32'h3);
        wait_chassis(400);
        read_block(LANE_STATUS, STREAMS, values);
        for (int lane = 0; lane < STREAMS; lane++)
            if (!values[lane][0])
                error($sformatf("lane %0d not realigned after the core reset", lane));
        // staged gains written while the reset flushed the command FIFO may be lost
        for (int s = 0; s < SLOTS; s++)
            gain_written[s] = 0;
        void'(calibrate(50));
    endtask

    int recover_requests = 0;
    int recover_done = 0;

    initial
        forever begin
            wait (recover_requests > recover_done);
            recover_core_reset();
            recover_done++;
        end

    task automatic recover();
        recover_requests++;
        wait (recover_done == recover_requests);
    endtask

    // Every lane sends MUTE while the core is in reset. Node lanes send no data word before the
    // output of sample 0, and from there exactly the restarted outputs, which are noise alone
    // until boundary 1. The line monitor must have been watching since before the reset.
    // A core reset keeps the word phase of every lane (keep_phase), so its words are taken at the
    // phase the monitor had when the watch began, and training runs, violations and the export
    // words are checked over the whole watch. Node data words from chassis old_from until the
    // reset are compared with the model, where no write of uncertain timing came before them.
    // Without the output of sample 0 the other rules still run.
    task automatic check_restart_words(input string label, input longint from_ps, input longint mute_until_ps,
                                       input int from_chassis, input logic keep_phase, input int old_from);
        int sample0;
        int count;
        sample0 = bridge_line_output(chassis - 60, chassis - 10, from_chassis, int'(keep_phase));
        if (sample0 < 0)
            error($sformatf("%s: the node lanes do not carry the restarted noise sequence", label));
        else
            note($sformatf("%s: node lanes carry the output of sample 0 in chassis %0d, %0d samples after the reset",
                           label, sample0, sample0 - from_chassis));
        count = bridge_line_restart(from_ps, mute_until_ps, sample0, chassis - 10, int'(keep_phase), old_from);
        for (int i = 0; i < count; i++)
            error($sformatf("%s: %s", label, bridge_line_message(i)));
    endtask

    // Cases
    task automatic case_bring_up(input logic far_first);
        int first;
        start(far_first);
        first = far_first ? 2 : 3;
        random_gains();
        commit_at("simple.txt", first);
        random_gains();
        keyframe_at(first + 1);

        // import 13 sends MUTE for a while: zeros are written but the unit is not muted
        wait_sample(first * BOUNDARY + 600);
        far_mute[13] = 1'b1;
        wait_sample(first * BOUNDARY + 900);
        far_mute[13] = 1'b0;

        wait_sample((first + 1) * BOUNDARY + (long_run ? 6000 : 400));
        finish_checks(generation);
        check_forward();
    endtask

    task automatic case_smoke();
        start(1'b1);
        random_gains();
        commit_at("simple.txt", 2);
        wait_sample(2 * BOUNDARY + 400);
    endtask

    task automatic case_random_tables();
        start(1'b1);
        random_gains();
        commit_at("random_1_a.txt", 2);
        random_gains();
        commit_at("random_1_b.txt", 3);
        random_gains();
        keyframe_at(4);
        if (long_run) begin
            commit_at("random_2_a.txt", 5);
            commit_at("random_2_b.txt", 6);
            keyframe_at(7);
            wait_sample(7 * BOUNDARY + 1000);
        end else
            wait_sample(4 * BOUNDARY + 400);
        finish_checks(generation);
    endtask

    // A full table and its gains take longer through the host port than boundary 2 allows
    task automatic case_full_table();
        start(1'b1);
        random_gains(4);
        commit_at("full.txt", 3);
        random_gains(4);
        keyframe_at(4);
        wait_sample(4 * BOUNDARY + (long_run ? 1900 : 400));
        finish_checks(generation);
    endtask

    task automatic case_keyframe_ramps();
        start(1'b1);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, 65536, 0, 0);
        commit_at("simple.txt", 2);
        // shift up, sign change, shift down, towards zero
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, -100000 + 997 * s, 70000 - 1003 * s, 3);
        keyframe_at(3);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, 131071 - 13 * s, -131072 + 17 * s, 0);
        keyframe_at(4);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, 0, 0, 15);
        keyframe_at(5);
        wait_sample(5 * BOUNDARY + 400);
        finish_checks(generation);
    endtask

    task automatic case_slot_reuse();
        // slot 0 carries a 0 dB link, then a -60 dB link of another receiver
        start(1'b1);
        random_gains();
        set_gain(0, 65536, 0, 0);
        commit_at("reuse_a.txt", 2);
        set_gain(0, 67109, 0, 10);
        commit_at("reuse_b.txt", 3);
        keyframe_at(4);
        wait_sample(3 * BOUNDARY + 600);
        finish_checks(generation);
    endtask

    task automatic case_saturation();
        logic [31:0] value;
        int model_count;
        for (int lane = 0; lane < STREAMS; lane++) begin
            far_mode[lane] = 1;
            far_constant[lane] = {12'd2031, 12'd2031};
        end
        start(1'b1);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, 131071, 0, 0);
        commit_at("full.txt", 3);
        for (int s = 0; s < SLOTS; s++)
            set_gain(s, 0, 0, 0);
        keyframe_at(4);
        keyframe_at(5);
        wait_sample(5 * BOUNDARY + 200);
        while (bridge_model_sample() < 5 * BOUNDARY + 100)
            wait_chassis(10);
        for (int k = 0; k < RECEIVERS; k++) begin
            read_register(SATURATION_COUNT + 16'(4 * k), value);
            model_count = bridge_saturation_count(k);
            note($sformatf("SATURATION_COUNT[%0d] = %0d, model %0d", k, value, model_count));
            if (int'(value) != model_count)
                error($sformatf("SATURATION_COUNT[%0d] = %0d, model %0d", k, value, model_count));
            if (model_count == 0)
                error($sformatf("receiver %0d never saturated", k));
        end
        write_register(SATURATION_COUNT, 32'd0);
        read_register(SATURATION_COUNT, value);
        if (value != 0)
            error("SATURATION_COUNT[0] not cleared by a write");
        finish_checks(generation);
    endtask

    task automatic case_delays();
        real local_ns, hop_ns;
        start(1'b1);
        random_gains(0);
        commit_at("delays.txt", 2);
        random_gains(0);
        keyframe_at(3);
        wait_sample(3 * BOUNDARY + 600);
        finish_checks(generation);
        local_ns = bridge_figure(0);
        hop_ns = bridge_figure(2);
        if (local_ns <= 0)
            error("no zero-delay local tap was timed");
        else if (local_ns > 400.0)
            error($sformatf("local pin-to-pin latency %0.3f ns is above the specification's 400 ns", local_ns));
        if (bridge_figure(8) != bridge_figure(7) - real'(bridge_model_counter(4)))
            error($sformatf("imports latched %0d samples after local words of the same source sample, H is %0d",
                            int'(bridge_figure(8) - bridge_figure(7)) * -1, bridge_model_counter(4)));
        if (local_ns > 0 && hop_ns > 0 && (local_ns - hop_ns > 0.01 || hop_ns - local_ns > 0.01))
            error($sformatf("one-hop latency %0.3f ns differs from local %0.3f ns", hop_ns, local_ns));
    endtask

    // Core reset twice: first with a write held on the register bus through it,
    // then with host requests in flight, one of them sent during the reset
    task automatic case_reset_core();
        logic [31:0] value;
        logic [31:0] words [$];
        logic [31:0] pairs [$];
        logic [7:0] frames [2][$];
        logic [15:0] sequences [2];
        logic [7:0] answer [$];
        logic [31:0] data [$];
        logic [31:0] single [$];
        logic found;
        int status;
        int reset_end;
        int reset_chassis;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        wait_sample(2 * BOUNDARY + 700);

        // a new seed for receiver 0, played from the restart
        bridge_compare(0);
        put(pairs, SEED_LOW, 32'h12345678);
        put(pairs, SEED_HIGH, 32'h9ABCDEF0);
        write_pairs(pairs);
        wait_chassis(10);
        note("core reset requested");
        bridge_line_watch(1);
        reset_request(CORE, 1'b1);
        bridge_core_reset(chassis);
        wait (led[0] === 1'b0);
        reset_chassis = chassis;
        wait_chassis(4);
        reset_request(CORE, 1'b0);
        direct_bus(1'b1);
        fork
            write_register(KEYFRAME_BOUNDARY, 32'd77);
            wait (led[0] === 1'b1);
        join
        direct_bus(1'b0);
        core_reset_end = chassis;
        if (led[0] !== 1'b1)
            error("core reset did not end");
        read_register(KEYFRAME_BOUNDARY, value);
        if (value != 77)
            error($sformatf("write in the first cycle after the core reset lost, KEYFRAME_BOUNDARY %0d", value));
        read_register(SEED_HIGH, value);
        if (value != 32'h9ABCDEF0)
            error($sformatf("SEED_HIGH[0] reads %08h after the core reset", value));
        recover();
        // A word that starts a word period after the reset edge was chosen in the reset
        check_restart_words("first core reset", core_reset_fall_ps + SAMPLE_PS, core_reset_rise_ps, reset_chassis,
                            1'b1, -1);
        bridge_line_watch(0);
        random_gains();
        keyframe_at(1);

`ifndef SYSTEM_ONLY
        if (use_host) begin
            // The engine is writing 256 staged gains when the core goes into reset, and
            // a core write arrives during the reset. Both wait and are answered after it.
            wait_sample(BOUNDARY + 300);
            random_gains();
            for (int s = 0; s < 128; s++) begin
                words.push_back({10'd0, 4'(gain_shift[s]), 18'(gain_real[s])});
                words.push_back({14'd0, 18'(gain_imag[s])});
            end
            sequences[0] = next_sequence();
            build_request(frames[0], WRITE, sequences[0], 16'd256, KEYFRAME_GAIN, words);
            expect_rx_frames += 2;
            host_send(frames[0]);
            #8000;
            bridge_compare(0);
            note("core reset requested with host requests in flight");
            bridge_line_watch(1);
            reset_request(CORE, 1'b1);
            bridge_core_reset(chassis);
            wait (led[0] === 1'b0);
            reset_chassis = chassis;
            sequences[1] = next_sequence();
            single = '{32'd78};
            build_request(frames[1], WRITE, sequences[1], 16'd1, KEYFRAME_BOUNDARY, single);
            host_send(frames[1]);
            wait_chassis(20);
            reset_request(CORE, 1'b0);
            wait (led[0] === 1'b1);
            reset_end = chassis;
            core_reset_end = chassis;
            for (int i = 0; i < 2; i++) begin
                host_wait_answer(sequences[i], 60_000, answer, found);
                if (!found) begin
                    error($sformatf("request %0d of the core reset got no answer", i));
                    continue;
                end
                check_answer(answer, WRITE, sequences[i], i == 0 ? 16'd256 : 16'd1,
                             i == 0 ? KEYFRAME_GAIN : KEYFRAME_BOUNDARY, status, data);
                if (status != OK)
                    error($sformatf("request %0d of the core reset answered with status %0d", i, status));
                if (host_answer_start < reset_end)
                    error($sformatf("request %0d answered before the core reset ended", i));
            end
            foreach (words[i])
                bridge_write(chassis, int'(KEYFRAME_GAIN) + i, int'(words[i]));
            bridge_write(chassis, int'(KEYFRAME_BOUNDARY), 78);
            read_register(KEYFRAME_BOUNDARY, value);
            if (value != 78)
                error($sformatf("core write held through the reset lost, KEYFRAME_BOUNDARY %0d", value));
            recover();
            check_restart_words("second core reset", core_reset_fall_ps + SAMPLE_PS, core_reset_rise_ps,
                                reset_chassis, 1'b1, -1);
            bridge_line_watch(0);
        end
`endif
        random_gains();
        keyframe_at(2);
        wait_sample(2 * BOUNDARY + 300);
        finish_checks(generation);
        check_forward();
    endtask

    task automatic case_reset_ctrl();
        logic [31:0] value;
        logic [31:0] none [$];
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [31:0] data [$];
        logic [15:0] sequence_number;
        logic found;
        int status;
        int reset_end;
        int boundary;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        write_register(SCRATCH, 32'h5A5A0001);
        wait_sample(2 * BOUNDARY + 600);

`ifndef SYSTEM_ONLY
        // a long answer on the line when the reset comes, so the transmitter runs dry
        sequence_number = host_sequence;
        host_sequence++;
        build_request(frame, READ, sequence_number, 16'd100, ID, none);
        host_send(frame);
        expect_rx_frames++;
        wait (eth_tx_ctl === 1'b1);
        #2000;
        // a PHY held in reset with the control domain passes frames from its first clock cycle
        phy.link_delay_ns = 0.0;
`endif
        note("control reset requested");
        reset_request(CONTROL, 1'b1);
        wait (reset_ctrl === 1'b1);
        expect_rx_frames = 0;
        expect_rx_errors = 0;
        expect_rx_ignored = 0;
        expect_rx_overflows = 0;
        expect_repeats = 0;
        wait_chassis(2);
        reset_request(CONTROL, 1'b0);
        fork
            begin
                // present the access before the reset ends so it meets the first cycle after it
                direct_bus(1'b1);
                @(negedge clk_ctrl);
                drive_valid = 1'b1;
                drive_write = 1'b1;
                drive_address = SCRATCH;
                drive_data = 32'h0000BEEF;
                while (reset_ctrl === 1'b1) begin
                    @(posedge clk_ctrl);
                    if (reg_ready === 1'b1 && reset_ctrl === 1'b1)
                        error("transfer accepted during the control reset");
                end
                reset_end = 0;
                while (reg_ready !== 1'b1 && reset_end < 1000) begin
                    @(negedge clk_ctrl);
                    reset_end++;
                end
                @(posedge clk_ctrl);
                @(negedge clk_ctrl);
                drive_valid = 1'b0;
                note($sformatf("first access accepted %0d cycles after the control reset", reset_end));
                direct_bus(1'b0);
            end
`ifndef SYSTEM_ONLY
            begin
                // the retry of the cut request starts in the first receive cycle after the receive reset
                wait (reset_eth_rx === 1'b0);
                host_send(frame, 0, 12, 1'b0);
            end
`endif
        join

`ifndef SYSTEM_ONLY
        // The answer was cut short, and the retry runs again because the reset cleared the cache
        expect_tx_cut = 1;
        host_bad_frames_allowed = 1;
        expect_rx_frames++;
        host_wait_answer(sequence_number, 200_000, answer, found);
        phy.link_delay_ns = 10_000.0;
        if (!found) begin
            note("the frame sent in the first cycle after the receive reset was not answered");
            expect_rx_frames--;
            expect_rx_overflows++;
            host_send(frame);
            expect_rx_frames++;
            host_wait_answer(sequence_number, 200_000, answer, found);
        end
        if (!found)
            error("the request cut short by the control reset got no answer after it");
        else begin
            check_answer(answer, READ, sequence_number, 16'd100, ID, status, data);
            if (status != OK)
                error($sformatf("retry after the control reset answered with status %0d", status));
        end
        if (host_bad_frames != 1)
            error($sformatf("%0d answers cut short by the control reset, expected 1", host_bad_frames));
`endif
        read_register(SCRATCH, value);
        if (value != 32'h0000BEEF)
            error($sformatf("SCRATCH %08h after the write in the first cycle after the control reset", value));

        boundary = next_boundary();
        random_gains();
        keyframe_at(boundary);
        wait_sample(boundary * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    task automatic case_reset_eth_tx();
        logic [31:0] value;
        logic [31:0] none [$];
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [31:0] data [$];
        logic [15:0] sequence_number;
        logic found;
        int status;
        realtime last_edge, period;
        longint reset_end_ps;
        logic [31:0] single [$];
        logic [31:0] repeats;
        int boundary;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        wait_sample(2 * BOUNDARY + 600);

`ifndef SYSTEM_ONLY
        // The counter is read before the request that the reset cuts, because a read after it
        // would be the last answered request and the retry would then run again.
        read_register(HOST_REPEATS, repeats);

        // answer on the line when the reset comes
        sequence_number = host_sequence;
        host_sequence++;
        build_request(frame, READ, sequence_number, 16'd100, ID, none);
        host_send(frame);
        expect_rx_frames++;
        wait (eth_tx_ctl === 1'b1);
        #1500;
`endif
        note("Ethernet transmit reset requested");
        reset_request(ETH_TX, 1'b1);
        wait (reset_eth_tx === 1'b1);
        wait_chassis(2);
        reset_request(ETH_TX, 1'b0);
        wait (reset_eth_tx === 1'b0);
        expect_tx_frames = 0;
        expect_tx_cut = 0;

`ifndef SYSTEM_ONLY
        // The cut answer is not sent again. A transmit reset keeps the response cache, so
        // the retry is answered from it.
        host_bad_frames_allowed = 1;
        host_wait_answer(sequence_number, 20_000, answer, found);
        if (found)
            error("an answer cut short by the transmit reset was sent again");
        if (host_bad_frames != 1)
            error($sformatf("%0d answers cut short by the transmit reset, expected 1", host_bad_frames));
        host_send(frame);
        expect_rx_frames++;
        expect_repeats++;
        host_wait_answer(sequence_number, 200_000, answer, found);
        if (!found)
            error("no answer to the retry after the transmit reset");
        else begin
            check_answer(answer, READ, sequence_number, 16'd100, ID, status, data);
            if (status != OK)
                error($sformatf("retry after the transmit reset answered with status %0d", status));
        end
        read_register(HOST_REPEATS, value);
        if (value != repeats + 1)
            error("the retry after the transmit reset was not answered from the cache");

        // A write that arrives during a second reset runs. Its answer is either dropped with
        // the flush or sent after the reset, and a retry is answered from the cache. The
        // first frame after the reset must be whole.
        read_register(HOST_REPEATS, repeats);
        sequence_number = next_sequence();
        single = '{32'h0000D00D};
        build_request(frame, WRITE, sequence_number, 16'd1, SCRATCH, single);
        reset_request(ETH_TX, 1'b1);
        wait (reset_eth_tx === 1'b1);
        host_send(frame);
        expect_rx_frames++;
        #3000;
        reset_request(ETH_TX, 1'b0);
        wait (reset_eth_tx === 1'b0);
        reset_end_ps = longint'($realtime * 1000.0);
        expect_tx_frames = 0;
        host_wait_answer(sequence_number, 20_000, answer, found);
        if (!found) begin
            note("the answer to a write made during the transmit reset was dropped");
            host_send(frame);
            expect_rx_frames++;
            expect_repeats++;
            repeats++;
            host_wait_answer(sequence_number, 20_000, answer, found);
        end
        if (!found)
            error("no answer to a write made during the transmit reset, nor to its retry");
        else begin
            check_answer(answer, WRITE, sequence_number, 16'd1, SCRATCH, status, data);
            if (host_answer_start_ps < reset_end_ps)
                error("answer sent during the transmit reset");
            note($sformatf("first answer after the transmit reset started %0.1f ns after it ended",
                           real'(host_answer_start_ps - reset_end_ps) / 1000.0));
        end
        read_register(SCRATCH, value);
        if (value != 32'h0000D00D)
            error($sformatf("SCRATCH %08h after a write made during the transmit reset", value));
        read_register(HOST_REPEATS, value);
        if (value != repeats)
            error("the retry of a write made during the transmit reset was not answered from the cache");
`endif
        write_register(SCRATCH, 32'h0000CAFE);
        read_register(SCRATCH, value);
        if (value != 32'h0000CAFE)
            error("register access after the Ethernet reset failed");
        @(posedge clk_eth_tx);
        last_edge = $realtime;
        @(posedge clk_eth_tx);
        period = $realtime - last_edge;
        if (period < 7.99 || period > 8.01)
            error($sformatf("clk_eth_tx period %0.3f ns", period));
        boundary = next_boundary();
        random_gains();
        keyframe_at(boundary);
        wait_sample(boundary * BOUNDARY + 300);
        finish_checks(generation);
    endtask

`ifndef SYSTEM_ONLY
    // Receive reset alone, in the middle of a frame and with frames waiting in the request FIFO
    task automatic case_reset_eth_rx();
        logic [31:0] value;
        logic [31:0] pairs [$];
        logic [31:0] none [$];
        logic [7:0] frames [4][$];
        logic [15:0] sequences [4];
        logic [7:0] answer [$];
        logic [7:0] first_answer [$];
        logic [31:0] data [$];
        logic found;
        int status;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        wait_sample(2 * BOUNDARY + 300);

        // The first request is in the engine when the reset comes: a long list that ends with
        // the keyframe push for boundary 3. Two short ones wait in the FIFO and a fourth is on the line.
        random_gains();
        write_staged_gains();
        for (int i = 0; i < 180; i++)
            put(pairs, SCRATCH, 32'h0E000000 + 32'(i));
        put(pairs, KEYFRAME_BOUNDARY, 32'd3);
        put(pairs, KEYFRAME_PUSH, 32'({8'(SLOTS), 8'(generation)}));
        for (int i = 0; i < 4; i++)
            sequences[i] = next_sequence();
        build_request(frames[0], WRITE_LIST, sequences[0], 16'(pairs.size() / 2), 16'd0, pairs);
        build_request(frames[1], READ, sequences[1], 16'd1, ID, none);
        build_request(frames[2], READ, sequences[2], 16'd1, CAPABILITY, none);
        build_request(frames[3], READ, sequences[3], 16'd1, ID, none, 8'd1, PORT_MAC, ETHER_TYPE, 1000);
        for (int i = 0; i < 4; i++)
            host_send(frames[i], 0, 12, 1'b0);
        while (phy.symbols.size() > 150)
            @(posedge eth_rxc);

        // The PHY drops the rest of the frame on the line, and the retry of the first request
        // starts in the first receive clock cycle after the reset.
        note("Ethernet receive reset requested");
        reset_request(ETH_RX, 1'b1);
        phy.symbols.delete();
        repeat (6)
            @(posedge eth_rxc);
        #0.5;
        reset_request(ETH_RX, 1'b0);
        host_send(frames[0], 0, 12, 1'b0);
        expect_rx_frames = 0;
        expect_rx_errors = 0;
        expect_rx_ignored = 0;
        expect_rx_overflows = 0;

        // The request in the engine still runs, and its words reach the model with the answer.
        // Its retry is answered from the cache, so the push runs once.
        host_wait_answer(sequences[0], 100_000, first_answer, found);
        note_push();
        if (!found)
            error("the request in the engine during the receive reset was not answered");
        else begin
            check_answer(first_answer, WRITE_LIST, sequences[0], 16'(pairs.size() / 2), 16'd0, status, data);
            for (int i = 0; i + 1 < pairs.size(); i += 2)
                bridge_write(chassis, int'(pairs[i][15:0]), int'(pairs[i + 1]));
        end
        host_wait_answer(sequences[0], 20_000, answer, found);
        if (!found) begin
            read_register(HOST_RX_FRAMES + 16'd3, value);
            if (value == 0)
                error("the request in the engine was lost with the receive reset and only its retry ran");
            else
                note("the retry sent in the first cycle after the receive reset was dropped");
            expect_rx_overflows++;
            host_send(frames[0]);
            host_wait_answer(sequences[0], 20_000, answer, found);
        end
        expect_rx_frames++;
        expect_repeats++;
        if (!found || answer != first_answer)
            error("the retry of the request in the engine was not answered from the cache");

        // the frames that waited or were arriving are gone
        host_wait_answer(16'hFFFF, 10_000, answer, found);
        if (host_stale != 0)
            error($sformatf("%0d answers to frames dropped by the receive reset", host_stale));
        read_register(KEYFRAME_STATUS, value);
        if (value[2:0] != 3'd1 || value[8])
            error($sformatf("KEYFRAME_STATUS %08h, expected one keyframe queued", value));
        for (int i = 1; i < 4; i++) begin
            host_send(frames[i]);
            expect_rx_frames++;
            host_wait_answer(sequences[i], 50_000, answer, found);
            if (!found)
                error($sformatf("no answer to the retry of sequence %0d", sequences[i]));
        end
        read_register(SCRATCH, value);
        if (value != 32'h0E000000 + 179)
            error($sformatf("SCRATCH %08h after the list", value));
        wait_sample(3 * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    task automatic host_frames_body();
        logic [31:0] values [$];
        logic [31:0] none [$];
        logic [31:0] words [$];
        logic [31:0] pairs [$];
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [7:0] frames [3][$];
        logic [15:0] sequences [3];
        logic [15:0] sequence_number;
        logic [31:0] value;
        logic found;
        int status;

        // control-domain registers and unmapped words around them
        read_block(ID, 24, values);
        if (values[0] != 32'h43454D55 || values[2][15:0] != 16'd1 || values[3] != 32'd0)
            error($sformatf("ID %08h VERSION %08h SCRATCH %08h", values[0], values[2], values[3]));
        for (int i = 4; i < 16; i++)
            if (values[i] != 0)
                error($sformatf("unmapped register %04h reads %08h", i, values[i]));
        if (values[16] != PORT_MAC[31:0] || values[17] != {16'd0, PORT_MAC[47:32]})
            error($sformatf("HOST_MAC reads %08h %08h", values[17], values[16]));
        check_host_counters();

        // frames that are dropped and counted as errors
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, PORT_MAC, ETHER_TYPE, 40);
        raw_exchange(frame, 0, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, PORT_MAC, ETHER_TYPE, 59);
        raw_exchange(frame, 0, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, FAULT_FCS, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, FAULT_RX_ER, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, PORT_MAC, ETHER_TYPE, 1519);
        raw_exchange(frame, 0, NO_ANSWER, READ, 16'd1, ID, values);
        expect_rx_errors += 5;

        // frames for someone else
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, 48'h02_00_00_00_00_02);
        raw_exchange(frame, 0, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, PORT_MAC, 16'h88B6);
        raw_exchange(frame, 0, NO_ANSWER, READ, 16'd1, ID, values);
        expect_rx_ignored += 2;
        check_host_counters();

        // the shortest and longest frames, and broadcast
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, 0, OK, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none, 8'd1, PORT_MAC, ETHER_TYPE, 1518);
        raw_exchange(frame, 0, OK, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd2, ID, none, 8'd1, 48'hFF_FF_FF_FF_FF_FF);
        raw_exchange(frame, 0, OK, READ, 16'd2, ID, values);
        if (values.size() != 2 || values[0] != 32'h43454D55)
            error("broadcast READ of ID returned wrong data");
        expect_rx_frames += 3;

        // requests answered with an error status do nothing
        write_register(SCRATCH, 32'h00005C00);
        words = '{32'hBAD00001};
        build_request(frame, WRITE, next_sequence(), 16'd1, SCRATCH, words, 8'd2);
        raw_exchange(frame, 0, BAD_VERSION, WRITE, 16'd1, SCRATCH, values);
        build_request(frame, 8'h04, next_sequence(), 16'd1, SCRATCH, words);
        raw_exchange(frame, 0, BAD_OPCODE, 8'h04, 16'd1, SCRATCH, values);
        build_request(frame, 8'h00, next_sequence(), 16'd1, SCRATCH, words);
        raw_exchange(frame, 0, BAD_OPCODE, 8'h00, 16'd1, SCRATCH, values);
        build_request(frame, READ, next_sequence(), 16'd0, SCRATCH, none);
        raw_exchange(frame, 0, BAD_LENGTH, READ, 16'd0, SCRATCH, values);
        build_request(frame, READ, next_sequence(), 16'd257, SCRATCH, none);
        raw_exchange(frame, 0, BAD_LENGTH, READ, 16'd257, SCRATCH, values);
        build_request(frame, WRITE, next_sequence(), 16'd10, SCRATCH, words);
        raw_exchange(frame, 0, BAD_LENGTH, WRITE, 16'd10, SCRATCH, values);
        pairs.delete();
        put(pairs, SCRATCH, 32'hBAD00002);
        build_request(frame, WRITE_LIST, next_sequence(), 16'd187, 16'd0, pairs);
        raw_exchange(frame, 0, BAD_LENGTH, WRITE_LIST, 16'd187, 16'd0, values);
        build_request(frame, WRITE_LIST, next_sequence(), 16'd7, 16'd0, pairs);
        raw_exchange(frame, 0, BAD_LENGTH, WRITE_LIST, 16'd7, 16'd0, values);
        expect_rx_frames += 8;
        read_register(SCRATCH, value);
        if (value != 32'h00005C00)
            error($sformatf("SCRATCH %08h after requests answered with an error", value));

        // The keyframe push for boundary 3 is sent again with its sequence number, then
        // another request reuses that number. Both get the cached answer and nothing runs.
        wait_sample(2 * BOUNDARY + 200);
        random_gains();
        write_staged_gains();
        pairs.delete();
        put(pairs, KEYFRAME_BOUNDARY, 32'd3);
        put(pairs, KEYFRAME_PUSH, 32'({8'(SLOTS), 8'(generation)}));
        sequence_number = next_sequence();
        build_request(frame, WRITE_LIST, sequence_number, 16'd2, 16'd0, pairs);
        raw_exchange(frame, 0, OK, WRITE_LIST, 16'd2, 16'd0, values);
        note_push();
        expect_rx_frames++;
        answer = host_last_answer;
        for (int i = 0; i + 1 < pairs.size(); i += 2)
            bridge_write(chassis, int'(pairs[i][15:0]), int'(pairs[i + 1]));
        for (int attempt = 0; attempt < 2; attempt++) begin
            logic [7:0] repeat_answer [$];
            if (attempt == 1)
                build_request(frame, READ, sequence_number, 16'd1, ID, none);
            host_send(frame);
            expect_rx_frames++;
            expect_repeats++;
            host_wait_answer(sequence_number, 20_000, repeat_answer, found);
            if (!found)
                error($sformatf("repeated sequence %0d not answered", sequence_number));
            else if (repeat_answer != answer)
                error($sformatf("repeated sequence %0d not answered from the cache", sequence_number));
        end
        read_register(KEYFRAME_STATUS, value);
        if (value[2:0] != 3'd1 || value[8])
            error($sformatf("KEYFRAME_STATUS %08h after a repeated push, expected one keyframe", value));

        // Three requests back to back are answered in order. The first answer is long, so
        // the other two wait in the response FIFO and follow it with the shortest gap.
        for (int i = 0; i < 3; i++) begin
            sequences[i] = next_sequence();
            build_request(frames[i], READ, sequences[i], i == 0 ? 16'd100 : 16'(i), ID, none);
            host_send(frames[i], 0, 12, 1'b0);
        end
        for (int i = 0; i < 3; i++) begin
            host_wait_answer(sequences[i], 30_000, answer, found);
            if (!found)
                error($sformatf("no answer to back-to-back request %0d", i));
            else
                check_answer(answer, READ, sequences[i], i == 0 ? 16'd100 : 16'(i), ID, status, values);
        end
        expect_rx_frames += 3;
        if (host_stale != 0)
            error("back-to-back requests answered out of order");

        // the largest requests of each kind
        read_block(LANE_STATUS, 256, values);
        for (int i = 0; i < STREAMS; i++)
            if (!values[i][0])
                error($sformatf("LANE_STATUS[%0d] = %08h in a 256-word read", i, values[i]));
        for (int i = 18; i < 32; i++)
            if (values[i] != 0)
                error($sformatf("unmapped register %04h reads %08h", LANE_STATUS + 16'(i), values[i]));
        words.delete();
        for (int i = 0; i < 253; i++)
            words.push_back(32'h5C000000 + 32'(i));
        write_block(SCRATCH, words);
        read_register(SCRATCH, value);
        if (value != 32'h5C000000)
            error($sformatf("SCRATCH %08h after a 253-word write from it", value));
        pairs.delete();
        for (int i = 0; i < 186; i++)
            put(pairs, SCRATCH, 32'h5D000000 + 32'(i));
        write_pairs(pairs);
        read_register(SCRATCH, value);
        if (value != 32'h5D000000 + 185)
            error($sformatf("SCRATCH %08h after a 186-entry list", value));
        read_block(16'h0300, 4, values);
        foreach (values[i])
            if (values[i] != 0)
                error($sformatf("unmapped register %04h reads %08h", 16'h0300 + i, values[i]));
        read_block(SHADOW_SLOT, 4, values);
        foreach (values[i])
            if (values[i] != 0)
                error($sformatf("SHADOW_SLOT[%0d] reads %08h", i, values[i]));
        check_host_counters();
    endtask

    task automatic case_host_frames();
        start(1'b1);
        random_gains();
        commit_at("simple.txt", 2);
        host_frames_body();
        wait_sample(3 * BOUNDARY + 400);
        finish_checks(generation);
    endtask

    // A frame whose preamble is not 0x55 bytes ended by 0xD5 is dropped and counted
    task automatic case_host_preamble();
        logic [31:0] none [$];
        logic [31:0] values [$];
        logic [7:0] frame [$];
        power_up();
        read_block(ID, 2, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, FAULT_PREAMBLE, NO_ANSWER, READ, 16'd1, ID, values);
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, FAULT_NO_SFD, NO_ANSWER, READ, 16'd1, ID, values);
        expect_rx_errors += 2;
        build_request(frame, READ, next_sequence(), 16'd1, ID, none);
        raw_exchange(frame, 0, OK, READ, 16'd1, ID, values);
        expect_rx_frames++;
        check_host_counters();
    endtask

    // Write requests arrive faster than the engine runs them, so the request FIFO fills.
    // Each frame is either answered, in order, or dropped and counted, and the retries of
    // the dropped ones run.
    task automatic case_host_overflow();
        localparam int FRAMES = 8;
        logic [7:0] frames [FRAMES][$];
        logic [15:0] sequences [FRAMES];
        logic [31:0] words [$];
        logic [31:0] values [$];
        logic [7:0] answer [$];
        logic answered [FRAMES];
        logic found;
        int status;
        int dropped;
        int next;
        logic [15:0] sequence_number;
        logic [31:0] value;
        power_up();
        read_block(ID, 2, values);
        for (int i = 0; i < FRAMES; i++) begin
            words.delete();
            for (int w = 0; w < 253; w++)
                words.push_back(w == 0 ? 32'h0F000000 + 32'(i) : 32'(w));
            sequences[i] = next_sequence();
            answered[i] = 1'b0;
            build_request(frames[i], WRITE, sequences[i], 16'd253, SCRATCH, words);
            host_send(frames[i], 0, 12, 1'b0);
        end

        next = 0;
        forever begin
            host_next_answer(60_000, answer, found);
            if (!found)
                break;
            sequence_number = {answer[16], answer[17]};
            while (next < FRAMES && sequences[next] != sequence_number)
                next++;
            if (next == FRAMES) begin
                error($sformatf("answer to sequence %0d out of order or unknown", sequence_number));
                break;
            end
            check_answer(answer, WRITE, sequence_number, 16'd253, SCRATCH, status, values);
            answered[next] = 1'b1;
            expect_rx_frames++;
        end
        dropped = 0;
        for (int i = 0; i < FRAMES; i++)
            if (!answered[i]) begin
                dropped++;
                expect_rx_overflows++;
            end
        note($sformatf("%0d of %0d back-to-back write requests dropped", dropped, FRAMES));
        if (dropped == 0)
            error("the request FIFO never filled");
        check_host_counters();

        for (int i = 0; i < FRAMES; i++)
            if (!answered[i]) begin
                host_send(frames[i]);
                expect_rx_frames++;
                host_wait_answer(sequences[i], 100_000, answer, found);
                if (!found)
                    error($sformatf("no answer to the retry of dropped sequence %0d", sequences[i]));
                read_register(SCRATCH, value);
                if (value != 32'h0F000000 + 32'(i))
                    error($sformatf("SCRATCH %08h after the retry of frame %0d", value, i));
            end
        check_host_counters();
    endtask

    // PHY management frames, checked by the PHY at the pins
    task automatic case_mdio();
        logic [31:0] value;
        longint started_ps;
        real busy_us;
        int rises;
        power_up();

        // write 0x1140 to register 0 of the PHY at address 3
        write_register(MDIO_COMMAND, 32'h00601140);
        started_ps = host_answer_start_ps;
        rises = 0;
        fork
            begin
                read_register(MDIO_STATUS, value);
                if (!value[16])
                    error($sformatf("MDIO_STATUS %08h right after a command", value));
                while (value[16])
                    read_register(MDIO_STATUS, value);
            end
            begin
                wait (eth_mdc === 1'b1);
                forever @(posedge eth_mdc) rises++;
            end
        join_any
        busy_us = real'(host_answer_start_ps - started_ps) / 1.0e6;
        note($sformatf("MDIO write busy for at most %0.1f us, %0d MDC cycles", busy_us, rises + 1));
        if (busy_us < 32.0 || busy_us > 36.0)
            error($sformatf("MDIO frame busy for %0.1f us, the interface gives 32.5 us", busy_us));
        if (management.frames_written != 1 || management.registers[0] != 16'h1140)
            error($sformatf("PHY took %0d writes, register 0 holds %04h", management.frames_written,
                            management.registers[0]));

        // a command while a frame runs is ignored
        write_register(MDIO_COMMAND, 32'h04620000);
        write_register(MDIO_COMMAND, 32'h04630000);
        read_register(MDIO_STATUS, value);
        if (!value[16] || !value[17])
            error($sformatf("MDIO_STATUS %08h after a command during a frame", value));
        read_register(MDIO_COMMAND, value);
        if (value != 32'h04620000)
            error($sformatf("MDIO_COMMAND %08h, the running command was 04620000", value));
        do
            read_register(MDIO_STATUS, value);
        while (value[16]);
        if (value[15:0] != management.registers[2] || value[18] || management.frames_read != 1)
            error($sformatf("MDIO_STATUS %08h after reading register 2 (%04h)", value, management.registers[2]));

        // nobody answers at address 7
        write_register(MDIO_COMMAND, 32'h04E10000);
        do
            read_register(MDIO_STATUS, value);
        while (value[16]);
        if (value[15:0] != 16'hFFFF || !value[18] || value[17])
            error($sformatf("MDIO_STATUS %08h after reading an absent PHY", value));
        if (management.timing_errors != 0 || management.format_errors != 0)
            error($sformatf("%0d MDIO timing and %0d format errors, last: %s", management.timing_errors,
                            management.format_errors, management.last_error));
        check_host_counters();
    endtask

    // Domain resets that the host asks for through DOMAIN_RESET, as the interface describes them
    localparam logic [31:0] RESET_KEY = 32'h52450000;
    int transmit_resets = 0;

    always @(posedge reset_eth_tx)
        transmit_resets++;

    // led[0] reaching a level within a time, in ns. It is polled every
    // nanosecond, because the reset length is measured from this edge.
    task automatic wait_level(input logic level, input longint limit_ns, output logic reached);
        longint waited;
        waited = 0;
        while (led[0] !== level && waited < limit_ns) begin
            #1;
            waited += 1;
        end
        reached = led[0] === level;
    endtask

    task automatic case_domain_reset();
        logic [31:0] value;
        logic [31:0] pairs [$];
        logic [31:0] none [$];
        logic [31:0] single [$];
        logic [31:0] data [$];
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [15:0] sequence_number;
        logic found;
        int status;
        int boundary;
        int bad_frames;
        longint answer_ps;
        longint reset_start_ps;
        longint reset_end_ps;
        logic phy_reset_seen;
        int reset_count;
        int reset_chassis;
        int watch_chassis;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        wait_sample(2 * BOUNDARY + 600);
        phy_reset_seen = 1'b0;
        fork
            begin
                wait (eth_reset_n === 1'b0);
                phy_reset_seen = 1'b1;
            end
        join_none

        // Core: both writes around the request land, the answer comes first, the reset about
        // 17 us later, and a READ sent at once runs after it
        put(pairs, KEYFRAME_BOUNDARY, 32'd81);
        put(pairs, DOMAIN_RESET, RESET_KEY | 32'd1);
        put(pairs, KEYFRAME_BOUNDARY, 32'd82);
        build_request(frame, WRITE_LIST, next_sequence(), 16'd3, 16'd0, pairs);
        bridge_line_watch(1);
        watch_chassis = chassis;
        raw_exchange(frame, 0, OK, WRITE_LIST, 16'd3, 16'd0, data);
        expect_rx_frames++;
        answer_ps = host_answer_start_ps;
        bridge_write(chassis, int'(KEYFRAME_BOUNDARY), 81);
        bridge_write(chassis, int'(KEYFRAME_BOUNDARY), 82);
        bridge_compare(0);
        sequence_number = next_sequence();
        build_request(frame, READ, sequence_number, 16'd1, SAMPLE_INDEX, none);
        host_send(frame);
        expect_rx_frames++;
        wait_level(1'b0, 40_000, found);
        if (!found) begin
            error("no core reset after the DOMAIN_RESET write");
            return;
        end
        reset_start_ps = longint'($realtime * 1000.0);
        reset_chassis = chassis;
        bridge_core_reset(chassis);
        wait (led[0] === 1'b1);
        reset_end_ps = longint'($realtime * 1000.0);
        core_reset_end = chassis;
        note($sformatf("core reset %0.2f us after the answer, for %0.2f us",
                       real'(reset_start_ps - answer_ps) / 1.0e6, real'(reset_end_ps - reset_start_ps) / 1.0e6));
        if (reset_start_ps - answer_ps < 16_500_000 || reset_start_ps - answer_ps > 19_500_000)
            error("the core reset did not follow the answer by about 17 us");
        if (reset_end_ps - reset_start_ps < 1_000_000 || reset_end_ps - reset_start_ps > 1_500_000)
            error("the core reset did not last about 1.07 us");
        host_wait_answer(sequence_number, 40_000, answer, found);
        if (!found)
            error("no answer to the READ sent after the DOMAIN_RESET write");
        else begin
            check_answer(answer, READ, sequence_number, 16'd1, SAMPLE_INDEX, status, data);
            note($sformatf("READ answered %0.2f us after the DOMAIN_RESET answer",
                           real'(host_answer_start_ps - answer_ps) / 1.0e6));
            if (host_answer_start_ps < reset_end_ps || host_answer_start_ps - answer_ps > 22_000_000)
                error("the READ after the DOMAIN_RESET write was not answered after the reset, within 22 us");
            if (data.size() == 1 && data[0] > 200)
                error($sformatf("SAMPLE_INDEX %0d right after the core reset", data[0]));
        end
        read_register(KEYFRAME_BOUNDARY, value);
        if (value != 82)
            error($sformatf("KEYFRAME_BOUNDARY %0d after the writes around the DOMAIN_RESET write", value));
        recover();
        check_restart_words("core DOMAIN_RESET", core_reset_fall_ps + SAMPLE_PS, core_reset_rise_ps, reset_chassis,
                            1'b1, watch_chassis);
        bridge_line_watch(0);

        // a write without the key resets nothing
        write_register(DOMAIN_RESET, 32'd1);
        wait_level(1'b0, 25_000, found);
        if (found)
            error("a DOMAIN_RESET write without the key reset the core");

        // Transmit: the answer arrives whole and a request sent meanwhile runs after the reset
        bad_frames = host_bad_frames;
        single = '{RESET_KEY | 32'd4};
        build_request(frame, WRITE, next_sequence(), 16'd1, DOMAIN_RESET, single);
        raw_exchange(frame, 0, OK, WRITE, 16'd1, DOMAIN_RESET, data);
        expect_rx_frames++;
        sequence_number = next_sequence();
        build_request(frame, READ, sequence_number, 16'd1, HOST_TX_FRAMES, none);
        host_send(frame);
        expect_rx_frames++;
        wait (reset_eth_tx === 1'b1);
        expect_tx_frames = 0;
        expect_tx_cut = 0;
        host_wait_answer(sequence_number, 40_000, answer, found);
        if (!found)
            error("no answer to the READ sent after the transmit DOMAIN_RESET write");
        else begin
            check_answer(answer, READ, sequence_number, 16'd1, HOST_TX_FRAMES, status, data);
            if (data.size() == 1 && data[0] != 0)
                error($sformatf("HOST_TX_FRAMES %08h right after the transmit reset", data[0]));
        end
        if (host_bad_frames != bad_frames)
            error("a frame was cut by a transmit reset that the host asked for");

        // The reset keeps the cache, so a retry of the write that asked for it, sent as if
        // its answer had been lost, is answered from the cache and resets nothing
        sequence_number = next_sequence();
        build_request(frame, WRITE, sequence_number, 16'd1, DOMAIN_RESET, single);
        raw_exchange(frame, 0, OK, WRITE, 16'd1, DOMAIN_RESET, data);
        expect_rx_frames++;
        reset_count = transmit_resets;
        for (int waited = 0; transmit_resets == reset_count && waited < 400; waited++)
            #100;
        if (transmit_resets == reset_count)
            error("no transmit reset after the second DOMAIN_RESET write");
        expect_tx_frames = 0;
        wait (reset_eth_tx === 1'b0);
        reset_count = transmit_resets;
        host_send(frame);
        expect_rx_frames++;
        expect_repeats++;
        host_wait_answer(sequence_number, 20_000, answer, found);
        if (!found)
            error("no answer to the retry of the transmit DOMAIN_RESET write");
        #25_000;
        if (transmit_resets != reset_count)
            error("the retry of the transmit DOMAIN_RESET write reset the domain again");

        // Control: a request sent before the reset ends is dropped, and its retry runs once
        write_register(SCRATCH, 32'h00001234);
        single = '{RESET_KEY | 32'd2};
        build_request(frame, WRITE, next_sequence(), 16'd1, DOMAIN_RESET, single);
        raw_exchange(frame, 0, OK, WRITE, 16'd1, DOMAIN_RESET, data);
        expect_rx_frames++;
        sequence_number = next_sequence();
        build_request(frame, READ, sequence_number, 16'd24, ID, none);
        host_send(frame);
        wait (reset_ctrl === 1'b1);
        expect_rx_frames = 0;
        expect_rx_errors = 0;
        expect_rx_ignored = 0;
        expect_rx_overflows = 0;
        expect_repeats = 0;
        host_wait_answer(sequence_number, 30_000, answer, found);
        if (found)
            error("a request that arrived before the control reset was answered");
        host_send(frame);
        expect_rx_frames++;
        host_wait_answer(sequence_number, 30_000, answer, found);
        if (!found)
            error("no answer to the retry after the control DOMAIN_RESET write");
        else begin
            check_answer(answer, READ, sequence_number, 16'd24, ID, status, data);
            if (data.size() == 24 && (data[3] != 0 || data[32'h16] != 0 || data[32'h12] != 1))
                error($sformatf("SCRATCH %08h, HOST_REPEATS %0d, HOST_RX_FRAMES %0d after the control reset",
                                data[3], data[32'h16], data[32'h12]));
        end
        read_register(DOMAIN_RESET, value);
        if (value != 0)
            error($sformatf("DOMAIN_RESET reads %08h through the host port", value));
        if (phy_reset_seen)
            error("the PHY was reset by a domain reset");

        boundary = next_boundary();
        random_gains();
        keyframe_at(boundary);
        wait_sample(boundary * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    // Replay of the host retry model's counterexample: the host sends a write twice while the
    // core is in reset, the first copy is answered BUSY and the queued second copy then runs.
    task automatic case_busy_retry();
        string path;
        string line;
        string action;
        string word;
        string status_name;
        int file;
        int step;
        int value;
        int sequence_number;
        int count;
        int address;
        int data;
        logic [7:0] frame [$];
        logic [7:0] answer [$];
        logic [31:0] words [$];
        logic [31:0] values [$];
        logic [31:0] register;
        logic found;
        int status;
        int steps;
        int busy_chassis;
        power_up();
        wait (led[0] === 1'b1);
        write_register(KEYFRAME_BOUNDARY, 32'd50);
        read_register(HOST_REPEATS, register);

        path = {`CASE_DIR, "/../murphi/host_busy_queued_retry.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            error({"cannot open ", path});
            return;
        end
        steps = 0;
        busy_chassis = -1;
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() < 2 || line[0] == "#")
                continue;
            if ($sscanf(line, "%d %s %s", step, action, word) != 3) begin
                error({"cannot read step: ", line});
                continue;
            end
            steps++;
            if (action == "core_reset" && $sscanf(line, "%d %s %d", step, action, value) == 3) begin
                note($sformatf("step %0d: core reset %0d", step, value));
                if (value == 0 && busy_chassis >= 0 && chassis - busy_chassis > 300)
                    error("core reset released later than 1,024 clk_ctrl cycles after BUSY");
                reset_request(CORE, value != 0);
                if (value != 0)
                    wait (led[0] === 1'b0);
            end else if (action == "send" && word == "WRITE"
                         && $sscanf(line, "%d send WRITE sequence=%d count=%d address=0x%h data=0x%h", step, sequence_number,
                                    count, address, data) == 5) begin
                note($sformatf("step %0d: send WRITE sequence %0d to %04h", step, sequence_number, address));
                words = '{32'(data)};
                build_request(frame, WRITE, 16'(sequence_number), 16'(count), 16'(address), words);
                host_send(frame, 0, 12, 1'b0);
                expect_rx_frames++;
            end else if (action == "expect" && word == "answer"
                         && $sscanf(line, "%d expect answer sequence=%d status=%s", step, sequence_number, status_name) == 3) begin
                host_wait_answer(16'(sequence_number), 100_000, answer, found);
                if (!found) begin
                    error($sformatf("step %0d: no answer to sequence %0d", step, sequence_number));
                    continue;
                end
                check_answer(answer, WRITE, 16'(sequence_number), 16'd1, 16'(address), status, values);
                note($sformatf("step %0d: answer to sequence %0d with status %0d", step, sequence_number, status));
                if ((status_name == "BUSY" && status != BUSY) || (status_name == "OK" && status != OK))
                    error($sformatf("step %0d: status %0d, expected %s", step, status, status_name));
                if (status == BUSY)
                    busy_chassis = chassis;
                else if (led[0] !== 1'b1)
                    error("write answered while the core is in reset");
            end else if (action == "expect" && word == "keyframe"
                         && $sscanf(line, "%d expect keyframe pushes %d", step, value) == 2) begin
                read_register(KEYFRAME_STATUS, register);
                note($sformatf("step %0d: KEYFRAME_STATUS %08h", step, register));
                if (int'(register[2:0]) != value || register[8])
                    error($sformatf("step %0d: %0d keyframes queued, expected %0d", step, register[2:0], value));
            end else
                error({"step not understood: ", line});
        end
        $fclose(file);
        if (steps != 7)
            error($sformatf("%0d steps in %s, expected 7", steps, path));
        read_register(HOST_REPEATS, register);
        if (register[15:0] != 0)
            error("the queued copy was answered from the cache");
    endtask
`endif

    // Node lanes 8 and 9 are lost and relock: 8 with a code violation, 9 as a stuck line
    task automatic case_lane_loss();
        logic [31:0] values [$];
        int cut_chassis;
        int waited;
        int loss_lag;
        // for diagnosis only: the model takes each loss this many samples after the word that caused it
        if (!$value$plusargs("loss_lag=%d", loss_lag))
            loss_lag = 0;
        start(1'b1);
        random_gains(0);
        commit_at("loss.txt", 2);
        random_gains(0);
        keyframe_at(3);
        wait_sample(2 * BOUNDARY + 300);

        far_fault[8] = 2;
        far_fault[9] = 1;
        cut_chassis = chassis;
        wait_chassis(8);
        bridge_stream_loss(8, far_fault_chassis[8] + loss_lag);
        bridge_stream_loss(9, far_fault_chassis[9] + 63 + loss_lag);
        note($sformatf("lane 8 violation at chassis %0d, lane 9 stuck from chassis %0d", far_fault_chassis[8],
                       far_fault_chassis[9]));
        expected_losses[8] = 1;
        expected_losses[9] = 1;

        // muted within 50 us
        waited = 0;
        forever begin
            read_block(LANE_STATUS + 16'd8, 2, values);
            if (!values[0][0] && !values[1][0])
                break;
            wait_chassis(10);
            waited += 10;
            if (waited > 1000) begin
                error($sformatf("lanes 8 and 9 still aligned 50 us after the fault (%08h %08h)", values[0], values[1]));
                break;
            end
        end
        note($sformatf("lanes 8 and 9 unaligned within %0d samples", chassis - cut_chassis));
        read_block(LOSS_COUNT + 16'd8, 2, values);
        if (values[0] != 1 || values[1] != 1)
            error($sformatf("LOSS_COUNT[8], [9] = %0d, %0d after the fault", values[0], values[1]));

        // the line comes back after the mute has run out
        wait_chassis(1200);
        far_fault[8] = 0;
        far_fault[9] = 0;
        cut_chassis = chassis;
        waited = 0;
        forever begin
            read_block(LANE_STATUS + 16'd8, 2, values);
            if (values[0][0] && values[1][0])
                break;
            wait_chassis(20);
            waited += 20;
            if (waited > 4000) begin
                error($sformatf("lanes 8 and 9 did not relock (%08h %08h)", values[0], values[1]));
                break;
            end
        end
        note($sformatf("lanes 8 and 9 relocked after %0d samples", chassis - cut_chassis));
        random_gains(0);
        keyframe_at(4);
        wait_sample(4 * BOUNDARY + 1000);
        for (int lane = 8; lane < 10; lane++)
            if (bridge_count_sent(lane, cut_chassis, chassis - 100) < 300)
                error($sformatf("far end %0d sent %0d data words after the relock", lane,
                                bridge_count_sent(lane, cut_chassis, chassis - 100)));
        finish_checks(generation);
    endtask

`ifndef SYSTEM_ONLY
    // The host port is down for about 12 us after a board reset, so the lane state is watched
    // inside the image.
    wire [17:0] dut_rx_aligned = dut.system.core.lanes.rx_aligned;
    wire [17:0] dut_rx_provisional = dut.system.core.lanes.rx_provisional;
    int provisional_rises [STREAMS];

    for (genvar lane = 0; lane < STREAMS; lane++) begin : provisional_watch
        initial provisional_rises[lane] = 0;
        always @(posedge dut_rx_provisional[lane])
            provisional_rises[lane]++;
    end

    // Lanes up and node data within 3 us of the clock restart. The core reset ends about 0.3 us
    // after it, eight SEARCH words align the far end, and eight READY words and the receive
    // pipeline align our receiver, about 1.3 us in all. Request alignment takes at least 4,096
    // words (205 us).
    localparam longint BOARD_UP_PS = 3_000_000;
    // The group chosen at the first clk_core edge after the restart leaves the pin 12.5 ns after
    // it, and only the group left in the gearbox comes earlier. A word that starts later than
    // one core cycle after the restart was chosen after the clock came back.
    localparam longint RESTART_SETTLE_PS = 8_300;

    int board_reset_index;
    int board_reset_sample;
    longint board_reset_phase_ps;
    longint board_reset_length_ps;
    logic board_reset_up;
    int board_reset_boundary;
    int board_reset_requests = 0;
    int board_reset_done = 0;

    // One board reset in mid-traffic, at a phase within the sample. Every far end drops its
    // alignment during the reset, as a converter that saw a violation would.
    task automatic board_reset_body(input int index, input int sample, input longint phase_ps,
                                    input longint length_ps, output logic lanes_up);
        string label;
        longint reset_ps;
        longint restart_ps;
        longint up_ps [STREAMS];
        longint far_up_ps [STREAMS];
        int rises [STREAMS];
        int reset_chassis;
        int count;
        int waited;
        longint latest_ps;
        longint data_low_ps;
        longint data_high_ps;
        logic [31:0] value;
        logic [31:0] values [$];

        label = $sformatf("board reset %0d", index + 1);
        lanes_up = 1'b0;
        wait_sample(sample);
        bridge_line_watch(1);
        @(posedge refclk);
        #(real'(phase_ps) / 1000.0);
        bridge_compare(0);
        for (int lane = 0; lane < STREAMS; lane++)
            rises[lane] = provisional_rises[lane];
        board_reset_n = 1'b0;
        reset_ps = time_ps();
        reset_chassis = chassis;
        bridge_core_reset(chassis);
        #100;
        far_drop = '1;
        #10;
        far_drop = '0;
        #(real'(length_ps - 110_000) / 1000.0);
        board_reset_n = 1'b1;
        expect_rx_frames = 0;
        expect_rx_errors = 0;
        expect_rx_ignored = 0;
        expect_rx_overflows = 0;
        expect_repeats = 0;
        expect_tx_frames = 0;
        expect_tx_cut = 0;
        @(posedge dut.clk_core);
        restart_ps = time_ps();
        note($sformatf("%s at sample %0d, %0.1f ns after the reference edge, for %0.2f us, clock back %0.2f us later",
                       label, sample, real'(phase_ps) / 1000.0, real'(length_ps) / 1.0e6,
                       real'(restart_ps - reset_ps - length_ps) / 1.0e6));

        // both ends of every lane aligned
        for (int lane = 0; lane < STREAMS; lane++) begin
            up_ps[lane] = -1;
            far_up_ps[lane] = -1;
        end
        while (time_ps() < restart_ps + BOARD_UP_PS + 200_000) begin
            for (int lane = 0; lane < STREAMS; lane++) begin
                if (far_up_ps[lane] < 0 && far_aligned[lane])
                    far_up_ps[lane] = time_ps();
                if (up_ps[lane] < 0 && far_aligned[lane] && dut_rx_aligned[lane])
                    up_ps[lane] = time_ps();
            end
            #10;
        end

        // node lanes: a SEARCH run, then data
        data_low_ps = -1;
        data_high_ps = -1;
        for (int lane = 0; lane < RECEIVERS; lane++) begin
            longint data_ps;
            longint run_ps;
            count = bridge_line_scan(lane, restart_ps + RESTART_SETTLE_PS, restart_ps + BOARD_UP_PS);
            for (int i = 0; i < count; i++)
                error($sformatf("%s: %s", label, bridge_line_message(i)));
            data_ps = longint'(bridge_line_figure(0));
            run_ps = longint'(bridge_line_figure(4));
            if (count == 0 && far_up_ps[lane] >= 0 && (far_up_ps[lane] < run_ps || far_up_ps[lane] > data_ps))
                error($sformatf("%s: far end %0d aligned %0.2f us after the clock restart, not on the SEARCH run that ended at %0.2f us",
                                label, lane, real'(far_up_ps[lane] - restart_ps) / 1.0e6,
                                real'(run_ps + SAMPLE_PS - restart_ps) / 1.0e6));
            if (data_ps >= 0) begin
                if (data_low_ps < 0 || data_ps < data_low_ps)
                    data_low_ps = data_ps;
                if (data_ps > data_high_ps)
                    data_high_ps = data_ps;
            end
        end

        latest_ps = restart_ps;
        for (int lane = 0; lane < STREAMS; lane++) begin
            if (up_ps[lane] < 0 || up_ps[lane] > restart_ps + BOARD_UP_PS) begin
                error($sformatf("%s: lane %0d not aligned at both ends %0.1f us after the clock restart (receiver %0d, far end %0d)",
                                label, lane, real'(BOARD_UP_PS) / 1.0e6, dut_rx_aligned[lane], far_aligned[lane]));
                latest_ps = -1;
            end else if (latest_ps >= 0 && up_ps[lane] > latest_ps)
                latest_ps = up_ps[lane];
        end
        if (latest_ps >= 0 && data_low_ps >= 0)
            note($sformatf("%s: lanes up within %0.2f us of the clock restart, first node data words from %0.2f to %0.2f us",
                           label, real'(latest_ps - restart_ps) / 1.0e6, real'(data_low_ps - restart_ps) / 1.0e6,
                           real'(data_high_ps - restart_ps) / 1.0e6));

        // the case goes on once the lanes are up, however they got there
        waited = 0;
        while (!(dut_rx_aligned == '1 && far_aligned == '1) && waited < 10_000) begin
            wait_chassis(1);
            waited++;
        end
        if (!(dut_rx_aligned == '1 && far_aligned == '1)) begin
            error($sformatf("%s: lanes still down 500 us after the reset (receivers %05h, far ends %05h)", label,
                            dut_rx_aligned, far_aligned));
            return;
        end
        if (waited > 0)
            note($sformatf("%s: all lanes up %0.1f us after the clock restart", label,
                           real'(time_ps() - restart_ps) / 1.0e6));
        for (int lane = 0; lane < STREAMS; lane++)
            if (provisional_rises[lane] != rises[lane])
                error($sformatf("%s: receive lane %0d aligned through requests (provisional) after the reset", label, lane));

        // the host port is back: sample numbering, lane status and the words after sample 0
        wait (phy.link_up === 1'b1);
        read_sample_index();
        check_restart_words(label, restart_ps + RESTART_SETTLE_PS, restart_ps, reset_chassis, 1'b0, -1);
        bridge_line_watch(0);
        read_block(LANE_STATUS, STREAMS, values);
        for (int lane = 0; lane < STREAMS; lane++)
            if (!values[lane][0] || values[lane][9])
                error($sformatf("%s: LANE_STATUS[%0d] = %08h", label, lane, values[lane]));
        read_block(LOSS_COUNT, STREAMS, values);
        for (int lane = 0; lane < STREAMS; lane++)
            if (values[lane] != 0)
                error($sformatf("%s: LOSS_COUNT[%0d] = %0d", label, lane, values[lane]));
        read_register(CORE_CONTROL, value);
        if (value[0] !== 1'b1)
            error($sformatf("%s: CORE_CONTROL %08h, outputs no longer enabled", label, value));
        settle_far_ends();

        // full-scale outputs again from the first boundary that can still be reached
        for (int s = 0; s < SLOTS; s++)
            gain_written[s] = 0;
        random_gains();
        board_reset_boundary = next_boundary();
        keyframe_at(board_reset_boundary);
        lanes_up = 1'b1;
    endtask

    initial
        forever begin
            wait (board_reset_requests > board_reset_done);
            board_reset_body(board_reset_index, board_reset_sample, board_reset_phase_ps, board_reset_length_ps,
                             board_reset_up);
            board_reset_done++;
        end

    task automatic board_reset(input int index, input int sample, input longint phase_ps, input longint length_ps,
                               output logic lanes_up);
        board_reset_index = index;
        board_reset_sample = sample;
        board_reset_phase_ps = phase_ps;
        board_reset_length_ps = length_ps;
        board_reset_requests++;
        wait (board_reset_done == board_reset_requests);
        lanes_up = board_reset_up;
    endtask

    // Six board resets, one in each core cycle of the sample, 1 to 4 us long. The first comes
    // after the first table, the others once data flows both ways again.
    task automatic case_reset_board();
        logic up;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        for (int k = 0; k < 6; k++) begin
            board_reset(k, k == 0 ? 2 * BOUNDARY + 700 : board_reset_boundary * BOUNDARY + 250 + 37 * k,
                        3_000 + 8_333 * longint'(k), 1_000_000 + 600_000 * longint'(k), up);
            if (!up)
                return;
        end
        wait_sample(board_reset_boundary * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    // Where a core reset's release falls against the reference. The sample phase counts freely
    // from the release until the first strobe_reference pulse sets it, so its count at that pulse
    // tells the six release cycles apart. It is watched inside the image only to place the
    // resets, and every check is made on the far ends' words.
    int release_cycle = -1;
    logic release_armed = 1'b0;

    always @(posedge dut.clk_core) begin
        if (dut.system.core.read.timer.reset)
            release_armed = 1'b1;
        else if (release_armed && dut.system.core.read.timer.strobe_reference && !dut.system.core.read.timer.locked) begin
            release_cycle = int'(dut.system.core.read.timer.phase);
            release_armed = 1'b0;
        end
    end

    int release_index;
    int release_sample;
    int release_delay;
    int release_seen;
    int release_requests = 0;
    int release_done = 0;

    // One core reset in mid-traffic, about 1 us long like the host's, whose request is released
    // delay core cycles after a reference edge. The reset starts at another place in the word
    // each time.
    task automatic release_reset_body(input int index, input int sample, input int delay, output int cycle);
        string label;
        int watch_chassis;
        int reset_chassis;
        int waited;
        cycle = -1;
        wait_sample(sample);

        // the words before the reset are compared with the chosen model
        waited = 0;
        while (bridge_figure(7) > 1.0e8 && waited < 2000) begin
            wait_chassis(10);
            waited += 10;
        end
        if (bridge_figure(7) > 1.0e8) begin
            error($sformatf("core reset %0d: no input offsets found by sample %0d", index + 1, dut_sample()));
            return;
        end

        bridge_line_watch(1);
        watch_chassis = chassis;
        wait_chassis(8);
        @(posedge refclk);
        repeat ((5 * index + 2) % 6)
            @(posedge dut.clk_core);
        #3;
        bridge_compare(0);
        release_cycle = -1;
        reset_request(CORE, 1'b1);
        bridge_core_reset(chassis);
        wait (led[0] === 1'b0);
        reset_chassis = chassis;
        wait_chassis(18 + index);
        @(posedge refclk);
        repeat (delay)
            @(posedge dut.clk_core);
        #4;
        reset_request(CORE, 1'b0);
        wait (led[0] === 1'b1);
        core_reset_end = chassis;
        wait_chassis(2);
        cycle = release_cycle;
        label = $sformatf("core reset %0d (release in cycle %0d)", index + 1, cycle);
        note($sformatf("%s at sample %0d, %0.2f us long, request released %0d core cycles after a reference edge",
                       label, sample, real'(core_reset_rise_ps - core_reset_fall_ps) / 1.0e6, delay));
        if (cycle < 0) begin
            error($sformatf("core reset %0d: no strobe_reference pulse after the release", index + 1));
            return;
        end

        recover();
        check_restart_words(label, core_reset_fall_ps + SAMPLE_PS, core_reset_rise_ps, reset_chassis, 1'b1,
                            watch_chassis);
        bridge_line_watch(0);
        random_gains();
        keyframe_at(1);
    endtask

    initial
        forever begin
            wait (release_requests > release_done);
            release_reset_body(release_index, release_sample, release_delay, release_seen);
            release_done++;
        end

    task automatic release_reset(input int index, input int sample, input int delay, output int cycle);
        release_index = index;
        release_sample = sample;
        release_delay = delay;
        release_requests++;
        wait (release_done == release_requests);
        cycle = release_seen;
    endtask

    // Core resets whose release falls in each of the six core cycles against the reference
    // pulse, with the outputs enabled, a table committed and the gains of boundary 1 in use.
    // A release one cycle later leaves one cycle less to the pulse, so the last reset gives the
    // delay that lands in each cycle, and every reset aims at a cycle not yet covered.
    task automatic case_reset_release();
        int covered [6];
        int skew;
        int target;
        int delay;
        int cycle;
        start(1'b1);
        random_gains();
        commit_at("random_2_a.txt", 2);
        for (int c = 0; c < 6; c++)
            covered[c] = -1;
        skew = 0;
        for (int attempt = 0; attempt < 9; attempt++) begin
            target = -1;
            for (int c = 5; c >= 0; c--)
                if (covered[c] < 0)
                    target = c;
            if (target < 0)
                break;
            delay = (skew - target + 6) % 6;
            release_reset(attempt, attempt == 0 ? 2 * BOUNDARY + 700 : BOUNDARY + 450, delay, cycle);
            if (cycle < 0)
                return;
            skew = (cycle + delay) % 6;
            if (covered[cycle] >= 0)
                note($sformatf("core reset %0d released in cycle %0d again", attempt + 1, cycle));
            else
                covered[cycle] = attempt;
        end
        for (int c = 0; c < 6; c++)
            if (covered[c] < 0)
                error($sformatf("no core reset released in cycle %0d", c));
        wait_sample(BOUNDARY + 300);
        finish_checks(generation);
        check_forward();
    endtask
`endif

    // Reads of every register block after bring-up, and the writes that leave the datapath as it is
    task automatic registers_body();
        logic [31:0] values [$];
        logic [31:0] value;
        logic [31:0] pairs [$];
        int mute_from;
        int first_sample;

        wait_sample(2 * BOUNDARY + 300);
        while (bridge_model_sample() < 2 * BOUNDARY + 250)
            wait_chassis(10);
        first_sample = dut_sample();
        read_block(CORE_CONTROL, 15, values);
        if (values[2] < 32'(first_sample - 20) || values[2] > 32'(dut_sample() + 20))
            error($sformatf("SAMPLE_INDEX %0d read between samples %0d and %0d", values[2], first_sample,
                            dut_sample()));
        if (values[0] != 32'h3)
            error($sformatf("CORE_CONTROL %08h", values[0]));
        if (values[1][1:0] != 2'(bridge_model_counter(4)) || !values[1][10])
            error($sformatf("LATENCY_MATCH %08h, model H %0d", values[1], bridge_model_counter(4)));
        if (values[3] != 32'd2)
            error($sformatf("BOUNDARY_INDEX %0d after boundary 2", values[3]));
        if (values[4][7:0] != 8'(generation) || values[4][15:8] != 8'(generation))
            error($sformatf("GENERATION %08h, expected %0d active and shadow", values[4], generation));
        if (values[5][0] || values[6][0] || values[7] != 0 || values[8][8])
            error($sformatf("COMMIT %08h TABLE_CLEAR %08h TABLE_ERROR %08h KEYFRAME_STATUS %08h", values[5],
                            values[6], values[7], values[8]));
        for (int i = 0; i < 3; i++)
            if (int'(values[9 + i]) != bridge_model_counter(i))
                error($sformatf("counter %04h reads %0d, model %0d", LATE_COUNT + 16'(i), values[9 + i],
                                bridge_model_counter(i)));
        if (values[13] != 32'd2)
            error($sformatf("KEYFRAME_BOUNDARY %0d", values[13]));
        if (values[14][2:0] != 0 || !values[14][8] || values[14][9])
            error($sformatf("STROBE_TRIM %08h", values[14]));

        read_block(UNIT_SOURCE, 18, values);
        for (int u = 0; u < 18; u++)
            if (values[u][4:0] != 5'(u) || !values[u][8] || values[u][9])
                error($sformatf("UNIT_SOURCE[%0d] = %08h", u, values[u]));
        read_block(NOISE_LEVEL, 4 * RECEIVERS, values);
        for (int k = 0; k < RECEIVERS; k++) begin
            if (values[4 * k + 1] != 32'h7F4A7C15 + 32'(k) || values[4 * k + 2] != 32'h9E3779B9)
                error($sformatf("seed of receiver %0d reads %08h %08h", k, values[4 * k + 2], values[4 * k + 1]));
            if (int'(values[4 * k + 3]) != bridge_saturation_count(k))
                error($sformatf("SATURATION_COUNT[%0d] = %0d, model %0d", k, values[4 * k + 3],
                                bridge_saturation_count(k)));
        end
        read_block(LANE_STATUS, 128, values);
        for (int i = 0; i < STREAMS; i++) begin
            if (!values[i][0] || values[i][9])
                error($sformatf("LANE_STATUS[%0d] = %08h", i, values[i]));
            if (values[32 + i] != 0)
                error($sformatf("LOSS_COUNT[%0d] = %0d", i, values[32 + i]));
        end
        for (int e = 0; e < 8; e++)
            if (values[64 + e] != 32'(e))
                error($sformatf("EXPORT_SOURCE[%0d] = %08h", e, values[64 + e]));
        if (values[112] != 32'hFF)
            error($sformatf("LATENCY_IMPORTS %08h", values[112]));
        read_block(FLAG_COUNT, 64, values);
        for (int i = 0; i < STREAMS; i++)
            if (values[32 + i] != 0)
                error($sformatf("LANE_DELAY[%0d] = %0d", i, values[32 + i]));

        // writes that change nothing, and refused writes
        pairs.delete();
        for (int i = 0; i < STREAMS; i++)
            put(pairs, FLAG_COUNT + 16'(i), 32'd0);
        put(pairs, STROBE_TRIM, 32'd7);
        put(pairs, LATENCY_IMPORTS, 32'hFF);
        put(pairs, LATENCY_MATCH, 32'd0);
        put(pairs, COMMIT, 32'd3);
        put(pairs, TABLE_ERROR, 32'hF);
        put(pairs, UNIT_SOURCE + 16'd3, 32'd5);
        put(pairs, UNIT_SOURCE + 16'd17, 32'd17);
        put(pairs, LANE_DELAY + 16'd9, 32'd2);
        put(pairs, SEED_LOW + 16'd4, 32'h0BADF00D);
        write_pairs(pairs);
        read_block(FLAG_COUNT, 18, values);
        for (int i = 0; i < STREAMS; i++)
            if (values[i] != 0)
                error($sformatf("FLAG_COUNT[%0d] = %0d after a clearing write", i, values[i]));
        read_block(STROBE_TRIM, 1, values);
        if (values[0][2:0] != 0 || values[0][9])
            error($sformatf("STROBE_TRIM %08h after writing 7", values[0]));
        read_register(LATENCY_MATCH, value);
        if (value[1:0] != 2'(bridge_model_counter(4)))
            error($sformatf("LATENCY_MATCH %08h after a write in automatic mode", value));
        read_register(COMMIT, value);
        if (value[0])
            error("COMMIT armed after a write of 3");
        read_register(TABLE_ERROR, value);
        if (value != 0)
            error($sformatf("TABLE_ERROR %08h after a write to it", value));
        read_block(UNIT_SOURCE, 18, values);
        if (values[3][4:0] != 5'd3 || !values[3][9])
            error($sformatf("UNIT_SOURCE[3] = %08h after a refused write", values[3]));
        if (values[17][4:0] != 5'd17 || values[17][9])
            error($sformatf("UNIT_SOURCE[17] = %08h after writing its own source", values[17]));
        write_register(UNIT_SOURCE + 16'd3, 32'd3);
        read_register(UNIT_SOURCE + 16'd3, value);
        if (value[9])
            error("UNIT_SOURCE[3] refused bit not cleared by an accepted write");
        read_register(LANE_DELAY + 16'd9, value);
        if (value != 2)
            error($sformatf("LANE_DELAY[9] = %0d after writing 2", value));
        write_register(LANE_DELAY + 16'd9, 32'd0);
        read_register(SEED_LOW + 16'd4, value);
        if (value != 32'h0BADF00D)
            error($sformatf("SEED_LOW[4] = %08h, written without SEED_HIGH", value));

        // an export stream mesh A may not carry reads back as written and sends MUTE
        write_register(EXPORT_SOURCE, 32'd12);
        read_register(EXPORT_SOURCE, value);
        if (value != 12)
            error($sformatf("EXPORT_SOURCE[0] = %0d after writing 12", value));
        mute_from = chassis + 20;
        wait_chassis(200);
        if (bridge_count_kind(10, 3, mute_from, chassis - 20) < 150)
            error($sformatf("export lane 0 sent %0d MUTE words with stream 12 as its source",
                            bridge_count_kind(10, 3, mute_from, chassis - 20)));
        write_register(EXPORT_SOURCE, 32'd0);
        wait_chassis(300);
        settle_far_ends();
        write_register(SCRATCH, 32'h0000A5A5);
        read_register(SCRATCH, value);
        if (value != 32'h0000A5A5)
            error("SCRATCH does not keep its value");
    endtask

    task automatic case_registers();
        int boundary;
        start(1'b1);
        random_gains();
        commit_at("simple.txt", 2);
        registers_body();
        boundary = next_boundary();
        random_gains();
        keyframe_at(boundary);
        wait_sample(boundary * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    // Late, mismatched, refused and blocked keyframes and commits, each against the model's counters
    task automatic counters_body();
        logic [31:0] value;
        logic [31:0] values [$];
        logic [31:0] counts [$];
        logic [31:0] expected;
        logic [31:0] pairs [$];
        logic [7:0] frame [$];

        // Boundary 3: a keyframe of another generation, the keyframe for 3 twice and two for
        // boundary 4. Whether each push fits the queue is compared with the model.
        random_gains();
        write_staged_gains();
        wait_sample(2 * BOUNDARY + 100);
        push_keyframe(7, 3, 2);
        wait_chassis(80);
        push_keyframe(generation, 3, 2);
        wait_chassis(80);
        push_keyframe(generation, 3, 2);
        wait_chassis(80);
        push_keyframe(generation, 4, 2);
        wait_chassis(80);
        push_keyframe(generation, 4, 2);
        if (push_refusals == 0)
            error("no push was refused with the queue full");
        read_register(KEYFRAME_STATUS, value);
        if (value[8])
            error("KEYFRAME_STATUS bit 8 not cleared by writing 1");

        // a push for boundary 4 after its decision sample
        wait_sample(4 * BOUNDARY - 200);
        push_keyframe(generation, 4, 3);

        // a table with a slot written twice is armed and blocked at boundary 5
        wait_sample(4 * BOUNDARY + 300);
        read_table("simple.txt");
        pairs.delete();
        put(pairs, TABLE_CLEAR, 32'd1);
        for (int s = 0; s < SLOTS; s++)
            if (table_entry[s][0])
                put(pairs, SHADOW_SLOT + 16'(s), table_entry[s]);
        put(pairs, SHADOW_SLOT, table_entry[0]);
        put(pairs, GENERATION, 32'({8'(generation + 1), 8'd0}));
        put(pairs, COMMIT, 32'd1);
        write_pairs(pairs);
        read_register(TABLE_ERROR, value);
        if (value != 32'h8)
            error($sformatf("TABLE_ERROR %08h after a slot written twice", value));
        read_register(COMMIT, value);
        if (!value[0] || value[2])
            error($sformatf("COMMIT %08h with a flagged table armed", value));
`ifndef SYSTEM_ONLY
        // The first keyframe of the new generation goes with a second push right behind it,
        // which comes within 3 x SLOTS core cycles and is refused. The bench sends the pair
        // itself and gives the model only the first push.
        if (use_host) begin
            write_staged_gains();
            pairs.delete();
            put(pairs, KEYFRAME_BOUNDARY, 32'd5);
            put(pairs, KEYFRAME_PUSH, 32'({8'(SLOTS), 8'(generation + 1)}));
            put(pairs, KEYFRAME_PUSH, 32'({8'(SLOTS), 8'(generation + 1)}));
            build_request(frame, WRITE_LIST, next_sequence(), 16'd3, 16'd0, pairs);
            raw_exchange(frame, 0, OK, WRITE_LIST, 16'd3, 16'd0, values);
            note_push();
            expect_rx_frames++;
            bridge_write(chassis, int'(KEYFRAME_BOUNDARY), 5);
            bridge_write(chassis, int'(KEYFRAME_PUSH), int'(pairs[3]));
            read_register(KEYFRAME_STATUS, value);
            if (!value[8])
                error("a second push right after the first was not refused");
            write_register(KEYFRAME_STATUS, 32'h100);
        end else
`endif
            push_keyframe(generation + 1, 5, 2);

        // every counter against the model once it has passed boundary 5
        wait_sample(5 * BOUNDARY + 300);
        while (bridge_model_sample() < 5 * BOUNDARY + 250)
            wait_chassis(10);
        read_block(LATE_COUNT, 3, values);
        note($sformatf("late %0d, mismatch %0d, blocked %0d (model %0d, %0d, %0d)", values[0], values[1], values[2],
                       bridge_model_counter(0), bridge_model_counter(1), bridge_model_counter(2)));
        for (int i = 0; i < 3; i++) begin
            if (int'(values[i]) != bridge_model_counter(i))
                error($sformatf("counter %04h reads %0d, model %0d", LATE_COUNT + 16'(i), values[i],
                                bridge_model_counter(i)));
            if (values[i] == 0)
                error($sformatf("counter %04h never counted", LATE_COUNT + 16'(i)));
        end
        read_register(COMMIT, value);
        if (value[0] != (bridge_model_counter(5) != 0))
            error($sformatf("COMMIT %08h, model armed %0d", value, bridge_model_counter(5)));
        // Each counter is cleared by a write of its own with a value other than zero, and the
        // counters not yet written keep their counts. No boundary falls among these accesses.
        counts = values;
        for (int i = 0; i < 3; i++) begin
            write_register(LATE_COUNT + 16'(i), 32'hA5A5_0001 << i);
            read_block(LATE_COUNT, 3, values);
            for (int j = 0; j < 3; j++) begin
                expected = j <= i ? 32'd0 : counts[j];
                if (values[j] != expected)
                    error($sformatf("counter %04h reads %0d after writes to %04h to %04h, expected %0d",
                                    LATE_COUNT + 16'(j), values[j], LATE_COUNT, LATE_COUNT + 16'(i), expected));
            end
        end
        if (dut_sample() >= 6 * BOUNDARY)
            error($sformatf("the clearing writes ran to sample %0d, past boundary 6", dut_sample()));
        write_register(COMMIT, 32'd3);
        read_register(COMMIT, value);
        if (value[0])
            error("COMMIT still armed after writing 3");
    endtask

    task automatic case_counters();
        start(1'b1);
        random_gains();
        commit_at("random_1_a.txt", 2);
        counters_body();
        wait_sample(6 * BOUNDARY + 300);
        finish_checks(generation);
    endtask

    // Each case runs in its own process, which keeps every generated coroutine small
    logic case_go = 1'b0;
    logic case_known = 1'b0;
    logic case_over = 1'b0;

`define RUN_CASE(NAME, CALL) \
    initial begin \
        wait (case_go); \
        if (case_name == NAME) begin \
            case_known = 1'b1; \
            CALL; \
            case_over = 1'b1; \
        end \
    end

    `RUN_CASE("smoke", case_smoke())
    `RUN_CASE("bring_up_far_first", case_bring_up(1'b1))
    `RUN_CASE("bring_up_far_last", case_bring_up(1'b0))
    `RUN_CASE("random_tables", case_random_tables())
    `RUN_CASE("full_table", case_full_table())
    `RUN_CASE("keyframe_ramps", case_keyframe_ramps())
    `RUN_CASE("slot_reuse", case_slot_reuse())
    `RUN_CASE("saturation", case_saturation())
    `RUN_CASE("delays", case_delays())
    `RUN_CASE("reset_core", case_reset_core())
    `RUN_CASE("reset_ctrl", case_reset_ctrl())
    `RUN_CASE("reset_eth_tx", case_reset_eth_tx())
    `RUN_CASE("lane_loss", case_lane_loss())
    `RUN_CASE("registers", case_registers())
    `RUN_CASE("counters", case_counters())
`ifndef SYSTEM_ONLY
    `RUN_CASE("reset_eth_rx", case_reset_eth_rx())
    `RUN_CASE("host_frames", case_host_frames())
    `RUN_CASE("host_preamble", case_host_preamble())
    `RUN_CASE("host_overflow", case_host_overflow())
    `RUN_CASE("busy_retry", case_busy_retry())
    `RUN_CASE("mdio", case_mdio())
    `RUN_CASE("domain_reset", case_domain_reset())
    `RUN_CASE("reset_board", case_reset_board())
    `RUN_CASE("reset_release", case_reset_release())
`endif

    // A coverage build ends a failed case with $finish, because $fatal would leave its
    // coverage unwritten. The runner judges a case by its CASE line in either build.
    task automatic stop_failed(input string text);
`ifdef COVERAGE_RUN
        $display("%s", text);
        $finish;
`else
        $fatal(1, text);
`endif
    endtask

    // Watchdog in simulated time
    initial begin
        longint limit_us;
        if (!$value$plusargs("max_us=%d", limit_us))
            limit_us = 2000;
        #(limit_us * 1000);
        $display("CASE %s FAIL: time-out after %0d us", case_name, limit_us);
        stop_failed("time-out");
    end

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("node_phase_ps=%d", node_phase_ps));
        void'($value$plusargs("mesh_phase_ps=%d", mesh_phase_ps));
        void'($value$plusargs("seed=%d", run_seed));
        long_run = $test$plusargs("long");
        verbose = $test$plusargs("verbose");
        corrupt = $test$plusargs("corrupt_model_gain");
`ifndef SYSTEM_ONLY
        if ($test$plusargs("direct_bus"))
            direct_bus(1'b1);
        void'($value$plusargs("rxc_offset_ppm=%f", phy.offset_ppm));
        void'($value$plusargs("rxc_wander_ppm=%f", phy.wander_ppm));
`endif
        void'($urandom(run_seed));
        bridge_init(LANES, verbose, corrupt);
        for (int lane = 0; lane < STREAMS; lane++) begin
            far_mode[lane] = 0;
            far_constant[lane] = '0;
            far_fault[lane] = 0;
            expected_losses[lane] = 0;
        end
        for (int s = 0; s < SLOTS; s++) begin
            gain_real[s] = 0;
            gain_imag[s] = 0;
            gain_shift[s] = 0;
            gain_written[s] = 0;
        end

        case_go = 1'b1;
        #1;
        if (!case_known)
            error({"unknown case ", case_name});
        else
            wait (case_over);

        wait_chassis(20);
        report_figures();
        errors += bridge_report();
        if (errors == 0) begin
            $display("CASE %s PASS", case_name);
            $finish;
        end else begin
            $display("CASE %s FAIL: %0d errors", case_name, errors);
            stop_failed("case failed");
        end
    end

endmodule
