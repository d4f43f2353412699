Release checks
==============

Four checks on the whole design run at a release rather than in CI,
because each takes from a minute to an hour. The four-state run shows that
no control output is unknown once the resets have ended, the netlist smoke
test runs the top-level testbench's ``smoke`` case on the synthesized
``emulator_system``, and the coverage run measures how many RTL lines the
top-level testbench reaches. ``make sta`` checks hold and every clock
crossing on a routed seed against ``doc/crossings.tsv``, and is described
in ``doc/notes/sta.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Sources
     - Build folder
     - Run time
   * - ``make fourstate``
     - ``tb/fourstate/``
     - ``build/fourstate/``
     - about 1.5 minutes
   * - ``make netlist-smoke``
     - ``tb/gate/``
     - ``build/gate/``
     - about 50 minutes with 8 compiler jobs on a loaded machine
   * - ``make coverage``
     - ``coverage`` target of ``tb/top/Makefile``
     - ``build/coverage/``
     - about 20 minutes
   * - ``make sta``
     - ``tools/sta/``, ``doc/crossings.tsv``
     - the routed seed's folder
     - 3 s on the system trial, 27 s on a random design of the full size

Four-state run
--------------

``tb/fourstate/fourstate_tb.v`` runs ``emulator_system`` in Icarus
(``iverilog -g2012``) on the clock and I/O models in ``tb/ecp5/``. We
simulate the RTL branch, without ``SYNTHESIS``. The synthesis branches only
swap in hand-placed ``CCU2C`` and ``MULT18X18D`` cells, and those are
exercised by the netlist smoke test.

The bench runs the 20 MHz reference from time zero and holds the board
reset for 1 µs. Every lane is looped back (node ports to themselves, mesh A
to mesh B and back), so the receivers see the emulator's own training
words. A transmit bit that is unknown arrives as 0, because a real line is
never unknown and we want the check to point at the transmitter. Once the
core, control and Ethernet transmit domains are all out of reset, the bench
waits 2 µs and then opens the check window. In the window it reads
ID, writes and reads back SCRATCH, and reads CORE_CONTROL, whose value
after configuration is 0x2, and watches for 10 µs more.

The watched signals are sampled 100 ps after every edge of ``clk_edge``.
Every output of the main PLL lies on its VCO grid, so at that point every
register output has settled. A signal fails if any sample in the window is
X or Z.

.. list-table:: Watched signals
   :header-rows: 1

   * - Group
     - Signals
   * - pins
     - ``node_tx``, ``mesh_a_tx``, ``mesh_b_tx``, ``led``
   * - register port
     - ``reg_ready``, ``reg_read_valid``
   * - resets
     - ``reset_ctrl``, ``reset_eth_tx``, ``reset_core``, ``gear_reset_left``,
       ``gear_reset_right``, ``sequence_reset``
   * - core to I/O cells
     - ``tx_bits``, ``delay_load``, ``delay_move``, ``delay_direction``
   * - other
     - ``strobe_reference``, core bus ``bus_valid`` and ``bus_write``, the
       five clock outputs

The bench also checks that all three domains leave reset within 20 µs and
that the three reads return ID (0x43454D55), the SCRATCH value and 0x2. It
prints one line per check and ``N passed, M failed``, and exits non-zero on
any failure.

``make fourstate`` first runs the bench with ``+plant_x``, which sets the
heartbeat counter unknown just after the control reset. That is what a
counter without a reset would look like, and the run must fail on ``led``.
The target then runs the clean bench.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Failing checks
   * - ``+plant_x``
     - 17 passed, 3 failed (as required)
     - ``led`` unknown from 9,791.8 ns, and the two below
   * - clean
     - 18 passed, 2 failed
     - ``reg_ready`` unknown from 9,900.1 ns, CORE_CONTROL read never
       accepted
   * - clean, with the ``fifo_flush`` fix below
     - 20 passed, 0 failed
     -

Every pin, reset and clock is known throughout the window, and ID and
SCRATCH read correctly. The first access to a core register finds
``reg_ready`` unknown, and it stays unknown for as long as a core address is
on the bus, so the read is never accepted.

The cause is the reset handshake of the command FIFO in ``control_regs``.
In ``fifo_flush`` the two echo flops take no value at reset, by design, so
that an old echo cannot pair with a new hold, and ``hold`` is raised at
reset only while the echo is low. When the control side leaves reset, the
core clock has not started yet, so the control side's copy of the core's
``hold`` is unknown. The core side then leaves reset with its echo flops
unknown, so its ``hold`` never becomes known, and the two sides keep each
other unknown. ``write_flush`` of the command FIFO stays X, and
``reg_ready`` with it. In the device every flop is cleared at
configuration, so the loop never starts. The Verilator testbench
(``--x-initial fast``) starts every flop at a known value and does not see
it either. Declaring ``hold``, ``echo_meta`` and ``acknowledge`` with an
initial value of 0, which Yosys carries into the flops' initial state,
removes the failure. We tried this on a copy of ``fifo_flush.v`` outside
the tree (third row above). With the same copy the planted run fails on
``led`` alone.

