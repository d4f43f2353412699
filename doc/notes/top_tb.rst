Top-level testbench
===================

The top-level testbench runs ``emulator_top`` with its clocking, lane cells,
host port and register file on the ECP5 simulation models in ``tb/ecp5/``,
and checks every receiver word against the bit-exact model. The bench sees
the emulator the way the lab does. A host and its PHY sit on the RGMII pins
and load every table and keyframe through request frames, and each of the
18 lane pairs has a far end that behaves like a converter board or a
neighbouring emulator. The far ends send test streams at bit level, follow
the lane protocol and decode what the emulator sends back. A DPI-C bridge
logs every word sent and received, mirrors the register writes into
``emu::Model`` and compares the model's output with the decoded words sample
for sample.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - clocks, device under test, host requests, register bus driver,
       bring-up and the cases
   * - ``tb/top/host_phy.sv``
     - the PHY and host NIC at the RGMII pins, and the PHY's management
       side on MDC and MDIO
   * - ``tb/top/far_end.sv``
     - far end of one lane pair (transmitter, receiver and protocol)
   * - ``tb/top/model_bridge.cpp``
     - word logs, register mirror, sample accounting and the comparison
   * - ``tb/top/run_cases.py``
     - runs each case in its own simulator process and counts the results
   * - ``tests/cases/top/``
     - link tables, written by ``make_tables.py`` in the same folder
   * - ``tests/cases/murphi/host_busy_queued_retry.txt``
     - the host retry model's BUSY counterexample, which ``busy_retry``
       replays step by step

Host port
---------

The PHY model drives ``eth_rxc``, ``eth_rxd`` and ``eth_rx_ctl`` one byte a
clock cycle, the low nibble with RX_DV on the rising edge and the high nibble
with RX_DV xor RX_ER on the falling edge. The data changes 2 ns before each
RXC edge, which is what a PHY in RGMII-ID mode gives us. RXC runs 100 ppm
fast by default, so its phase slips against every emulator clock by a whole
cycle every 80 us, and ``+rxc_offset_ppm`` and ``+rxc_wander_ppm`` change the
offset and add a sinusoidal wander with a 40 us period. On the transmit side
the model samples TXD and TX_CTL on both edges of TXC and decodes whole
frames.

While ``eth_reset_n`` is low the PHY stops RXC and drops what it was
sending. RXC runs again 200 ns after the reset ends, and frames pass 10 us
later. The 10 us stand in for the link-up time of a real PHY, which is far
longer than the 6.4 us the Ethernet PLL needs to lock. A request that
reaches the engine before the transmit domain has left reset gets its answer
dropped with the response FIFO's flush, so a shorter link-up time in the
model costs the first request of every run.

The host builds each request from the interface: destination, its own
address 02:00:00:00:00:AA, EtherType 0x88B5, version, opcode, sequence
number, count, address, the data or address and data pairs, zero padding to
60 bytes and the FCS. Sequence numbers start at 0x0100 and step by one per
request. The host keeps one request outstanding and sends it again with the
same sequence number when no answer comes within 30 us plus 0.5 us a word, or
when the answer is BUSY, at most five times. Every frame from the port is
checked before it is read:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - preamble
     - seven 0x55 bytes and 0xD5
   * - FCS
     - CRC-32 of the frame
   * - length
     - at least 64 bytes including the FCS
   * - gap
     - at least 12 idle bytes since the last frame
   * - TX_ER
     - never asserted
   * - header
     - addresses swapped, EtherType, version 1, opcode with bit 7 set, the
       request's sequence number, byte 19 zero, the word count (``count``
       for a READ with status OK, zero otherwise) and the address echoed
       (zero for WRITE_LIST)

A frame that fails any check is counted, and a case fails if it sees more of
them than it expects. The bench also keeps the values it expects in the six
host counters (0x0012 to 0x0017) and compares them at the end of every case.

Tables and keyframes travel as a host would send them. A table load is one
WRITE_LIST with TABLE_CLEAR, the slot entries and GENERATION, in the order of
the packer's placement file. Staged gains go out as WRITE bursts of up to 256
words covering the slots that changed, and a push is a WRITE_LIST of
KEYFRAME_BOUNDARY and KEYFRAME_PUSH. Lane status, noise levels and counters
are read in one READ each.

The bridge takes each write when its answer arrives, because the pins do not
show when the engine ran it. Gain and table writes only matter at a
boundary's decision sample, and the cases keep them far from it. Writes that
act at once (noise level, seed, unit source and ``H``) stop the comparison
from the request to three samples after the answer. SAMPLE_INDEX read through
the port is placed halfway between the end of the request and the start of
its answer, which is less than a microsecond.

Register bus and domain resets
------------------------------

``board_control`` starts a domain reset from DOMAIN_RESET only after the host
port has been idle for 17 us, so a host cannot make one meet a frame in
flight. To reset a domain in mid-traffic the bench forces
``core_reset_request``, ``ctrl_reset_request`` or ``eth_tx_reset_request``
inside ``emulator_top``. The receive reset only ever comes with the control
reset, so to test it alone the bench forces ``reset_eth_rx``, the
synchroniser's output, and releases it just after an RXC edge.
``domain_reset`` uses the DOMAIN_RESET register, as a host would.

