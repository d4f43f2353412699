// Pipelined adder tree over the products of one DSP row, one level a cycle.
// Every product brings its rounding bit in its lowest place. An adder takes
// its first operand's bit as carry in and passes the second operand's bit up,
// so the bit of the last product leaves beside the sum. A row with one input
// more than the tree has leaves (nine lanes at 26 lanes) delays that input
// and adds it in the top adder, so it needs no extra level.
module row_bus #(
    parameter INPUTS = 8,
    parameter LEVELS = 3,
    parameter WIDTH = 21
) (
    input  wire                        clk_core,
    input  wire [INPUTS*(WIDTH+1)-1:0] products,
    output wire [WIDTH+LEVELS-1:0]     sum,
    output wire                        carry
);

    localparam SUM_WIDTH = WIDTH + LEVELS;
    localparam LEAVES = 1 << LEVELS;
    localparam NODES = 2 * LEAVES - 1;
    localparam EXTRA = INPUTS > LEAVES;

    // nodes of level k start at index 2 * LEAVES - 2^(LEVELS - k + 1)
    // The sign extension of the lower levels is never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [NODES*SUM_WIDTH-1:0] tree;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [NODES-1:0] tree_carry;

    genvar level, node;
    generate
        for (node = 0; node < LEAVES; node = node + 1) begin : leaf
            if (node < INPUTS) begin : used
                localparam BASE = node * (WIDTH + 1);
                assign tree[node*SUM_WIDTH +: SUM_WIDTH] =
                    {{LEVELS{products[BASE+WIDTH]}}, products[BASE+1 +: WIDTH]};
                assign tree_carry[node] = products[BASE];
            end else begin : unused
                assign tree[node*SUM_WIDTH +: SUM_WIDTH] = {SUM_WIDTH{1'b0}};
                assign tree_carry[node] = 1'b0;
            end
        end

        for (level = 1; level <= LEVELS; level = level + 1) begin : stage
            for (node = 0; node < (LEAVES >> level); node = node + 1) begin : adder
                localparam BELOW = 2 * LEAVES - (2 << (LEVELS - level + 1)) + 2 * node;
                localparam HERE = 2 * LEAVES - (2 << (LEVELS - level)) + node;
                localparam NODE_WIDTH = WIDTH + level;
                localparam SPAN = 1 << (level - 1);
                localparam FIRST_USED = INPUTS > 2 * node * SPAN;
                localparam SECOND_USED = INPUTS > (2 * node + 1) * SPAN;

                wire [NODE_WIDTH-1:0] total;
                wire                  total_carry;

                if (level == LEVELS && EXTRA) begin : three
                    // Carry-save step first, so that the three operands and
                    // two rounding bits take one carry chain. The free lowest
                    // place of the shifted majority word holds one bit and the
                    // chain's carry in the other.
                    reg  [WIDTH:0] delayed [1:LEVELS-1];
                    integer step;

                    always @(posedge clk_core) begin
                        delayed[1] <= products[LEAVES*(WIDTH+1) +: WIDTH+1];
                        for (step = 2; step < LEVELS; step = step + 1)
                            delayed[step] <= delayed[step-1];
                    end

                    wire [WIDTH:0]        extra = delayed[LEVELS-1];
                    wire [NODE_WIDTH-1:0] first = tree[BELOW*SUM_WIDTH +: NODE_WIDTH];
                    wire [NODE_WIDTH-1:0] second = tree[(BELOW+1)*SUM_WIDTH +: NODE_WIDTH];
                    wire [NODE_WIDTH-1:0] third = {{LEVELS{extra[WIDTH]}}, extra[WIDTH:1]};
                    wire [NODE_WIDTH-1:0] parity = first ^ second ^ third;
                    wire [NODE_WIDTH-2:0] majority = (first[NODE_WIDTH-2:0] & second[NODE_WIDTH-2:0])
                                                   | (first[NODE_WIDTH-2:0] & third[NODE_WIDTH-2:0])
                                                   | (second[NODE_WIDTH-2:0] & third[NODE_WIDTH-2:0]);
                    reg  [NODE_WIDTH-1:0] value;
                    reg                   value_carry;

                    always @(posedge clk_core) begin
                        value <= parity + {majority, tree_carry[BELOW]}
                                 + {{(NODE_WIDTH-1){1'b0}}, extra[0]};
                        value_carry <= tree_carry[BELOW+1];
                    end

                    assign total = value;
                    assign total_carry = value_carry;
                end else if (SECOND_USED) begin : both
                    wire [NODE_WIDTH-1:0] first = tree[BELOW*SUM_WIDTH +: NODE_WIDTH];
                    wire [NODE_WIDTH-1:0] second = tree[(BELOW+1)*SUM_WIDTH +: NODE_WIDTH];
                    reg  [NODE_WIDTH-1:0] value;
                    reg                  value_carry;

                    always @(posedge clk_core) begin
                        value <= first + second + {{(NODE_WIDTH-1){1'b0}}, tree_carry[BELOW]};
                        value_carry <= tree_carry[BELOW+1];
                    end

                    assign total = value;
                    assign total_carry = value_carry;
                end else if (FIRST_USED) begin : single
                    wire [NODE_WIDTH-1:0] first = tree[BELOW*SUM_WIDTH +: NODE_WIDTH];
                    reg  [NODE_WIDTH-1:0] value;
                    reg                  value_carry;

                    always @(posedge clk_core) begin
                        value <= first;
                        value_carry <= tree_carry[BELOW];
                    end

                    assign total = value;
                    assign total_carry = value_carry;
                end else begin : empty
                    assign total = {NODE_WIDTH{1'b0}};
                    assign total_carry = 1'b0;
                end

                if (level == LEVELS) begin : top
                    assign tree[HERE*SUM_WIDTH +: SUM_WIDTH] = total;
                end else begin : inner
                    assign tree[HERE*SUM_WIDTH +: SUM_WIDTH] =
                        {{(LEVELS-level){total[NODE_WIDTH-1]}}, total};
                end
                assign tree_carry[HERE] = total_carry;
            end
        end
    endgenerate

    assign sum = tree[(NODES-1)*SUM_WIDTH +: SUM_WIDTH];
    assign carry = tree_carry[NODES-1];

endmodule