The planted run on the present RTL also fails on ``reg_ready`` and
CORE_CONTROL, for the same reason.

Netlist smoke test
------------------

``tb/gate/Makefile`` synthesizes ``emulator_system`` the same way as
``flow/synth.sh`` (``read_verilog -DSYNTHESIS``, ``synth_ecp5 -nowidelut``),
but with ``emulator_system`` on top, because the top-level testbench drives
it. Yosys keeps ``$scopeinfo`` cells after flattening. They carry no logic
and have no model, so they are deleted. The internal nets and cells are
then renamed to short private names (``rename -hide``), and the netlist is
written with ``write_verilog -noattr`` to ``build/gate/emulator_system.v``.
The ports keep their names, and the bench reaches nothing else.

.. list-table:: Cells in the netlist of commit 58cc12f
   :header-rows: 1

   * - Cell
     - Count
     - Simulation model
   * - ``LUT4``
     - 45,316
     - Yosys ``cells_sim.v``
   * - ``TRELLIS_FF``
     - 40,583
     - Yosys ``cells_sim.v``
   * - ``CCU2C``
     - 5,438
     - Yosys ``cells_sim.v``
   * - ``TRELLIS_DPR16X4``
     - 1,480
     - Yosys ``cells_sim.v``
   * - ``DP16KD``
     - 115
     - ``tb/gate/DP16KD.v``
   * - ``MULT18X18D``
     - 106
     - ``tb/gate/MULT18X18D.v``
   * - ``EHXPLLL``, ``CLKDIVF``, ``ECLKSYNCB``, ``ECLKBRIDGECS``,
       ``DELAYF``, ``IDDRX2F``, ``ODDRX2F``
     - 2, 1, 1, 1, 18, 18, 18
     - ``tb/ecp5/``

Cell models
~~~~~~~~~~~

The Yosys models are used where Yosys installs them (``yosys-config
--datdir``). ``cells_sim.v`` pulls in its helpers by relative path, which
Verilator does not search, so the target expands it with ``verilator -E``
into ``build/gate/ecp5_cells.v`` at build time. Yosys has only a black box
for ``MULT18X18D``. Its ``DP16KD`` declares the ports and parameters but
drives no output, so the target cuts it out of the expanded file and fails
if it is still there. Both cells are modelled in ``tb/gate/``.

``tb/gate/MULT18X18D.v`` covers the parallel multiply with its input,
pipeline and output registers, clock, enable and reset selection and
synchronous reset, and stops the simulation if the bypass, the shift inputs
or asynchronous resets are used. ``make -C tb/gate multiplier`` checks it.
It runs ``registered_multiplier`` with and without ``SYNTHESIS`` in Icarus,
with and without input registers, for 20,000 cycles of random samples,
gains and clears, and the products must be equal. A third run flips one
gain bit on one cycle and must differ.

``tb/gate/DP16KD.v`` covers the settings that the Yosys block RAM mapping
writes: both ports 9 or 18 bits wide with byte enables on ``ADx[1:0]``, or
36 bits with port A writing and port B reading, no output register, each of
the three write modes, clock enables, chip selects, clock inversion and
synchronous or asynchronous output reset, and the ``INITVAL`` contents. It
stops the simulation on other widths or on output registers. A read on one
port in the cycle the other port writes the same word returns the old word.
The device does not promise this, and the design never does it.

``make -C tb/gate memory`` checks the model. ``tb/gate/memory_trial.v``
holds the four memory shapes of the emulator: a delay line of 1,024 by 24
bits with a read-write and a read port, as in ``delay_copy``, and the
keyframe ring (2,048 by 22 and 18 bits) and targets (256 by 22 and 18 bits)
with a read enable, as in ``keyframe_engine``. Yosys maps them to the same
three ``DP16KD`` settings as in the emulator (18, 9 and 36 bits, read before
write), and the target fails if one of them is missing. The bench fills
every word, runs 20,000 cycles of random writes and reads, writes one word
and reads every word back. The RTL and the netlist with the model must give
the same 22,050 lines of output, and a run with one written bit flipped
must differ. The check was also seen to fail with two faults planted in a
copy of the model, read before write turned into no change and the two
byte enables swapped.