The bench can also take the register bus from the host port by forcing the
``reg_*`` nets between the host port and the register file. Two cases do so
for a single access, because only the bus shows the exact cycle: in
``reset_core`` a write is held on the bus through the core reset, and in
``reset_ctrl`` a write is presented in the first cycle after the control
reset. No case needs the bus for run time. ``+direct_bus`` runs a whole case
on the bus, and a netlist of ``emulator_system`` (``DUT_MODULE``), which has
no host port, is always driven there.

A ``reg_ready`` seen high while ``reset_ctrl`` is high, or a core address
taken on the bus more than six ``clk_ctrl`` cycles after ``led[0]`` shows
the core in reset (the specification's allowance), is an error in every
case, whichever master drives the bus.

``reset_release`` places the release of each core reset against the
reference. After a core reset the sample phase counts freely from the first
cycle out of reset until the first ``strobe_reference`` pulse sets it, so its
count at that pulse (0 to 5) names the core cycle in which the release fell.
We call that count the release cycle. The bench reads it from the sample
timer inside the image, only to aim the resets, and every pass or fail
comes from the far ends. The forced request is dropped a chosen number of
``clk_core`` cycles after a reference edge, 4 ns after a core edge, so the
synchronizer always takes it on the same edge, and a release one cycle later
gives a count one lower. Each reset aims at a cycle not yet covered from the
delay and count of the reset before it, and the case fails if a cycle is
still missing after nine resets. A DOMAIN_RESET write cannot be aimed this
way, because its reset starts after an idle time of the host port.

Far ends
--------

Far end ``i`` drives receive lane ``i`` of the emulator (streams 0 to 9 on
the node ports, 10 to 13 on mesh port A, 14 to 17 on mesh port B) and listens
to transmit lane ``i`` (receivers 0 to 9, then export lanes 0 to 7). Every
far end is timed from the chassis reference, like the real boards. Word ``k``
of a far end starts ``k`` reference periods after the first reference edge
plus a fixed phase, and its bits follow at 50/24 ns.

The transmitter picks each word when its first bit is due:

.. list-table::
   :header-rows: 1

   * - Condition
     - Word sent
   * - not started, or a dead line
     - all zeros
   * - a cut line, first word
     - one code violation (I = 0x800, Q = 0xF00), then zeros
   * - own receiver aligned and a request seen in the last 2,048 words
     - READY with the next sequence number
   * - READY never received
     - SEARCH with the next sequence number
   * - mute requested
     - MUTE
   * - otherwise
     - test data, with I of 0 to 15 flagged as a request while the own
       receiver is not aligned

The receiver samples the line in the middle of each bit. It finds the bit
phase from the line's edges, which is enough because both ends share the
reference. It aligns on training only, eight SEARCH or READY words with
consecutive sequence numbers at one bit offset, and it keeps looking at all
24 offsets while aligned. Once aligned it restores flagged I, notes requests
and READY, and declares loss on two code violations within 256 words or 64
stuck words. Request-based alignment is not modelled, so a far end whose
receiver never sees training stays unaligned. A far end can also be told to
drop its alignment, as one that saw a violation would.

Each far end has a line monitor besides its receiver, which reports every
word the emulator sends whether or not the far end is aligned. It decodes at
the word phase of the last confirmed control word, which is a SEARCH, READY
or MUTE word with another one 24 bits before or after it at the same offset.
Random data holds a single control word at some offset about once in 21,000
words but two in a row only once in 10^10, so data never moves the monitor.
A word that overlaps a confirmed control word at another offset is dropped,
because the transmitter has moved its word phase there. The monitor judges
each word two words after its end, when those control words are known, and
the bridge keeps its words only while a reset is being watched.
While it watches, the monitor also reports every word at the offset it had
when the watch began, as a far end that keeps its offset would decode them,
with no word dropped. The checks of a core reset use these words.

Test data is a hash of the run seed, the lane and the word number, with I
and Q uniform in -2031 to 2031. The saturation case sends the constant word
(2031, 2031) instead.

Node far ends put their first bit on the pin 12 ns after the reference edge.
The mesh far ends stand in for neighbours that forward their own node
inputs, so they send 63 ns (our measured forward time from a node pin to an
export pin) plus 10 ns of mesh cable later. The bring-up cases measure the
forward time on our own export lanes and fail if it is more than one edge
clock period (4.17 ns) away from the figure the mesh far ends assume.

Sample accounting
-----------------

The bench sees only pins, so it has to work out which emulator sample each
word belongs to. It counts chassis samples ``k`` by reference edges and
finds three offsets, all in whole samples:

.. list-table::
   :header-rows: 1

   * - Offset
     - Meaning
     - How it is found
   * - ``B``
     - the receiver word of sample ``n`` is decoded at chassis sample
       ``n + B``
     - noise alone
   * - ``A_node``
     - the node word latched as sample ``n`` was sent in chassis sample
       ``n + A_node``
     - search over candidates
   * - ``A_mesh``
     - the same for imports
     - search over candidates

The noise generators step every sample from the core reset and do not
depend on any input. Before the first commit every gain is zero, so each
receiver sends nothing but rounded noise, and a model with an empty table
gives the same sequence. The bridge slides 51 samples of all ten receivers
along that sequence and takes the one offset at which every word matches.

The inputs are then found by running the model once for each pair of
candidate offsets (latencies of 2 to 14 samples for the node streams, and
the import offset within 3 samples of ``A_node - H``). After 300 samples with
a nonzero gain the pair with the fewest mismatching words wins, and from
then on one model runs and every word counts. With the committed RTL the run
settles on ``B = 94``, ``A_node = 88`` and ``A_mesh = 86`` with ``H = 2``.

A core reset starts a new numbering. The bridge finishes the old one at the
reset, finds ``B`` again from the noise, repeats the candidate search and
fails if the input offsets moved against ``B``, because the strobe must keep
its place against the reference after a restart.

A lost stream needs one more input. The far end reports the word that
declares the loss (the violation, or the 64th zero word of a dead line), and
the bridge marks that word's sample as a loss for the model, which then
writes zero and mutes the stream's units for 1,024 samples as the
specification says.

Pin-to-pin latency follows from the offsets and the measured bit times. For
a zero-delay local tap it is the time from the first bit of the source word
at our node pin to the first bit of the output word at our node pin. For an
import it is measured from our mesh pin, and for one hop from the node pin
of the neighbour that the mesh far end stands in for.

Lane words after a reset
------------------------

The cases with a reset watch the line monitor from before the reset and
check the words below on every lane. The output of sample 0 is found from
the node lanes alone. Gains are zero until boundary 1, so the bridge slides
50 samples of all ten node lanes along the noise sequence, as it does for
``B``, and the first chassis sample of the match carries sample 0.

A core reset keeps the clock running, so every lane must keep its word
phase through it. For a core reset the bridge therefore takes the words at
the offset the monitor had before the reset, and a word cut short or made
longer shows up there as a broken training run, a violation or a data word
that nobody sent. Node data words are compared with the model before the
reset as well, from the start of the watch, in the cases where no write of
uncertain timing comes before it (``domain_reset`` and ``reset_release``).
A lane that cannot find the output of sample 0 still gets every other check.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - MUTE during a core reset
     - every word of every lane that starts from one word period after
       ``led[0]`` falls until it rises is MUTE
   * - no data before sample 0
     - no node lane sends a data word from then until the output of sample 0
   * - restarted outputs
     - every data word of a node lane from the output of sample 0 until the
       check is the noise of its sample
   * - violations
     - none on the node lanes from the start of the reset until the check
   * - word phase (core reset)
     - the monitor confirms no other offset on any lane, and no word is
       missing at the old one, from the start of the watch until the check
   * - training runs (core reset)
     - on every lane, a SEARCH or READY word that follows another one
       carries the next sequence number, modulo 16
   * - violations (core reset)
     - none on any lane from the start of the watch until the check
   * - export words (core reset)
     - every data word of an export lane is a word that its source stream
       sent in the same or one of the six chassis samples before
   * - words before the reset (core reset)
     - every node data word from the start of the watch until MUTE is the
       model's output for its sample in the numbering before the reset
   * - SEARCH run (board reset)
     - the first data word of each node lane follows a run of eight SEARCH
       words with consecutive sequence numbers, and the last training run
       before it is at its own word phase
   * - lanes up (board reset)
     - both ends of all 18 lanes aligned within 3 us of the clock restart,
       and each node far end aligned after our run and before our first
       data word
   * - training only (board reset)
     - no receive lane provisional at any time (``rx_provisional`` inside
       the image), LANE_STATUS aligned and not provisional, LOSS_COUNT zero
       and the outputs still enabled once the host port is back

A board reset stops ``clk_core``, and the checks of a board reset start one
core cycle after its first edge. The group chosen at that edge leaves the pin
12.5 ns later, so an earlier word start can only come from the group left in
the gearbox. The bound of 3 us comes from the start sequence and the
protocol. The core reset ends 16 ``clk_ctrl`` cycles after the clock
restarts, about 0.3 us. The next word can be SEARCH, eight of them (0.4 us)
align the far end, and its READY words align our receiver after eight more
words and the receive pipeline (under 0.5 us). If the node word phase moves
at the first receiver strobe, the 16 training words of the restart take the
place of that run. That is about 1.3 us, and sample 0 leaves about 0.4 us
after its strobe, so every node lane should send data within the same time.
Request alignment needs 4,096 clean words at an offset (205 us), so 3 us
tells the two paths apart with room on both sides. The host port is down for
about 12 us after a board reset, which is why the lane state is read inside
the image.

Cases
-----

Every case with traffic starts the same way. The board reset is released,
the PHY link comes up, ID and CAPABILITY are read, SAMPLE_INDEX is read,
every receiver gets a noise level (``nm = 16384 + 4096 k``, ``ns = 0``) that
is read back, and the export lanes forward node streams 0 to 7. When all 18
lanes are aligned at both ends and LATENCY_MATCH reports a valid
measurement, CORE_CONTROL is set to 3 (outputs enabled, automatic ``H``).
Data flows both ways once the request hold of 2,048 words has run out, about
2,100 samples after reset. The bench then finds ``B`` and loads the first
table, for boundary 2 unless the case says otherwise. TABLE_ERROR must read
zero after every legal table. The host-only cases (``host_preamble``,
``host_overflow``, ``busy_retry``, ``mdio``) skip the lanes and the model.

CI runs the first group with ``make -C tb/top run``. The second group runs
with ``make -C tb/top extended``, outside CI, because the whole set does not
fit CI's time.

.. list-table:: Cases run in CI
   :header-rows: 1

   * - Case
     - What it does
     - Checks besides the comparison
   * - ``bring_up_far_first``
     - far ends running before the board reset, zero-delay taps from every
       node stream and import, and import 13 sends MUTE for 300 samples
     - alignment at both ends, forward time and words, no losses
   * - ``delays_edge_0``
     - delays 0 and 1,000 from node streams and from imports of both mesh
       ports
     - local latency at most 400 ns, ``A_mesh = A_node - H``, one-hop
       latency equal to local
   * - ``reset_core``
     - two core resets after a commit. The first has a core write held on
       the register bus through it and follows a new seed for receiver 0.
       The second comes while the engine writes 256 staged gains, and a core
       write arrives during it
     - no core register taken later than six cycles into the reset, the
       held write lands in the first cycle the bus allows, both host
       requests are answered after the reset, SAMPLE_INDEX restarts, the
       active generation and the new seed are kept, lanes realign, input
       offsets keep their place against ``B``, the lane words after each
       reset
   * - ``reset_ctrl``
     - control reset while a 100-word answer is on the line, a SCRATCH write
       in the first cycle after ``reset_ctrl`` falls, and the retry of the
       cut request from the first RXC cycle after ``reset_eth_rx`` falls
     - ``reg_ready`` low throughout the reset, the write lands, the answer
       is cut with TX_ER and counted in HOST_TX_FRAMES [31:16], the retry
       runs again (the cache was cleared) or is dropped and counted as an
       overflow and then runs, the comparison runs on without a break
   * - ``reset_eth_tx``
     - transmit reset while a 100-word answer is on the line, then a
       second one while a write arrives
     - the cut answer is not sent again, its retry is answered from the
       cache (a transmit reset keeps it), the write made during the reset
       lands and its retry is answered from the cache, the first frame after
       the reset is whole, ``clk_eth_tx`` keeps its 8 ns period, the
       transmit counters restart
   * - ``reset_eth_rx``
     - receive reset alone while a 182-entry list runs in the engine, two
       requests wait in the request FIFO and a fourth is on the line. The
       retry of the list starts in the first receive cycle after the reset
     - the list runs once and is answered, its retry is answered from the
       cache (one keyframe queued), the waiting requests get no answer and
       run when retried, the receive counters restart
   * - ``domain_reset``
     - DOMAIN_RESET writes with the key for the core, the transmit and the
       control domain, each followed at once by another request, and one
       write without the key
     - the writes around the request land, the core reset starts about
       17 us after the answer and lasts about 1.07 us, the next READ is
       answered after it and within 22 us, the write without the key resets
       nothing, no frame is cut by the transmit reset, HOST_TX_FRAMES
       restarts, a retry of the transmit write is answered from the cache
       and resets nothing, a request sent before the control reset is
       dropped and its retry runs once, SCRATCH and HOST_REPEATS read zero
       afterwards, the PHY is never reset, DOMAIN_RESET reads zero, the lane
       words after the core reset
   * - ``host_frames_drift``
     - with RXC 100 ppm slow and wandering by 1,000 ppm: control-domain
       registers, frames 40 and 63 bytes long, a bad FCS, RX_ER, a
       1,523-byte frame, another address, another EtherType, the shortest
       and longest legal frames, broadcast, every error status, a repeated
       push and a request reusing its sequence number, three requests back
       to back, the largest READ, WRITE and WRITE_LIST
     - each frame answered or dropped as the interface says, the error
       answers change nothing, both repeats answered from the cache and the
       push run once, answers in order, unmapped words read zero, the host
       counters
   * - ``host_preamble``
     - a frame with a wrong preamble byte and one without an SFD
     - no answers, both counted in HOST_RX_ERRORS
   * - ``host_overflow``
     - eight 1,036-byte writes back to back, faster than the engine runs
       them
     - the request FIFO fills, every frame is answered in order or dropped
       and counted in HOST_RX_OVERFLOWS, the retries of the dropped ones run
   * - ``busy_retry``
     - replays ``host_busy_queued_retry.txt``: the host sends write 7
       (a KEYFRAME_PUSH) twice while the core is held in reset
     - the first copy is answered BUSY, the core leaves reset, the queued
       copy runs and is answered OK, one keyframe is queued, HOST_REPEATS
       stays zero
   * - ``mdio``
     - a PHY write, a read with a second command sent during it, and a read
       of an absent PHY, against the PHY model
     - MDC period and duty, MDIO steady around each rising MDC edge, frame
       format, busy for about 32.5 us, the ignored command flagged, the
       data read, 0xFFFF and the absent flag from nobody
   * - ``lane_loss``
     - node lane 8 gets a code violation and node lane 9 a stuck line,
       both stay dead for 1,200 samples and then come back
     - both lanes unaligned within 50 us, LOSS_COUNT of 1 each, both relock
       unaided and carry data again, no other lane or far end sees a loss
   * - ``reset_board``
     - six board resets in mid-traffic, one in each core cycle of the
       sample, 1.0 to 4.0 us long, every far end dropping its alignment
       during each. The first follows the first table, and each later one
       comes 287 to 435 samples after the boundary of a new keyframe
     - the lane words after each reset, with the SEARCH run, lanes up
       within 3 us and no request alignment, then the far-end view, the
       counters and the active generation at the end
   * - ``reset_release``
     - six core resets about 1.0 to 1.3 us long, whose release falls in each
       of the six core cycles against the reference pulse, each starting at
       another place in the word. The first comes 700 samples after the
       first table takes effect at boundary 2, and each later one 450
       samples after boundary 1, with the keyframe of boundary 1 in use
     - the lane words after each reset, the words before it, every release
       cycle covered, input offsets against ``B``, the far-end view and the
       forward time at the end
   * - ``counters``
     - a keyframe of another generation, one boundary's keyframe twice, a
       push to a full queue, a push right behind another, a push after its
       decision sample and a commit of a table with a slot written twice,
       then a write of a nonzero value to each of LATE_COUNT,
       MISMATCH_COUNT and BLOCKED_COUNT in turn
     - each refusal as the model decides it, the three counters equal to
       the model's and nonzero, after each write the counters written so
       far read zero and the others keep their counts, all before
       boundary 6, COMMIT disarmed by a write of 3
   * - ``corrupted_model_input``
     - ``bring_up_far_first`` again with bit 10 of slot 0's real mantissa
       flipped on its way to the model only
     - the case must fail with more mismatching words than the clean run

.. list-table:: Cases outside CI
   :header-rows: 1

   * - Case
     - What it does
     - Checks besides the comparison
   * - ``bring_up_far_last``
     - far ends started 300 samples after the board reset, first table at
       boundary 3
     - as ``bring_up_far_first``
   * - ``random_tables``
     - ``random_1_a`` at boundary 2, then ``random_1_b`` keeping every other
       link in its slots at boundary 3
     - active generation, no losses
   * - ``random_tables_drift``
     - ``random_tables`` with RXC 100 ppm slow and wandering by 1,000 ppm
     - as above
   * - ``full_table``
     - all 144 slots, committed at boundary 3
     - active generation, no losses
   * - ``keyframe_ramps``
     - four keyframes with shifts 0, 3, 0 and 15, a sign change and a ramp
       to zero
     - as above
   * - ``slot_reuse``
     - slot 0 carries a 0 dB link (receiver 2), then a -60 dB link of
       receiver 3 with the new flag (``mr = 67109``, ``s = 10``)
     - as above
   * - ``saturation``
     - ``(131071, 0, 0)`` on all 144 slots with full-scale inputs from
       boundary 3, then a ramp to zero
     - SATURATION_COUNT of each receiver equals the model's, nonzero, and a
       write clears it
   * - ``delays_edge_1``
     - ``delays_edge_0`` with the CLKDIVF started on the other edge
     - as ``delays_edge_0``
   * - ``registers``
     - every register block read after bring-up, then writes that change
       nothing or are refused, and an export source mesh A may not carry
     - values after configuration, counters against the model, refused and
       cleared bits, clearing writes, MUTE on the export, SEED_LOW held

The ``smoke`` case (bring-up and one table, 400 samples of comparison) is
meant for the synthesized netlist.

Running
-------

``make -C tb/top`` builds ``build/top/obj/Vtb_top`` with Verilator and runs
the CI cases, one simulator process each, printing one line per case and a
final ``N passed, M failed`` line. It exits non-zero if any case fails,
times out or cannot run. A case listed in ``tests/known_misses.tsv`` still
runs. Its failure is reported as a known miss and not counted, and it fails
the run if it passes, so the list cannot go stale. ``make -C tb/top
extended`` runs the other cases the same way, and ``make -C tb/top long``
runs every case with extra boundaries and tables (``+long``). ``BUILD=``
moves the whole build, and ``COVERAGE=`` the coverage build.
``COVERAGE_TREE=`` measures the ``rtl/`` of another checkout, whose files
then go in ``DUT_SOURCES``. A netlist is run
with ``make -C tb/top smoke DUT_SOURCES=... DUT_MODULE=emulator_system
OBJECTS=...``.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+case=NAME``
     - case to run (``smoke`` when absent)
   * - ``+long``
     - longer runs for release
   * - ``+seed=N``
     - test data and gains
   * - ``+node_phase_ps=N``, ``+mesh_phase_ps=N``
     - far-end word phases (12,000 and 85,000 ps)
   * - ``+clkdivf_start_edge=N``
     - edge on which the CLKDIVF model starts
   * - ``+rxc_offset_ppm=R``, ``+rxc_wander_ppm=R``
     - RXC frequency offset (100) and wander amplitude (0)
   * - ``+direct_bus``
     - every access on the register bus instead of the host port
   * - ``+loss_lag=N``
     - the model takes a lane loss N samples after the word that declared
       it, for diagnosis only
   * - ``+corrupt_model_gain``
     - flips one gain bit sent to the model only
   * - ``+max_us=N``
     - simulated time limit (2,000 us)
   * - ``+verbose``
     - lane status of every lane, unmatched export words

Long tasks (bring-up, table load, keyframe push, the end checks) and every
frame-level step of the host run in their own processes, and every case
runs in a process of its own. Verilator would otherwise inline each task at
every call into one coroutine, and gcc takes minutes over such a function.

Results
-------

The figures come from runs of this bench against the RTL of commit 20d4b38
(with ``board_control``, the shared FIFO pointers and the paired read
crossbar), built in its own build folder. The machine was running several
other builds at the same time, so the times are those of a loaded machine.

.. list-table:: CI cases, commit 20d4b38
   :header-rows: 1

   * - Case
     - Result
     - Samples compared, mismatching words
     - Wall time
   * - ``bring_up_far_first``
     - pass
     - 2,658, 0
     - 22 s
   * - ``delays_edge_0``
     - pass, local and one hop 388.0 ns
     - 2,858, 0
     - 27 s
   * - ``reset_core``
     - pass
     - 1,865, 0
     - 44 s
   * - ``reset_ctrl``
     - pass, the held write taken in the first cycle after the reset
     - 4,558, 0
     - 26 s
   * - ``reset_eth_tx``
     - known miss, both retries run again instead of being answered from
       the cache
     - 4,558, 0
     - 28 s
   * - ``reset_eth_rx``
     - pass, the retry sent in the first cycle was taken and answered from
       the cache
     - 2,813, 0
     - 22 s
   * - ``domain_reset``
     - known miss, core reset 17.17 us after the answer and 1.03 us long,
       READ answered 21.08 us after the answer, the retry of the transmit
       write resets the domain again
     - 1,188, 0
     - 37 s
   * - ``host_frames_drift``
     - pass
     - 7,274, 0
     - 28 s
   * - ``host_preamble``
     - known miss
     -
     - 2 s
   * - ``host_overflow``
     - pass, 2 of 8 frames dropped and counted
     -
     - 15 s
   * - ``busy_retry``
     - pass
     -
     - 2 s
   * - ``mdio``
     - pass
     -
     - 5 s
   * - ``lane_loss``
     - known miss, both lanes unaligned within 109 samples and relocked
       46 samples after the line came back
     - 5,258, 4
     - 21 s
   * - ``corrupted_model_input``
     - pass, 1,030 mismatching words against 0
     - 2,658, 1,030
     - 19 s

.. list-table:: Cases outside CI, commit 20d4b38
   :header-rows: 1

   * - Case
     - Result
     - Samples compared, mismatching words
     - Wall time
   * - ``bring_up_far_last``
     - pass
     - 2,658, 0
     - 30 s
   * - ``random_tables``
     - pass
     - 4,658, 0
     - 26 s
   * - ``random_tables_drift``
     - pass
     - 4,658, 0
     - 26 s
   * - ``full_table``
     - pass
     - 2,658, 0
     - 25 s
   * - ``keyframe_ramps``
     - pass
     - 6,658, 0
     - 27 s
   * - ``slot_reuse``
     - pass
     - 2,858, 0
     - 20 s
   * - ``saturation``
     - pass, SATURATION_COUNT[0] 3,890 as in the model
     - 4,897, 0
     - 33 s
   * - ``delays_edge_1``
     - pass
     - 2,859, 0
     - 20 s
   * - ``registers``
     - pass
     - 6,364, 0
     - 40 s
   * - ``counters``
     - pass, late 4, mismatch 1, blocked 1, as in the model
     - 8,558, 0
     - 36 s

The build took 6 minutes 27 seconds (5 minutes 51 seconds of CPU) and the CI
cases 4 minutes 57 seconds, so CI's ``top-test`` takes about 11.5 minutes on
the loaded machine, more than the 8 minutes we aimed at. The extended cases
took 4 minutes 43 seconds. The committed bench of 13 cases took 4 minutes 9
seconds to build on the same machine before it was loaded, and we have not
timed the new bench on an idle machine.

The new checks were each seen to fail on a planted fault in a copy of the
RTL outside the tree, the first three in commit 58cc12f and the MDC fault in
the RTL that added ``board_control``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``rgmii_rx`` takes every FCS as good
     - ``host_frames_drift``: the frame with a bad FCS is answered, and
       HOST_RX_ERRORS is one short
   * - ``host_engine`` never answers from the cache
     - ``host_frames_drift``: the repeated push runs twice and HOST_REPEATS
       stays zero. ``reset_eth_rx``: the retry runs the list again
   * - ``rgmii_tx`` leaves a 10-byte gap after a frame
     - ``host_frames_drift``: the answers that follow a long answer are
       flagged for their gap
   * - MDC at ``clk_ctrl`` divided by 28
     - ``mdio``: MDC period, high and low time errors

The checks of the lane words after a reset fail on the RTL of commit
852cc50, and they were also seen to fail on two faults planted in a copy of
the RTL outside the tree:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - commit 852cc50: the node lanes send the last receiver words from
       before a core reset again
     - ``reset_core`` (both resets) and ``domain_reset``: four data words
       on every node lane before the output of sample 0
   * - commit 852cc50: after a board reset the transmit lanes send MUTE and
       then data, with no SEARCH run
     - ``reset_board``: on every node lane after every reset a data word
       before any run of eight SEARCH words, and after five of the six
       resets four to six data words before the output of sample 0. After
       the fifth reset the lanes came up only 206 us after the clock
       restart, every node receive lane through provisional alignment
   * - SEARCH in place of MUTE during a core reset
     - ``reset_core``: three words other than MUTE on every lane
   * - bit 0 of Q flipped in three words of node lane 3, about 30 samples
       after a core reset
     - ``reset_core``: three data words that are not the restarted outputs

Keyframe counters
~~~~~~~~~~~~~~~~~

``counters`` runs in CI. On the RTL of commit b77adc6 it passes in 21 s of
wall time with LATE_COUNT 4, MISMATCH_COUNT 1 and BLOCKED_COUNT 1, as in the
model, and 8,558 samples compared without a mismatching word. Its clearing
checks fail on two faults planted in a copy of that RTL outside the tree:

.. list-table::
   :header-rows: 1

   * - Fault in ``keyframe_engine``
     - Caught by
   * - a write to MISMATCH_COUNT loads 1 instead of 0
     - ``counters``: MISMATCH_COUNT reads 1 after its own write and after
       the write to BLOCKED_COUNT
   * - the MISMATCH_COUNT clear decoded at 0x0109, LATE_COUNT's address
     - ``counters``: MISMATCH_COUNT reads 0 after the write to LATE_COUNT
       alone, against its count of 1

Core reset release
~~~~~~~~~~~~~~~~~~

``reset_release`` passes on the RTL of the layout in
``runs/receiver_strobe_layout``. Its resets come in the same order on every
run, because the bench places each release:

.. list-table:: ``reset_release``, resets in the order run
   :header-rows: 1

   * - Reset
     - Request released after the reference edge
     - Release cycle
     - Length (``led[0]`` low)
     - Output of sample 0 after the request
   * - 1
     - 0 cycles
     - 4
     - 0.96 us
     - 25 samples
   * - 2
     - 4 cycles
     - 0
     - 1.05 us
     - 27 samples
   * - 3
     - 3 cycles
     - 1
     - 1.10 us
     - 27 samples
   * - 4
     - 2 cycles
     - 2
     - 1.15 us
     - 28 samples
   * - 5
     - 1 cycle
     - 3
     - 1.15 us
     - 29 samples
   * - 6
     - 5 cycles
     - 5
     - 1.24 us
     - 31 samples

The case simulates 989 us in 33 s. On the same tree CI's ``top-test`` (the
15 cases and the corrupted-model check) took 6 minutes 21 seconds with the
build, while eight place-and-route runs shared the machine.

