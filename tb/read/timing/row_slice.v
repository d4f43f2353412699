// Timing slice: EBR row 0 with the first crossbar stage of every lane pair
module row_slice #(
    parameter LANES = 24
) (
    input                     clk,
    input      [18*24-1:0]    write_word,
    input                     write_enable,
    input      [9:0]          write_address,
    input      [9:0]          sample_low,
    input      [1:0]          latency,
    input                     strobe,
    input      [3:0]          schedule_early,
    input      [18*2-1:0]     table_write_enable,
    input      [3:0]          table_write_address,
    input      [9:0]          table_write_delay,
    input      [LANES-1:0]    select_write_enable,
    input      [3:0]          select_write_address,
    input      [7:0]          select_write_data,
    input      [17:0]         mute,
    output     [LANES*24-1:0] lane_sample
);

    localparam LANES_A = (LANES + 1) / 2;

    wire [18*24-1:0] port_a;
    wire [18*24-1:0] port_b;
    reg  [3:0]       schedule_shared;
    reg  [3:0]       schedule_now;

    // one register drives every copy, as the timer does in the read path
    always @(posedge clk) begin
        schedule_shared <= schedule_early;
        schedule_now <= schedule_shared;
    end

    genvar u, p;
    generate
        for (u = 0; u < 18; u = u + 1) begin : unit
            delay_copy #(.ROW(0)) line (
                .clk                    (clk),
                .write_word             (write_word[u*24 +: 24]),
                .write_enable           (write_enable),
                .write_address          (write_address),
                .sample_low             (sample_low),
                .latency                (latency),
                .strobe                 (strobe),
                .schedule_address_early (schedule_shared),
                .table_write_enable     (table_write_enable[u*2 +: 2]),
                .table_write_address    (table_write_address),
                .table_write_delay      (table_write_delay),
                .read_a                 (port_a[u*24 +: 24]),
                .read_b                 (port_b[u*24 +: 24])
            );
        end

        for (p = 0; p < (LANES_A + 1) / 2 + (LANES - LANES_A + 1) / 2; p = p + 1) begin : pair
            localparam PAIRS_A = (LANES_A + 1) / 2;
            localparam GROUP_B = p >= PAIRS_A;
            localparam FIRST = GROUP_B ? LANES_A + 2 * (p - PAIRS_A) : 2 * p;
            localparam LEFT = GROUP_B ? LANES - FIRST : LANES_A - FIRST;
            localparam COUNT = LEFT < 2 ? LEFT : 2;

            crossbar_pair #(.COUNT(COUNT)) read_pair (
                .clk                  (clk),
                .row0_data            (GROUP_B ? port_b : port_a),
                .row1_data            ({18*24{1'b0}}),
                .row2_data            ({18*24{1'b0}}),
                .select_address_early (schedule_now),
                .select_write_enable  (select_write_enable[FIRST +: COUNT]),
                .select_write_address (select_write_address),
                .select_write_data    (select_write_data),
                .mute                 (mute),
                .sample               (lane_sample[FIRST*24 +: COUNT*24])
            );
        end
    endgenerate

endmodule
