// Ethernet PHY and host NIC at the RGMII pins of the emulator
`timescale 1ns / 1ps

// Faults a sent frame can carry
package host_phy_faults;
    localparam int FAULT_FCS = 1;
    localparam int FAULT_RX_ER = 2;
    localparam int FAULT_PREAMBLE = 4;
    localparam int FAULT_NO_SFD = 8;
endpackage

module host_phy
    import host_phy_faults::*;
(
    output logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl,
    input  logic       txc,
    input  logic [3:0] txd,
    input  logic       tx_ctl,
    input  logic       phy_reset_n
);

    // Receive clock: the PHY recovers it from the host's line, so it has its
    // own offset and wander against every emulator clock.
    real period_ns = 8.0;
    real offset_ppm = 100.0;
    real wander_ppm = 0.0;
    real wander_period_ns = 40_000.0;
    // RGMII-ID: the PHY delays RXC by about 2 ns against the data
    real skew_ns = 2.0;
    // After its reset the PHY runs RXC again after clock_delay_ns and passes frames
    // link_delay_ns later. That stands in for the link-up time, which on a real PHY
    // is far longer than the 6.4 us the Ethernet PLL takes to lock.
    real clock_delay_ns = 200.0;
    real link_delay_ns = 10_000.0;

    // One entry per RXC cycle: {RX_ER, RX_DV, byte}
    logic [9:0] symbols [$];
    logic link_up = 1'b0;

    function automatic real half_period();
        real ppm;
        ppm = offset_ppm;
        if (wander_ppm != 0.0)
            ppm += wander_ppm * $sin(6.283185307 * $realtime / wander_period_ns);
        return period_ns * (1.0 + ppm * 1.0e-6) / 2.0;
    endfunction

    initial begin : receive_line
        logic [9:0] symbol;
        real half;
        realtime link_at;
        rxc = 1'b0;
        rxd = 4'h0;
        rx_ctl = 1'b0;
        link_at = 0;
        forever begin
            if (phy_reset_n !== 1'b1) begin
                link_up = 1'b0;
                rxc = 1'b0;
                rxd = 4'h0;
                rx_ctl = 1'b0;
                symbols.delete();
                wait (phy_reset_n === 1'b1);
                #(clock_delay_ns);
                link_at = $realtime + link_delay_ns;
                continue;
            end
            if (!link_up && $realtime >= link_at)
                link_up = 1'b1;
            half = half_period();
            symbol = link_up && symbols.size() > 0 ? symbols.pop_front() : 10'h000;
            rxd = symbol[3:0];
            rx_ctl = symbol[8];
            #(skew_ns);
            rxc = 1'b1;
            #(half - skew_ns);
            rxd = symbol[7:4];
            rx_ctl = symbol[8] ^ symbol[9];
            #(skew_ns);
            rxc = 1'b0;
            #(half - skew_ns);
        end
    end

    // CRC-32 of IEEE 802.3, reflected
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
        crc = crc ^ {24'd0, data};
        for (int b = 0; b < 8; b++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    // Queue one frame (destination onwards, without FCS) with preamble, FCS and gap
    task automatic send(input logic [7:0] frame [$], input int faults = 0, input int gap = 12);
        logic [31:0] crc;
        logic [7:0] fcs [4];
        int length;
        crc = 32'hFFFFFFFF;
        foreach (frame[i])
            crc = crc_step(crc, frame[i]);
        crc = ~crc;
        for (int i = 0; i < 4; i++)
            fcs[i] = crc[8 * i +: 8];
        if (faults & FAULT_FCS)
            fcs[1] = fcs[1] ^ 8'h10;

        for (int i = 0; i < 7; i++)
            symbols.push_back({2'b01, (faults & FAULT_PREAMBLE) && i == 3 ? 8'h57 : 8'h55});
        symbols.push_back({2'b01, (faults & FAULT_NO_SFD) ? 8'h55 : 8'hD5});
        length = frame.size();
        foreach (frame[i])
            symbols.push_back({(faults & FAULT_RX_ER) && i == length / 2 ? 2'b11 : 2'b01, frame[i]});
        for (int i = 0; i < 4; i++)
            symbols.push_back({2'b01, fcs[i]});
        repeat (gap)
            symbols.push_back(10'h000);
    endtask

    function automatic logic line_busy();
        return symbols.size() > 0;
    endfunction

    // Transmit side: decoded frames from the emulator, bytes after the SFD
    logic [7:0] frame_bytes [$];
    int frame_lengths [$];
    int frame_flags [$];
    longint frame_start_ps [$];

    // flags of a decoded frame
    localparam int BAD_PREAMBLE = 1;
    localparam int BAD_FCS = 2;
    localparam int TX_ERROR = 4;
    localparam int TOO_SHORT = 8;
    localparam int SHORT_GAP = 16;

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    initial begin : transmit_line
        logic [7:0] bytes [$];
        logic [3:0] low;
        logic enable;
        logic error;
        logic in_frame;
        int idle_cycles;
        int flags;
        longint start_ps;
        in_frame = 1'b0;
        idle_cycles = 1000;
        flags = 0;
        start_ps = 0;
        forever begin
            @(posedge txc);
            low = txd;
            enable = tx_ctl;
            @(negedge txc);
            error = enable ^ tx_ctl;
            if (enable) begin
                if (!in_frame) begin
                    in_frame = 1'b1;
                    bytes.delete();
                    flags = idle_cycles < 12 ? SHORT_GAP : 0;
                    start_ps = now_ps();
                end
                bytes.push_back({txd, low});
                if (error)
                    flags |= TX_ERROR;
                idle_cycles = 0;
            end else begin
                if (in_frame) begin
                    logic [31:0] crc;
                    int body;
                    in_frame = 1'b0;
                    for (int i = 0; i < 8; i++)
                        if (i >= bytes.size() || bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
                            flags |= BAD_PREAMBLE;
                    body = bytes.size() - 8;
                    if (body < 64)
                        flags |= TOO_SHORT;
                    crc = 32'hFFFFFFFF;
                    for (int i = 8; i < bytes.size(); i++)
                        crc = crc_step(crc, bytes[i]);
                    if (body < 4 || crc != 32'hDEBB20E3)
                        flags |= BAD_FCS;
                    for (int i = 0; i < body - 4; i++)
                        frame_bytes.push_back(bytes[8 + i]);
                    frame_lengths.push_back(body < 4 ? 0 : body - 4);
                    frame_flags.push_back(flags);
                    frame_start_ps.push_back(start_ps);
                end
                if (error)
                    flags |= TX_ERROR;
                idle_cycles++;
            end
        end
    end

    // Take the oldest decoded frame
    task automatic take_frame(output logic [7:0] frame [$], output int flags, output longint start_ps);
        int length;
        frame.delete();
        length = frame_lengths.pop_front();
        flags = frame_flags.pop_front();
        start_ps = frame_start_ps.pop_front();
        repeat (length)
            frame.push_back(frame_bytes.pop_front());
    endtask

endmodule

// PHY management side of the PHY (IEEE 802.3 clause 22) and the board's pull-up
module mdio_phy #(
    parameter logic [4:0] ADDRESS = 5'd3
) (
    input  logic mdc,
    inout  wire  mdio
);

    // bit times of the emulator's master, and the PHY's output delay after a rising MDC edge
    localparam real HALF_NS = 250.0;
    localparam real OUTPUT_DELAY_NS = 280.0;

    pullup (mdio);

    logic drive = 1'b0;
    logic value = 1'b1;
    assign mdio = drive ? value : 1'bz;

    logic [15:0] registers [32];
    int frames_written = 0;
    int frames_read = 0;
    int timing_errors = 0;
    int format_errors = 0;
    string last_error = "";

    initial
        for (int r = 0; r < 32; r++)
            registers[r] = 16'h1000 + 16'(r * 257);

    // MDC timing, and MDIO from the master steady for 250 ns around each rising edge
    realtime last_rise = -1.0;
    realtime last_fall = -1.0;
    realtime last_change = -1.0;

    function automatic void timing_error(input string text);
        timing_errors++;
        last_error = text;
        $display("MDIO timing at %0t ns: %s", $time, text);
    endfunction

    always @(posedge mdc) begin
        if (last_rise >= 0 && ($realtime - last_rise < 2 * HALF_NS - 1.0))
            timing_error($sformatf("MDC period %0.1f ns", $realtime - last_rise));
        if (last_fall >= 0 && $realtime - last_fall < HALF_NS - 1.0)
            timing_error($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
        if (!drive && last_change >= 0 && $realtime - last_change < HALF_NS - 1.0)
            timing_error($sformatf("MDIO changed %0.1f ns before MDC rose", $realtime - last_change));
        last_rise = $realtime;
    end

    always @(negedge mdc) begin
        if (last_rise >= 0 && $realtime - last_rise < HALF_NS - 1.0)
            timing_error($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
        last_fall = $realtime;
    end

    always @(mdio) begin
        if (!drive) begin
            if (mdc === 1'b1 || (last_rise >= 0 && $realtime - last_rise < HALF_NS - 1.0))
                timing_error($sformatf("MDIO changed %0.1f ns after MDC rose", $realtime - last_rise));
            last_change = $realtime;
        end
    end

    // Frames: 32 ones, start 01, opcode, PHY address, register, turnaround, 16 data bits
    initial begin : frames
        int ones;
        logic [13:0] header;
        logic [15:0] data;
        logic bit_value;
        forever begin
            ones = 0;
            forever begin
                @(posedge mdc);
                if (mdio === 1'b1)
                    ones++;
                else if (ones >= 32)
                    break;
                else
                    ones = 0;
            end

            // the 0 of the start has just been taken
            header = '0;
            for (int b = 0; b < 13; b++) begin
                @(posedge mdc);
                header = {header[12:0], mdio === 1'b1};
            end
            // header[12] second start bit, [11:10] opcode, [9:5] PHY address, [4:0] register
            if (header[12] != 1'b1 || (header[11:10] != 2'b01 && header[11:10] != 2'b10)) begin
                format_errors++;
                last_error = $sformatf("frame header %04h", header);
                continue;
            end
            if (header[11:10] == 2'b01) begin
                @(posedge mdc);
                bit_value = mdio === 1'b1;
                @(posedge mdc);
                if (!bit_value || mdio !== 1'b0) begin
                    format_errors++;
                    last_error = "write turnaround is not 10";
                end
                for (int b = 0; b < 16; b++) begin
                    @(posedge mdc);
                    data = {data[14:0], mdio === 1'b1};
                end
                if (header[9:5] == ADDRESS) begin
                    registers[header[4:0]] = data;
                    frames_written++;
                end
            end else begin
                // read: the master releases MDIO for the turnaround, and we answer if addressed
                @(posedge mdc);
                if (header[9:5] == ADDRESS) begin
                    data = registers[header[4:0]];
                    #(OUTPUT_DELAY_NS);
                    drive = 1'b1;
                    value = 1'b0;
                    for (int b = 15; b >= 0; b--) begin
                        @(posedge mdc);
                        #(OUTPUT_DELAY_NS);
                        value = data[b];
                    end
                    @(posedge mdc);
                    #(OUTPUT_DELAY_NS);
                    drive = 1'b0;
                    frames_read++;
                end
            end
        end
    end

endmodule
