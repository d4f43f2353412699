// One pair of lanes of the read crossbar
//
// Each lane's slot table gives (enable, copy, unit) for each {bank, window
// cycle}. A read reaches its lane through three stages: a registered 6-to-1
// per region (EBR row and third of the units) beside the EBR, a registered OR
// of each row's three regions, and beside each lane a 3-to-1 of the rows by
// the lane's copy, which the tap lane registers. The loader never lets both
// lanes of a pair read one copy in the same window cycle, so a row carries
// at most one lane's read. Disabled slots and muted units read as zero. A
// pair at the end of an odd port group has one lane.
module crossbar_pair #(
    parameter COUNT = 2
) (
    input                     clk,

    input      [18*24-1:0]    row0_data,
    input      [18*24-1:0]    row1_data,
    input      [18*24-1:0]    row2_data,

    input      [3:0]          select_address_early,
    input      [COUNT-1:0]    select_write_enable,
    input      [3:0]          select_write_address,
    input      [7:0]          select_write_data,
    input      [17:0]         mute,

    output     [COUNT*24-1:0] sample
);

    reg [3:0] select_address;

    always @(posedge clk)
        select_address <= select_address_early;

    // per lane: slot table, unit select, row, and the pick a cycle later
    wire [COUNT*18-1:0] lane_hot;
    wire [COUNT*3-1:0]  lane_row;
    wire [COUNT*3-1:0]  lane_pick;

    genvar i, u, r, g;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : lane
            // slot table, {enable, copy[1:0], unit[4:0]}
            reg [7:0] select_table [0:15];
            reg [7:0] entry;
            reg [2:0] entry_late;

            integer k;
            initial
                for (k = 0; k < 16; k = k + 1)
                    select_table[k] = 8'd0;

            always @(posedge clk)
                if (select_write_enable[i])
                    select_table[select_write_address] <= select_write_data;

            always @(posedge clk) begin
                entry <= select_table[select_address];
                entry_late <= entry[7:5];
            end

            // region select
            wire [4:0] unit = entry[4:0];
            wire [1:0] copy = entry[6:5];
            wire       enable = entry[7];
            wire [4:0] unit_high;
            wire [3:0] unit_low;

            for (u = 0; u < 5; u = u + 1) begin : high_decode
                assign unit_high[u] = (unit[4:2] == u);
            end
            for (u = 0; u < 4; u = u + 1) begin : low_decode
                assign unit_low[u] = (unit[1:0] == u);
            end

            for (u = 0; u < 18; u = u + 1) begin : unit_decode
                assign lane_hot[i*18 + u] = unit_high[u / 4] && unit_low[u % 4];
            end

            for (r = 0; r < 3; r = r + 1) begin : row_decode
                assign lane_row[i*3 + r] = enable && copy == r;
            end

            // The mute is looked up with the region select, whose six window
            // cycles fall within one load of the window's mute vector, and
            // applied at the pick.
            reg muted;

            always @(posedge clk)
                muted <= |(lane_hot[i*18 +: 18] & mute);

            wire live = entry_late[2] && !muted;

            for (r = 0; r < 3; r = r + 1) begin : pick_decode
                assign lane_pick[i*3 + r] = live && entry_late[1:0] == r;
            end
        end
    endgenerate

    // region stage, beside the EBR
    function [23:0] select_six(input [6*24-1:0] data, input [5:0] hot_low, input [5:0] hot_high);
        integer n;
        begin
            select_six = 24'd0;
            for (n = 0; n < 6; n = n + 1)
                select_six = select_six | (data[n*24 +: 24] & {{12{hot_high[n]}}, {12{hot_low[n]}}});
        end
    endfunction

    function [5:0] region_select(input [COUNT*18-1:0] hot, input [COUNT*3-1:0] rows,
                                 input integer row_index, input integer third);
        integer n;
        begin
            region_select = 6'd0;
            for (n = 0; n < COUNT; n = n + 1)
                if (rows[n*3 + row_index])
                    region_select = region_select | hot[n*18 + third*6 +: 6];
        end
    endfunction

    wire [3*24-1:0] row_words;

    generate
        for (r = 0; r < 3; r = r + 1) begin : row
            wire [18*24-1:0] data = (r == 0) ? row0_data : (r == 1) ? row1_data : row2_data;
            wire [3*24-1:0]  regions;

            for (g = 0; g < 3; g = g + 1) begin : region
                reg [5:0]  hot_low;
                reg [5:0]  hot_high;
                reg [23:0] word;

                // Two copies of the select, one per twelve data bits. The
                // keep stops synthesis from merging them back into one.
                (* keep *)
                always @(posedge clk) begin
                    hot_low <= region_select(lane_hot, lane_row, r, g);
                    hot_high <= region_select(lane_hot, lane_row, r, g);
                end

                always @(posedge clk)
                    word <= select_six(data[g*6*24 +: 6*24], hot_low, hot_high);

                assign regions[g*24 +: 24] = word;
            end

            // row stage
            reg [23:0] merge;

            always @(posedge clk)
                merge <= regions[0 +: 24] | regions[24 +: 24] | regions[48 +: 24];

            assign row_words[r*24 +: 24] = merge;
        end
    endgenerate

    // Pick stage, beside each lane. It has no register of its own, because
    // the tap lane registers its sample at once, and that cycle pays for the
    // register behind the EBR.
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : pick
            reg [2:0] choice_next;
            reg [2:0] choice;

            always @(posedge clk) begin
                choice_next <= lane_pick[i*3 +: 3];
                choice <= choice_next;
            end

            assign sample[i*24 +: 24] = (row_words[0 +: 24] & {24{choice[0]}})
                                      | (row_words[24 +: 24] & {24{choice[1]}})
                                      | (row_words[48 +: 24] & {24{choice[2]}});
        end
    endgenerate

endmodule