The checks of a kept word phase were seen to fail on four faults in copies
of the RTL outside the tree, each run with ``reset_release``,
``reset_core`` and ``domain_reset``. The first fails ``reset_release`` only,
and each of the other three fails all three cases:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - a receiver strobe for the window before sample 0, whatever its
       length
     - ``reset_release``, the reset released in cycle 0: on every node lane
       SEARCH 8 after SEARCH 2, and one data word before the output of
       sample 0. ``reset_core`` and ``domain_reset`` pass, because none of
       their releases falls in cycle 0
   * - the sample timer locks one cycle later after every core reset than
       at start-up
     - every node lane moved its word phase by four bits at the first core
       reset, with violations at the old offset, and the node lanes do not
       carry the noise sequence there
   * - the data word on the line at a core reset takes its last groups from
       the prepared register
     - node data words before the reset that are not the model's outputs
       (``reset_release``, ``domain_reset``), and on every export lane a
       data word that its source never sent
   * - an export lane resyncs its word to its source one group off after
       a core reset
     - violations on every export lane at the first reset, then MUTE missing
       during the second, a moved word phase and data words that the source
       never sent

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the bench with ``--coverage-line`` and runs every
case, in CI and outside it. A coverage build ends a failed case with
``$finish``, so the known misses count too. The run on commit 20d4b38
(``COVERAGE_TREE``, 20 minutes on the loaded machine) covered 2,205 of
2,282 lines of ``rtl/``, 96.6% against the 90% target. The committed bench
reached 75.1%, because the host port was never driven.

