// Read path: sample timer, delay-line units, port schedule, loader and read crossbar
//
// Every stream sample is written into three copies of its unit's delay line,
// and each tap slot reads one copy through its lane's port in its window
// cycle. The window of sample n is read at the EBR in phases 2 to 5 of
// period n and phases 0 and 1 of period n + 1, and lane_sample for window
// cycle j comes out in phase j of period n + 1. Table banks swap for a whole
// window at a committed boundary.
module read_path #(
    parameter LANES = 24
) (
    input                     clk_core,
    input                     reset,
    input                     strobe_reference,

    // stream capture, valid in the strobe cycle
    input      [18*24-1:0]    stream_word,
    input      [17:0]         stream_data,
    input      [17:0]         stream_loss,

    // latency match
    input      [1:0]          latency_measured,
    input                     latency_measured_valid,
    input                     latency_auto,
    input                     latency_latch,

    // core bus
    input                     bus_valid,
    input                     bus_write,
    input      [15:0]         bus_address,
    input      [31:0]         bus_write_data,
    output reg [31:0]         bus_read_data,

    // to the tap path
    output     [LANES*24-1:0] lane_sample,
    output reg [2:0]          lane_cycle,
    output reg [31:0]         lane_sample_index,
    output                    boundary_ahead,
    output     [2:0]          phase,
    output     [31:0]         sample_index,
    output                    strobe,
    input                     commit_next,
    output                    shadow_filled,
    output                    shadow_error
);

    genvar u, r;

    // settings kept across a core reset
    reg [2:0] strobe_trim;
    reg [1:0] latency;

    initial begin
        strobe_trim = 3'd0;
        latency = 2'd1;
    end

    wire write_command = bus_valid && bus_write;

    always @(posedge clk_core)
        if (write_command && bus_address == 16'h010E && bus_write_data[2:0] <= 3'd5)
            strobe_trim <= bus_write_data[2:0];

    // The latency match in use is latched when the outputs are enabled and
    // on every LATENCY_MATCH write, and holds in between. Following the
    // measurement would move every local link by a sample whenever the
    // imports come and go.
    wire latency_write = write_command && bus_address == 16'h0101;
    wire latency_follow = latency_auto && latency_measured_valid;

    always @(posedge clk_core)
        if (latency_write)
            latency <= latency_follow ? latency_measured : bus_write_data[1:0];
        else if (latency_latch && latency_follow)
            latency <= latency_measured;

    // sample timer
    wire [9:0]  write_address;
    wire [31:0] boundary_number;
    wire        locked;
    wire        mismatch;

    sample_timer timer (
        .clk              (clk_core),
        .reset            (reset),
        .strobe_reference (strobe_reference),
        .trim             (strobe_trim),
        .mismatch_clear   (write_command && bus_address == 16'h010E),
        .phase            (phase),
        .strobe           (strobe),
        .sample_index     (sample_index),
        .write_address    (write_address),
        .boundary_number  (boundary_number),
        .boundary_ahead   (boundary_ahead),
        .locked           (locked),
        .mismatch         (mismatch)
    );

    // bank swap, kept across a core reset
    reg  active_bank;

    initial
        active_bank = 1'b0;

    wire swap = boundary_ahead && commit_next && !reset;
    wire active_next = active_bank ^ swap;

    always @(posedge clk_core)
        active_bank <= active_next;

    // schedule address: {bank, phase} reads the delay tables at once, and
    // the lane select tables read it two cycles later
    wire [3:0] schedule_early = {active_next, phase};
    reg  [3:0] schedule_now;

    always @(posedge clk_core)
        schedule_now <= schedule_early;

    // loader
    wire [18*6-1:0]  table_write_enable;
    wire [3:0]       table_write_address;
    wire [9:0]       table_write_delay;
    wire [LANES-1:0] select_write_enable;
    wire [3:0]       select_write_address;
    wire [7:0]       select_write_data;
    wire [17:0]      unit_read_bank0;
    wire [17:0]      unit_read_bank1;
    wire             error_twice;
    wire             error_write_cycle;
    wire             error_range;
    wire             error_pair;
    wire [3:0]       error_next;
    wire             clear_busy;

    slot_loader #(.LANES(LANES)) loader (
        .clk                  (clk_core),
        .bus_valid            (bus_valid),
        .bus_write            (bus_write),
        .bus_address          (bus_address),
        .bus_write_data       (bus_write_data),
        .shadow_bank          (!active_bank),
        .table_write_enable   (table_write_enable),
        .table_write_address  (table_write_address),
        .table_write_delay    (table_write_delay),
        .select_write_enable  (select_write_enable),
        .select_write_address (select_write_address),
        .select_write_data    (select_write_data),
        .unit_read_bank0      (unit_read_bank0),
        .unit_read_bank1      (unit_read_bank1),
        .error_twice          (error_twice),
        .error_write_cycle    (error_write_cycle),
        .error_range          (error_range),
        .error_pair           (error_pair),
        .error_next           (error_next),
        .busy                 (clear_busy)
    );

    wire [17:0] unit_read_active = active_bank ? unit_read_bank1 : unit_read_bank0;
    wire [17:0] unit_read_shadow = active_bank ? unit_read_bank0 : unit_read_bank1;

    // units
    wire [18*5-1:0] unit_source;
    wire [17:0]     unit_local;
    wire [17:0]     filled;
    wire [17:0]     refused;
    wire [17:0]     mute_window;

    unit_control units (
        .clk              (clk_core),
        .reset            (reset),
        .strobe           (strobe),
        .phase            (phase),
        .stream_loss      (stream_loss),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_write_value  (bus_write_data[4:0]),
        .unit_read_active (unit_read_active),
        .unit_read_shadow (unit_read_shadow),
        .commit_next      (commit_next),
        .unit_source      (unit_source),
        .unit_local       (unit_local),
        .filled           (filled),
        .refused          (refused),
        .mute_window      (mute_window)
    );

    assign shadow_filled = &(filled | ~unit_read_shadow);
    assign shadow_error = error_twice || error_write_cycle || error_range || error_pair;

    // delay lines, port data ordered by row, port, unit
    wire [3*18*24-1:0] port_a;
    wire [3*18*24-1:0] port_b;
    wire               write_enable = strobe && !reset;

    generate
        for (u = 0; u < 18; u = u + 1) begin : unit
            wire [4:0]  source = unit_source[u*5 +: 5];
            wire [23:0] word;
            wire        source_data = stream_data[source] && !stream_loss[source];
            wire [23:0] write_word = source_data ? word : 24'd0;
            wire [1:0]  unit_latency = unit_local[u] ? latency : 2'd0;

            // A mesh unit's source is its own import or a node stream, so
            // the choice is 11 to 1 rather than 18 to 1.
            if (u < 10) begin : node
                assign word = stream_word[u*24 +: 24];
            end else begin : mesh
                wire [10*24-1:0] node_words = stream_word[10*24-1:0];
                assign word = (source == u) ? stream_word[u*24 +: 24] : node_words[source[3:0]*24 +: 24];
            end

            for (r = 0; r < 3; r = r + 1) begin : copy
                delay_copy #(.ROW(r)) line (
                    .clk                    (clk_core),
                    .write_word             (write_word),
                    .write_enable           (write_enable),
                    .write_address          (write_address),
                    .sample_low             (sample_index[9:0]),
                    .latency                (unit_latency),
                    .strobe                 (strobe),
                    .schedule_address_early (schedule_early),
                    .table_write_enable     (table_write_enable[u*6 + r*2 +: 2]),
                    .table_write_address    (table_write_address),
                    .table_write_delay      (table_write_delay),
                    .read_a                 (port_a[(r*18 + u)*24 +: 24]),
                    .read_b                 (port_b[(r*18 + u)*24 +: 24])
                );
            end
        end
    endgenerate

    // crossbar, lanes below LANES_A read port A, in pairs within each group
    localparam LANES_A = (LANES + 1) / 2;
    localparam LANES_B = LANES - LANES_A;
    localparam PAIRS_A = (LANES_A + 1) / 2;
    localparam PAIRS_B = (LANES_B + 1) / 2;

    genvar p;
    generate
        for (p = 0; p < PAIRS_A + PAIRS_B; p = p + 1) begin : pair
            localparam GROUP_B = p >= PAIRS_A;
            localparam FIRST = GROUP_B ? LANES_A + 2 * (p - PAIRS_A) : 2 * p;
            localparam LEFT = GROUP_B ? LANES - FIRST : LANES_A - FIRST;
            localparam COUNT = LEFT < 2 ? LEFT : 2;
            wire [3*18*24-1:0] rows = GROUP_B ? port_b : port_a;

            crossbar_pair #(.COUNT(COUNT)) read_pair (
                .clk                  (clk_core),
                .row0_data            (rows[0 +: 18*24]),
                .row1_data            (rows[18*24 +: 18*24]),
                .row2_data            (rows[2*18*24 +: 18*24]),
                .select_address_early (schedule_now),
                .select_write_enable  (select_write_enable[FIRST +: COUNT]),
                .select_write_address (select_write_address),
                .select_write_data    (select_write_data),
                .mute                 (mute_window),
                .sample               (lane_sample[FIRST*24 +: COUNT*24])
            );
        end
    endgenerate

    // Window cycle and sample of lane_sample, carried beside the data. The
    // index reads all ones until the window of sample 0 arrives, because the
    // tap path starts its noise on the first window with index 0.
    reg [31:0] window_index;
    reg [2:0]  cycle_delay0, cycle_delay1, cycle_delay2, cycle_delay3, cycle_delay4;
    reg [31:0] index_delay0, index_delay1, index_delay2, index_delay3;

    always @(posedge clk_core) begin
        cycle_delay0 <= phase;
        cycle_delay1 <= cycle_delay0;
        cycle_delay2 <= cycle_delay1;
        cycle_delay3 <= cycle_delay2;
        cycle_delay4 <= cycle_delay3;
        lane_cycle <= cycle_delay4;
    end

    always @(posedge clk_core) begin
        if (reset) begin
            window_index <= 32'hFFFFFFFF;
            index_delay0 <= 32'hFFFFFFFF;
            index_delay1 <= 32'hFFFFFFFF;
            index_delay2 <= 32'hFFFFFFFF;
            index_delay3 <= 32'hFFFFFFFF;
            lane_sample_index <= 32'hFFFFFFFF;
        end else begin
            if (strobe)
                window_index <= sample_index;
            index_delay0 <= window_index;
            index_delay1 <= index_delay0;
            index_delay2 <= index_delay1;
            index_delay3 <= index_delay2;
            lane_sample_index <= index_delay3;
        end
    end

    // register reads
    wire [4:0] read_unit = bus_address[4:0] - 5'd16;

    always @(posedge clk_core) begin
        bus_read_data <= 32'd0;
        if (reset)
            bus_read_data <= 32'd0;
        else if (bus_valid && !bus_write) begin
            case (bus_address)
                16'h0101: bus_read_data <= {21'd0, latency_measured_valid, latency_measured, 6'd0, latency};
                16'h0102: bus_read_data <= sample_index;
                16'h0103: bus_read_data <= boundary_number;
                16'h0106: bus_read_data <= {31'd0, clear_busy};
                16'h0107: bus_read_data <= {27'd0, error_next[3:2], 1'b0, error_next[1:0]};
                16'h010E: bus_read_data <= {22'd0, mismatch, locked, 5'd0, strobe_trim};
                default:
                    if (bus_address >= 16'h0110 && bus_address <= 16'h0121)
                        bus_read_data <= {22'd0, refused[read_unit], filled[read_unit], 3'd0,
                                          unit_source[read_unit*5 +: 5]};
            endcase
        end
    end

endmodule
