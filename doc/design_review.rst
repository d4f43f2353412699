Design review
=============

The plan was read against the requirements by readers who had no part in
it, each working concrete cases through it. Every fault they could show is
listed here with its failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
The first table holds the findings on the original plan, the second the
cases from a later reading of the same plan, and the third the review of the
changes this project made to the plan. Tests are named by their case or
function in ``tb/``, ``tests/`` and ``runs/``, and a case that no test
reaches yet says so.

Findings on the original plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every copy written through port A in phase 0, the twelve lanes on
       port A had no read in that phase, so only 132 of 144 slots (143 of
       156) could be used.
     - high
     - Copies are written through different ports and phases, now by
       unit and row (copy ``(u, r)`` by ``(u + r) mod 4``: port A or B, phase
       0 or 1), and the read window starts after both write phases. The
       first fix wrote by row alone (row 0 port A and row 1 port B in phase
       0, row 2 port A in phase 1), which left a whole row unreadable on one
       port in a write cycle, and the crossbar triples of C44 to C48 need
       every row readable there.
     - packer cases ``full-18x8-*`` at 24 and 26 lanes (``tests/packer``),
       ``test_eighteen_links_placed`` and ``test_156_taps_placed_on_26_lanes``
       (``tests/packer_spec``), top-level case ``full_table``
   * - R2
     - A receiver that locked only on idle words, with the far end sending
       idle only while unlocked, never locked when the other end locked
       first.
     - high
     - SEARCH and READY training with sequence numbers and the bring-up
       rules of the lane protocol.
     - lanes testbench ``bring_up`` and ``core_reset``, top-level cases
       ``bring_up_far_first`` and ``bring_up_far_last``
   * - R3
     - Losing one direction made the transmitter replace a healthy stream
       in the other direction, and a lost node input silenced that node's
       own output.
     - high
     - MUTE word, training requests carried inside data, READY only where
       the far end cannot hear us anyway.
     - lanes testbench ``one_direction`` and ``random_other_direction``
   * - R4
     - Only I = -2048 counted as a fault, so a random-toggling line was
       caught within 50 us in about one case in five, while a converter
       clipping at -2048 was muted.
     - high
     - Reserved band of magnitude 2,032 and up, loss on two violations in
       256 words (later the first violation, C10) or a stuck line, outputs
       saturate at 2031.
     - lanes testbench ``loss``, ``full_scale`` and ``clip_2047``,
       ``tb/lane/loss_chain.py``
   * - R5
     - A slot freed by one link and reused by another started its ramp
       from the old link's gain, 60 dB too strong for about 90 us.
     - high
     - New or changed slots load the keyframe value exactly with zero
       slope at the commit.
     - model test ``freed_slot_reused_after_60db_step``, top-level case
       ``slot_reuse``
   * - R6
     - The summation and crossbar estimates did not follow from the plan's
       own widths, putting fill at 75% to 87%.
     - high
     - Two destination buses per DSP row and window cycle, a packer rule
       that keeps to them, and estimates derived from widths.
     - packer ``test_one_side_rejected_by_bus_rule`` and
       ``test_checker_two_receivers_on_one_bus``, 24-lane synthesis (``make
       synth``). The 26-lane synthesis is not yet covered
   * - R7
     - With ten live sources, about 8% of full random tables need more than
       33 reads of one source and cannot be placed.
     - high
     - Units 10 to 17 can hold a second instance of a node stream.
     - packer measurement (``make packer-measure``),
       ``test_34_reads_placed_with_10_live``,
       ``test_second_instance_for_hot_stream``
   * - R8
     - The latency table left out the adder trees and accumulator, the
       forward pipeline was too short, and the import arrival window was
       not stated.
     - medium
     - Complete latency table and arrival window in the specification, H
       chosen from measured arrival.
     - lanes testbench ``latency``, top-level cases ``delays_edge_0`` and
       ``delays_edge_1``
   * - R9
     - Right-side gearing on a clock divided on the left relied on
       untimed clock-tree matching, and a divider per side cost 425 ns.
     - high
     - Edge-clock bridge drives both sides, one CLKDIVF.
     - ``runs/r9_edge_bridge``, loopback probe (``make -C tb/ecp5 test``)
   * - R10
     - Re-routing an export moved its word boundary and the far receiver
       stayed locked at the old one.
     - medium
     - 16 READY at the new phase after a source change, and receivers look
       for training at every offset at all times.
     - lanes testbench ``shorter_cable`` and ``equal_phase_reroute``

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Node 3's transmit pair breaks. After 1 ms the plan sends SEARCH in
       place of receiver 3's output, so node 3 hears nothing for the length
       of the fault.
     - high
     - Requests ride inside data (I of 0 to 15 sent as 2032 to 2047), and
       request-based alignment lets two unaligned ends find each other, so
       no transmitter ever replaces data for its own receiver's sake.
     - lanes testbench ``one_direction`` and ``request_bring_up``
   * - S2
     - A neighbour's export changes word phase after its source relocks.
       Quiet data at the old phase never hits the reserved band, so the far
       receiver stays at the wrong phase and hears the stream 24 dB too
       strong.
     - high
     - Exports send 16 READY after their source realigns, and receivers
       look for training at every offset while locked.
     - lanes testbench ``shorter_cable``
   * - S3
     - With every copy written in phase 0, port A had one copy of each
       stream in that phase, and a table of 18 eight-tap links whose
       receiver pairs shared few sources could not be placed.
     - high
     - Row 2 is written in phase 1, so each port group has at least two
       copies of every stream in every window cycle.
     - packer cases ``full-18x8-*``, ``test_eighteen_links_placed``, packer
       measurement
   * - S4
     - A unit handed to a second instance of node 3 at a commit played the
       dropped import's history for up to 1,000 samples.
     - high
     - A unit's source changes only while the active table does not read
       it, and a commit waits until the unit has 1,024 new samples.
     - model tests ``commit_blocked_until_filled`` and
       ``unit_source_refused_while_read``, read-path testbench fill and refusal
       steps
   * - S5
     - A node's SEARCH, forwarded cut-through, reached the neighbour, which
       then sent READY in place of an unrelated stream.
     - high
     - The forwarder knows all of I before Q leaves and replaces the Q of
       any control word with MUTE.
     - lanes testbench ``search_to_mute``
   * - S6
     - The CLKDIVF can start on either edge of the edge clock, and sampling
       the reference with the core clock could land on its edge, moving
       the strobe by a cycle between restarts and breaking the latency
       match.
     - medium
     - The strobe comes from a PLL output shifted 2.08 ns from every
       possible core edge, and H is chosen from the measured import
       arrival after each lock.
     - top-level cases ``delays_edge_0`` and ``delays_edge_1``, read-path
       testbench strobe steps

Review of the project's changes
-------------------------------

The changes that the specification makes to the plan were worked through with
concrete cases in the same way. Rows with severity "none" record a case that
held.

