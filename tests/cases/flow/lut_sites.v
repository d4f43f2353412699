// LUT RAMs, plain logic and one carry chain for the LUT-site count
// The module is named emulator_top because flow/utilization.py reads that
// section of the stat report.
module emulator_top (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [3:0]  write_address,
    input  wire [3:0]  read_address,
    input  wire [7:0]  write_data,
    input  wire [15:0] addend,
    output reg  [15:0] sum,
    output reg  [7:0]  mixed
);

    // five DPR16X4
    reg [7:0] table_a [0:15];
    reg [7:0] table_b [0:15];
    reg [3:0] table_c [0:15];

    always @(posedge clk)
        if (write_enable) begin
            table_a[write_address] <= write_data;
            table_b[write_address] <= ~write_data;
            table_c[write_address] <= write_data[7:4] ^ write_data[3:0];
        end

    wire [7:0] read_a = table_a[read_address];
    wire [7:0] read_b = table_b[~read_address];
    wire [3:0] read_c = table_c[{read_address[1:0], read_address[3:2]}];

    // carry chain and plain LUTs
    always @(posedge clk) begin
        sum   <= sum + addend;
        mixed <= (read_a & read_b) ^ {read_c, read_c}
                 ^ (write_data[0] ? {read_b[3:0], read_a[7:4]} : addend[15:8]);
    end

endmodule
