// async_fifo under drifting clocks, random stalls and resets of either side
`timescale 1ns / 1ps

module async_fifo_tb;
    parameter ADDRESS_WIDTH = 3;
    parameter WIDTH = 32;
    localparam CAPACITY = (1 << ADDRESS_WIDTH) + 1;

    localparam HOLD_BOUND = 3;
    localparam PEER_BOUND = 3;

    reg  write_clock = 0;
    reg  read_clock = 0;
    reg  write_reset = 1;
    reg  read_reset = 1;
    reg  write_valid = 0;
    reg  read_ready = 0;
    reg  [WIDTH-1:0] write_data = 0;
    wire write_ready;
    wire read_valid;
    wire [WIDTH-1:0] read_data;
    wire write_flush;
    wire read_flush;

    async_fifo #(.WIDTH(WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) dut (
        .write_clock (write_clock),
        .write_reset (write_reset),
        .write_valid (write_valid),
        .write_ready (write_ready),
        .write_data  (write_data),
        .write_flush (write_flush),
        .read_clock  (read_clock),
        .read_reset  (read_reset),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   (read_data),
        .read_flush  (read_flush)
    );

    integer passed = 0;
    integer failed = 0;
    integer errors_shown = 0;

    task automatic fail(input [8*64-1:0] what);
        begin
            failed = failed + 1;
            if (errors_shown < 200) begin
                $display("FAIL %0t: %0s", $time, what);
                errors_shown = errors_shown + 1;
            end
        end
    endtask

    // drifting clocks
    real write_period = 8.0;
    real read_period = 16.667;
    real drift = 0.04;
    integer seed = 1;
    string break_mode = "";

    initial begin
        if ($value$plusargs("write_period=%f", write_period)) ;
        if ($value$plusargs("read_period=%f", read_period)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("break=%s", break_mode)) ;
    end

    real write_angle = 0.0;
    real read_angle = 1.3;

    always begin
        write_angle = write_angle + 0.0021;
        #(write_period * (0.5 + drift * $sin(write_angle)
                          + 0.01 * ($urandom % 100) / 100.0)) write_clock = ~write_clock;
    end

    always begin
        read_angle = read_angle + 0.0013;
        #(read_period * (0.5 + drift * $sin(read_angle)
                         + 0.01 * ($urandom % 100) / 100.0)) read_clock = ~read_clock;
    end

    // traffic
    integer write_count = 0;
    integer expected = 0;
    integer read_count = 0;
    integer write_percent = 50;
    integer read_percent = 50;
    reg     writer_stopped = 0;
    reg     reader_stopped = 0;
    reg     duplicate_next = 0;

    // A flush drops what is stored, so the next entry read is the first one
    // written after the write side leaves its flush. With +break=duplicate one
    // entry is sent twice.
    reg write_flush_before = 1;

    always @(posedge write_clock) begin
        if (write_flush_before && !write_flush)
            expected = write_count;
        write_flush_before <= write_flush;

        if (write_valid && write_ready) begin
            if (duplicate_next)
                duplicate_next = 0;
            else
                write_count = write_count + 1;
        end
        write_valid <= !writer_stopped && ($urandom % 100) < write_percent;
        write_data <= write_count;
    end

    always @(posedge read_clock)
        read_ready <= !reader_stopped && ($urandom % 100) < read_percent;

    // order, loss and duplication
    always @(posedge read_clock) begin
        if (read_valid && read_ready) begin
            if (read_data !== expected) begin
                fail("read data out of order, lost or duplicated");
                $display("     read %0d, expected %0d", read_data, expected);
                expected = read_data + 1;
            end else begin
                passed = passed + 1;
                expected = expected + 1;
            end
            read_count = read_count + 1;
        end
    end

    // full and empty
    integer write_stall = 0;
    integer read_stall = 0;
    integer reader_stopped_cycles = 0;
    integer writer_stopped_cycles = 0;

    always @(posedge write_clock) begin
        writer_stopped_cycles = writer_stopped ? writer_stopped_cycles + 1 : 0;
        write_stall = (!write_ready && !write_flush && !read_flush) ? write_stall + 1 : 0;
        if (write_count - expected > CAPACITY)
            fail("more entries accepted than the FIFO holds");
        if (reader_stopped_cycles > 8 && write_stall == 8) begin
            if (write_count - expected != CAPACITY) begin
                fail("write_ready low before the FIFO is full");
                $display("     %0d entries stored", write_count - expected);
            end else
                passed = passed + 1;
        end
    end

    always @(posedge read_clock) begin
        reader_stopped_cycles = reader_stopped ? reader_stopped_cycles + 1 : 0;
        read_stall = (!read_valid && !read_flush && !write_flush) ? read_stall + 1 : 0;
        if (writer_stopped_cycles > 8 && read_stall == 8) begin
            if (write_count != expected) begin
                fail("read_valid low while entries are stored");
                $display("     %0d entries stored", write_count - expected);
            end else
                passed = passed + 1;
        end
    end

    // transfers during reset
    reg     write_reset_unseen = 0;
    reg     read_reset_unseen = 0;

    always @(posedge write_clock) begin
        if (write_reset && write_valid && write_ready)
            fail("write accepted during write reset");
        if (write_reset)
            write_reset_unseen = 1;
        else if (write_reset_unseen && write_ready)
            fail("write_ready before the read side saw the write reset");
        if (write_flush)
            read_reset_unseen = 0;
    end

    always @(posedge read_clock) begin
        if (read_reset && read_valid && read_ready)
            fail("read accepted during read reset");
        if (read_reset)
            read_reset_unseen = 1;
        else if (read_reset_unseen && read_valid)
            fail("read_valid before the write side saw the read reset");
        if (read_flush)
            write_reset_unseen = 0;
    end

    // A reset raises hold within HOLD_BOUND cycles of each clock (it may wait
    // for the end of a flush that is still finishing), and the other side
    // stalls within PEER_BOUND of its cycles after that and stays stalled while
    // the reset lasts.
    realtime write_hold_wait = 0;
    realtime read_hold_wait = 0;
    integer write_reset_peer_cycles = 0;
    integer read_reset_peer_cycles = 0;

    always @(posedge write_clock) begin
        if (!(dut.pointers.write_control.need && !dut.pointers.write_control.hold))
            write_hold_wait = $realtime;
        if ($realtime - write_hold_wait > HOLD_BOUND * 1.1 * (write_period + read_period))
            fail("write reset not passed on");
    end

    always @(posedge read_clock) begin
        if (!(dut.pointers.read_control.need && !dut.pointers.read_control.hold))
            read_hold_wait = $realtime;
        if ($realtime - read_hold_wait > HOLD_BOUND * 1.1 * (write_period + read_period))
            fail("read reset not passed on");
    end

    always @(posedge read_clock) begin
        write_reset_peer_cycles = (write_reset && dut.pointers.write_control.hold) ? write_reset_peer_cycles + 1 : 0;
        if (write_reset_peer_cycles > PEER_BOUND) begin
            if (read_valid)
                fail("read_valid while the write side is in reset");
            else
                passed = passed + 1;
        end
    end

    always @(posedge write_clock) begin
        read_reset_peer_cycles = (read_reset && dut.pointers.read_control.hold) ? read_reset_peer_cycles + 1 : 0;
        if (read_reset_peer_cycles > PEER_BOUND) begin
            if (write_ready)
                fail("write_ready while the read side is in reset");
            else
                passed = passed + 1;
        end
    end

    // test sequence
    task automatic write_cycles(input integer count);
        repeat (count) @(posedge write_clock);
    endtask

    task automatic pulse_write_reset(input integer length);
        begin
            @(posedge write_clock);
            write_reset <= 1;
            repeat (length) @(posedge write_clock);
            write_reset <= 0;
        end
    endtask

    task automatic pulse_read_reset(input integer length);
        begin
            @(posedge read_clock);
            read_reset <= 1;
            repeat (length) @(posedge read_clock);
            read_reset <= 0;
        end
    endtask

    integer round;
    integer choice;

    initial begin
        #1;
        $display("write period %0.3f ns, read period %0.3f ns, depth %0d, seed %0d",
                 write_period, read_period, 1 << ADDRESS_WIDTH, seed);
        void'($urandom(seed));
        repeat (5) @(posedge read_clock);
        repeat (5) @(posedge write_clock);
        write_reset <= 0;
        read_reset <= 0;

        // planted faults
        if (break_mode == "full")
            force dut.full = 1'b0;
        if (break_mode == "write_flush")
            force dut.write_flush = 1'b0;
        if (break_mode == "read_flush")
            force dut.read_flush = 1'b0;
        if (break_mode == "write_sync")
            force dut.pointers.write_control.hold_meta = 1'b0;
        if (break_mode == "write_hold")
            force dut.pointers.write_control.hold = 1'b0;
        if (break_mode == "read_hold")
            force dut.pointers.read_control.hold = 1'b0;

        for (round = 0; round < 400; round = round + 1) begin
            choice = $urandom % 9;
            case (choice)
                0: begin
                    // fill until full
                    reader_stopped = 1;
                    write_percent = 90;
                    if (break_mode == "false_full") begin
                        write_cycles(4);
                        force dut.full = 1'b1;
                        write_cycles(56);
                        release dut.full;
                    end else
                        write_cycles(60);
                    reader_stopped = 0;
                end
                1: begin
                    // drain until empty
                    writer_stopped = 1;
                    read_percent = 90;
                    if (break_mode == "empty") begin
                        write_cycles(10);
                        force dut.pointers.empty = 1'b1;
                        write_cycles(50);
                        release dut.pointers.empty;
                    end else
                        write_cycles(60);
                    writer_stopped = 0;
                end
                2: fork
                    write_cycles($urandom % 80);
                    pulse_write_reset(1 + $urandom % 12);
                join
                3: fork
                    write_cycles($urandom % 80);
                    pulse_read_reset(1 + $urandom % 12);
                join
                4: begin
                    // both sides, overlapping
                    fork
                        pulse_write_reset(1 + $urandom % 6);
                        pulse_read_reset(1 + $urandom % 6);
                    join
                end
                5: begin
                    // back-to-back resets while the last flush is ending
                    pulse_write_reset(1);
                    write_cycles($urandom % 12);
                    if ($urandom % 2)
                        pulse_write_reset(1);
                    else
                        pulse_read_reset(1);
                end
                6: begin
                    if (break_mode == "duplicate")
                        duplicate_next = 1;
                    write_cycles(40);
                end
                default: begin
                    write_percent = $urandom % 101;
                    read_percent = $urandom % 101;
                    write_cycles(30 + $urandom % 100);
                end
            endcase
        end

        // settle and drain
        writer_stopped = 1;
        read_percent = 100;
        write_cycles(80);
        if (write_count != expected)
            fail("entries left undelivered at the end");
        else
            passed = passed + 1;
        if (read_count < 1000)
            fail("too little traffic to judge");

        $display("%0d entries written, %0d read", write_count, read_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end
endmodule
