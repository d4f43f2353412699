// Host request engine in clk_ctrl.
// A request frame is first copied whole from the receive FIFO into a local
// RAM, so a receive reset cannot cut it short. The header is checked, the
// accesses are run on the register bus, and the response payload is built in
// a second RAM, which also serves as the cache of the last response. The
// response is then streamed to the transmit FIFO one word per cycle, faster
// than the MAC sends it. A request that repeats the last request_sequence number is
// answered again from the cache without running it.
module host_engine #(
    parameter [47:0] MAC_ADDRESS = 48'h02_00_00_00_00_01,
    parameter [15:0] ETHER_TYPE  = 16'h88B5
) (
    input             clk_ctrl,
    input             reset,

    input             rx_valid,
    output            rx_ready,
    input      [34:0] rx_data,
    input             rx_flush,

    output            tx_valid,
    input             tx_ready,
    output     [34:0] tx_data,
    input             tx_flush,

    output reg        reg_valid,
    output reg        reg_write,
    output reg [15:0] reg_address,
    output reg [31:0] reg_write_data,
    input             reg_ready,
    input             reg_read_valid,
    input      [31:0] reg_read_data,

    input             pause,
    output            idle,

    output reg [15:0] repeats
);
    localparam [7:0] VERSION    = 8'd1;
    localparam [7:0] READ       = 8'h01;
    localparam [7:0] WRITE      = 8'h02;
    localparam [7:0] WRITE_LIST = 8'h03;

    localparam [7:0] OK          = 8'd0;
    localparam [7:0] BAD_VERSION = 8'd1;
    localparam [7:0] BAD_OPCODE  = 8'd2;
    localparam [7:0] BAD_LENGTH  = 8'd3;
    localparam [7:0] BUSY        = 8'd4;

    localparam IDLE    = 4'd0;
    localparam COPY    = 4'd1;
    localparam HEADER  = 4'd2;
    localparam CHECK   = 4'd3;
    localparam WAIT    = 4'd4;
    localparam EXECUTE = 4'd5;
    localparam ISSUE   = 4'd6;
    localparam COLLECT = 4'd7;
    localparam RESPOND = 4'd8;
    localparam STREAM  = 4'd9;

    reg [3:0]  state;
    reg [2:0]  step;

    reg [31:0] request [0:511];
    reg [8:0]  request_address;
    reg [31:0] request_word;
    reg [8:0]  copy_index;
    reg [10:0] frame_bytes;

    reg [47:0] source;
    reg [7:0]  version;
    reg [7:0]  opcode;
    reg [15:0] request_sequence;
    reg [15:0] count;
    reg [15:0] address;
    reg [7:0]  status;
    reg [8:0]  item;
    reg [9:0]  timer;
    reg [31:0] first_word;

    reg [31:0] cache [0:511];
    reg [8:0]  cache_length;
    reg        cache_valid;
    reg [15:0] last_sequence;
    reg [31:0] cache_word;
    reg [8:0]  stream_index;
    reg [8:0]  output_index;
    reg        output_valid;
    reg        cache_write;
    reg [8:0]  cache_address;
    reg [31:0] cache_data;

    // request RAM
    always @(posedge clk_ctrl) begin
        if (state == COPY && rx_valid && copy_index != 9'd511)
            request[copy_index] <= rx_data[31:0];
        request_word <= request[request_address];
    end

    // response cache RAM
    wire stream_advance = !output_valid || tx_ready;

    always @(posedge clk_ctrl) begin
        if (cache_write)
            cache[cache_address] <= cache_data;
        if (stream_advance)
            cache_word <= cache[stream_index];
    end

    // request checks
    wire [8:0]  limit = opcode == WRITE_LIST ? 9'd186 : 9'd256;
    wire [11:0] needed = opcode == WRITE ? {count[9:0], 2'b00}
                       : opcode == WRITE_LIST ? {count[8:0], 3'b000} : 12'd0;
    wire [10:0] payload_bytes = frame_bytes - 11'd24;
    wire        length_good = frame_bytes >= 11'd24 && count != 16'd0 && count <= {7'd0, limit}
                              && needed <= {1'b0, payload_bytes};
    wire        last_item = item == count[8:0] - 1'b1;

    assign rx_ready = state == COPY;

    always @(posedge clk_ctrl) begin
        cache_write <= 1'b0;

        if (reset) begin
            state         <= IDLE;
            reg_valid     <= 1'b0;
            reg_write     <= 1'b0;
            cache_valid   <= 1'b0;
            last_sequence <= 16'd0;
            output_valid  <= 1'b0;
            repeats       <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    copy_index <= 9'd0;
                    if (rx_valid && !pause)
                        state <= COPY;
                end

                COPY:
                    if (rx_flush)
                        state <= IDLE;
                    else if (rx_valid) begin
                        if (copy_index != 9'd511)
                            copy_index <= copy_index + 1'b1;
                        if (rx_data[34]) begin
                            frame_bytes     <= {copy_index, 2'b00} + {9'd0, rx_data[33:32]};
                            state           <= HEADER;
                            step            <= 3'd0;
                            request_address <= 9'd1;
                        end
                    end

                // words 1 to 5 hold the source address and the request header
                HEADER: begin
                    step            <= step + 1'b1;
                    request_address <= step == 3'd4 ? 9'd6 : request_address + 1'b1;
                    case (step)
                        3'd1: source[47:32] <= request_word[15:0];
                        3'd2: source[31:0]  <= request_word;
                        3'd3: begin
                            version <= request_word[15:8];
                            opcode  <= request_word[7:0];
                        end
                        3'd4: begin
                            request_sequence <= request_word[31:16];
                            count    <= request_word[15:0];
                        end
                        3'd5: begin
                            address <= request_word[31:16];
                            state   <= CHECK;
                        end
                        default: ;
                    endcase
                end

                // request_word holds word 6, the first pair of a WRITE_LIST
                CHECK: begin
                    item        <= 9'd0;
                    timer       <= 10'd0;
                    step        <= 3'd0;
                    status      <= OK;
                    reg_address <= opcode == WRITE_LIST ? request_word[31:16] : address;
                    if (cache_valid && request_sequence == last_sequence) begin
                        repeats      <= repeats + 1'b1;
                        state        <= STREAM;
                        stream_index <= 9'd0;
                    end else if (version != VERSION) begin
                        status <= BAD_VERSION;
                        state  <= RESPOND;
                    end else if (opcode != READ && opcode != WRITE && opcode != WRITE_LIST) begin
                        status <= BAD_OPCODE;
                        state  <= RESPOND;
                    end else if (!length_good) begin
                        status <= BAD_LENGTH;
                        state  <= RESPOND;
                    end else
                        state <= WAIT;
                end

                // Give up with BUSY only if the first access is not taken
                // for 1,024 cycles, so that a BUSY request has done nothing.
                WAIT: begin
                    timer <= timer + 1'b1;
                    if (reg_ready)
                        state <= EXECUTE;
                    else if (timer == 10'd1023) begin
                        status <= BUSY;
                        state  <= RESPOND;
                    end
                end

                // Each item reads its first request word (data of a WRITE,
                // address of a WRITE_LIST pair), then the pair's data word.
                EXECUTE: begin
                    step <= step + 1'b1;
                    case (step)
                        3'd0: request_address <= opcode == WRITE_LIST ? 9'd6 + {item[7:0], 1'b0} : 9'd6 + item;
                        3'd1: request_address <= 9'd7 + {item[7:0], 1'b0};
                        3'd2: first_word <= request_word;
                        default: begin
                            reg_valid <= 1'b1;
                            reg_write <= opcode != READ;
                            if (opcode == WRITE_LIST) begin
                                reg_address    <= first_word[31:16];
                                reg_write_data <= request_word;
                            end else begin
                                reg_address    <= address + {7'd0, item};
                                reg_write_data <= first_word;
                            end
                            state <= ISSUE;
                        end
                    endcase
                end

                ISSUE:
                    if (reg_ready) begin
                        reg_valid <= 1'b0;
                        step      <= 3'd0;
                        if (opcode == READ)
                            state <= COLLECT;
                        else if (last_item)
                            state <= RESPOND;
                        else begin
                            item  <= item + 1'b1;
                            state <= EXECUTE;
                        end
                    end

                COLLECT:
                    if (reg_read_valid) begin
                        cache_write   <= 1'b1;
                        cache_address <= 9'd6 + item;
                        cache_data    <= reg_read_data;
                        item          <= item + 1'b1;
                        state         <= last_item ? RESPOND : EXECUTE;
                    end

                // response header words 3 to 5
                RESPOND: begin
                    step        <= step + 1'b1;
                    cache_write <= 1'b1;
                    case (step)
                        3'd0: begin
                            cache_address <= 9'd3;
                            cache_data    <= {ETHER_TYPE, VERSION, opcode | 8'h80};
                        end
                        3'd1: begin
                            cache_address <= 9'd4;
                            cache_data    <= {request_sequence, status, 8'd0};
                        end
                        default: begin
                            cache_address <= 9'd5;
                            cache_data    <= {status == OK && opcode == READ ? count : 16'd0, address};
                            cache_length  <= 9'd6 + (status == OK && opcode == READ ? count[8:0] : 9'd0);
                            last_sequence <= request_sequence;
                            cache_valid   <= status != BUSY;
                            state         <= STREAM;
                            stream_index  <= 9'd0;
                        end
                    endcase
                end

                STREAM:
                    if (tx_flush) begin
                        output_valid <= 1'b0;
                        state        <= IDLE;
                    end else if (stream_advance) begin
                        if (stream_index <= cache_length) begin
                            output_valid <= 1'b1;
                            output_index <= stream_index;
                            stream_index <= stream_index + 1'b1;
                        end else begin
                            output_valid <= 1'b0;
                            if (output_valid)
                                state <= IDLE;
                        end
                    end

                default:
                    state <= IDLE;
            endcase

            // The cache goes with a receive or control reset. It is kept
            // through a transmit reset, so that retries of a lost answer to
            // a DOMAIN_RESET write are answered rather than run again.
            if (rx_flush)
                cache_valid <= 1'b0;
        end
    end

    // response words: Ethernet addresses, then the cache, then an empty last entry
    reg [34:0] stream_word;
    always @(*) begin
        case (output_index)
            9'd0:    stream_word = {3'b000, source[47:16]};
            9'd1:    stream_word = {3'b000, source[15:0], MAC_ADDRESS[47:32]};
            9'd2:    stream_word = {3'b000, MAC_ADDRESS[31:0]};
            default: stream_word = output_index == cache_length ? {3'b100, 32'd0} : {3'b000, cache_word};
        endcase
    end

    assign tx_valid = output_valid && state == STREAM;
    assign idle     = state == IDLE;
    assign tx_data  = stream_word;
endmodule
