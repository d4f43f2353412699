// control_regs against a model of the core bus, with resets of either domain
`timescale 1ns / 1ps

module control_regs_tb;
    parameter LANES = 24;

    // Control cycles within which the command path must stall after a core
    // reset starts, and the longest a read may take.
    localparam STALL_BOUND = 6;
    localparam READ_BOUND = 200;

    reg         clk_ctrl = 0;
    reg         clk_core = 0;
    reg         ctrl_reset = 1;
    reg         core_reset = 1;
    reg         reg_valid = 0;
    reg         reg_write = 0;
    reg  [15:0] reg_address = 0;
    reg  [31:0] reg_write_data = 0;
    wire        reg_ready;
    wire        reg_read_valid;
    wire [31:0] reg_read_data;
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    reg  [31:0] bus_read_data = 0;
    wire [255:0] host_status = {8{32'hA5C30000}} ^ {32'd7, 32'd6, 32'd5, 32'd4, 32'd3, 32'd2, 32'd1, 32'd0};

    control_regs #(.LANES(LANES), .BUILD(16'h0042)) dut (
        .clk_ctrl       (clk_ctrl),
        .ctrl_reset     (ctrl_reset),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_ready      (reg_ready),
        .reg_read_valid (reg_read_valid),
        .reg_read_data  (reg_read_data),
        .host_status    (host_status),
        .clk_core       (clk_core),
        .core_reset     (core_reset),
        .bus_valid      (bus_valid),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_write_data (bus_write_data),
        .bus_read_data  (bus_read_data)
    );

    integer passed = 0;
    integer failed = 0;

    task automatic fail(input [8*64-1:0] what);
        begin
            failed = failed + 1;
            if (failed < 1000)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    task automatic check(input condition, input [8*64-1:0] what);
        if (condition)
            passed = passed + 1;
        else
            fail(what);
    endtask

    // drifting clocks
    real ctrl_period = 16.667;
    real core_period = 8.333;
    integer seed = 1;
    string break_mode = "";

    initial begin
        if ($value$plusargs("ctrl_period=%f", ctrl_period)) ;
        if ($value$plusargs("core_period=%f", core_period)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("break=%s", break_mode)) ;
    end

    real ctrl_angle = 0.0;
    real core_angle = 2.1;

    always begin
        ctrl_angle = ctrl_angle + 0.0017;
        #(ctrl_period * (0.5 + 0.04 * $sin(ctrl_angle) + 0.01 * ($urandom % 100) / 100.0))
            clk_ctrl = ~clk_ctrl;
    end

    always begin
        core_angle = core_angle + 0.0023;
        #(core_period * (0.5 + 0.04 * $sin(core_angle) + 0.01 * ($urandom % 100) / 100.0))
            clk_core = ~clk_core;
    end

    // core blocks
    // Two blocks answer the low and high address halves. Each registers its
    // read data and the top ORs and registers them again, so data is back two
    // cycles after the command.
    reg [31:0] core_memory [0:65535];
    reg [31:0] block_low_data = 0;
    reg [31:0] block_high_data = 0;
    integer    address_index;

    initial
        for (address_index = 0; address_index < 65536; address_index = address_index + 1)
            core_memory[address_index] = address_index * 32'h9E3779B1;

    always @(posedge clk_core) begin
        block_low_data  <= (bus_valid && !bus_write && !bus_address[12]) ? core_memory[bus_address] : 32'd0;
        block_high_data <= (bus_valid && !bus_write && bus_address[12]) ? core_memory[bus_address] : 32'd0;
        bus_read_data   <= block_low_data | block_high_data;
        if (bus_valid && bus_write)
            core_memory[bus_address] <= bus_write_data;
    end

    // issued core commands, oldest first: {id, epoch, write, address, data}
    // Reads carry random data too, so that every command can be told apart.
    reg [112:0] issued [$];
    integer     epoch = 0;
    integer     next_id = 0;
    integer     executed_read_id = -1;
    reg [31:0]  executed_read_value;

    reg [112:0] head;
    reg [48:0]  seen;

    // Commands issued before a reset may be dropped by it. Any other gap, an
    // extra command or a change of order is an error.
    reg core_reset_taken = 0;

    always @(posedge clk_core) begin
        core_reset_taken <= core_reset;
        if (core_reset_taken && bus_valid)
            fail("bus command during core reset");
        if (bus_valid && bus_address < 16'h0100)
            fail("local address on the core bus");
        if (bus_valid && !core_reset) begin
            head = issued.size() > 0 ? issued[0] : 113'd0;
            seen = {bus_write, bus_address, bus_write_data};
            while (issued.size() > 0 && head[80:49] < epoch && head[48:0] != seen) begin
                void'(issued.pop_front());
                head = issued.size() > 0 ? issued[0] : 113'd0;
                seen = {bus_write, bus_address, bus_write_data};
            end
            if (issued.size() == 0) begin
                fail("bus command that was never issued");
            end else if (head[48:0] != seen) begin
                fail("bus command out of order or lost");
                $display("     bus %b %h %h, expected %b %h %h", bus_write, bus_address, bus_write_data,
                         head[48], head[47:32], head[31:0]);
                void'(issued.pop_front());
            end else begin
                passed = passed + 1;
                if (!bus_write) begin
                    executed_read_id = head[112:81];
                    executed_read_value = core_memory[bus_address];
                end
                void'(issued.pop_front());
            end
        end
    end

    // A command taken during a reset, or shortly after one, may be dropped
    // with the ones before it, so it is filed under the previous epoch.
    integer recent_reset = 0;
    integer issue_epoch;
    reg     core_reset_event = 0;

    always @(posedge clk_core)
        if (core_reset)
            core_reset_event = 1;


    // control-side expectations
    reg  [31:0] scratch_model = 0;
    reg         local_read_expected = 0;
    reg  [31:0] local_read_value;
    integer     core_read_id = -1;
    integer     core_read_epoch;
    integer     core_read_age;
    integer     read_latency_max = 0;
    integer     read_latency_sum = 0;
    integer     read_latency_count = 0;
    localparam [31:0] CAPABILITY = {7'd0, 5'd18, 4'd10, 8'(6 * LANES), 8'(LANES)};

    function automatic [31:0] local_value(input [15:0] address);
        case (address)
            16'h0000: local_value = 32'h43454D55;
            16'h0001: local_value = CAPABILITY;
            16'h0002: local_value = 32'h00420001;
            16'h0003: local_value = scratch_model;
            16'h0010, 16'h0011, 16'h0012, 16'h0013,
            16'h0014, 16'h0015, 16'h0016, 16'h0017:
                      local_value = 32'hA5C30000 ^ (address - 16'h0010);
            default:  local_value = 32'd0;
        endcase
    endfunction

    always @(posedge clk_ctrl) begin
        if (ctrl_reset && reg_ready)
            fail("reg_ready during control reset");

        if (core_read_id >= 0)
            core_read_age = core_read_age + 1;
        if (core_read_id >= 0 && core_read_age > READ_BOUND) begin
            fail("core read never answered");
            core_read_id = -1;
        end

        if (reg_read_valid) begin
            if (local_read_expected) begin
                check(reg_read_data === local_read_value, "local register read");
                if (reg_read_data !== local_read_value)
                    $display("     read %h, expected %h", reg_read_data, local_read_value);
                local_read_expected = 0;
            end else if (core_read_id >= 0) begin
                if (executed_read_id == core_read_id && reg_read_data === executed_read_value) begin
                    passed = passed + 1;
                    if (core_read_epoch == epoch) begin
                        read_latency_sum = read_latency_sum + core_read_age;
                        read_latency_count = read_latency_count + 1;
                        if (core_read_age > read_latency_max)
                            read_latency_max = core_read_age;
                    end
                end
                else if (core_read_epoch != epoch && reg_read_data === 32'd0)
                    passed = passed + 1;
                else begin
                    fail("core register read");
                    $display("     read %h, expected %h from read %0d, last executed read %0d",
                             reg_read_data, executed_read_value, core_read_id, executed_read_id);
                end
                core_read_id = -1;
            end else
                fail("read data nobody asked for");
        end

        if (ctrl_reset) begin
            scratch_model = 0;
            local_read_expected = 0;
            core_read_id = -1;
        end else if (reg_valid && reg_ready) begin
            if (reg_address < 16'h0100) begin
                if (!reg_write) begin
                    local_read_expected = 1;
                    local_read_value = local_value(reg_address);
                end else if (reg_address == 16'h0003)
                    scratch_model = reg_write_data;
            end else begin
                issue_epoch = (recent_reset > 0 || core_reset || core_reset_event) ? epoch - 1 : epoch;
                issued.push_back({next_id[31:0], issue_epoch[31:0], reg_write, reg_address, reg_write_data});
                if (!reg_write) begin
                    core_read_id = next_id;
                    core_read_epoch = issue_epoch;
                    core_read_age = 0;
                end
                next_id = next_id + 1;
            end
        end

        if (ctrl_reset || core_reset || core_reset_event)
            recent_reset = STALL_BOUND + 2;
        else if (recent_reset > 0)
            recent_reset = recent_reset - 1;
        core_reset_event = 0;
    end

    // command path stalls during a core reset
    integer core_reset_ctrl_cycles = 0;
    always @(posedge clk_ctrl) begin
        core_reset_ctrl_cycles = core_reset ? core_reset_ctrl_cycles + 1 : 0;
        if (core_reset_ctrl_cycles > STALL_BOUND && !ctrl_reset) begin
            if (reg_valid && reg_ready && reg_address >= 16'h0100)
                fail("core access accepted during core reset");
            else
                passed = passed + 1;
        end
    end

    // driver
    reg [15:0] core_addresses [0:7];
    initial begin
        core_addresses[0] = 16'h0100;
        core_addresses[1] = 16'h0101;
        core_addresses[2] = 16'h0105;
        core_addresses[3] = 16'h0143;
        core_addresses[4] = 16'h1000;
        core_addresses[5] = 16'h1001;
        core_addresses[6] = 16'h108F;
        core_addresses[7] = 16'h2001;
    end

    task automatic access(input write, input [15:0] address, input [31:0] data);
        begin
            reg_valid      <= 1;
            reg_write      <= write;
            reg_address    <= address;
            reg_write_data <= data;
            @(posedge clk_ctrl);
            while (!(reg_ready && !ctrl_reset))
                @(posedge clk_ctrl);
            reg_valid <= 0;
        end
    endtask

    task automatic random_access;
        integer kind;
        begin
            kind = $urandom % 10;
            case (kind)
                0: access(0, ($urandom % 2) ? $urandom % 6 : 16'h000E + $urandom % 12, 0);
                1: access(1, 16'h0003, $urandom);
                2: access(1, $urandom % 256, $urandom);
                3, 4, 5, 6: access(1, core_addresses[$urandom % 8], $urandom);
                default: access(0, core_addresses[$urandom % 8], $urandom);
            endcase
            if ($urandom % 4 == 0)
                repeat ($urandom % 5) @(posedge clk_ctrl);
        end
    endtask

    task automatic wait_idle;
        begin
            while (core_read_id >= 0 || reg_valid)
                @(posedge clk_ctrl);
            repeat (20) @(posedge clk_ctrl);
        end
    endtask

    // A reset pulse of one domain, long or short, while traffic runs on.
    reg ctrl_resetting = 0;
    reg core_resetting = 0;
    integer length;

    task automatic ctrl_reset_pulse;
        begin
            length = 1 + $urandom % 8;
            repeat ($urandom % 30) @(posedge clk_ctrl);
            ctrl_resetting = 1;
            ctrl_reset <= 1;
            epoch <= epoch + 1;
            repeat (length) @(posedge clk_ctrl);
            ctrl_reset <= 0;
            ctrl_resetting = 0;
        end
    endtask

    task automatic core_reset_pulse;
        begin
            length = 1 + $urandom % 40;
            repeat ($urandom % 60) @(posedge clk_core);
            core_resetting = 1;
            core_reset <= 1;
            epoch <= epoch + 1;
            if (break_mode == "core_ready") begin
                force dut.command_ready = 1'b1;
                force dut.response_flush = 1'b0;
            end
            repeat (length) @(posedge clk_core);
            core_reset <= 0;
            core_resetting = 0;
            release dut.command_ready;
            release dut.response_flush;
        end
    endtask

    // first cycle after a reset: a local read is taken at once, a core
    // access as soon as the flush is over
    integer wait_cycles;

    task automatic first_access_after_ctrl_reset;
        begin
            @(posedge clk_ctrl);
            ctrl_reset <= 1;
            epoch <= epoch + 1;
            repeat (3) @(posedge clk_ctrl);
            ctrl_reset <= 0;
            reg_valid <= 1;
            reg_write <= 0;
            reg_address <= 16'h0000;
            @(posedge clk_ctrl);
            check(reg_ready, "local read refused in the first cycle after control reset");
            reg_write <= 1;
            reg_address <= 16'h0101;
            reg_write_data <= 32'h5A5A0000 + epoch;
            @(posedge clk_ctrl);
            wait_cycles = 0;
            while (!reg_ready) begin
                @(posedge clk_ctrl);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles < 20, "core path slow to return after control reset");
            reg_write <= 0;
            @(posedge clk_ctrl);
            while (!reg_ready)
                @(posedge clk_ctrl);
            reg_valid <= 0;
            wait_idle;
            check(core_memory[16'h0101] === 32'h5A5A0000 + epoch, "write after control reset");
        end
    endtask

    task automatic first_access_after_core_reset;
        begin
            wait_idle;
            @(posedge clk_core);
            core_reset <= 1;
            epoch <= epoch + 1;
            repeat (4) @(posedge clk_core);
            core_reset <= 0;
            @(posedge clk_ctrl);
            reg_valid <= 1;
            reg_write <= 1;
            reg_address <= 16'h1001;
            reg_write_data <= 32'hC0DE0000 + epoch;
            @(posedge clk_ctrl);
            while (!reg_ready)
                @(posedge clk_ctrl);
            reg_write <= 0;
            @(posedge clk_ctrl);
            while (!reg_ready)
                @(posedge clk_ctrl);
            reg_valid <= 0;
            wait_idle;
            check(core_memory[16'h1001] === 32'hC0DE0000 + epoch, "write after core reset");
        end
    endtask

    // A planted fault can stall the bus for good, so the run has a time limit.
    initial begin
        #5ms;
        fail("time limit reached");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1);
    end

    integer round;

    initial begin
        #1;
        $display("ctrl period %0.3f ns, core period %0.3f ns, lanes %0d, seed %0d",
                 ctrl_period, core_period, LANES, seed);
        void'($urandom(seed));
        repeat (6) @(posedge clk_core);
        core_reset <= 0;
        repeat (3) @(posedge clk_ctrl);
        ctrl_reset <= 0;

        // planted faults
        if (break_mode == "order")
            force dut.command_fifo.pointers.read_binary[0] = 1'b0;
        if (break_mode == "stale_read")
            force dut.read_stage = 2'b00;
        if (break_mode == "bus_valid")
            force dut.bus_valid = 1'b1;
        if (break_mode == "local")
            force dut.local_access = 1'b0;

        // identity registers
        access(0, 16'h0000, 0);
        access(0, 16'h0001, 0);
        access(0, 16'h0002, 0);
        access(1, 16'h0002, 32'hFFFFFFFF);
        access(0, 16'h0002, 0);
        access(0, 16'h00FF, 0);
        wait_idle;

        // back-to-back writes then reads of them
        for (round = 0; round < 8; round = round + 1)
            access(1, core_addresses[round], 32'h11110000 + round);
        for (round = 0; round < 8; round = round + 1)
            access(0, core_addresses[round], 0);
        wait_idle;

        // traffic with resets of either domain
        for (round = 0; round < 60; round = round + 1) begin
            fork
                repeat (40) random_access;
                case ($urandom % 4)
                    0: ctrl_reset_pulse;
                    1: core_reset_pulse;
                    default: ;
                endcase
            join
        end
        wait_idle;

        first_access_after_ctrl_reset;
        first_access_after_core_reset;

        // reset both domains at once
        fork
            ctrl_reset_pulse;
            core_reset_pulse;
            repeat (60) random_access;
        join
        wait_idle;

        for (round = 0; round < 200; round = round + 1)
            random_access;
        wait_idle;

        check(issued.size() == 0, "commands never executed");
        $display("%0d commands issued, final epoch %0d", next_id, epoch);
        if (read_latency_count > 0)
            $display("core read latency %0.2f control cycles on average, %0d at most",
                     1.0 * read_latency_sum / read_latency_count, read_latency_max);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
