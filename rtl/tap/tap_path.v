// Tap path: tap lanes, row buses, receiver sums with noise and saturation,
// and the keyframe engine. Lanes multiply the window the read path presents
// and put each product on their DSP row's left or right bus. Every receiver
// adds the buses tagged with its number over the six window cycles of a
// sample, adds its own noise, rounds and saturates once.
// Registers that a core reset keeps (tables, generations, noise settings,
// staging) take their value at configuration instead.
/* verilator lint_off PROCASSINIT */
module tap_path #(
    parameter LANES = 24,
    // With 1 the shared logic, every lane and every receiver take their own
    // register copy of reset, one cycle behind the port. With 0 they all
    // take the port.
    parameter RESET_COPIES = 0
) (
    input  wire                 clk_core,
    input  wire                 reset,

    // core bus
    input  wire                 bus_valid,
    input  wire                 bus_write,
    input  wire [15:0]          bus_address,
    input  wire [31:0]          bus_write_data,
    output reg  [31:0]          bus_read_data,

    // read path
    input  wire [LANES*24-1:0]  lane_sample,
    input  wire [2:0]           lane_cycle,
    input  wire [31:0]          lane_sample_index,
    input  wire                 boundary_ahead,
    // The tap path times itself from sample_index and lane_cycle alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]           phase,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]          sample_index,
    input  wire                 shadow_filled,
    input  wire                 shadow_error,
    output wire                 commit_next,

    // node port outputs
    output wire [10*24-1:0]     receiver_word,
    output reg                  receiver_strobe
);

    localparam integer SLOTS = 6 * LANES;
    localparam integer ROW1_START = (LANES + 2) / 3;
    localparam integer ROW2_START = (2 * LANES + 2) / 3;
    localparam [7:0] SLOT_COUNT = SLOTS[7:0];
    localparam ROW0_LANES = ROW1_START;
    localparam ROW1_LANES = ROW2_START - ROW1_START;
    localparam ROW2_LANES = LANES - ROW2_START;
    // A bus takes one input beyond its tree's leaves in the top adder, so nine
    // lanes a row need no more levels than eight.
    localparam LEVELS = ROW0_LANES > 9 ? 4 : ROW0_LANES > 5 ? 3 : 2;
    localparam PRODUCT_WIDTH = 21;
    localparam BUS_WIDTH = PRODUCT_WIDTH + LEVELS;

    // Lane output is four cycles after its input register and the buses add
    // LEVELS more. Masks are taken one cycle ahead of the bus sums.
    localparam MASK_DELAY = 3 + LEVELS;

    wire write = bus_valid && bus_write;
    wire read = bus_valid && !bus_write;

    // Core reset for the shared logic. Keep stops synthesis from merging it
    // with the copies in the lanes and receivers, which hold the same value.
    reg  shared_reset_copy = 1'b1;
    wire shared_reset = RESET_COPIES != 0 ? shared_reset_copy : reset;

    (* keep *)
    always @(posedge clk_core)
        shared_reset_copy <= reset;

    // keyframe engine
    wire [31:0] engine_read_value;
    wire [31:0] boundary_sample;
    wire        boundary_ready, boundary_commit;
    wire [4:0]  query_lane;
    wire [2:0]  query_cycle_ahead;
    reg         query_new;
    wire        stage_valid_ahead, stage_bank_ahead;
    wire [4:0]  stage_lane_ahead;
    wire [2:0]  stage_cycle_ahead;
    wire [17:0] stage_start_real, stage_start_imag;
    wire [24:0] stage_slope_real, stage_slope_imag;
    wire [3:0]  stage_shift;
    wire        shadow_conflict;
    reg         ramp_bank;
    reg         table_bank = 1'b0;

    // The boundary window is announced by the last cycle of the window before
    // it, so that every lane gets boundary_start straight from a register.
    // The sample compare is made in window cycle 2 of that window.
    reg        boundary_start, boundary_due;
    reg [31:0] boundary_previous;
    wire       boundary_next = lane_cycle == 3'd5 && boundary_ready && boundary_due;

    always @(posedge clk_core) begin
        boundary_previous <= boundary_sample - 32'd1;
        if (lane_cycle == 3'd2)
            boundary_due <= lane_sample_index == boundary_previous;
        if (shared_reset)
            boundary_start <= 1'b0;
        else
            boundary_start <= boundary_next && !boundary_start;
    end

    keyframe_engine #(.LANES(LANES)) engine (
        .clk_core(clk_core),
        .reset(shared_reset),
        .bus_valid(bus_valid),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .read_value(engine_read_value),
        .sample_index(sample_index),
        .boundary_ahead(boundary_ahead),
        .shadow_filled(shadow_filled),
        .shadow_error(shadow_error),
        .shadow_conflict(shadow_conflict),
        .commit_next(commit_next),
        .boundary_sample(boundary_sample),
        .boundary_ready(boundary_ready),
        .boundary_commit(boundary_commit),
        .boundary_taken(boundary_start),
        .query_lane(query_lane),
        .query_cycle_ahead(query_cycle_ahead),
        .query_new(query_new),
        .ramp_bank(ramp_bank),
        .stage_valid_ahead(stage_valid_ahead),
        .stage_lane_ahead(stage_lane_ahead),
        .stage_cycle_ahead(stage_cycle_ahead),
        .stage_bank_ahead(stage_bank_ahead),
        .stage_start_real(stage_start_real),
        .stage_start_imag(stage_start_imag),
        .stage_slope_real(stage_slope_real),
        .stage_slope_imag(stage_slope_imag),
        .stage_shift(stage_shift)
    );

    // window state, central copy
    reg [2:0]  window_cycle;
    wire       window_table_bank = table_bank;

    (* keep *)
    always @(posedge clk_core) begin
        window_cycle <= lane_cycle;
        if (shared_reset)
            ramp_bank <= 1'b0;
        else if (boundary_start)
            ramp_bank <= !ramp_bank;
        if (boundary_start && boundary_commit && !shared_reset)
            table_bank <= !table_bank;
    end

    // slot entries and bus tags
    wire       slot_write = write && bus_address[15:8] == 8'h10 && bus_address[7:0] < SLOT_COUNT;
    wire       table_clear = write && bus_address == 16'h0106;

    reg        entry1_valid, entry1_clear, entry1_fields;
    reg [7:0]  entry1_slot;
    reg [5:0]  entry1_data;

    // Only an entry with every field in range takes a bus.
    wire fields_in_range = bus_write_data[31:23] == 9'd0 && bus_write_data[22:13] <= 10'd1000
                           && bus_write_data[12:11] != 2'd3 && bus_write_data[10:6] < 5'd18
                           && bus_write_data[5:2] < 4'd10;

    always @(posedge clk_core) begin
        entry1_valid <= slot_write;
        entry1_clear <= table_clear;
        entry1_fields <= fields_in_range;
        entry1_slot <= bus_address[7:0];
        entry1_data <= bus_write_data[5:0];
    end

    // Window cycle of every slot (also one-hot) and its lane, as tables in
    // LUTs. The lane is only needed a cycle later, so it gets a table of its
    // own there. A slot beyond the table is never written.
    wire [8:0] slot_cycles [0:255];
    wire [4:0] slot_lanes [0:255];

    genvar slot;
    generate
        for (slot = 0; slot < 256; slot = slot + 1) begin : place_table
            localparam integer LANE_OF = slot < SLOTS ? slot / 6 : 0;
            localparam integer CYCLE_OF = slot % 6;
            localparam [4:0] LANE_BITS = LANE_OF[4:0];
            localparam [2:0] CYCLE_BITS = CYCLE_OF[2:0];
            localparam [5:0] CYCLE_HOT = 6'd1 << CYCLE_OF;

            assign slot_cycles[slot] = {CYCLE_HOT, CYCLE_BITS};
            assign slot_lanes[slot] = LANE_BITS;
        end
    endgenerate

    reg        entry2_valid, entry2_clear, entry2_tagged;
    reg        entry2_enable, entry2_right, entry2_new, entry2_bank;
    reg [7:0]  entry2_slot;
    reg [2:0]  entry2_cycle, entry2_tag;
    reg [5:0]  entry2_hot;

    wire [3:0] entry1_receiver = entry1_data[5:2];
    wire       entry1_right = entry1_receiver >= 4'd5;
    wire       shadow_bank = !table_bank;

    always @(posedge clk_core) begin
        entry2_valid <= entry1_valid;
        entry2_clear <= entry1_clear;
        entry2_tagged <= entry1_valid && entry1_data[0] && entry1_fields;
        entry2_enable <= entry1_data[0] && entry1_receiver < 4'd10;
        entry2_right <= entry1_right;
        entry2_new <= entry1_data[1];
        entry2_bank <= shadow_bank;
        entry2_slot <= entry1_slot;
        {entry2_hot, entry2_cycle} <= slot_cycles[entry1_slot];
        entry2_tag <= entry1_right ? entry1_receiver[2:0] - 3'd5 : entry1_receiver[2:0];
    end

    // Bus tags, one group per row and side. The receiver numbers of a group
    // are 16 entries indexed by {bank, window cycle}, and its valid bits are
    // 12, bank times 6 plus window cycle. The lookup compares the entry with
    // its place in every group in one cycle and picks the group in the next.
    localparam integer ROW1_SLOT_VALUE = 6 * ROW1_START;
    localparam integer ROW2_SLOT_VALUE = 6 * ROW2_START;
    localparam [7:0] ROW1_SLOT = ROW1_SLOT_VALUE[7:0];
    localparam [7:0] ROW2_SLOT = ROW2_SLOT_VALUE[7:0];

    wire [1:0]   entry2_row = entry2_slot >= ROW2_SLOT ? 2'd2 : entry2_slot >= ROW1_SLOT ? 2'd1 : 2'd0;
    wire [2:0]   entry2_group = {entry2_row, entry2_right};
    wire [23:0]  tags;
    wire [2:0]   mask_cycle, early_cycle;
    wire         early_bank;
    reg  [5:0]   group_clash;
    reg  [1:0]   table_error_bus = 2'd0;

    reg        entry3_valid, entry3_clear, entry3_tagged;
    reg        entry3_enable, entry3_right, entry3_new, entry3_bank;
    reg [4:0]  entry3_lane;
    reg [2:0]  entry3_cycle, entry3_tag, entry3_group;
    reg [5:0]  entry3_hit, entry3_candidate;
    reg [11:0] entry3_select;

    // An entry that follows its predecessor directly has read the tags one
    // cycle too early, so a tag written or cleared by the predecessor is
    // taken from the write itself. The place and tag compares with the
    // predecessor are made while it is still in this stage.
    reg        written, wiped, repeat_place, repeat_bank, repeat_differs;

    always @(posedge clk_core) begin
        entry3_valid <= entry2_valid;
        entry3_clear <= entry2_clear;
        entry3_tagged <= entry2_tagged;
        entry3_enable <= entry2_enable;
        entry3_right <= entry2_right;
        entry3_new <= entry2_new;
        entry3_bank <= entry2_bank;
        entry3_lane <= slot_lanes[entry2_slot];
        entry3_cycle <= entry2_cycle;
        entry3_tag <= entry2_tag;
        entry3_group <= entry2_group;
        entry3_hit <= 6'd1 << entry2_group;
        entry3_candidate <= entry2_tagged ? 6'd1 << entry2_group : 6'd0;
        entry3_select <= entry2_bank ? {6'd1 << entry2_cycle, 6'd0} : {6'd0, 6'd1 << entry2_cycle};
        repeat_place <= entry2_group == entry3_group && entry2_bank == entry3_bank && entry2_cycle == entry3_cycle;
        repeat_bank <= entry2_bank == entry3_bank;
        repeat_differs <= entry2_tag != entry3_tag;
    end

    // The tag write is decoded per group from the group's own compare, so
    // that it does not wait for the pick among the six groups.
    wire       forwarded = written && repeat_place;
    wire       cleared = wiped && repeat_bank;
    wire       entry3_clash = forwarded ? repeat_differs : !cleared && (group_clash & entry3_hit) != 6'd0;
    wire [5:0] write_group = entry3_candidate & (forwarded ? {6{!repeat_differs}} : {6{cleared}} | ~group_clash);
    wire       tag_write = write_group != 6'd0;

    always @(posedge clk_core) begin
        written <= tag_write;
        wiped <= entry3_clear;
    end

    // The receiver numbers sit in LUT RAM, which gives both reads their
    // multiplexer. The valid bits stay in flip-flops so that a table clear
    // takes one cycle. The lookup reads the valid bits of the shadow bank
    // from a register copy, one cycle behind, and a write or clear that the
    // copy misses is the predecessor's, which the forwarding covers.
    genvar group;
    generate
        for (group = 0; group < 6; group = group + 1) begin : tag_group
            reg [11:0] tag_valid = 12'd0;
            reg [5:0]  shadow_valid = 6'd0;
            reg [2:0]  tag_receiver [0:15];
            wire       write_here = write_group[group];
            wire [5:0] early_valid = early_bank ? tag_valid[11:6] : tag_valid[5:0];

            always @(posedge clk_core) begin
                if (entry3_clear && entry3_bank)
                    tag_valid[11:6] <= 6'd0;
                else if (entry3_clear)
                    tag_valid[5:0] <= 6'd0;
                else if (write_here)
                    tag_valid <= tag_valid | entry3_select;
                if (write_here)
                    tag_receiver[{entry3_bank, entry3_cycle}] <= entry3_tag;
                shadow_valid <= shadow_bank ? tag_valid[11:6] : tag_valid[5:0];
            end

            always @(posedge clk_core)
                group_clash[group] <= (shadow_valid & entry2_hot) != 6'd0
                                      && tag_receiver[{entry2_bank, entry2_cycle}] != entry2_tag;

            assign tags[group*4 +: 4] = {early_valid[early_cycle], tag_receiver[{early_bank, early_cycle}]};
        end
    endgenerate

    // TABLE_ERROR bit 2 belongs to its bank and swaps with it at a commit.
    // Only TABLE_CLEAR clears it.
    always @(posedge clk_core)
        if (entry3_clear)
            table_error_bus[entry3_bank] <= 1'b0;
        else if (entry3_tagged && entry3_clash)
            table_error_bus[entry3_bank] <= 1'b1;

    assign shadow_conflict = table_error_bus[shadow_bank];

    // One copy of the boundary, the staging, the slot entry and the query's
    // window cycle per DSP row, so that no register drives all three rows.
    // The staging copy is one cycle late, which the boundary never sees
    // because the ramps are ready long before. The staging control and the
    // query cycle are copied from their values a cycle ahead, so the copies
    // hold what the engine's own registers would.
    localparam STAGE_WIDTH = 90;
    localparam ENTRY_WIDTH = 23;
    localparam CONTROL_WIDTH = 13;

    wire [ENTRY_WIDTH-1:0] entry_bundle = {entry3_valid, entry3_clear && entry3_bank, entry3_clear && !entry3_bank,
                                           entry3_select, entry3_lane, entry3_enable && !entry3_right,
                                           entry3_enable && entry3_right, entry3_new};
    wire [3*ENTRY_WIDTH-1:0] row_entry;

    wire [STAGE_WIDTH-1:0] stage_bundle = {stage_start_real, stage_start_imag,
                                           stage_slope_real, stage_slope_imag, stage_shift};
    wire [CONTROL_WIDTH-1:0] control_bundle = {stage_valid_ahead, stage_lane_ahead, stage_cycle_ahead,
                                               stage_bank_ahead, query_cycle_ahead};
    wire [3*STAGE_WIDTH-1:0]   row_stage;
    wire [3*CONTROL_WIDTH-1:0] row_control;
    wire [2:0]                 row_boundary_start, row_boundary_commit;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : row_copy
            register_copy #(.WIDTH(STAGE_WIDTH + CONTROL_WIDTH + ENTRY_WIDTH + 2)) row_register (
                .clk_core(clk_core),
                .value({stage_bundle, control_bundle, entry_bundle, boundary_commit,
                        boundary_next && !boundary_start && !shared_reset}),
                .held({row_stage[copy*STAGE_WIDTH +: STAGE_WIDTH], row_control[copy*CONTROL_WIDTH +: CONTROL_WIDTH],
                       row_entry[copy*ENTRY_WIDTH +: ENTRY_WIDTH], row_boundary_commit[copy], row_boundary_start[copy]})
            );
        end
    endgenerate

    // Multiplier floorplan. Each DSP row of the device has 13 groups of four
    // MULT18X18D sites. The lanes fill the two middle DSP rows, one group
    // each, left to right in the upper row and back in the lower one, so that
    // the three lanes of a crossbar triple are neighbours, the lanes of a row
    // bus stay within one span of columns, and no EBR row of the delay lines
    // is more than 36 tile rows away. The noise multipliers take the outer
    // groups of the bottom row, receivers 0 to 4 on the left and 5 to 9 on
    // the right.
    function integer dsp_column;
        input integer group_index;
        dsp_column = 4 + 9 * group_index + (group_index >= 7 ? 2 : 0);
    endfunction

    function integer dsp_row;
        input integer row_index;
        dsp_row = 10 + 24 * row_index;
    endfunction

    // lanes
    localparam LANE_WIDTH = PRODUCT_WIDTH + 1;

    wire [LANES*6-1:0]          new_flags;
    wire [LANES*LANE_WIDTH-1:0] left_real, left_imag, right_real, right_imag;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : tap
            localparam ROW = lane >= ROW2_START ? 2 : lane >= ROW1_START ? 1 : 0;
            wire [STAGE_WIDTH-1:0]   staged = row_stage[ROW*STAGE_WIDTH +: STAGE_WIDTH];
            wire [CONTROL_WIDTH-1:3] control = row_control[ROW*CONTROL_WIDTH + 3 +: CONTROL_WIDTH - 3];
            wire [ENTRY_WIDTH-1:0]   entry = row_entry[ROW*ENTRY_WIDTH +: ENTRY_WIDTH];
            reg                      lane_reset_copy = 1'b1;
            wire                     lane_reset = RESET_COPIES != 0 ? lane_reset_copy : reset;

            (* keep *)
            always @(posedge clk_core)
                lane_reset_copy <= reset;

            localparam SITE_ROW = lane / ((LANES + 1) / 2);
            localparam SITE_PLACE = lane % ((LANES + 1) / 2);
            localparam SITE_GROUP = (13 - (LANES + 1) / 2) / 2
                                    + (SITE_ROW == 0 ? SITE_PLACE : (LANES + 1) / 2 - 1 - SITE_PLACE);

            tap_lane #(.LANE(lane), .DSP_COLUMN(dsp_column(SITE_GROUP)), .DSP_ROW(dsp_row(1 + SITE_ROW))) lane_unit (
                .clk_core(clk_core),
                .reset(lane_reset),
                .lane_sample(lane_sample[lane*24 +: 24]),
                .lane_cycle(lane_cycle),
                .boundary_start(row_boundary_start[ROW]),
                .boundary_commit(row_boundary_commit[ROW]),
                .stage_valid_ahead(control[12]),
                .stage_lane_ahead(control[11:7]),
                .stage_cycle_ahead(control[6:4]),
                .stage_bank_ahead(control[3]),
                .stage_start_real(staged[89:72]),
                .stage_start_imag(staged[71:54]),
                .stage_slope_real(staged[53:29]),
                .stage_slope_imag(staged[28:4]),
                .stage_shift(staged[3:0]),
                .entry_valid(entry[22]),
                .entry_clear(entry[21:20]),
                .entry_select(entry[19:8]),
                .entry_lane(entry[7:3]),
                .entry_left(entry[2]),
                .entry_right(entry[1]),
                .entry_new(entry[0]),
                .new_flags(new_flags[lane*6 +: 6]),
                .left_real(left_real[lane*LANE_WIDTH +: LANE_WIDTH]),
                .left_imag(left_imag[lane*LANE_WIDTH +: LANE_WIDTH]),
                .right_real(right_real[lane*LANE_WIDTH +: LANE_WIDTH]),
                .right_imag(right_imag[lane*LANE_WIDTH +: LANE_WIDTH])
            );
        end
    endgenerate

    // New flag query: the window cycle in the lanes' own rows first, then the
    // lane within its group of eight, then the group.
    reg [LANES-1:0] query_flags;
    reg [3:0]  query_group;
    reg [4:0]  query_lane_held;
    reg [1:0]  query_group_held;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : query
            localparam ROW = lane >= ROW2_START ? 2 : lane >= ROW1_START ? 1 : 0;
            wire [5:0] flags = new_flags[lane*6 +: 6];
            wire [2:0] query_cycle = row_control[ROW*CONTROL_WIDTH +: 3];

            always @(posedge clk_core)
                query_flags[lane] <= flags[query_cycle];
        end
    endgenerate

    wire [31:0] query_padded = {{(32-LANES){1'b0}}, query_flags};
    integer     group_index;

    always @(posedge clk_core) begin
        query_lane_held <= query_lane;
        for (group_index = 0; group_index < 4; group_index = group_index + 1)
            query_group[group_index] <= query_padded[{group_index[1:0], query_lane_held[2:0]}];
        query_group_held <= query_lane_held[4:3];
        query_new <= query_group[query_group_held];
    end

    // row buses, row 0 first in each vector
    wire [3*BUS_WIDTH-1:0] left_bus_real, left_bus_imag, right_bus_real, right_bus_imag;
    wire [2:0]             left_carry_real, left_carry_imag, right_carry_real, right_carry_imag;

    generate
        genvar row;
        for (row = 0; row < 3; row = row + 1) begin : bus
            localparam FIRST = row == 0 ? 0 : row == 1 ? ROW1_START : ROW2_START;
            localparam COUNT = row == 0 ? ROW0_LANES : row == 1 ? ROW1_LANES : ROW2_LANES;

            row_bus #(.INPUTS(COUNT), .LEVELS(LEVELS), .WIDTH(PRODUCT_WIDTH)) left_real_bus (
                .clk_core(clk_core),
                .products(left_real[FIRST*LANE_WIDTH +: COUNT*LANE_WIDTH]),
                .sum(left_bus_real[row*BUS_WIDTH +: BUS_WIDTH]),
                .carry(left_carry_real[row])
            );
            row_bus #(.INPUTS(COUNT), .LEVELS(LEVELS), .WIDTH(PRODUCT_WIDTH)) left_imag_bus (
                .clk_core(clk_core),
                .products(left_imag[FIRST*LANE_WIDTH +: COUNT*LANE_WIDTH]),
                .sum(left_bus_imag[row*BUS_WIDTH +: BUS_WIDTH]),
                .carry(left_carry_imag[row])
            );
            row_bus #(.INPUTS(COUNT), .LEVELS(LEVELS), .WIDTH(PRODUCT_WIDTH)) right_real_bus (
                .clk_core(clk_core),
                .products(right_real[FIRST*LANE_WIDTH +: COUNT*LANE_WIDTH]),
                .sum(right_bus_real[row*BUS_WIDTH +: BUS_WIDTH]),
                .carry(right_carry_real[row])
            );
            row_bus #(.INPUTS(COUNT), .LEVELS(LEVELS), .WIDTH(PRODUCT_WIDTH)) right_imag_bus (
                .clk_core(clk_core),
                .products(right_imag[FIRST*LANE_WIDTH +: COUNT*LANE_WIDTH]),
                .sum(right_bus_imag[row*BUS_WIDTH +: BUS_WIDTH]),
                .carry(right_carry_imag[row])
            );
        end
    endgenerate

    // Window cycle and bank alongside the products, and whether the window
    // belongs to a sample. Until the reference sets the sample phase after a
    // core reset the read path still presents windows, and the one before
    // sample 0 can be shorter or longer than six cycles. noise_running is
    // set in window cycle 2 of sample 0 and marks every window from there on.
    reg [3*MASK_DELAY-1:0] cycle_delay;
    reg [MASK_DELAY-2:0]   bank_delay;
    reg [MASK_DELAY-1:0]   sample_delay;
    reg                    noise_running;

    always @(posedge clk_core) begin
        if (shared_reset) begin
            cycle_delay <= {3*MASK_DELAY{1'b0}};
            sample_delay <= {MASK_DELAY{1'b0}};
        end else begin
            cycle_delay <= {cycle_delay[3*MASK_DELAY-4:0], window_cycle};
            sample_delay <= {sample_delay[MASK_DELAY-2:0], noise_running};
        end
        bank_delay <= {bank_delay[MASK_DELAY-3:0], window_table_bank};
    end

    assign mask_cycle = cycle_delay[3*MASK_DELAY-1 -: 3];
    wire   mask_sample = sample_delay[MASK_DELAY-1];
    assign early_cycle = cycle_delay[3*MASK_DELAY-4 -: 3];
    assign early_bank = bank_delay[MASK_DELAY-2];

    // The tags are read one cycle ahead and compared in the next.
    reg [23:0] mask_tags;

    always @(posedge clk_core)
        mask_tags <= tags;

    reg [29:0] row_select;
    reg        sum_first, sum_last, sum_picked, sum_done, sum_output;

    genvar mask_receiver, mask_row;
    generate
        for (mask_receiver = 0; mask_receiver < 10; mask_receiver = mask_receiver + 1) begin : mask
            for (mask_row = 0; mask_row < 3; mask_row = mask_row + 1) begin : row_mask
                localparam integer TAG = mask_receiver % 5;
                localparam integer GROUP = mask_row * 2 + (mask_receiver >= 5 ? 1 : 0);
                wire [3:0]  tag = mask_tags[GROUP*4 +: 4];

                always @(posedge clk_core)
                    row_select[mask_receiver*3 + mask_row] <= tag[3] && tag[2:0] == TAG[2:0];
            end
        end
    endgenerate

    // Only the last cycle of a sample's window ends a sum, so no receiver
    // strobe and no saturation count comes from a window before sample 0.
    always @(posedge clk_core) begin
        sum_first <= mask_cycle == 3'd0;
        sum_last <= mask_cycle == 3'd5 && mask_sample;
    end

    // The receivers register the picked rows, their sum and the total, then
    // the output word.
    always @(posedge clk_core)
        if (shared_reset) begin
            sum_picked <= 1'b0;
            sum_done <= 1'b0;
            sum_output <= 1'b0;
            receiver_strobe <= 1'b0;
        end else begin
            sum_picked <= sum_last;
            sum_done <= sum_picked;
            sum_output <= sum_done;
            receiver_strobe <= sum_output;
        end

    // Noise steps in window cycle 2, from sample 0 on. With 24 lanes its Q
    // word lands in the very cycle in which the receiver starts the same
    // sample, so the step must not move later.
    reg noise_step;
    wire noise_start = lane_cycle == 3'd2 && (noise_running || lane_sample_index == 32'd0);

    always @(posedge clk_core)
        if (shared_reset) begin
            noise_running <= 1'b0;
            noise_step <= 1'b0;
        end else begin
            noise_step <= noise_start;
            if (noise_start)
                noise_running <= 1'b1;
        end

    // receivers and their noise
    reg  [31:0] receiver_read_value;
    wire [9:0]  count_clear;
    wire [319:0] saturation_counts;

    wire       noise_write = write && bus_address[15:6] == 10'h005 && bus_address[5:2] < 4'd10;
    wire [3:0] noise_receiver = bus_address[5:2];

    genvar receiver;
    generate
        for (receiver = 0; receiver < 10; receiver = receiver + 1) begin : port
            localparam [63:0] DEFAULT_SEED = 64'h9E3779B97F4A7C15 + receiver;

            wire addressed = noise_write && noise_receiver == receiver;
            reg  receiver_reset_copy = 1'b1;
            wire receiver_reset = RESET_COPIES != 0 ? receiver_reset_copy : reset;

            (* keep *)
            always @(posedge clk_core)
                receiver_reset_copy <= reset;

            reg [21:0] level = 22'd443;
            reg [63:0] seed = DEFAULT_SEED;
            reg        level_pending, seed_pending;
            reg [3:0]  level_tag, seed_tag;

            // Settings take effect from the first sample after the one during
            // which they were written, whatever the read path latency.
            wire [3:0] level_age = lane_sample_index[3:0] - level_tag;
            wire [3:0] seed_age = lane_sample_index[3:0] - seed_tag;
            reg        level_apply, seed_apply;

            always @(posedge clk_core) begin
                level_apply <= noise_start && !receiver_reset && level_pending && level_age != 4'd0 && !level_age[3];
                seed_apply <= noise_start && !receiver_reset && seed_pending && seed_age != 4'd0 && !seed_age[3];
            end

            always @(posedge clk_core) begin
                if (addressed && bus_address[1:0] == 2'd0)
                    level <= bus_write_data[21:0];
                if (addressed && bus_address[1:0] == 2'd1)
                    seed[31:0] <= bus_write_data;
                if (addressed && bus_address[1:0] == 2'd2)
                    seed[63:32] <= bus_write_data;
            end

            always @(posedge clk_core)
                if (receiver_reset) begin
                    level_pending <= 1'b0;
                    seed_pending <= 1'b0;
                    level_tag <= 4'd0;
                    seed_tag <= 4'd0;
                end else begin
                    if (addressed && bus_address[1:0] == 2'd0) begin
                        level_pending <= 1'b1;
                        level_tag <= sample_index[3:0];
                    end else if (level_apply) begin
                        level_pending <= 1'b0;
                    end
                    if (addressed && bus_address[1:0] == 2'd2) begin
                        seed_pending <= 1'b1;
                        seed_tag <= sample_index[3:0];
                    end else if (seed_apply) begin
                        seed_pending <= 1'b0;
                    end
                end

            assign count_clear[receiver] = addressed && bus_address[1:0] == 2'd3;

            wire [18:0] noise_real, noise_imag;

            localparam NOISE_PLACE = receiver % 5;
            localparam NOISE_GROUP = receiver < 5 ? (NOISE_PLACE == 4 ? 1 : 0) : (NOISE_PLACE == 4 ? 11 : 12);
            localparam NOISE_SLOT = NOISE_PLACE == 4 ? 0 : NOISE_PLACE < 2 ? NOISE_PLACE : NOISE_PLACE + 2;

            noise_generator #(.DSP_COLUMN(dsp_column(NOISE_GROUP) + NOISE_SLOT), .DSP_ROW(dsp_row(0)),
                              .DSP_SLOT(NOISE_SLOT)) noise (
                .clk_core(clk_core),
                .reset(receiver_reset),
                .step(noise_step),
                .load(seed_apply),
                .seed(seed),
                .level_load(level_apply),
                .level(level),
                .noise_real(noise_real),
                .noise_imag(noise_imag)
            );

            receiver_sum #(.BUS_WIDTH(BUS_WIDTH)) sum (
                .clk_core(clk_core),
                .reset(receiver_reset),
                .bus_real(receiver < 5 ? left_bus_real : right_bus_real),
                .bus_imag(receiver < 5 ? left_bus_imag : right_bus_imag),
                .carry_real(receiver < 5 ? left_carry_real : right_carry_real),
                .carry_imag(receiver < 5 ? left_carry_imag : right_carry_imag),
                .row_select(row_select[receiver*3 +: 3]),
                .first(sum_first),
                .last(sum_last),
                .noise_real(noise_real),
                .noise_imag(noise_imag),
                .count_clear(count_clear[receiver]),
                .saturation_count(saturation_counts[receiver*32 +: 32]),
                .word(receiver_word[receiver*24 +: 24])
            );
        end
    endgenerate

    // Read copies of the noise settings in LUT RAM, written with the registers
    // above. They replace three ten-way read multiplexers.
    reg [21:0] level_copy [0:15];
    reg [31:0] seed_low_copy [0:15];
    reg [31:0] seed_high_copy [0:15];
    integer entry;

    initial
        for (entry = 0; entry < 16; entry = entry + 1) begin
            level_copy[entry] = 22'd443;
            seed_low_copy[entry] = 32'h7F4A7C15 + entry;
            seed_high_copy[entry] = 32'h9E3779B9;
        end

    always @(posedge clk_core) begin
        if (noise_write && bus_address[1:0] == 2'd0)
            level_copy[noise_receiver] <= bus_write_data[21:0];
        if (noise_write && bus_address[1:0] == 2'd1)
            seed_low_copy[noise_receiver] <= bus_write_data;
        if (noise_write && bus_address[1:0] == 2'd2)
            seed_high_copy[noise_receiver] <= bus_write_data;
    end

    // register reads
    always @* begin
        receiver_read_value = 32'd0;
        if (read && bus_address[15:6] == 10'h005 && bus_address[5:2] < 4'd10)
            case (bus_address[1:0])
                2'd0: receiver_read_value = {10'd0, level_copy[bus_address[5:2]]};
                2'd1: receiver_read_value = seed_low_copy[bus_address[5:2]];
                2'd2: receiver_read_value = seed_high_copy[bus_address[5:2]];
                default: receiver_read_value = saturation_counts[bus_address[5:2]*32 +: 32];
            endcase
        else if (read && bus_address == 16'h0107)
            receiver_read_value = {29'd0, shadow_conflict, 2'd0};
    end

    always @(posedge clk_core)
        if (shared_reset)
            bus_read_data <= 32'd0;
        else
            bus_read_data <= engine_read_value | receiver_read_value;

endmodule