.. list-table:: Line coverage by file, commit 20d4b38, every case
   :header-rows: 1

   * - File
     - Lines
     - Covered
     - Percent
   * - ``rtl/capture/capture_buffer.v``
     - 104
     - 75
     - 72.1%
   * - ``rtl/control/async_fifo.v``
     - 12
     - 12
     - 100.0%
   * - ``rtl/control/board_control.v``
     - 70
     - 70
     - 100.0%
   * - ``rtl/control/control_regs.v``
     - 46
     - 43
     - 93.5%
   * - ``rtl/control/crc32_byte.v``
     - 6
     - 6
     - 100.0%
   * - ``rtl/control/fifo_flush.v``
     - 30
     - 30
     - 100.0%
   * - ``rtl/control/fifo_pointers.v``
     - 18
     - 18
     - 100.0%
   * - ``rtl/control/host_engine.v``
     - 157
     - 153
     - 97.5%
   * - ``rtl/control/host_port.v``
     - 9
     - 9
     - 100.0%
   * - ``rtl/control/mdio_master.v``
     - 37
     - 37
     - 100.0%
   * - ``rtl/control/packet_fifo.v``
     - 29
     - 29
     - 100.0%
   * - ``rtl/control/rgmii_rx.v``
     - 98
     - 95
     - 96.9%
   * - ``rtl/control/rgmii_tx.v``
     - 99
     - 92
     - 92.9%
   * - ``rtl/core/emulator_core.v``
     - 4
     - 4
     - 100.0%
   * - ``rtl/emulator_system.v``
     - 5
     - 5
     - 100.0%
   * - ``rtl/emulator_top.v``
     - 1
     - 1
     - 100.0%
   * - ``rtl/io/clock_reset.v``
     - 27
     - 27
     - 100.0%
   * - ``rtl/io/reset_sync.v``
     - 4
     - 4
     - 100.0%
   * - ``rtl/lane/lane_receive.v``
     - 161
     - 156
     - 96.9%
   * - ``rtl/lane/lane_transmit.v``
     - 66
     - 63
     - 95.5%
   * - ``rtl/lane/lanes.v``
     - 286
     - 273
     - 95.5%
   * - ``rtl/read/crossbar_pair.v``
     - 40
     - 40
     - 100.0%
   * - ``rtl/read/delay_copy.v``
     - 40
     - 40
     - 100.0%
   * - ``rtl/read/read_path.v``
     - 61
     - 60
     - 98.4%
   * - ``rtl/read/sample_timer.v``
     - 36
     - 35
     - 97.2%
   * - ``rtl/read/slot_loader.v``
     - 119
     - 116
     - 97.5%
   * - ``rtl/read/unit_control.v``
     - 36
     - 32
     - 88.9%
   * - ``rtl/tap/keyframe_engine.v``
     - 323
     - 323
     - 100.0%
   * - ``rtl/tap/noise_generator.v``
     - 41
     - 41
     - 100.0%
   * - ``rtl/tap/receiver_sum.v``
     - 50
     - 50
     - 100.0%
   * - ``rtl/tap/row_bus.v``
     - 3
     - 3
     - 100.0%
   * - ``rtl/tap/tap_lane.v``
     - 85
     - 85
     - 100.0%
   * - ``rtl/tap/tap_path.v``
     - 179
     - 178
     - 99.4%

