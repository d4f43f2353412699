// One copy of a unit's delay line (I and Q, 1024 samples) with its two read ports
//
// Rows 0 and 2 write through port A and row 1 through port B. Each port's
// address comes from its own delay table, read at {bank, window cycle} two
// cycles ahead of the EBR and registered, then subtracted from the window
// base. Data leaves through a fabric register beside the EBR, so the
// crossbar's region stage sees a plain register output. Fed straight from
// the EBR, each data pin fans out to six region multiplexers, which does
// not route around the EBR row.
module delay_copy #(
    parameter ROW = 0
) (
    input             clk,

    input      [23:0] write_word,
    input             write_enable,
    input      [9:0]  write_address,
    input      [9:0]  sample_low,
    input      [1:0]  latency,
    input             strobe,

    input      [3:0]  schedule_address_early,
    input      [1:0]  table_write_enable,
    input      [3:0]  table_write_address,
    input      [9:0]  table_write_delay,

    output reg [23:0] read_a,
    output reg [23:0] read_b
);

    localparam WRITE_B = (ROW == 1);
    localparam [2:0] WRITE_CYCLE = (ROW == 2) ? 3'd5 : 3'd4;

    // Window base and window cycle, kept per copy so that synthesis does not
    // share one register across the die between copies that agree.
    reg [9:0] base;
    reg [2:0] schedule_cycle;

    (* keep *)
    always @(posedge clk) begin
        if (strobe)
            base <= sample_low - {8'd0, latency};
        schedule_cycle <= schedule_address_early[2:0];
    end

    // delay tables
    reg [9:0] delay_a [0:15];
    reg [9:0] delay_b [0:15];

    integer k;
    initial
        for (k = 0; k < 16; k = k + 1) begin
            delay_a[k] = 10'd0;
            delay_b[k] = 10'd0;
        end

    always @(posedge clk) begin
        if (table_write_enable[0])
            delay_a[table_write_address] <= table_write_delay;
        if (table_write_enable[1])
            delay_b[table_write_address] <= table_write_delay;
    end

    // The table is read straight from the shared schedule address and
    // registered, so that the subtraction has a cycle of its own.
    reg [9:0] delay_now_a;
    reg [9:0] delay_now_b;

    always @(posedge clk) begin
        delay_now_a <= delay_a[schedule_address_early];
        delay_now_b <= delay_b[schedule_address_early];
    end

    // port addresses
    reg  [9:0] address_a;
    reg  [9:0] address_b;
    wire       write_cycle = (schedule_cycle == WRITE_CYCLE);
    wire [9:0] next_a = base - delay_now_a;
    wire [9:0] next_b = base - delay_now_b;

    always @(posedge clk) begin
        address_a <= (!WRITE_B && write_cycle) ? write_address : next_a;
        address_b <= (WRITE_B && write_cycle) ? write_address : next_b;
    end

    // row 2 writes one cycle after the strobe
    reg [23:0] write_data;
    reg        write_now;
    generate
        if (ROW == 2) begin : late
            always @(posedge clk) begin
                write_data <= write_word;
                write_now <= write_enable;
            end
        end else begin : early
            always @* begin
                write_data = write_word;
                write_now = write_enable;
            end
        end
    endgenerate

    // line memory. A port never reads in its own write cycle and the other
    // port never reads the address being written, so collisions need no care.
    (* no_rw_check *)
    reg [23:0] samples [0:1023];
    reg [23:0] latch_a;
    reg [23:0] latch_b;

    generate
        if (WRITE_B) begin : port_b_writes
            always @(posedge clk) begin
                if (write_now)
                    samples[address_b] <= write_data;
                latch_b <= samples[address_b];
            end
            always @(posedge clk)
                latch_a <= samples[address_a];
        end else begin : port_a_writes
            always @(posedge clk) begin
                if (write_now)
                    samples[address_a] <= write_data;
                latch_a <= samples[address_a];
            end
            always @(posedge clk)
                latch_b <= samples[address_b];
        end
    endgenerate

    always @(posedge clk) begin
        read_a <= latch_a;
        read_b <= latch_b;
    end

endmodule