Build
~~~~~

The target builds the testbench itself rather than through
``tb/top/Makefile``, whose settings compile one file at a time. It asks
``tb/top/Makefile`` for its sources and Verilator options, so the two builds
stay alike, and replaces ``-j 1 --output-groups 0`` by ``JOBS`` groups (8 by
default). It stops if that setting is no longer there. Verilator writes
about 1,200 small C++ files for the netlist, and each of them includes the
class header of the whole design, so with one file per compiler run most of
the time goes into reading that header. Hiding the internal names halves the
header (25.5 MB to 13.7 MB), and the groups make it 16 compiler runs instead
of about 1,200. ``TIMEOUT`` (3,600 s by default) bounds the simulation.

Result
~~~~~~

The netlist was synthesized from commit 58cc12f, with only a testbench
Makefile changed in the tree at that moment. The tree was in flux, with
the control, tap, lane and read-path RTL being edited, so the netlist was
simulated with the testbench of the same commit, taken with ``git archive``
into a separate folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Smoke case
   * - full names, ``tb/top`` settings, one job
     - 1,081 files, about 8.5 s each, stopped after 14 files
     - not run
   * - hidden names, 8 groups, Yosys ``DP16KD``, split 20,000 and 1,000
     - 16.5 minutes (4 to translate, 12 to compile)
     - fails, 4,138 of 4,140 receiver words wrong
   * - ``make netlist-smoke`` as it is now, with ``tb/gate/DP16KD.v``
     - 31.5 minutes (10.5 to translate, 21 to compile)
     - passes in 129 s, 0 of 4,140 words wrong

The first run of the smoke case failed. Lane alignment, latency matching,
mesh forwarding and the output offset were the same as in the RTL, but the
receiver sums were wrong:

.. code-block:: text

    [2158] LATENCY_MATCH 00000601: H in use 1, measured 2
    input offsets: output n + 94, node words n + 83, imports n + 83 (2998 mismatching receiver words)
    [4511] pin to pin, zero-delay tap: local 638.000 ns, import from its mesh pin 465.000 ns, one hop 538.000 ns
    compared 414 samples x 10 receivers: 4138 mismatching words, 0 missing
    CASE smoke FAIL: 2 errors

The RTL build of the same commit passes the case in 9 s, with 388.0 ns
local and one hop. Everything that differs passes through block RAM (the
delay lines and the keyframe store), and the Yosys ``DP16KD`` has no
behaviour, so the netlist was not at fault. With ``tb/gate/DP16KD.v`` the
case passes:

.. code-block:: text

    input offsets: output n + 94, node words n + 88, imports n + 86 (0 mismatching receiver words)
    [4511] pin to pin, zero-delay tap: local 388.000 ns, import from its mesh pin 315.000 ns, one hop 388.000 ns
    compared 414 samples x 10 receivers: 0 mismatching words, 0 missing
    CASE smoke PASS
    - Verilator: $finish at 226us; walltime 128.600 s; speed 2.653 us/s

The whole target took 52 minutes 25 seconds of wall time with a load
average of 18 to 42 on the 15-core machine: 3 minutes for the two model
checks, 15.7 for synthesis, 31.5 for the simulator and 2 for the case. The
simulator runs at 2.65 µs of simulated time a second, a tenth of the RTL
build's speed. The two builds in the table ran under different loads and
with different file splits, so their times do not compare the settings.

Line coverage
-------------

``make coverage`` builds the top-level testbench again with
``--coverage-line`` in ``build/coverage/obj`` and runs every case of
``run_cases.py`` and the ``smoke`` case, one process each, without the
corrupted-model check. Each case writes its own data file
(``+verilator+coverage+file+``), and ``verilator_coverage`` merges them into
``merged.dat``, writes ``merged.info`` (lcov) and an annotated copy of every
source in ``build/coverage/annotated/``. A case that fails still counts, and
a case that writes no data fails the target.

The top-level testbench drives ``emulator_top`` through its pins, so the
host port is covered with the rest. The target prints a table per file and
per block to ``build/coverage/summary.txt`` and fails below 90%.
``COVERAGE_TREE=`` measures another checkout, and the runner raises the
stack limit for the coverage binary, which overflows the default 8 MB.

Result
~~~~~~

At commit 20d4b38 the top-level testbench covers 2,205 of the 2,282 lines
of ``rtl/`` that carry a coverage point (96.6%), in about 20 minutes on a
loaded machine. The per-file table and the uncovered lines are in
``doc/notes/top_tb.rst``. Before the capture buffer (commit 58cc12f) the
figure was 97.8%.

The figure is reproduced with ``make coverage`` from the top of the
checkout.
