// Slot table loader for the read path
//
// Snoops SHADOW_SLOT writes and turns each slot entry into a delay-table
// entry for one copy port and a lane select, both written into the shadow
// bank. Port use, copy use per pair and written slots are tracked per bank
// so that a port used twice, a read in a write cycle, both lanes of a
// crossbar pair on one copy, a field out of range or a second write to a
// slot is flagged. TABLE_CLEAR empties the shadow bank's bookkeeping at
// once and writes its lane selects back to zero over six cycles, while slot
// writes that follow at once queue their lane selects behind it.
//
// Nothing here is reset by the core reset, because the specification keeps
// both table banks across it. Registers start from their configuration
// values instead.
module slot_loader #(
    parameter LANES = 24
) (
    input                      clk,

    input                      bus_valid,
    input                      bus_write,
    input      [15:0]          bus_address,
    // The new flag (bit 1) is the tap path's alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]          bus_write_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input                      shadow_bank,

    output reg [18*6-1:0]      table_write_enable,
    output reg [3:0]           table_write_address,
    output reg [9:0]           table_write_delay,

    output reg [LANES-1:0]     select_write_enable,
    output reg [3:0]           select_write_address,
    output reg [7:0]           select_write_data,

    output reg [17:0]          unit_read_bank0,
    output reg [17:0]          unit_read_bank1,
    output reg                 error_twice,
    output reg                 error_write_cycle,
    output reg                 error_range,
    output reg                 error_pair,
    output     [3:0]           error_next,
    output                     busy
);

    localparam integer SLOT_COUNT = 6 * LANES;
    localparam integer PORT_A_LANES = (LANES + 1) / 2;
    localparam [7:0] SLOTS = SLOT_COUNT[7:0];

    // field decode, straight from the bus
    wire [7:0]  slot = bus_address[7:0];
    wire        enable = bus_write_data[0];
    wire [3:0]  receiver = bus_write_data[5:2];
    wire [4:0]  unit = bus_write_data[10:6];
    wire [1:0]  copy = bus_write_data[12:11];
    wire [9:0]  delay = bus_write_data[22:13];

    wire        slot_command = bus_valid && bus_write && bus_address[15:8] == 8'h10 && slot < SLOTS;
    wire        clear_command = bus_valid && bus_write && bus_address == 16'h0106;

    // Lane, window cycle, port group and crossbar pair of every slot number,
    // as a constant table. Pairs count on from group A, so a pair is lane / 2,
    // plus one in group B when group A has an odd lane.
    localparam integer PLACE_BITS = 4 + 1 + 5 + 3;

    wire [256*PLACE_BITS-1:0] places;

    genvar number;
    generate
        for (number = 0; number < 256; number = number + 1) begin : place_table
            localparam integer LANE = number / 6;
            localparam integer GROUP_B = LANE >= PORT_A_LANES ? 1 : 0;
            localparam integer PAIR = LANE / 2 + (GROUP_B == 1 && LANE % 2 == 1 && PORT_A_LANES % 2 == 1 ? 1 : 0);
            localparam integer CYCLE = number % 6;
            assign places[number*PLACE_BITS +: PLACE_BITS] = {PAIR[3:0], GROUP_B[0], LANE[4:0], CYCLE[2:0]};
        end
    endgenerate

    wire [3:0]  pair;
    wire        port_b;
    wire [4:0]  lane;
    wire [2:0]  cycle;
    assign {pair, port_b, lane, cycle} = places[slot*PLACE_BITS +: PLACE_BITS];
    wire [5:0]  use_index = {unit, 1'b0} + {1'b0, unit} + {4'd0, copy};

    wire range = receiver > 4'd9 || unit > 5'd17 || copy > 2'd2 || delay > 10'd1000
                 || bus_write_data[31:23] != 9'd0;
    wire write_cycle = (copy == 2'd0 && !port_b && cycle == 3'd4)
                    || (copy == 2'd1 &&  port_b && cycle == 3'd4)
                    || (copy == 2'd2 && !port_b && cycle == 3'd5);

    // one-hot places of the slot in its bookkeeping words
    wire [5:0]  cycle_hot = 6'd1 << cycle;
    wire [2:0]  copy_hot = {copy == 2'd2, copy == 2'd1, copy == 2'd0};
    wire [11:0] port_hot = port_b ? {cycle_hot, 6'd0} : {6'd0, cycle_hot};
    wire [35:0] use_mask = {copy_hot[2] ? port_hot : 12'd0, copy_hot[1] ? port_hot : 12'd0,
                            copy_hot[0] ? port_hot : 12'd0};
    wire [17:0] copy_mask;
    wire [15:0] written_mask = 16'd1 << slot[3:0];

    genvar window;
    generate
        for (window = 0; window < 6; window = window + 1) begin : copy_bits
            assign copy_mask[window*3 +: 3] = cycle_hot[window] ? copy_hot : 3'd0;
        end
    endgenerate

    reg        check_slot;
    reg        check_clear;
    reg        check_bank;
    reg [3:0]  check_word;
    reg [4:0]  check_lane;
    reg [2:0]  check_cycle;
    reg        check_port_b;
    reg [4:0]  check_unit;
    reg [1:0]  check_copy;
    reg [9:0]  check_delay;
    reg [5:0]  check_use;
    reg        check_range;
    reg        check_use_write;
    reg        check_candidate;
    reg        check_write_cycle;
    reg [3:0]  check_pair;
    reg [35:0] check_use_mask;
    reg [11:0] check_port_mask;
    reg [17:0] check_copy_mask;
    reg [15:0] check_written_mask;
    reg [17:0] check_unit_bank0;
    reg [17:0] check_unit_bank1;
    reg        check_clear_bank0;
    reg        check_clear_bank1;

    always @(posedge clk) begin
        check_slot <= slot_command;
        check_clear <= clear_command;
        check_bank <= shadow_bank;
        check_word <= slot[7:4];
        check_lane <= lane;
        check_cycle <= cycle;
        check_port_b <= port_b;
        check_unit <= unit;
        check_copy <= copy;
        check_delay <= delay;
        check_use <= use_index;
        check_range <= enable && range;
        check_use_write <= slot_command && enable && !range;
        check_candidate <= slot_command && enable && !range && !write_cycle;
        check_write_cycle <= slot_command && enable && !range && write_cycle;
        check_pair <= pair;
        check_use_mask <= use_mask;
        check_port_mask <= port_hot;
        check_copy_mask <= copy_mask;
        check_written_mask <= written_mask;
        check_unit_bank0 <= shadow_bank ? 18'd0 : 18'd1 << unit;
        check_unit_bank1 <= shadow_bank ? 18'd1 << unit : 18'd0;
        check_clear_bank0 <= clear_command && !shadow_bank;
        check_clear_bank1 <= clear_command && shadow_bank;
    end

    // Bookkeeping, per bank: ports used (one word per unit, 12 bits for each
    // copy, bit port * 6 + cycle), copies read by each crossbar pair (one
    // word per pair, bit cycle * 3 + copy) and slots written (16 slots a
    // word). Each word has a flag in flip-flops that says it was written
    // since the last clear, so a clear takes one cycle and the next slot can
    // be checked straight away. One word per unit rather than per copy keeps
    // the flags few.
    localparam integer WRITTEN_WORDS = (SLOT_COUNT + 15) / 16;
    localparam [3:0]   WORDS = WRITTEN_WORDS[3:0];

    reg [35:0] port_use [0:63];
    reg [17:0] copy_use [0:31];
    reg [15:0] slot_written [0:31];
    reg [17:0] use_fresh [0:1];
    reg [15:0] copy_fresh [0:1];
    reg [WRITTEN_WORDS-1:0] written_fresh [0:1];

    wire [5:0]  use_address = {check_bank, check_unit};
    wire [4:0]  copy_address = {check_bank, check_pair};
    wire [4:0]  written_address = {check_bank, check_word};

    // The words are read in the command cycle, from the bus fields, and
    // written back in the check cycle. A slot in its command cycle therefore
    // reads a word that the slot ahead of it is still updating, because slot
    // writes can come on consecutive core cycles, and it takes the update
    // from the check instead of the RAM. A clear ahead of it empties the
    // bank in the same way.
    wire [5:0]  use_read_address = {shadow_bank, unit};
    wire [4:0]  copy_read_address = {shadow_bank, pair};
    wire [4:0]  written_read_address = {shadow_bank, slot[7:4]};
    wire        use_word_fresh = unit < 5'd18 && use_fresh[shadow_bank][unit];
    wire        copy_word_fresh = copy_fresh[shadow_bank][pair];
    wire        written_word_fresh = slot[7:4] < WORDS && written_fresh[shadow_bank][slot[7:4]];

    reg [35:0] check_use_word;
    reg [11:0] check_copy_ports;
    reg [17:0] check_copy_word;
    reg [15:0] check_written_word;

    wire already = |(check_written_word & check_written_mask);
    wire conflict = |(check_copy_ports & check_port_mask);
    wire clash = |(check_copy_word & check_copy_mask);
    wire take = check_candidate && !already && !conflict && !clash;

    // A word is rewritten for every slot that reaches it, taken or not, so
    // that the write enables and the flags do not wait for the checks.
    wire use_write = check_use_write;

    wire [35:0] use_update = check_use_word | (take ? check_use_mask : 36'd0);
    wire [17:0] copy_update = check_copy_word | (take ? check_copy_mask : 18'd0);
    wire [15:0] written_update = check_written_word | check_written_mask;

    wire emptied = check_clear && check_bank == shadow_bank;
    wire use_ahead = use_write && use_address == use_read_address;
    wire copy_ahead = use_write && copy_address == copy_read_address;
    wire written_ahead = check_slot && written_address == written_read_address;

    // Everything but the take decision is settled before it, so the take
    // only gates the masks of a word that is updated ahead.
    wire [35:0] use_base = emptied ? 36'd0
                         : use_ahead ? check_use_word
                         : use_word_fresh ? port_use[use_read_address] : 36'd0;
    wire [35:0] use_taken = use_ahead && !emptied ? check_use_mask : 36'd0;
    wire [17:0] copy_base = emptied ? 18'd0
                          : copy_ahead ? check_copy_word
                          : copy_word_fresh ? copy_use[copy_read_address] : 18'd0;
    wire [17:0] copy_taken = copy_ahead && !emptied ? check_copy_mask : 18'd0;

    // The port check reads only the 12 bits of the entry's copy, picked
    // here while the copy is still a bus field.
    reg [11:0] ports_base;
    reg [11:0] ports_taken;

    always @(*)
        case (copy)
            2'd0:    {ports_base, ports_taken} = {use_base[11:0], use_taken[11:0]};
            2'd1:    {ports_base, ports_taken} = {use_base[23:12], use_taken[23:12]};
            2'd2:    {ports_base, ports_taken} = {use_base[35:24], use_taken[35:24]};
            default: {ports_base, ports_taken} = 24'd0;
        endcase

    always @(posedge clk) begin
        check_use_word <= use_base | (take ? use_taken : 36'd0);
        check_copy_ports <= ports_base | (take ? ports_taken : 12'd0);
        check_copy_word <= copy_base | (take ? copy_taken : 18'd0);
        check_written_word <= emptied ? 16'd0
                            : written_ahead ? written_update
                            : written_word_fresh ? slot_written[written_read_address] : 16'd0;

        if (use_write) begin
            port_use[use_address] <= use_update;
            copy_use[copy_address] <= copy_update;
        end
        if (check_slot)
            slot_written[written_address] <= written_update;
    end

    always @(posedge clk) begin
        if (check_clear) begin
            use_fresh[check_bank] <= 18'd0;
            written_fresh[check_bank] <= {WRITTEN_WORDS{1'b0}};
            copy_fresh[check_bank] <= 16'd0;
        end else begin
            if (check_slot)
                written_fresh[check_bank][check_word] <= 1'b1;
            if (use_write) begin
                use_fresh[check_bank][check_unit] <= 1'b1;
                copy_fresh[check_bank][check_pair] <= 1'b1;
            end
        end
    end

    // Errors and unit use. Register reads see the next state, so a read in
    // the cycle after a slot write already includes that write. Only
    // TABLE_CLEAR clears the errors, so a flagged table can never read clean.
    wire clear_errors = check_clear;
    wire flag_range = check_slot && (already || check_range);
    wire flag_write_cycle = check_write_cycle && !already;
    wire flag_twice = check_candidate && !already && conflict;
    wire flag_pair = check_candidate && !already && !conflict && clash;

    assign error_next = clear_errors ? 4'd0
                      : {error_pair || flag_pair, error_range || flag_range,
                         error_write_cycle || flag_write_cycle, error_twice || flag_twice};

    always @(posedge clk) begin
        error_pair <= error_next[3];
        error_range <= error_next[2];
        error_write_cycle <= error_next[1];
        error_twice <= error_next[0];

        unit_read_bank0 <= check_clear_bank0 ? 18'd0 : unit_read_bank0 | (take ? check_unit_bank0 : 18'd0);
        unit_read_bank1 <= check_clear_bank1 ? 18'd0 : unit_read_bank1 | (take ? check_unit_bank1 : 18'd0);
    end

    // Lane select clear. The lane selects sit in the crossbar lanes and share
    // one write port, so a clear writes the six window cycles of the shadow
    // bank in six cycles, starting in the cycle that checks the clear.
    // Entries 6 and 7 of each bank are never read and are left alone.
    reg        walking;
    reg        walk_bank;
    reg [2:0]  walk_index;

    always @(posedge clk) begin
        if (check_clear) begin
            walking <= 1'b1;
            walk_bank <= check_bank;
            walk_index <= 3'd1;
        end else if (walking) begin
            walk_index <= walk_index + 3'd1;
            if (walk_index == 3'd5)
                walking <= 1'b0;
        end
    end

    // Slot selects taken while the walk holds the port wait in a queue and
    // leave it in order, one a cycle. At most one slot arrives a cycle, so
    // the queue never holds more than the five taken during a walk. A clear
    // drops what is queued, because its walk overwrites the same bank.
    localparam integer QUEUE_BITS = 1 + 3 + 5 + 7;

    reg [QUEUE_BITS-1:0] queue [0:7];
    reg [2:0]            queue_head;
    reg [2:0]            queue_tail;
    reg [3:0]            queue_count;

    wire [QUEUE_BITS-1:0] taken_select = {check_bank, check_cycle, check_lane, check_copy, check_unit};
    wire                  port_busy = check_clear || walking || queue_count != 4'd0;
    wire                  queue_push = take && port_busy;
    wire                  queue_pop = !check_clear && !walking && queue_count != 4'd0;
    wire [QUEUE_BITS-1:0] select_entry = queue_pop ? queue[queue_head] : taken_select;
    wire [4:0]            queue_lane = queue[queue_head][11:7];

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_tail] <= taken_select;

        if (check_clear) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 3'd1;
            if (queue_pop)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    assign busy = port_busy;

    // configuration values
    integer k;
    initial begin
        table_write_enable = {108{1'b0}};
        select_write_enable = {LANES{1'b0}};
        unit_read_bank0 = 18'd0;
        unit_read_bank1 = 18'd0;
        error_twice = 1'b0;
        error_write_cycle = 1'b0;
        error_range = 1'b0;
        error_pair = 1'b0;
        check_slot = 1'b0;
        check_clear = 1'b0;
        check_clear_bank0 = 1'b0;
        check_clear_bank1 = 1'b0;
        check_copy_ports = 12'd0;
        check_bank = 1'b0;
        check_use_word = 36'd0;
        check_copy_word = 18'd0;
        check_written_word = 16'd0;
        check_use_write = 1'b0;
        check_candidate = 1'b0;
        check_write_cycle = 1'b0;
        use_fresh[0] = 18'd0;
        use_fresh[1] = 18'd0;
        written_fresh[0] = {WRITTEN_WORDS{1'b0}};
        written_fresh[1] = {WRITTEN_WORDS{1'b0}};
        copy_fresh[0] = 16'd0;
        copy_fresh[1] = 16'd0;
        walking = 1'b0;
        queue_head = 3'd0;
        queue_tail = 3'd0;
        queue_count = 4'd0;
        for (k = 0; k < 64; k = k + 1)
            port_use[k] = 36'd0;
        for (k = 0; k < 32; k = k + 1) begin
            slot_written[k] = 16'd0;
            copy_use[k] = 18'd0;
        end
    end

    // table writes, registered so that they reach the ports from one place
    wire       select_bank = select_entry[QUEUE_BITS-1];
    wire [2:0] select_cycle = select_entry[QUEUE_BITS-2:QUEUE_BITS-4];
    wire [6:0] select_value = select_entry[6:0];
    wire       select_walk = check_clear || walking;
    wire [2:0] select_walk_index = check_clear ? 3'd0 : walk_index;
    wire       select_walk_bank = check_clear ? check_bank : walk_bank;

    integer p;
    always @(posedge clk) begin
        for (p = 0; p < 108; p = p + 1)
            table_write_enable[p] <= take && p == {25'd0, check_use, check_port_b};
        table_write_address <= {check_bank, check_cycle};
        table_write_delay <= check_delay;

        for (p = 0; p < LANES; p = p + 1)
            select_write_enable[p] <= select_walk || (queue_pop && p == {27'd0, queue_lane})
                                      || (take && !queue_pop && p == {27'd0, check_lane});
        select_write_address <= select_walk ? {select_walk_bank, select_walk_index}
                                            : {select_bank, select_cycle};
        select_write_data <= select_walk ? 8'd0 : {1'b1, select_value};
    end

endmodule
