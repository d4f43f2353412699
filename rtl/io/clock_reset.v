// Clocks, domain resets and the strobe reference for the whole emulator.
// The main PLL multiplies the 20 MHz reference to a 480 MHz VCO and its
// 240 MHz output crosses to both sides through the edge-clock bridge. One
// CLKDIVF makes clk_core from the bridged clock, so the gearing of every lane
// on either side shares one edge clock and one core clock. A short sequence
// in clk_ctrl releases the dividers and gearboxes while the edge clock is
// stopped, then each domain leaves reset through its own synchroniser.

module clock_reset (
    input  refclk,
    input  board_reset_n,

    // Domain reset requests, each from a register, asynchronous to the domain
    input  core_reset_request,
    input  ctrl_reset_request,
    input  eth_tx_reset_request,

    output clk_edge,
    output clk_core,
    output clk_ctrl,
    output clk_eth_tx,
    output clk_eth_tx_90,

    output reg gear_reset_left,
    output reg gear_reset_right,
    output reset_core,
    // Clears the transmit lanes while clk_core is stopped by a board reset or a lost lock
    output line_hold,
    output reset_ctrl,
    output reset_eth_tx,

    output main_locked,
    output eth_locked,
    output reg strobe_reference
);

    wire board_reset = ~board_reset_n;

    // Main PLL
    wire clk_main_op;
    wire clk_reference;

    // Charge pump and loop filter settings as the Trellis PLL tool writes them
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(12),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(8),
        .CLKOS2_CPHASE(7),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(24),
        // 23 steps of one VCO cycle (2.08 ns) from the CLKOP setting, an odd
        // number, so every edge lies between two edges of the edge clock.
        .CLKOS3_CPHASE(24),
        .CLKOS3_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) main_pll (
        .CLKI(refclk),
        .CLKFB(clk_main_op),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(board_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_main_op),
        .CLKOS(),
        .CLKOS2(clk_ctrl),
        .CLKOS3(clk_reference),
        .LOCK(main_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Edge clock bridge, bridge sync and core divider
    wire clk_bridged;
    wire eclk_stop;
    wire divider_reset;

    // CLK1 stays open because nextpnr cannot route a constant to the bridge
    ECLKBRIDGECS edge_bridge (
        .CLK0(clk_main_op),
        .CLK1(),
        .SEL(1'b0),
        .ECSOUT(clk_bridged)
    );

    ECLKSYNCB edge_sync (
        .ECLKI(clk_bridged),
        .STOP(eclk_stop),
        .ECLKO(clk_edge)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) core_divider (
        .CLKI(clk_edge),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_core)
    );

    // Ethernet PLL, 5 MHz PFD and 500 MHz VCO
    wire clk_eth_op;

    // Charge pump and loop filter settings as the Trellis PLL tool writes them
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(4),
        .CLKFB_DIV(25),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        // One VCO cycle of 2 ns is 90 degrees at 125 MHz
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) eth_pll (
        .CLKI(refclk),
        .CLKFB(clk_eth_op),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(board_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_eth_op),
        .CLKOS(clk_eth_tx_90),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(eth_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign clk_eth_tx = clk_eth_op;

    // Gearing start sequence
    // The dividers and gearboxes leave reset while the edge clock is
    // stopped, so they all start on the same edge when it runs again. The
    // state after GEAR_HOLD releases the gearbox resets (see gear_hold).
    localparam [1:0] GEAR_HOLD = 2'd0;
    localparam [1:0] GEAR_START = 2'd2;
    localparam [1:0] GEAR_READY = 2'd3;

    wire sequence_reset;
    reg [1:0] gear_state;
    reg [3:0] gear_count;
    reg stop_edge;
    reg gear_hold;
    reg gearing_ready;

    reset_sync sequence_sync (
        .clock(clk_ctrl),
        .reset_in(board_reset | ~main_locked),
        .reset_out(sequence_reset)
    );

    always @(posedge clk_ctrl or posedge sequence_reset) begin
        if (sequence_reset) begin
            gear_state <= GEAR_HOLD;
            gear_count <= 4'd0;
            stop_edge <= 1'b1;
            gearing_ready <= 1'b0;
        end else begin
            gear_count <= gear_count + 4'd1;
            if (gear_count == 4'd15 && gear_state != GEAR_READY)
                gear_state <= gear_state + 2'd1;

            case (gear_state)
                GEAR_HOLD:
                    stop_edge <= 1'b1;
                GEAR_START:
                    stop_edge <= 1'b0;
                GEAR_READY:
                    gearing_ready <= 1'b1;
                default:
                    ;
            endcase
        end
    end

    // Gearbox reset of each side. One register could not reach the I/O
    // cells of both sides within a core cycle, so each side has its own,
    // placed by the floorplan, and keep stops synthesis from merging them.
    // Both load gear_hold, which is high exactly while gear_state is
    // GEAR_HOLD, so they follow the sequence without a LUT in front that
    // would tie them to one slice.
    always @(posedge clk_ctrl or posedge sequence_reset)
        if (sequence_reset)
            gear_hold <= 1'b1;
        else
            gear_hold <= gear_state == GEAR_HOLD && gear_count != 4'd15;

    (* keep *)
    always @(posedge clk_ctrl or posedge sequence_reset)
        if (sequence_reset)
            gear_reset_left <= 1'b1;
        else
            gear_reset_left <= gear_hold;

    (* keep *)
    always @(posedge clk_ctrl or posedge sequence_reset)
        if (sequence_reset)
            gear_reset_right <= 1'b1;
        else
            gear_reset_right <= gear_hold;

    // The CLKDIVF takes the right side's copy, because nextpnr places it on
    // that side. Either copy is correct, only the route differs.
    assign eclk_stop = stop_edge;
    assign divider_reset = gear_reset_right;

    // Domain resets
    // The core synchronizer samples its own output once more, so the core
    // reset rises on a clk_core edge as well. Every copy of it behind then
    // takes the rise on the same edge, where copies that sampled the
    // asynchronous output each could take it a cycle apart.
    reset_sync #(.SAMPLED(1)) core_sync (
        .clock(clk_core),
        .reset_in(~gearing_ready | core_reset_request),
        .reset_out(reset_core)
    );

    // The board reset and a lost lock stop clk_core before the core reset can
    // reach the lanes on its edges, so the lanes take this one without an
    // edge. It is released on the third clk_core edge after the sequencer
    // leaves reset, before the core reset falls.
    reset_sync line_sync (
        .clock(clk_core),
        .reset_in(sequence_reset),
        .reset_out(line_hold)
    );

    reset_sync ctrl_sync (
        .clock(clk_ctrl),
        .reset_in(board_reset | ~main_locked | ctrl_reset_request),
        .reset_out(reset_ctrl)
    );

    reset_sync eth_tx_sync (
        .clock(clk_eth_tx),
        .reset_in(board_reset | ~eth_locked | eth_tx_reset_request),
        .reset_out(reset_eth_tx)
    );

    // Strobe reference sampler
    // The first stage samples a clock whose edges sit 2.08 ns from every
    // clk_core edge, so its result is the same after every restart and no
    // metastability settling is needed.
    reg [2:0] reference_stage;

    always @(posedge clk_core)
        reference_stage <= {reference_stage[1:0], clk_reference};

    // The sampler takes its own copy of the core reset, as every core block does.
    reg strobe_reset;

    initial
        strobe_reset = 1'b1;

    (* keep *)
    always @(posedge clk_core)
        strobe_reset <= reset_core;

    always @(posedge clk_core) begin
        if (strobe_reset)
            strobe_reference <= 1'b0;
        else
            strobe_reference <= reference_stage[1] & ~reference_stage[2];
    end

endmodule