Most of the lines left are in ``capture_buffer.v``, which no case drives
yet. The others are an underrun before a frame's first word in ``rgmii_tx``,
a copy abandoned on a receive flush in ``host_engine``, a core read lost to
a core reset in ``control_regs``, the source change and restart in
``unit_control.v`` and the request-alignment paths of the lanes. On commit
58cc12f, before the capture buffer, the same cases covered 97.8%.

Known misses
~~~~~~~~~~~~

These cases fail because the RTL differs from the interface or the
specification. They stay in CI as listed misses
(``tests/known_misses.tsv``).

.. list-table::
   :header-rows: 1

   * - Case
     - What the RTL does
   * - ``host_preamble``
     - ``rgmii_rx`` drops a frame with a wrong preamble byte, or without an
       SFD, in its ``DROP`` state without counting it. The interface counts
       every such frame in HOST_RX_ERRORS
   * - ``lane_loss``
     - A lost stream's units are muted from the sample after the word that
       declared the loss. The specification mutes samples ``n`` to
       ``n + 1023``, where ``n`` is that word's sample, so for one sample
       every tap that reads the stream still plays data received before the
       loss. With ``+loss_lag=1`` the model agrees with the RTL and the case
       passes
   * - ``reset_eth_tx``, ``domain_reset``
     - ``host_engine`` clears the response cache when the response FIFO
       flushes for a transmit reset. The interface keeps the cache through
       a transmit reset, so a retry after it should be answered from the
       cache. In the RTL the retry runs again, and the retry of a transmit
       DOMAIN_RESET write resets the transmit domain a second time