C44 to C48 come from a reading of the change to crossbar triples, the write
schedule by unit and row and the DP16KD output register. These cases held
there: the write table gives every unit at least two readable copies on
each port in every window cycle and each EBR row 13 or 14 readable units;
every copy is written once a sample before window cycle 0; the next
sample's write (``n - 1,023`` modulo 1,024) never meets a read, which
reaches back 1,003; every copy holds the same word at every read, so a kept
tap may change copy; the latency and the equality of local and one-hop
taps are unchanged; nextpnr times the output register at 0.74 ns against
4.10 ns without it; the read in the cycle after a write is never selected,
and the output register needs no reset because reads are muted for 1,024
windows after a core reset; a unit's source change and its fill counter do
not depend on the write phase; and the 26-lane image (one-lane triples, 9,
9 and 8 lanes a DSP row) has no conflict.

C49 to C55 come from a reading of the change to the lanes after a reset and to
the LANE_DELAY stepper (``lane_transmit``, ``lanes``, ``line_hold`` in
``clock_reset``, the reset and crossing tables and the lanes notes). These
cases held there. ``line_hold`` falls on the third ``clk_core`` edge after the
restart and the lanes' reset copies are high from the second, so every
register that it clears has D equal to Q at its release (the reset values are
the held values, and ``mode`` and ``pass`` load MUTE and 0). A late release on
any flop changes nothing, so the removal needs no timing, and it comes about
32 edges before the core reset falls. The synchronizer input is listed in both
crossing tables. After the reset a lane sends exactly 32 SEARCH words with
consecutive sequence numbers and then data (every branch of the word choice
gives SEARCH while the receiver is unaligned). Two fresh ends align on each
other's run, answer READY because neither has seen READY yet, and send data.
With our receive direction dead the far end gets 32 SEARCH words and then
flagged data. An export whose source is unaligned sends SEARCH, READY or MUTE
by its own receiver and 16 training words when the source aligns, and with the
outputs disabled the SEARCH words count toward the 32 as well. A node restart
at the first receiver strobe sends its 16 training words at the new phase, and
the node word and ``source_ready`` load on the same strobe, so no word from
before the reset is sent. In the stepper a write to the lane being moved waits
for the move to end and then moves from the old target, a write in the start
cycle delays the start by one cycle and is taken, a core reset in a move
reloads from tap 0, the distance never leaves 0 to 127, the direction is
steady two cycles before the first move and after the last, and a move of 127
taps holds the stepper for 510 to 513 cycles, within the 515 allowed. The
lanes testbench passes 56 of 56 checks and the top-level cases ``reset_core``,
``reset_board`` and ``domain_reset`` pass.

