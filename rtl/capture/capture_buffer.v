// Capture buffer: one source stream or receiver output recorded for the host
//
// The host picks a source, arms, and the buffer records one word a sample
// from the first sample taken after the arm (or from a given sample number)
// until it has the requested length or is full. Each word is taken at its
// source's strobe, numbered, and written two cycles later. The host reads the
// memory through a pointer that advances on every read of the data window.
module capture_buffer (
    input                   clk_core,
    input                   reset,

    // sources
    input      [31:0]       sample_index,
    input      [2:0]        phase,
    input                   strobe,
    input      [18*24-1:0]  stream_word,
    input      [17:0]       stream_data,
    input      [17:0]       stream_loss,
    input      [10*24-1:0]  receiver_word,
    input                   receiver_strobe,

    // core bus
    input                   bus_valid,
    input                   bus_write,
    input      [15:0]       bus_address,
    input      [31:0]       bus_write_data,
    output reg [31:0]       bus_read_data
);

    localparam [13:0] DEPTH = 14'd12288;

    // bus decode
    wire       write_command   = bus_valid && bus_write && !reset;
    wire       read_command    = bus_valid && !bus_write && !reset;
    wire       register_select = bus_address[15:3] == 13'h0060 && bus_address[2:0] <= 3'd4;
    wire       data_select     = bus_address[15:8] == 8'h04;
    wire [2:0] register        = bus_address[2:0];

    // settings, kept across a core reset
    reg [4:0]  source;
    reg        at_index;
    reg [27:0] source_select;
    reg        receiver_source;
    reg [31:0] start_index;
    reg [13:0] length;
    reg [13:0] pointer;

    initial begin
        source = 5'd0;
        at_index = 1'b0;
        source_select = 28'd1;
        receiver_source = 1'b0;
        start_index = 32'd0;
        length = 14'd0;
        pointer = 14'd0;
    end

    // capture state
    reg        armed;
    reg        running;
    reg        done;
    reg        gap;
    reg [13:0] count;

    wire busy = armed || running;
    wire settings_write = write_command && register_select && !busy;

    integer number;

    always @(posedge clk_core)
        if (settings_write && register == 3'd0) begin
            source <= bus_write_data[4:0];
            at_index <= bus_write_data[8];
            for (number = 0; number < 28; number = number + 1)
                source_select[number] <= bus_write_data[4:0] == number[4:0];
            receiver_source <= bus_write_data[4:0] >= 5'd18 && bus_write_data[4:0] <= 5'd27;
        end

    always @(posedge clk_core)
        if (settings_write && register == 3'd2)
            length <= bus_write_data[13:0];

    // Source select. The stream's data and loss bits are applied after the
    // select rather than in it, which keeps the select at about 20 LUTs a bit.
    wire        stream_valid = |(source_select[17:0] & stream_data & ~stream_loss);
    wire        word_valid = receiver_source || stream_valid;
    reg  [23:0] selected;
    integer     item;

    always @(*) begin
        selected = 24'd0;
        for (item = 0; item < 18; item = item + 1)
            selected = selected | (stream_word[24 * item +: 24] & {24{source_select[item]}});
        for (item = 0; item < 10; item = item + 1)
            selected = selected | (receiver_word[24 * item +: 24] & {24{source_select[18 + item]}});
    end

    wire take = receiver_source ? receiver_strobe : strobe;

    // The receiver word of output sample n comes 12 to 17 cycles after its
    // window cycle 5 (phase 5 of period n + 1), so it arrives in phase 5 of
    // period n + 3 or in phases 0 to 4 of period n + 4. The phase tells
    // which, whatever the tap path's latency within that range.
    wire [2:0] receiver_lag = !receiver_source ? 3'd0 : phase == 3'd5 ? 3'd3 : 3'd4;

    // take the word and its sample number
    reg [23:0] sample_word;
    reg [31:0] sample_number;
    reg        sample_gap;

    always @(posedge clk_core)
        if (take) begin
            sample_word <= word_valid ? selected : 24'd0;
            sample_number <= sample_index - {29'd0, receiver_lag};
            sample_gap <= !word_valid;
        end

    // A sample counts only if the capture was armed or running when it was
    // taken, so an arm never records a word from before its own write.
    reg pending_number;
    reg pending_write;
    reg reached;

    always @(posedge clk_core)
        if (reset) begin
            pending_number <= 1'b0;
            pending_write <= 1'b0;
        end else begin
            pending_number <= take && busy;
            pending_write <= pending_number;
        end

    always @(posedge clk_core)
        reached <= $signed(sample_number - start_index) >= 0;

    // record and count
    wire        control_write = write_command && register_select && register == 3'd3;
    wire        arm_command   = control_write && bus_write_data[0] && !bus_write_data[1];
    wire        stop_command  = control_write && bus_write_data[1];
    wire        start_now     = pending_write && armed && (!at_index || reached);
    wire        record        = (start_now || (pending_write && running)) && !stop_command && !reset;
    wire [13:0] count_next    = count + 14'd1;
    wire        last          = count_next == length || count_next == DEPTH;

    always @(posedge clk_core)
        if (reset) begin
            armed <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            gap <= 1'b0;
            count <= 14'd0;
        end else if (stop_command) begin
            if (busy)
                done <= 1'b1;
            armed <= 1'b0;
            running <= 1'b0;
        end else if (arm_command && !busy) begin
            armed <= 1'b1;
            done <= 1'b0;
            gap <= 1'b0;
            count <= 14'd0;
        end else if (record) begin
            armed <= 1'b0;
            running <= !last;
            done <= last;
            gap <= gap || sample_gap;
            count <= count_next;
        end

    // The start register takes the number of the first recorded sample, so
    // the host can see where a late or immediate capture began.
    always @(posedge clk_core)
        if (settings_write && register == 3'd1)
            start_index <= bus_write_data;
        else if (record && armed)
            start_index <= sample_number;

    // Two memories, 8192 x 24 (12 DP16KD as 8192 x 2) and 4096 x 24 (6 as
    // 4096 x 4). The host reads only what the count says is written, so a
    // read and a write of one address never need an order.
    (* no_rw_check *)
    reg [23:0] memory_low [0:8191];
    (* no_rw_check *)
    reg [23:0] memory_high [0:4095];
    reg [23:0] read_low;
    reg [23:0] read_high;

    integer address;

    initial begin
        for (address = 0; address < 8192; address = address + 1)
            memory_low[address] = 24'd0;
        for (address = 0; address < 4096; address = address + 1)
            memory_high[address] = 24'd0;
    end

    always @(posedge clk_core)
        if (record && !count[13])
            memory_low[count[12:0]] <= sample_word;

    always @(posedge clk_core)
        if (record && count[13])
            memory_high[count[11:0]] <= sample_word;

    // Read pointer. The memories are addressed with the pointer's next value,
    // so their outputs always hold the word at the pointer and a data read
    // in the cycle right after a pointer write still finds its word. The
    // following value is kept in a register to keep the increment and its
    // wrap out of the address path.
    reg  [13:0] pointer_after;
    wire        pointer_write = write_command && register_select && register == 3'd4;
    wire        data_read     = read_command && data_select;
    wire [13:0] pointer_load  = bus_write_data[13:12] == 2'b11 ? 14'd0 : bus_write_data[13:0];
    wire [13:0] pointer_next  = pointer_write ? pointer_load : data_read ? pointer_after : pointer;

    initial pointer_after = 14'd1;

    always @(posedge clk_core) begin
        pointer <= pointer_next;
        pointer_after <= pointer_next == DEPTH - 14'd1 ? 14'd0 : pointer_next + 14'd1;
    end

    // The memory that does not hold the pointer keeps its output latch in
    // reset. The two outputs are then simply ORed, which leaves one LUT
    // between the EBR clock-to-output (over 4 ns) and the read register.
    always @(posedge clk_core)
        if (pointer_next[13])
            read_low <= 24'd0;
        else
            read_low <= memory_low[pointer_next[12:0]];

    always @(posedge clk_core)
        if (!pointer_next[13])
            read_high <= 24'd0;
        else
            read_high <= memory_high[pointer_next[11:0]];

    // register reads
    wire       register_read = read_command && register_select;
    reg [31:0] register_value;

    always @(*)
        if (!register_read)
            register_value = 32'd0;
        else
            case (register)
                3'd0:    register_value = {23'd0, at_index, 3'd0, source};
                3'd1:    register_value = start_index;
                3'd2:    register_value = {18'd0, length};
                3'd3:    register_value = {2'd0, count, 12'd0, gap, done, running, armed};
                default: register_value = {2'd0, DEPTH, 2'd0, pointer};
            endcase

    always @(posedge clk_core)
        bus_read_data <= register_value | {8'd0, (read_low | read_high) & {24{data_read}}};

endmodule