The bench also showed two points that the interface leaves open. A push
copies the staged gains over ``3 * SLOTS`` core cycles, and a gain written
in that time may or may not reach the pushed keyframe. One run of
``random_tables`` failed that way, so the bench now waits 4 us after a push
before it stages new gains. And a request that reaches the engine before the
transmit domain has left reset after power-up gets no answer, because its
answer meets the response FIFO's flush.

Not covered
-----------

The far ends do not align on requests, so a lane that never sees training
stays down, and request alignment is left to the lane testbench. Every far
end shares the chassis reference, so only RXC drifts against the emulator's
clocks. The receive reset alone is made by forcing its synchroniser, because
the image has no way to assert it without the control reset. No register
write is left in flight on the core bus when the control reset starts, so
dropping such writes is not checked. No case changes a unit's source to
another stream, sets STROBE_TRIM to another offset or writes ``H`` by hand.
The PHY's absent answer is tested at one address, and a control reset that
cuts an MDIO frame (a PLL losing lock) is not made. No case drives the
capture buffer. DOMAIN_RESET is tested for each domain alone, not for
several at once. The netlist smoke run has not been tried with this bench.
The main PLL never loses lock on its own in any case, and ``reset_board``
stands in for it, because both stop ``clk_core`` the same way. In
``reset_board`` every far end drops its alignment, so a far end that stays
aligned through a short board reset is not tested.