C56 to C57 come from a reading of the receiver-strobe change in the tap path
(``tap_path``, ``receiver_sum``, ``tap_lane``, ``keyframe_engine``,
``read_path``, ``sample_timer``, ``unit_control``, ``lanes``,
``lane_receive``, ``capture_buffer``, ``clock_reset``, the specification's
core reset and tap-path-to-lanes sections and the tap and lanes notes). These
cases held there. ``noise_running`` is set at the end of window cycle 2 of
sample 0 and passes through the same ``MASK_DELAY`` stages as the window
cycle, so the gate first opens at mask cycle 2 of sample 0. No earlier window
can set it, because ``lane_sample_index`` is reset to all ones and takes an
index only at the timer's strobe. The strobe pipeline, the word register and
the saturation event all follow ``sum_last``, and the new shift register is
cleared with the window-cycle delay line. ``MASK_DELAY`` is 6 at 24 and at 26
lanes, so the strobe stays 12 cycles after window cycle 5. Power-up and a
board reset reach the tap path through the same core reset. The node lanes and
the capture buffer act only on ``receiver_strobe``, and the exports and the
latency match do not use the tap path. Nothing else acts on a window before
sample 0. ``lane_receive`` takes the phase only while aligned, which after any
reset comes long after the lock (about one sample after the release). The
late-loss check in phase 2 only holds the mute count at 1,025, the schedule
reads change no state, a boundary needs a decision at sample 1,744, and the
lane gains are zero until boundary 1. By the generator's arithmetic noise
alone reaches at most 1,020 LSB, so a window before sample 0 could not
saturate in any case. In synthesis ``sum_last`` stays one LUT4 fed by four
flip-flops, and ``tap_path`` at 24 lanes grows by 6 flip-flops and 31 of
10,081 LUT4 (``synth_ecp5``). A simulation of ``emulator_core`` in Icarus
outside the tree ran 216 core resets at each lane count, one for each
reference phase, STROBE_TRIM and release cycle. Every first receiver strobe
came 23 cycles after the timer's strobe of sample 0, every strobe met
``node_index`` 5 and ``node_restart`` never rose. With the previous
``tap_path`` the same simulation gave a wrong first strobe in 186 of the 216
resets and 60 node restarts at each lane count. The tap testbench passes
85,975 checks at 24 and at 26 lanes, ``make faults`` catches all 20 faults at
both, the previous ``tap_path`` fails 70 checks there at 24 lanes, and the
four-state run passes. The top-level case ``reset_release`` was not run for
this reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Node 3's receive cable is replaced while receiver 3 sends an fs/4
       tone of amplitude 1000 at 45 degrees (I is always plus or minus 707)
       with noise level zero. No word is ever flagged, the converter stays
       aligned and never answers READY, and the true offset never shows four
       flags, so the lane never relocks. A mesh lane whose export carries
       such a stream behaves the same. The requirement to relock unaided is
       broken.
     - high
     - An unaligned receiver whose transmitter has sent no flagged word for
       2,048 words sends one SEARCH in place of a data word, repeated every
       2,048 words until READY arrives. The cost is one sample in 2,048 of
       that output while its return direction is down.
     - lanes testbench ``tone_relock`` and ``two_tone_relock``
   * - C2
     - Quiet converter data with I noise of 1 LSB rms and Q held at -3 LSB.
       At 9 bits from the word boundary, and at 11 while the far end flags,
       every 4,096-word window is free of violations and holds about 24 or
       more flagged-looking words, so the request rule can lock there. The
       stream is then played at about 1,400 LSB rms, 53 dB too strong, and
       quiet data never violates at that offset, so the false lock holds.
       Any Q offset from -1 to -20 LSB gives such an offset.
     - high
     - Treat a lock found by requests as provisional. The receiver sends
       SEARCH in place of data until a READY run arrives and then takes the
       offset of that run. This also covers C1.
     - lanes testbench ``quiet_request``
   * - C3
     - Node 3's input turns into random bits while our output to node 3 is
       healthy. Before the loss rule fires, a word at the aligned offset
       decodes as flagged data in 43% of such events (20,000 simulated), and
       receiver 3's output is replaced by READY until the loss, 134 words on
       average and 380 words (19 us) at the 95th percentile. Every other
       link into receiver 3 is silenced meanwhile, although a lost node must
       leave other links unchanged. On a mesh lane an unrelated export is
       cut the same way.
     - high
     - Note a request only after four flagged words with no violation
       between them. In the same simulation the rate falls from 43% to
       0.7% of events.
     - lanes testbench ``random_other_direction``
   * - C4
     - Two emulators with automatic matching and measured H = 1. The
       neighbour is switched off, no import is aligned with data, and
       ``latency_measured_valid`` drops. The read path then uses the written
       H, which is 0 after power-up, so every local link skips one sample
       and runs 50 ns early, and repeats one when the neighbour returns. An
       import that is the only one with data and briefly carries MUTE or a
       16-word READY run does the same.
     - high
     - Latch H when the outputs are enabled or on a host command, and hold
       it while imports come and go. Reset the written H to 1.
     - read-path testbench latch steps, lanes testbench ``latency_mask`` and
       ``core_reset``. A neighbour lost and regained at the top level is not
       yet covered
   * - C5
     - The resource table gives 22,400 LUT for tap lanes, row buses, noise
       and keyframe engine and 22,500 for the read path. The tap path alone
       measured 35,013 TRELLIS_COMB out of context, the read path's own
       derivation gives 28,300, and the lanes block measured 8,602 against
       6,600. With these figures the 24-lane design comes to about 76,300
       LUT (91%) and the 26-lane upgrade to about 79,900 (96%), not 67% and
       70%, and the upgrade must still close at 120 MHz.
     - high
     - The estimate is replaced by the measured blocks, the tap path and
       lanes are reworked for area, and the 26-lane fit is decided from a
       full 26-lane synthesis. The crossbar is kept, because any lane must
       reach any copy.
     - 24-lane synthesis (``make synth``), ``runs/lane_ooc``,
       ``runs/read_ooc``, ``runs/tap_ooc``, ``runs/control_ooc``. The 26-lane
       synthesis is not yet covered
   * - C6
     - In a chain of three emulators the middle one forwards a transit
       stream to the third, where it arrives 16 to 20 cycles after the local
       words. With the strobe trimmed as the lanes notes require, the rule
       folds that into its 8 to 13 window and answers H = 2 while the
       one-hop imports give H = 1, for every arrival except the 20-cycle
       extreme. The measurement is never valid, no trim helps, and the
       written H (0) is used.
     - medium
     - Adopted: a host mask of the imports that take part in the
       measurement (LATENCY_IMPORTS).
     - lanes testbench ``latency_mask``. A chain of three instances is not yet
       covered
   * - C7
     - A bench with five radios on node ports 0 to 4 has only left
       receivers. Each DSP row and window cycle then carries one receiver on
       at most 8 lanes, 18 such pairs in all. Of 60 random tables from the 13
       live streams to receivers 0 to 4, none with 144 taps and 35 with 130
       taps were placed. The same tables on receivers 0, 1, 2, 5 and 6 all
       placed.
     - medium
     - The limit is stated in the specification and interface, so the lab
       spreads receivers over both sides. Six bus inputs per receiver would
       cost a wider receiver sum on every receiver for a bench layout the
       requirements do not name.
     - packer case ``left-buses.table``, ``test_one_side_rejected_by_bus_rule``
   * - C8
     - A commit to a table that reads unit 12 (filled with node 3) is
       decided at B - 256. The host then writes UNIT_SOURCE[12] = 5, which
       the read path accepts because the active table does not read unit 12.
       At B the new table plays node 3's history behind 100 samples of node
       5. The model refuses that write, so RTL and model also differ.
     - medium
     - Put the model's rule into the specification and the read path:
       refuse the write while ``commit_next`` is set and the shadow table
       reads the unit.
     - read-path testbench refusal step with ``commit_next`` high, model
       ``unit_source_refused_while_read``. The top-level window is not yet
       covered
   * - C9
     - Two slots read unit 3, copy 0, port A in window cycle 1, so
       TABLE_ERROR bit 0 is set. A write to TABLE_ERROR clears it, COMMIT
       bit 2 reads clean and the table commits. The hardware serves one of
       the two reads while the model serves both, although a flagged table
       must not be committed.
     - medium
     - Clear TABLE_ERROR only with TABLE_CLEAR and make it read-only
       otherwise.
     - read-path testbench errors step (bits 0, 1 and 3), model
       ``loader_errors_sticky``, ``flagged_table_not_committed`` and
       ``table_error_survives_register_clear``, tap-path fault
       ``clearerror``
   * - C10
     - Flagged codes are no longer violations, so a random line violates
       with probability 0.0122 a word instead of 0.0161. The chance that the
       loss rule takes longer than 1,000 words (50 us) rises from
       1.7 x 10^-5 to 4.6 x 10^-4, one random line in 2,200.
     - low
     - Loss on the first violation, which gives 4.8 x 10^-6 and never fires
       on clean data. A bit error fires it only when it makes a reserved
       code.
     - ``tb/lane/loss_chain.py``, lanes testbench ``loss``
   * - C11
     - The noise power is judged on the rounded output words, which adds
       1/12 LSB squared to each component. A correct generator at
       ``nm = 65536`` reads +0.078 dB at ``ns = 6`` (2.3 LSB rms) and
       +0.27 dB at ``ns = 7``, so it fails the 0.05 dB limit. The limit only
       holds above about 3 LSB rms.
     - low
     - Judge the power on the noise word before the output rounding, or add
       1/12 LSB squared to the target, and state the levels tested.
     - model ``noise_statistics`` (shifts 0 to 8 and the default level) and
       ``emulator_model_run noise``
   * - C12
     - Each int8 byte has mean -0.5, so ``z`` has mean -2 and every
       receiver's noise carries a DC offset of -2 times its gain, up to
       -4 LSB. Receiver 0's default seed gives -2.17 and -2.24 over 2^20
       samples.
     - low
     - Use ``z + 2`` (range -510 to 510), which is symmetric about zero.
     - model ``noise_mean_zero``, model mutant ``noise_offset``, tap-path
       fault ``offset``
   * - C13
     - The host loads a table, writes UNIT_SOURCE 900 samples before the
       decision point, arms and queues the next keyframe with the shadow
       generation. The unit is not filled, the commit is blocked and that
       keyframe is removed, so every active link, including those the new
       table keeps, holds for 100 us and skips that keyframe.
     - low
     - Adopted: the interface states that the shadow-generation keyframe is
       pushed only once COMMIT reads bits 1 and 2 set.
     - model ``commit_blocked_until_filled``, tap-path testbench blocked
       commits. The kept links at the top level are not yet covered
   * - C14
     - With 26 lanes the tap path takes 13 cycles, not the 12 in the lanes
       notes' latency table, so the one-hop latency is 47.25 cycles
       (394 ns) at W_I = 2, with 6 ns of margin. The specification also
       refers to a latency section and a loss-detection section that it
       does not contain.
     - low
     - Add both sections to the specification, with a 26-lane column in
       the latency derivation.
     - tap-path testbench with ``LANES=26``. Pin-to-pin latency at 26 lanes is
       not yet covered
   * - C15
     - A converter that clips at +2047 instead of +2031 sends I of 2032 to
       2047 as data. The plan counted these as violations. Now each is taken
       as a request, I is restored to 0 to 15 (an error of 2,032 LSB), and
       our output to that node is replaced by READY for 2,048 words.
     - low
     - A per-lane FLAG_COUNT register shows a clipping converter, and the
       clip level stays among the assumptions the lab must confirm.
     - lanes testbench ``clip_2047``
   * - C16
     - With no links and noise level 0, the power-up default, a receiver's
       output is (0, 0) on every sample. A converter that applies the
       specification's own stuck rule declares loss after 64 words,
       requests, gets 2,048 words of READY and loses again about every
       2,100 words.
     - low
     - Adopted: the noise level resets to 1.0 LSB rms (``nm = 443``).
     - model ``noise_default_level`` (no run of 64 stuck words in 65,536
       idle samples), tap-path fault ``level``
   * - C17
     - Export 0 moves from node 3 to node 4, whose words arrive in the same
       cycle. The 16 READY words come at the current offset, so the far
       receiver neither realigns nor mutes, and its taps with delays of 17
       to 1,000 play node 3's history for up to 50 us.
     - low
     - Treat a READY run that follows data on an aligned lane as a loss at
       any offset, so the far unit is muted for 1,024 samples.
     - lanes testbench ``equal_phase_reroute``
   * - C18
     - Request window: the far end aligns on our READY within 8 words and
       we keep sending READY for up to 2,048 words (102 us) after its last
       flag, so its stream stays at zero that long after relock. The 50 us
       limit applies to muting the failed stream and sets no relock time,
       so neither limit is broken.
     - none
     -
     - lanes testbench ``one_direction``
   * - C19
     - Training runs: every rotation by 1 to 23 bits of SEARCH and READY
       runs (all 16 start values) and of MUTE runs was decoded. No word at
       a wrong offset decodes as SEARCH or READY, so a run is found only at
       its own offset.
     - none
     -
     - lanes testbench ``shorter_cable`` and ``bring_up``
   * - C20
     - Row 2 in phase 1: every window cycle has at least two copies of each
       unit per port group, 33 reads per unit. A zero-delay read in window
       cycle 0 (phase 2) follows both writes, and the writes of sample
       n + 1 in window cycles 4 and 5 go to an address that no read with
       H + d up to 1,002 uses. The window now starts one cycle later than in
       the plan, which the lanes notes' 11 cycles include.
     - none
     -
     - packer cases ``full-18x8-*``, top-level case ``full_table``
   * - C21
     - Unit sources: a second random full table was placed with the first
       as the active table, so units it reads stay locked. With 10, 14 and
       18 live streams at 24 and 26 lanes (300 to 400 pairs each) every set
       placed at least 98.9% of the tables.
     - none
     -
     - ``test_random_loads_over_active_table`` (``tests/packer_spec``)
   * - C22
     - Sum format: the largest product is 519,936 sum LSB (data of plus or
       minus 2031, mantissas of -2.0). 156 of them plus the largest noise
       (2^16) give 81,175,552, below 2^27.
     - none
     -
     - model ``saturation_full_table_26_lanes``, ``emulator_model_run
       saturation`` at 26 lanes
   * - C23
     - Forwarder: ``lane_transmit`` flags both restored words
       (``I[11:4] = 0x7F``) and fresh I of 0 to 15 while its own receiver is
       unaligned, and sends MUTE for any word with ``I[11:4] = 0x80``. The
       specification only mentions flagging a restored I again and should
       name both cases.
     - none
     -
     - lanes testbench ``search_to_mute`` and ``one_direction``
   * - C24
     - The loader has no pair check, and the specification's table of
       read-path outputs still defines ``shadow_error`` as TABLE_ERROR bits
       0, 1 or 3. Slot 12 (lane 2, window cycle 0) reads unit 6 and slot 18
       (lane 3) reads unit 11, both through copy 1, so pair 1 reads region
       4 twice. TABLE_ERROR reads 0, the table commits, and channel 4
       carries the OR of both copies to both lanes (streams of 0x0A00A0
       and 0x00B00B give 0x0AB0AB on lanes 2 and 3), which corrupts one
       link into receiver 0 and one into receiver 5. A muted unit on one
       lane gives that lane its partner's sample instead of zero. With bit
       4 added to TABLE_ERROR alone, the table would still commit and the
       later slot would read zero.
     - high
     - Fixed. ``slot_loader`` keeps a region-use word per pair and bank,
       flags the later slot with bit 4 (no port, no lane select), and
       ``shadow_error`` includes bit 4. The specification's read-path
       outputs and the interface's TABLE_ERROR rows list it.
     - read-path testbench pair steps: 237 of 237 checks at 24 and 26
       lanes, and the eleven pair breaks fail as they must (``make -C
       tb/read sim LANES=26``)
   * - C25
     - The bit-exact model has no pair rule. For the table of C24 it reads
       TABLE_ERROR 0, commits at boundary 1 and plays stream 6 to receiver
       0 and stream 11 to receiver 5. The specified RTL sets bit 4 and
       blocks that commit, so TABLE_ERROR, COMMIT bit 2, BLOCKED_COUNT,
       the active generation and both receivers' outputs differ from the
       model for every table that breaks the rule.
     - medium
     - Fixed. ``Model::write_shadow_slot`` checks the pair after the port
       (``kPairRegion``), and the model runner's own tables keep the rule.
     - ``tests/model/test_pairs.cpp`` (13 tests at 24 and 26 lanes, each
       seen to fail on an altered model), ``make -C model statistics``
   * - C26
     - The top-level testbench loads tables written by
       ``tests/cases/top/make_tables.py``, whose placer keeps the copy-port
       and bus rules but not the pair rule. ``full.txt`` has 12 pairs that
       read one region in one window cycle (slots 12 and 18 read units 1
       and 3 through copy 0), ``delays.txt`` has 3 and each random table 2.
       On the present read path both lanes of every such pair get the OR
       of two samples (all 24 of them in window 2100 of ``full.txt``). With
       the loader check every one of these loads sets bit 4, which the
       testbench reports as an error after loading a legal table. The
       cases ``random_tables``, ``full_table``, ``saturation`` and
       ``delays`` fail either way, and with ``delays`` the 388.0 ns and
       392.2 ns latency figures lose their run.
     - high
     - Fixed. ``make_tables.py`` keeps the pair rule, every table was
       written again (only copy numbers changed, ``full.txt`` still has 144
       slots), and ``make_tables.py --check`` refuses a table that breaks
       any rule, run before the top-level test in CI.
     - top-level cases ``random_tables``, ``full_table``, ``saturation``,
       ``delays_edge_0`` (388.0 ns) and ``delays_edge_1`` (392.2 ns) on the
       pair crossbar, ``make_tables.py --check``
   * - C27
     - Random table ``full/24/0-17/0`` is placed, and the next table gives
       its one-tap link 5 (slot 134, lane 22, window cycle 2) stream 2
       instead of 14. The only free copy port of stream 2 there is copy 2
       (region 6), which the kept partner slot 140 (lane 23, unit 4) also
       reads, so the packer rejects the load with the cause pairs and asks
       for ``--renew``. That sets the new flag on every slot, so every
       untouched link loads its keyframe target at the commit instead of
       ramping to it and is not bit-identical. All three copies of a unit
       hold the same samples at the same address, and a placement that
       changes only the copy of five kept reads (lanes 17 to 20 and 23)
       passes every hardware rule of the packer's checker and keeps every
       untouched link bit-identical. The checker only objects that
       unchanged entries were rewritten. The 26-lane case of the same test
       (``full/26/0-17/0``, slot 67) needs two copy changes.
     - medium
     - Fixed. The specification lets a kept slot read another copy of its
       unit. The placer tries the kept copies first and otherwise moves as
       few kept taps as it can (one in both cases above), and the checker
       accepts a copy change of a kept tap and nothing else.
     - ``tests/packer``: ``test_blocked_read_moves_one_kept_copy``,
       ``test_kept_links_that_share_a_region_take_another_copy``;
       ``runs/packer_measure``, loads with a changed source
   * - C28
     - The specification says that the pairs halve the first stage and
       that the derivation is in the resources section, but that section
       still derives the read path from a channel per lane (24 lanes x 9
       regions x 24 bits x 4, 29,460 LUT) and puts the read crossbar over
       24,000 LUT. The read notes give 52,624 LUT sites for the whole
       24-lane design without naming a run, and cite ``runs/packer_measure``
       for the cost of the rule, although that run (commit 441c498) came
       before it. Synthesis of ``read_path`` with only the crossbar changed
       gives 28,355 LUT4 and 15,560 FF with a channel per lane and 20,206
       LUT4 and 12,104 FF with pairs at 24 lanes, and 30,370 and 22,426
       LUT4 at 26 lanes. The saving of 8,149 LUT4 (10,368 in the first
       stage, less the wider second stage) agrees with the 8,085 claimed.
       At 26 lanes the first stage keeps 14 channels per region against
       26, which is not half.
     - low
     - Fixed. The resources section and the read notes derive the pair
       crossbar and give ``make -C tb/read synth`` at 24 and 26 lanes,
       52,624 names ``runs/pair_crossbar_pnr``, and the packer measurement
       was run again with the rule (98.73% to 100%, unchanged).
     - ``make -C tb/read synth`` at 24 and 26 lanes, ``make
       packer-measure``
   * - C29
     - The host writes 0x52450005 (core and transmit) to DOMAIN_RESET, the
       answer is lost on the line, and the host sends the request again
       with the same sequence number every 5 us while no answer comes, as
       the interface tells it to. The copies wait in the request FIFO while
       the port is held for 20.3 us, the transmit reset clears the
       response cache, and every copy then runs the write again. The core
       and transmit domains are reset five times, one reset every 21 us,
       instead of the two that the interface states, and three times with
       a retry time of 10 us. 0x52450004 does the same to the transmit
       domain alone. A control reset flushes the waiting copies, so
       0x52450002 and 0x52450007 reset twice, and a core reset alone keeps
       the cache and resets once.
     - low
     - Fixed. The response cache is kept through a transmit reset and
       cleared only by a receive or control reset, so the waiting copies are
       answered from it. The interface's rows on a repeated sequence number
       and on DOMAIN_RESET and the specification's transmit reset say so.
     - ``host_port_tb`` retry cases for the transmit, core and transmit,
       and control resets
   * - C30
     - A host that does not wait for answers sends a READ of 256 core
       registers four times, 2 us apart and with one sequence number, then
       a one-word WRITE 16 times with another, and then 0x52450004 to
       DOMAIN_RESET. The repeats are answered from the cache at one word a
       cycle, faster than the line drains them, so the engine goes idle
       with 308 words in the response FIFO, 17 of them short answers that
       take 0.68 us each on the line, about 17.7 us in all. The transmit
       reset starts 17.07 us after that and the answer to the reset write
       is lost. With 0x52450002 the control reset cuts it after nine
       bytes, and with 12 copies of the WRITE the transmit reset cuts it
       with a bad FCS. Even with one request outstanding, a READ of 256
       words retried six times leaves 497 words queued, and the answer
       gets out only 0.45 us before the reset. The control notes derive
       the 1,024 quiet cycles from a queue of 270 words, but the FIFO holds
       512.
     - low
     - Fixed. The quiet cycles count only while the response FIFO also
       reads empty in ``clk_ctrl`` (its synchronized read pointer equals
       the write pointer), the resets start after at most 8,192 cycles in
       any case, and the control notes size the worst queue as the full
       FIFO (515 words, drained within 3,024 cycles).
     - ``host_port_tb`` queued-answers sequence (the case above, with
       ``clk_ctrl`` at 60 MHz), which fails on the earlier RTL
   * - C31
     - TABLE_CLEAR is followed in the next core cycle by SHADOW_SLOT[61] =
       0x000000DF. The first row of the specification's table-loader
       checks, and the same row in the read notes, say that a slot written
       while a clear is in progress sets TABLE_ERROR bit 3 and is ignored,
       and the read notes still describe a 64-cycle walk of the records.
       The loader takes the entry without an error, marks unit 3 read and
       writes the lane select once the six-cycle walk has ended, as the
       interface's table of requests that meet states. A testbench written
       from the specification fails on the RTL.
     - low
     - Fixed in the specification's loader table and the read notes, which
       now describe the one-cycle clear of the records, the six-cycle
       rewrite of the lane selects and the queue behind it.
     - ``slot_loader_tb`` (``make -C tb/control loader``) checks the RTL
       against the interface's rule
   * - C32
     - The copy rule was applied to the top-level testbench's tables as they
       were written for the region rule. In ``full.txt`` lanes 0 and 1 read
       unit 10 and unit 4 through copy 0 in window cycle 0 (slots 0 and 6,
       regions 1 and 0). Loaded into the model with the copy rule, slot 6 sets
       TABLE_ERROR bit 4, and 62 slots do so in 8 of the 10 tables (27 in
       ``full.txt``, 3 in ``delays.txt``), while ``make_tables.py --check``
       passed every one. The testbench then reports an error after loading a
       legal table, and ``random_tables``, ``full_table``, ``saturation`` and
       both ``delays`` cases lose their run.
     - high
     - Fixed. ``make_tables.py`` places and checks with the copy rule and the
       tables were written again. Its check finds 27 faults in the earlier
       ``full.txt``, and the model loads every new table with TABLE_ERROR 0.
     - ``make_tables.py --check`` in ``top-test``. The top-level cases were not
       run on the new tables for this review, so the 388.0 ns and 392.2 ns
       figures still come from the earlier tables
   * - C33
     - Host software that packs with the region rule writes tables like the
       earlier ``full.txt`` of C32. Such a table loaded before this change, and
       now its slot 6 sets bit 4 and every commit of it is blocked. No release
       has carried the region rule, so no delivered software breaks, and the
       interface now defines bit 4 by copy. But neither document says that the
       pairing and the copy rule are part of what host software may rely on, so
       the upgrade could change them again and break a 1.0 packer in the same
       way.
     - medium
     - Fixed. The specification states that the pairing and the copy rule
       hold for every image from release 1.0 on.
     - read-path testbench pair steps, 376 of 376 checks at 24 and at 26 lanes
       with the copy rule. No test loads a table written under the region rule
   * - C34
     - The floorplan as first changed put every register of a delay-line copy
       in its copy's line box, and its rule for the LUT in front of a register
       pinned carry cells too. The window base (``sample_index[9:0]`` less the
       unit's ``H``) is one subtraction shared by the three copies of a unit,
       which sit in three EBR rows, and each of its carry cells was pinned to
       the box of the one base register that it feeds through DI (the rule did
       not see those fed through M). In a slice of two thirds of the delay
       lines (units 0 to 5 and 12 to 17, 72 DP16KD) with the whole 24-lane
       crossbar, where ``H`` is one input and one chain serves every copy, that
       chain had cells pinned to boxes ``line2_0`` and ``line0_2``, so no legal
       placement existed. HeAP stopped with "Unable to find legal placement for
       cell '$nextpnr_CCU2C_36$CCU2_COMB0'", and the static placer that
       ``flow/pnr.sh`` uses was still legalising after an hour.
     - high
     - Fixed. The floorplan now boxes only the registers of a copy and leaves
       free every register that a carry chain or LUT RAM feeds. The same slice
       is then placed legally by HeAP (7 s) and by the static placer.
     - No test. The slice run is not in the project, and the whole design was
       not placed with the new floorplan for this review
   * - C35
     - Region stage at 120 MHz. Without its output register the DP16KD's clock
       to output is 4.07 to 4.10 ns on port A and 4.25 to 4.26 ns on port B at
       speed 8, so group B's reads start 4.26 ns into the 8.33 ns cycle, not
       4.1 ns. One region (units 0 to 5 of EBR row 2) with the whole 24-lane
       crossbar, placed with the floorplan's boxes (the delay-line logic left
       free) on an otherwise empty die, routed at 124.3 MHz with router1
       (router2 still had 316 wires overused after 123 iterations). Its worst
       path is in this stage: 4.26 ns from the EBR, 1.94 ns down 11 tile rows
       to a first AND-OR LUT, then 0.18, 1.37, 0.18 and 0.12 ns, 8.05 ns in
       all. The best slice of the earlier regional stage (``runs/read_ooc`` run
       13) had a copy output net of 4.90 ns and a median regional arrival of
       3.80 ns behind a 0.40 ns register. Started at 4.26 ns instead, that path
       takes 10.83 ns (92 MHz) and the median 7.66 ns. The stage therefore has
       0.28 ns of slack with no other region on the die and would fail with the
       congestion measured before. An EBR output register or a fabric register
       costs a cycle, and 392.2 ns plus 8.3 ns is 400.5 ns, over the 400 ns
       limit.
     - high
     - Fixed. The fabric register behind the EBR is back, so the region
       stage starts from a register beside the EBR, and the pick stage lost
       its own register: its 3-to-1 feeds the tap lane's sample register,
       which was a plain copy of ``lane_sample``. The latency is unchanged.
     - read-path testbench (``lane_sample`` in the same cycle as before, 376
       checks at 24 and 26 lanes); the whole-design runs in
       ``runs/row_crossbar_pnr``
   * - C36
     - Row and pick stages in the same one-region run. The row stage's worst
       path is 4.27 ns (0.40 ns clock to Q and 3.87 ns from third 0 to the row
       register of pair 5, whose lanes sit at columns 96 and 105), and the pick
       stage's 3.38 ns, with medians of 2.62 ns and 2.01 ns. In the whole
       design the row stage adds its OR LUT (0.18 ns and a local route) and the
       congestion of all nine regions, which this run does not show, but it
       starts about 4 ns from the limit where the region stage starts 0.28 ns
       from it. The region stage is the worst of the three.
     - none
     -
     - the one-region run of C35
   * - C37
     - Write side without the fabric register. Each copy port still sees its
       address in cycle ``2 + j`` and the DP16KD still reads synchronously
       without its output register, so the data leave the EBR in the cycle in
       which the copy output register used to load. Writes stay in phases 0 and
       1, a zero-delay read in window cycle 0 still follows both writes of its
       sample, no read offset (at most 1,003) reaches the address of sample
       ``n + 1``, and bit 1 still keeps reads off a port in its write cycle. No
       collision rule and no readable time changes, and ``lane_sample`` still
       comes ``6 + j`` cycles after the strobe, as the 11 cycles of the latency
       table assume. The minimum clock to output of 4.07 ns leaves no hold risk
       at the region registers.
     - none
     -
     - read-path testbench, 376 of 376 checks with 693,936 lane samples at 24
       lanes and 751,764 at 26 lanes
   * - C38
     - Placement under the copy rule. In one port group and window cycle, lanes
       that read one unit need different copies, and so do partners. With three
       readable copies a lane has at most three such neighbours, and four lanes
       bound to each other would need four reads of one unit, so a choice of
       copies always exists (Brooks' theorem). With two readable copies the
       bonds form two matchings, whose cycles are even. The rule therefore
       rejects no table that the per-unit read limit admits. All of 40,000
       random unit assignments at 12 and 13 lanes had a copy choice, and 790 of
       2,000 had none when one readable copy was withheld. With the copy rule,
       ``python3 -m tools.packer measure --count 1000`` placed 99.00% (full, 24
       lanes, 18 live streams), 99.30% (full, 26), 99.90% (uniform, 26) and
       100% in the other nine cases, every loss a table that reads one stream
       more than 33 times or one search-budget miss, with no checker failure.
     - none
     -
     - packer measurement with 1,000 tables a case, packer tests
   * - C39
     - Resources of the three-stage crossbar. One ``crossbar_pair`` takes 1,193
       LUT4, 492 FF and 4 DPR16X4 with two lanes and 1,074, 446 and 2 with one.
       Per pair that is 864 LUT for the regions (9 x 24 bits x 4), 54 for the
       selects, 72 for the rows, 96 for the picks and 107 for the lanes' decode
       and mute, and 216 data, 108 select, 72 row, 48 pick and 48 entry and
       schedule registers. The crossbar is thus 14,316 LUT4 and 5,904 FF at 24
       lanes (12 pairs), which agrees with the specification's resources table,
       and 16,464 LUT4 and 6,796 FF at 26 lanes (14 pairs, two of them with one
       lane), 15% more for 8% more lanes. The whole read path synthesizes to
       18,679 LUT4, 878 CCU2C, 431 DPR16X4 and 10,312 FF at 24 lanes and to
       20,847, 888, 435 and 11,204 at 26. The specification gives no 26-lane
       figure and says that the 26-lane build has not been synthesized as a
       whole, while the README lists a 26-lane synthesis.
     - low
     - Fixed. The resources section gives the 26-lane read path and the
       whole-design synthesis at 24 and 26 lanes of commit 657b492, and the
       README quotes the same figures.
     - ``make -C tb/read synth`` at 24 and 26 lanes
   * - C40
     - The specification places lane ``l`` in DSP row ``3 l / LANES``, 8, 8 and
       8 (9, 9 and 8) lanes on rows 0, 1 and 2, and the tap RTL's multiplier
       sites and notes follow it (tile rows 10, 34 and 58, noise on the outer
       groups of row 34). The floorplan overrides them: lanes 0 to 11 (0 to 12)
       on tile row 34, the rest on row 58 and the noise multipliers on row 10,
       so lane 0 sits at X4/Y34 and lane 12 at X4/Y58. The bus rule still
       groups lanes by ``3 l / LANES``, so the bus of lanes 8 to 15 joins lanes
       8 to 11 (row 34, columns 78 to 110) with lanes 12 to 15 (row 58, columns
       4 to 36). The two halves of its tree lie about 74 columns and 24 rows
       apart, where every bus used to lie along one row. The specification also
       puts the row stage in the EBR row's band, while the floorplan lets it
       sit anywhere between the EBR row and the lanes.
     - low
     - Fixed. The specification gives the physical rows: port A lanes left
       to right on tile row 34, port B lanes right to left on tile row 58,
       noise on tile row 10, and the tap RTL's multiplier sites now agree
       with the floorplan. Running back on the lower row keeps lanes 8 to 11
       and 12 to 15 in the same columns, 24 tile rows apart.
     - the whole-design runs in ``runs/row_crossbar_pnr``
   * - C41
     - The tap notes' resources section gives a lane 23 DPR16X4 and about 700
       flip-flops with the accumulator ring, but two tables in the same
       section still show the LUT RAM lane. The yosys table gives
       ``tap_lane`` 40 DPR16X4 after the area work, and the out-of-context
       table gives ``tap_lane, now`` 350 TRELLIS_FF and 40 RAMW. The 17
       DPR16X4 of the old accumulator (1,015 less 607 over 24 lanes) are
       still counted there. The equivalence argument itself holds. The
       sample timer sets its phase only at the first reference pulse after
       a core reset, ``lane_cycle`` is ``phase`` delayed by six cycles
       without a reset, the same reset clears ``window_live`` and puts the
       keyframe engine back to IDLE, and the first boundary window (sample
       2,000 after the lock) loads every slot from the staged start.
     - low
     - Fixed. The two tables now name their ``tap_lane`` rows as the
       figures before the ring, and a note below the yosys table gives the
       lane with the ring (23 DPR16X4, about 700 FF).
     - ``make -C tb/tap synth`` (figures of the ring in the slot-state
       section)
   * - C42
     - The limit on the wait before a host reset fires one cycle later than
       the interface states. A DOMAIN_RESET write in cycle ``W`` leaves
       ``board_control`` in IDLE in cycle ``W + 1``, where ``count`` is
       loaded with 1 again, so ``count`` is ``k - 1`` in cycle ``W + k`` and
       reaches 8,191 in cycle ``W + 8,192``. With the response FIFO never
       empty, ``board_control`` alone raises ``eth_tx_reset_request`` in
       cycle ``W + 8,193``, against "8,192 cycles after the write" in the
       interface and the comment that the write's own cycle counts. The
       quiet rule is met exactly (request in ``W + 1,026`` with the host
       port idle from ``W + 1`` on).
     - low
     - Fixed. IDLE loads 2 in the cycle that leaves for QUIET, so the
       limit counts the write's own cycle as the interface states.
     - ``host_port_tb`` case ``stopped_transmitter`` (exact 8,192 cycles;
       fails on the earlier RTL with 8,193)
   * - C43
     - No testbench reaches the 8,192-cycle limit. ``host_port_tb`` never
       stops ``clk_eth_tx`` and every wait in it ends by the quiet rule.
       With the limit taken out of the start condition of ``board_control``
       (``count == LIMIT_LAST`` dropped), ``host_port_tb`` still passes
       1,216 of 1,216 checks, the same as on the RTL. A stopped transmitter
       would then hold the host port paused for good, the case that the
       limit exists for. The derivation of the limit in the control notes
       holds (a full FIFO of seven-word answers drains in 3,024 cycles, the
       resets start by cycle 4,249 while the transmitter runs).
     - medium
     - Fixed. ``host_port_tb`` stops ``clk_eth_tx`` with answers queued,
       checks that the transmit reset request rises exactly 8,192 cycles
       after the write, that nothing reaches the line meanwhile and that a
       retry is answered from the cache once the clock returns. The
       interface now says that the answers are lost in that case.
     - ``host_port_tb`` case ``stopped_transmitter`` (also in a run of its
       own at a fixed 60 MHz), planted fault ``limit``
   * - C44
     - A full table that fits the slot count and the copy-port counts can
       have no placement under the triple rule. Every triple of port A reads
       copies 0, 1 and 2 in window cycle 4 of a full table, so port A needs
       four reads of copy 0 there from four different units, and copy 0 of
       units 0, 4, 8, 12 and 16 is being written then. A table that reads
       streams 0, 4, 8, 12 and 16 27 times each and streams 1, 2 and 3 three
       times each (144 taps, every stream within 33 reads) can give only
       three such reads. A port of the pair-rule packer spent its whole
       attempt budget on it without naming the cause. Random tables are far
       from this (at least 54 taps outside one class in 10,000 full tables).
     - medium
     - Fixed in the packer. Two bounds run before the search: the copy
       supply of each port group and write cycle, and a flow bound over the
       whole table. Such a table is rejected at once with the cause
       ``triples`` ("at most 141 of the 144 taps, because port A in window
       cycle 4 can read copy 0 of only 3 of the table's units").
     - ``tests/packer`` tables ``full-class0-three`` and ``full-class0-six``
       (the test fails with the bounds removed)
   * - C45
     - The placement rate under the triple rule was not measured. A
       straight port of the pair-rule packer placed 98.70% to 100% of 1,000
       tables a case but took up to 1,489 attempts and 632 ms a table on
       ``per-stream`` at 24 lanes, against 105 attempts and 29 ms before.
     - low
     - Fixed. The packer's search keeps each DSP row's and port group's
       reads within what its triples can take and works triple by triple.
       The full measurement places the same tables as under the pair rule
       in every case but one, where it places one more, and ``per-stream``
       needs at most 221 attempts (108 ms a table).
     - ``make packer-measure`` (``runs/packer_measure``), CI
       ``packer-test``
   * - C46
     - An incremental load that keeps every other link can fail under the
       triple rule. In ``full/24/0-17/264`` link 17 (one tap, slot 16, lane
       2, window cycle 4, port A) changes from stream 11 to stream 9. The
       kept lanes of that port group force each other's copies in a chain
       that leaves copy 0 of unit 9 to lane 11, so the new read has no copy.
       The exhaustive copy search proves it impossible, and only
       ``--renew`` places the table, which sets the new flag on every slot.
       With pairs and the row schedule, moving copies was always enough.
     - medium
     - Open. Over ``measure --loads source --count 1000``, 69 of 3,984
       incremental loads of full tables (1.7%) and 5 of about 4,000 of
       uniform tables are refused for this cause. The remedy is to let a
       kept link move to another slot and carry its ramp state there at the
       commit, which the release's load work adds.
     - ``tests/packer_spec`` ``test_spec_kept_copies.py`` (places what a
       copy search can place, names the rest)
   * - C47
     - The specification said that writing every copy through port A in
       phase 0 "left one readable copy of each stream on port A". It leaves
       none (R1: 132 of 144 slots usable), and R1's fix still gave the
       row-based schedule.
     - low
     - Fixed in the specification and in R1.
     - reading
   * - C48
     - The resource figures beside the new crossbar table were stale or
       low. The measured column and the closing paragraph described the
       pair crossbar, the LUT saving is 3,456 (each region select now
       combines three lanes, about 288 LUT4 more decode), and the claim that
       the pair design did not route on the whole die is contradicted by
       run v7, which routed with a wire-length placement at 34.96 MHz.
     - low
     - Fixed. The estimate carries the larger decode, the module synthesis
       figures are given, and the routing claim names v7. The measured
       column is replaced by the synthesis of the triple crossbar.
     - ``make -C tb/read synth``, ``make synth``
   * - C49
     - The main PLL's lock output drops for 100 ns while the PLL runs on.
       The start sequence stops ``clk_core`` for 0.69 to 0.70 us (14
       words), too short for the 64-word stuck rule, and our word counters
       stop with the clock, so after the restart our words arrive shifted
       at every far end that is still aligned. In six such events, one in
       each core cycle of the sample, every far end took 13 or 14 data
       words (0, 0) during the stop. In three of them (core cycles 1, 3 and
       5) the phase moved by a group, and each node far end then took 11 or
       12 more data words before a training run reached it, MUTE read as
       (3, 8) and SEARCH read as (5, 8) to (5, 56). Each mesh far end took
       22 or 23, the last 8 of them READY words read as (-1920 to -384,
       160). In the event at core cycle 1 no lane saw a violation in the
       word cut by the stop, so a far end with our one-violation loss rule
       stays aligned through all of it too. A neighbour then mutes the
       import only from about two samples before the run's eighth word, and
       its zero-delay taps play these words. The specification says that
       the first whole word after the restart is MUTE, which holds only at
       our own word phase.
     - medium
     - Open. Either the transmit word counters take their old phase from
       the reference edge, which the strobe sampler sees through the reset,
       before the first whole word after the restart, or the lanes send
       words that violate at every offset the stop can leave until the core
       reset falls, so an aligned far end declares loss on the first one.
       0x808080 violates at all six group offsets, but no single repeated
       word also covers the half-group offsets of an odd number of
       edge-clock cycles. The words during the stop itself cannot be avoided
       and are zero.
     - No test. Every board reset of ``reset_board`` stops the clock for
       3.3 us or more and pulses the far ends' loss. A copy of the
       top-level testbench that forces the lock output low for 100 ns shows
       the words above
   * - C50
     - A core reset still pulses LOADN on every lane, and the stepper takes
       the lanes from tap 0 in turn, so each sampling point crosses the bit
       edges below its setting again. In the lanes testbench with lanes 4
       and 12 trained at tap 50 (the bit edge at tap 42, as in
       ``delay_walk``) and a core reset, lane 4 realigned while the stepper
       moved it from tap 11 to 27 and lane 12 at tap 0 or 1, and each
       declared loss when the stepper passed tap 42 (LOSS_COUNT 1 on both).
       Any lane whose tap 0 lies in an eye does the same. With 18 lanes set
       near 127, lane 17 regains its tap up to 73 us after the reset, after
       the 1,024-sample mute of the reset, so its stream is muted again and
       LOSS_COUNT reads 1 with a clean line. The top-level reset cases run
       with every LANE_DELAY at 0 and cannot see it.
     - medium
     - Fixed. A core reset marks for a reload only the lane in
       ``delay_lane`` while ``delay_busy`` is set, no start is made during
       the reset, and LOADN is no longer pulsed on every lane. The other
       DELAYFs keep their taps. The specification, interface and lanes
       notes say so.
     - lanes testbench ``delay_steps`` (a core reset with and without a
       move in progress) and ``delay_reset`` (a core reset of live lanes at
       tap 50)
   * - C51
     - ``line_hold`` clears ``mode`` and ``pass`` but not ``prepared`` or
       ``tx_bits``. A lane stopped by the clock after group 4 of a SEARCH
       word sends, on the first two edges after the restart, the last group
       before the stop and that word's sequence group (2 in the case run),
       and only then the MUTE groups. The lanes notes say that no group
       after the restart comes from the old state. The far end sees these
       groups inside the word cut by the stop, so no further word is
       affected.
     - low
     - Fixed in the notes and the comment, which now say that the two
       registered groups can follow the restart. Clearing them with
       ``hold`` made the first word after the restart a data word of zeros
       and MUTE groups in ``reset_board``, so they are kept.
     - reading
   * - C52
     - The lanes notes now place "each export sends SEARCH or MUTE until its
       source aligns, at the phase it had before, and then 16 READY without
       a move" after the ``line_hold`` sentences, where it reads as the
       board reset. After a board reset the word phase does move. The node
       lanes restart at the first receiver strobe (as the top-level
       testbench notes say), and an export moves when its source relocks,
       unless the stop happened to last a whole number of words.
     - low
     - Fixed. The export sentence is back with the core reset, and the
       notes say that the stop moves our word phase against the line.
     - reading
   * - C53
     - The specification's training requests section says that a
       transmitter replaces data because of its own receiver only for a
       provisional lock, the SEARCH words of a quiet unaligned lane and
       READY while a request is noted. The run of up to 32 SEARCH words
       after a reset, which replaces data while the receiver is unaligned,
       is a fourth case.
     - low
     - Fixed in the specification.
     - reading
   * - C54
     - The interface says for CORE_CONTROL bit 0 that until it is set
       every transmitter sends SEARCH or READY. An export with no source,
       or with an unaligned source, whose own receiver is aligned and has
       no request noted sends MUTE, as the specification's bring-up section
       and the word choice in ``lane_transmit`` have it.
     - low
     - Fixed. The interface row and the specification's bring-up section
       say "every node transmitter and every export with an aligned
       source".
     - reading
   * - C55
     - The stepper takes the lowest marked lane, and a write marks its lane
       again while others wait. The bound of 17 x 515 cycles holds only if
       no lane before the waiting one is written again. Lanes 0 to 16 are
       written with 127 and lane 17 with 100 in one burst, and lanes 0 to 3
       with 0 again 8,000 cycles later. Lane 17 starts 10,760 cycles after
       its write instead of 8,712 without the second writes, and a host that
       keeps writing lower lanes delays it without limit.
     - low
     - Fixed in the notes and the RTL comment, which state the condition
       with the bound. Round-robin service is not built.
     - No test. The lanes testbench with the writes above fails as
       described
   * - C56
     - The tap notes require the first strobe after a core reset in timer
       cycle 22, because window cycle 5 of sample 0 reaches the tap path
       five cycles after the timer leaves phase 5. That is the testbench's
       read-path model, whose window runs one cycle early. In the design
       ``lane_cycle`` follows the phase six cycles later (phase ``j`` of
       period ``n + 1``, as the read notes and the tap notes' own ring
       section say), and ``capture_buffer`` counts on it. In
       ``emulator_core`` every first strobe after a core reset comes 23
       cycles after the timer's strobe of sample 0, so a check written from
       the notes fails on correct RTL.
     - low
     - Fixed in the tap notes, which give 22 cycles for the testbench's
       read path and 23 for ``emulator_core``. The testbench keeps its
       shorter read path, because the tap path sees only the window and
       ``lane_cycle``, whose relation is the design's.
     - Icarus simulation of ``emulator_core``, 432 core resets at 24 and
       26 lanes
   * - C57
     - The specification's core reset section says that the first receiver
       strobe falls where the receiver strobe fell before the reset, and
       the lanes notes that the node lanes need no restart. A STROBE_TRIM
       written since the last lock takes effect at the lock after the
       reset. With reference phase 2 and the trim stepped from 0 to 5, one
       step before each core reset, the receiver strobe moved by one core
       cycle at each reset and ``node_restart`` rose once after each. The
       old sentence on the strobe's place has the same gap.
     - low
     - Fixed. The specification's core reset section and the lanes notes
       say that a STROBE_TRIM written since the last lock moves the strobe
       at the lock after the reset and that the node lanes then restart.
     - Icarus simulation of ``emulator_core``, six trim changes
