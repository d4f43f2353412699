// Unit sources, fill counters and read-side mute
//
// Units 10 to 17 take their own import or a node stream from UNIT_SOURCE.
// A change is refused while the active table reads the unit, or while a
// commit of a shadow table that reads it has been decided, and an accepted
// change restarts the fill count of 1024 writes. A loss on a unit's source
// mutes the unit for the windows of exactly 1024 samples, and a core reset
// does the same for every unit.
module unit_control (
    input                  clk,
    input                  reset,
    input                  strobe,
    input      [2:0]       phase,
    input      [17:0]      stream_loss,

    input                  bus_valid,
    input                  bus_write,
    input      [15:0]      bus_address,
    input      [4:0]       bus_write_value,

    input      [17:0]      unit_read_active,
    input      [17:0]      unit_read_shadow,
    input                  commit_next,

    output     [18*5-1:0]  unit_source,
    output     [17:0]      unit_local,
    output     [17:0]      filled,
    output reg [17:0]      refused,
    output reg [17:0]      mute_window
);

    genvar u;

    // sources, kept across a core reset like the table banks
    reg  [4:0] source [10:17];
    wire       source_write = bus_valid && bus_write && bus_address >= 16'h0110
                              && bus_address <= 16'h0121;
    wire [4:0] source_unit = bus_address[4:0] - 5'd16;
    wire [4:0] source_value = bus_write_value;

    integer k;
    initial begin
        refused = 18'd0;
        for (k = 10; k < 18; k = k + 1)
            source[k] = k[4:0];
    end

    generate
        for (u = 0; u < 18; u = u + 1) begin : sources
            if (u < 10) begin : node
                assign unit_source[u*5 +: 5] = u;
                assign unit_local[u] = 1'b1;
            end else begin : mesh
                assign unit_source[u*5 +: 5] = source[u];
                assign unit_local[u] = (source[u] < 5'd10);
            end
        end
    endgenerate

    // accepted source changes
    wire        valid_value = (source_value == source_unit)
                              || (source_unit >= 5'd10 && source_value < 5'd10);
    wire        change = valid_value && source_value != unit_source[source_unit*5 +: 5];
    wire        unit_busy = unit_read_active[source_unit] || (commit_next && unit_read_shadow[source_unit]);
    wire        refuse = !valid_value || (change && unit_busy);
    reg  [17:0] restart;

    always @* begin
        restart = 18'd0;
        if (source_write && change && !refuse)
            restart[source_unit] = 1'b1;
    end

    always @(posedge clk) begin
        if (source_write) begin
            refused[source_unit] <= refuse;
            if (change && !refuse)
                source[source_unit] <= source_value;
        end
    end

    // fill and mute counters
    reg  [17:0] loss;
    reg  [17:0] mute_active;
    wire        late_check = (phase == 3'd2);

    generate
        for (u = 0; u < 18; u = u + 1) begin : counters
            reg [10:0] fill_count;
            reg [10:0] mute_count;
            reg        late_taken;

            // A word that reaches stream_word one or two cycles before its
            // strobe has its loss in stream_loss only after that strobe. We
            // take it in phase 2, in time for the word's own window, and skip
            // it once at the next strobe, where the lanes present it again.
            always @* begin
                loss[u] = stream_loss[unit_source[u*5 +: 5]];
                mute_active[u] = (mute_count != 11'd0) || (late_check && loss[u]);
            end

            assign filled[u] = fill_count[10];

            // The reset value is 1025 because the strobe of sample 0 counts
            // one down, which leaves the windows of samples 0 to 1023 muted.
            always @(posedge clk) begin
                if (reset) begin
                    fill_count <= 11'd0;
                    mute_count <= 11'd1025;
                    late_taken <= 1'b0;
                end else begin
                    if (restart[u])
                        fill_count <= 11'd0;
                    else if (strobe && !fill_count[10])
                        fill_count <= fill_count + 11'd1;

                    if (strobe) begin
                        if (loss[u] && !late_taken)
                            mute_count <= 11'd1024;
                        else if (mute_count != 11'd0)
                            mute_count <= mute_count - 11'd1;
                        late_taken <= 1'b0;
                    end else if (late_check && loss[u]) begin
                        if (!mute_count[10])
                            mute_count <= 11'd1024;
                        late_taken <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // mute seen by the lanes for one window, loaded ahead of its first decode
    always @(posedge clk) begin
        if (reset)
            mute_window <= {18{1'b1}};
        else if (phase == 3'd2)
            mute_window <= mute_active;
    end

endmodule
