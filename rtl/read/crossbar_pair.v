// One pair of lanes of the read crossbar
//
// Each lane's slot table gives (enable, copy, unit) for each {bank, window
// cycle}. The nine regions (EBR row and third of the units) each have one
// registered 6-to-1 channel for the pair, selected by whichever lane of the
// pair reads that region; the loader never lets both lanes read one region
// in the same cycle. Beside each lane a registered 9-to-1 pick of its own
// region's channel gives the sample. Disabled slots and muted units select
// nothing, so they read as zero. A pair at the end of an odd port group has
// one lane.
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

    // per lane: slot table, one-hot unit select and region
    wire [COUNT*18-1:0] lane_hot;
    wire [COUNT*9-1:0]  lane_region;

    genvar i, u, r, g;
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : lane
            // slot table, {enable, copy[1:0], unit[4:0]}
            reg [7:0] select_table [0:15];
            reg [7:0] entry;

            integer k;
            initial
                for (k = 0; k < 16; k = k + 1)
                    select_table[k] = 8'd0;

            always @(posedge clk)
                if (select_write_enable[i])
                    select_table[select_write_address] <= select_write_data;

            always @(posedge clk)
                entry <= select_table[select_address];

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
                assign lane_hot[i*18 + u] = unit_high[u / 4] && unit_low[u % 4] && !mute[u];
            end

            wire [2:0] third = {unit >= 5'd12 && unit < 5'd18, unit >= 5'd6 && unit < 5'd12, unit < 5'd6};

            for (r = 0; r < 3; r = r + 1) begin : row_decode
                assign lane_region[i*9 + r*3 +: 3] = (enable && copy == r) ? third : 3'd0;
            end
        end
    endgenerate

    // first stage, one channel per region
    function [23:0] select_region(input [6*24-1:0] data, input [5:0] hot_low, input [5:0] hot_high);
        integer n;
        begin
            select_region = 24'd0;
            for (n = 0; n < 6; n = n + 1)
                select_region = select_region | (data[n*24 +: 24] & {{12{hot_high[n]}}, {12{hot_low[n]}}});
        end
    endfunction

    function [5:0] pair_select(input [COUNT*18-1:0] hot, input [COUNT*9-1:0] region, input integer index,
                               input integer part);
        integer n;
        begin
            pair_select = 6'd0;
            for (n = 0; n < COUNT; n = n + 1)
                if (region[n*9 + index])
                    pair_select = pair_select | hot[n*18 + part*6 +: 6];
        end
    endfunction

    wire [9*24-1:0] channels;

    generate
        for (r = 0; r < 3; r = r + 1) begin : row
            wire [18*24-1:0] data = (r == 0) ? row0_data : (r == 1) ? row1_data : row2_data;

            for (g = 0; g < 3; g = g + 1) begin : region
                reg [5:0]  hot_low;
                reg [5:0]  hot_high;
                reg [23:0] channel;

                // Two copies of the select, one per twelve data bits. The
                // keep stops synthesis from merging them back into one.
                (* keep *)
                always @(posedge clk) begin
                    hot_low <= pair_select(lane_hot, lane_region, r*3 + g, g);
                    hot_high <= pair_select(lane_hot, lane_region, r*3 + g, g);
                end

                always @(posedge clk)
                    channel <= select_region(data[g*6*24 +: 6*24], hot_low, hot_high);

                assign channels[(r*3 + g)*24 +: 24] = channel;
            end
        end
    endgenerate

    // second stage, beside each lane
    generate
        for (i = 0; i < COUNT; i = i + 1) begin : pick
            reg [8:0]  region_now;
            reg [8:0]  region_next;
            reg [23:0] word;

            integer p;
            reg [23:0] picked;

            always @* begin
                picked = 24'd0;
                for (p = 0; p < 9; p = p + 1)
                    picked = picked | (channels[p*24 +: 24] & {24{region_now[p]}});
            end

            always @(posedge clk) begin
                region_next <= lane_region[i*9 +: 9];
                region_now <= region_next;
                word <= picked;
            end

            assign sample[i*24 +: 24] = word;
        end
    endgenerate

endmodule
