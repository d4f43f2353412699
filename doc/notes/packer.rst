Table packer
============

The packer is a host-side Python tool in ``tools/packer``. It turns a link
table into the register writes that load the table into the shadow bank, or
it rejects the table and names every link it cannot place, with the reason.
It needs Python 3.11 and its standard library only, and runs from the
repository root as ``python3 -m tools.packer``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``place TABLE [--current FILE [--renew]] [--lanes 24|26] [--live STREAMS] -o FILE``
     - place a table, or print one line per link that cannot be placed
   * - ``check TABLE PLACEMENT [--current FILE [--renew]] [--live STREAMS]``
     - check a placement against every rule in the table of checks below
   * - ``random [--family F] [--lanes 24|26] [--live STREAMS] [--seed I] -o FILE``
     - write random table ``I`` of a family
   * - ``measure [--count N] [--jobs J] [--loads mix|source]``
     - place random tables and report the placement rate, or with
       ``--loads`` load an edited table over each placement

``STREAMS`` is a list such as ``0-9`` or ``0-13,16`` and defaults to all 18
streams. ``place`` also takes ``--attempts`` (default 1,500) and ``--seed``
(default 1), and the same input and seed always give the same file.
Without ``--lanes`` the lane count is taken from ``--current``, or is 24.
``measure`` runs every family, both lane counts and the live sets 0-17 and
0-9 unless ``--family``, ``--lanes`` or ``--live`` (repeatable) narrow it,
and writes its results to ``build/packer/measure``. With ``--loads`` it
places each random table, edits it and places the edited table twice over
the first placement, once incremental and once with ``--renew``, and checks
both. The ``mix`` edit drops one link, shifts the delays of another by one
sample, sends a third to another receiver and adds a new link in the room
left. The ``source`` edit gives one of the shortest links another live
source that stays within 33 reads. Loads have no required rate, so the run
fails only on a placement that the checker refuses.

.. list-table:: Exit status
   :header-rows: 1

   * - Status
     - ``place``
     - ``check``
     - ``measure``
   * - 0
     - placed, file written
     - placement legal
     - every case placed at least 95% and every placement passed the checker
   * - 1
     - unreadable input, with file and line
     - violations, one a line, or unreadable input
     - otherwise
   * - 2
     - rejected, one line per link, no file written
     -
     -
   * - 3
     - the placement failed its own check, no file written
     -
     -

File formats
------------

The link-table and placement file formats, with their rules and an
example, are in the interface. The host arms COMMIT itself once UNIT_SOURCE
reads back filled for every unit that changed, and passes the placement of
the loaded table as ``--current`` to the next load.

How a table is placed
---------------------

Slots, cells and buses
~~~~~~~~~~~~~~~~~~~~~~

The lanes of a DSP row sit on one or both read ports, so a row and window
cycle (a row-cycle, 18 in all) splits into at most two cells:

.. list-table:: Lanes per row and port
   :header-rows: 1

   * - Row
     - 24 lanes, port A
     - 24 lanes, port B
     - 26 lanes, port A
     - 26 lanes, port B
   * - 0
     - 8
     - 0
     - 9
     - 0
   * - 1
     - 4
     - 4
     - 4
     - 5
   * - 2
     - 0
     - 8
     - 0
     - 8

Two rules tie the cells together. A row-cycle carries at most one left
receiver (0 to 4) and one right receiver (5 to 9). In each window cycle a
port group can read each unit through three copies, or two in a cycle in
which one of its copies is written (port A in cycles 4 and 5, port B in
cycle 4). A stream held by one unit therefore gives at most 3 reads per port
group and cycle, and 33 a sample.

Take receiver 4 whose only link has eight taps from stream 6. No cell takes
more than three of them, so the link needs at least three port groups and
cycles, for instance 3 + 3 + 2. In each of those row-cycles receiver 4 takes
a few lanes and a right receiver must take the rest, because in a full table
every lane is used. This is what makes full tables hard. It is also why the
26-lane table ``tests/cases/packer/full-two-sources-26.table`` cannot be
placed at all: row 0 has nine lanes on port A, in cycles 4 and 5 a receiver
with two sources reads at most 2 + 2 of them, so two such receivers fill
eight of the nine lanes and two taps are left over.

A third rule works inside a port group. The read crossbar pairs the lanes of
each port group in order, so at 24 lanes it pairs lanes 0 and 1 up to 10 and
11 on port A and lanes 12 and 13 up to 22 and 23 on port B. In each window
cycle the two lanes of a pair must read different regions, where region
3c + floor(u / 6) holds copy c of unit u. Reads of one unit are always in
different regions, and so are reads of units in different thirds, so only
two units of one third through the same copy can clash. At 26 lanes the
pairs of lanes 8 and 9 and of lanes 17 and 18 straddle two DSP rows, and
lanes 12 and 25 have no partner.

Unit sources
~~~~~~~~~~~~

A unit that the active table reads keeps its source, because the hardware
refuses that write. Any other unit whose own stream is live holds that
stream. The remaining units are spare, and they are handed out one at a
time: first to a stream that needs more reads than its units' free copy
ports give, then to the stream with the most reads per free port, as long as
that stream has more than 12 reads per unit it holds. A spare unit that
already holds the wanted stream is taken first, so repeated loads do not
rewrite it. An import can take a spare unit too, because a unit's read
address follows the latency match of the stream it holds. With all 18
streams live there is no spare unit and a stream read more than 33 times
cannot be placed. With ten live streams every such stream gets a second
unit.

Bounds and reasons
~~~~~~~~~~~~~~~~~~

Before searching, the packer tests the conditions that no placement can
escape, in the order of the table below, and stops at the first that
fails.

.. list-table:: Rejections
   :header-rows: 1

   * - Cause
     - Example line
     - Links named
   * - table
     - ``link 1: source stream 14 is not live``
     - each link that breaks a table rule
   * - pairs
     - ``link 12: kept slot 19 reads region 4 like slot 13 of link 3, its
       read-crossbar pair in window cycle 1, and no other copy keeps them
       apart, so the table needs --renew``
     - each kept link with a slot that the loader would refuse
   * - reads
     - ``link 0: stream 3 needs 40 reads, 33 free on 1 unit``
     - the new links from that stream
   * - slots
     - ``link 0: the new and changed links need 152 taps, 144 slots are free``
     - every new or changed link
   * - receiver
     - ``link 4: no room for receiver 7: needs 30 taps, its buses and its
       sources' free copy ports allow 26``
     - the new links to that receiver
   * - buses
     - ``link 0: the left receivers need at least 20 DSP row and cycle pairs
       between them, 18 have a free left bus``
     - the new links to that side
   * - buses
     - ``link 0: the row buses can carry at most 154 of the 156 taps, because
       no two receivers can fill some DSP row and cycle``
     - every new or changed link
   * - search
     - ``link 0: no placement within the bus and copy-port rules after 1500
       attempts``
     - every new or changed link
   * - pairs
     - ``link 30: no placement after 1500 attempts: 1500 met the bus and
       copy-port rules but broke the read-crossbar pair rule, the last in
       port A window cycle 5, also with kept taps on other copies``
     - every new or changed link

The receiver bound adds, over the row-cycles whose bus on the receiver's
side is free or already the receiver's own, the lanes it could fill there
with its sources' free copy ports. The side bound counts, for each receiver,
the fewest row-cycles that hold its taps and adds them up for each side. The
row-bus bound adds, over all row-cycles, the most lanes that any left and
right pair could fill. A table that passes all three can still be
impossible, and then the search gives up and names every new or changed
link. There is no bound for the pair rule. When at least one attempt met
the bus and copy-port rules and then failed only on pairs, the cause is
given as pairs rather than search.

Search
~~~~~~

Each attempt walks the 18 row-cycles once. The rows and cycles are
shuffled and visited on a diagonal, so consecutive row-cycles differ in row
and in cycle and a receiver that spans a few of them spreads its reads over
several port groups and cycles. At each row-cycle:

#. A receiver that still has taps keeps its bus. An empty bus takes the
   receiver that lets the row-cycle be filled furthest, preferring the one
   whose taps are most concentrated on few sources. If the pair cannot fill
   the row-cycle, one of them is set aside for later in favour of a pair
   that can.
#. The lanes are split so that the left and right sides run out of taps
   together, and a split that finishes one receiver exactly is preferred.
#. Each receiver fills its cells from the source with the most taps left,
   within the free copy ports of that port group and cycle.

Lanes left empty count against the table's spare slots, and the attempt
stops as soon as they exceed them. In two attempts out of three a receiver
is limited only by its own reads of each stream, and reads of one stream by
several receivers in the same port group and cycle are resolved afterwards
by swapping taps between two cells of one receiver, along the shortest
chain of such swaps. The third attempt counts every receiver's reads from
the start, which suits sparse tables. A failed attempt is retried with new
random choices.

Lanes and copies
~~~~~~~~~~~~~~~~

An attempt that meets the bus and copy-port rules fixes, for each port
group and window cycle, how many lanes of each row every receiver takes and
which streams each receiver reads there. Within a row any lane can take any
of those reads, because all of them serve the same buses, and a read can
come through any free copy port of its stream. That freedom is used for the
pair rule. A small depth-first search fills the free lanes of the group pair
by pair. Each lane takes a read of its own row, or stays empty while its
row has spare lanes, through a copy port outside the region that its
partner reads (a kept entry, or the lane just set). Among the choices, the
region with the most free copy ports still wanted goes first, so both
copies of a busy third stay in supply for the pairs that follow. The search
backtracks when a lane has no choice. A run stops after 200 visited lanes,
and up to ten runs take the pairs in lane order, in reverse order and then
shuffled. If every run fails the attempt counts as failed and the next one
starts.

For example, take port A in window cycle 4 at 24 lanes, where only copies 1
and 2 can be read. Receiver 3 reads stream 8 twice in row 1 and receiver 6
reads streams 9 and 6 there (lanes 8 to 11), while row 0 reads streams 6 and
9 once more. Each of these streams has one unit, so its two reads use both
of its copies, in regions 4 and 7. If row 0 takes both of its reads of
streams 6 and 9 from region 4, row 1 is left with region 4 once and region 7
three times, and one of its two pairs reads region 7 twice. In lane order
that shows only after row 0 is full, and the first run of the table this
example comes from (``full/24/0-17/1``) ran out of its budget undoing
row 0. The reversed run fills row 1 first and needs no backtracking.

Over the random and edited tables that we tried, and 20,000 made-up port
groups, every port group on which all runs failed had no order at all, as a
search without a budget confirmed. Finally the taps of each link are
numbered in slot order, and ``place`` runs the checker on the result before
writing it.

Incremental loads
-----------------

With ``--current``, a link whose id, source, receiver and delay list (in
order) match the active table is kept. Its slots are written again with the
same lane, cycle, unit, receiver and delay, and with the new flag clear, so
its output stays bit-identical across the commit. Every slot of a new or
changed link has the new flag set. Kept links also fix the receivers on
their buses and use up their copy ports, so the new links are placed around
them. In a full table that leaves little room, because the freed slots
usually sit on buses that other receivers own, and such a load is often
rejected by the receiver bound. ``--renew`` then places every link anew
(all slots new) while still keeping the units that the active table reads.

Kept taps on other copies
~~~~~~~~~~~~~~~~~~~~~~~~~

A kept tap may read another copy of its own unit. Every copy of a unit
holds the same samples at the same addresses, and the tap keeps its slot,
unit, receiver and delay with the new flag clear, so its gain state and its
contribution to the receiver sum do not change. We use this freedom only for
the pair rule, and only when it is needed. Each attempt first fills its port
groups with every kept tap on its own copy, as described above. Only when
that fails are the port groups of the attempt filled again with kept lanes
free to change copy. For each port group the choices are tried with no move
first, then every single move, then every pair of moves and so on, up to
300 choices, so the first that works moves the fewest kept taps. The search
then goes on through its attempts and keeps the one with the fewest moves
in total, and stops early only at an attempt that needs none. The copy
search draws from its own random source, so the attempts themselves are
the same as without it.

Only some kept lanes can help: a lane whose partner is free, a lane that
reads a unit of a stream the group's new reads want, a lane in a clash,
and the lanes tied to these by a shared unit or a pair. Every choice still
meets every rule. A moved tap frees its old copy port and takes the new one,
never reads a copy in its write cycle, and stays in another region than its
partner.

For example, in ``full/24/0-17/0`` link 5 has one tap, in slot 134 (lane 22,
window cycle 2, port B), and the edit used in the tests gives it stream 2
instead of stream 14. The slot is the only free one, its partner lane 23
reads unit 4 through copy 2 (region 6), and kept slots 74 and 80 read unit
2 through copies 0 and 1. The only free copy port of stream 2 is copy 2,
also in region 6, so without moves no attempt succeeds. The packer moves
slot 74 (link 13, tap 2) from copy 0 to copy 2 and gives the new read copy
0, in region 0. In ``full/26/0-17/0`` the new read in slot 67 gets unit 17
through copy 2 after slot 13 (link 9, tap 0) moves from copy 2 to copy 1.

Moving copies is always enough for the pair rule. Fix which unit each lane
of a port group reads. Two lanes then need different copies only if they
read the same unit, or if they are partners and read units of one third.
In a window cycle with two readable copies no unit is read by more than two
lanes, so each lane has at most one neighbour of each kind, the constraints
form chains and even loops, and two copies always satisfy them. With three
copies each lane has at most three neighbours and no four lanes are all
tied to each other, so by Brooks' theorem three copies always suffice. An
attempt of an incremental load that meets the bus and copy-port rules
therefore fails on pairs only when the lane and copy searches run out of
their budgets.

``place`` prints one line for each moved tap after its summary, for example
``link 13 tap 2 kept in slot 74, moved from copy 0 to copy 2``, and the
placement file notes the old copy in the comment of the slot write::

    write 0x104a 0x000b90a1 link 13 tap 2           # SHADOW_SLOT[74], kept, copy 0 before

A table placed before the pair rule can have two kept entries of one pair
in one region. The loader would refuse the later slot, so one of the two
has to move to another copy. The packer treats this like any other port
group that needs a move, also when the load has no new link. If the copy
search finds no choice within its budget, the load is rejected with the
cause pairs, naming the link of the later slot, and ``--renew`` places it.

Checks
------

``check`` reads both files itself and shares no code with the placer apart
from its command line. It reports every violation of these rules:

.. list-table::
   :header-rows: 1

   * - Group
     - Rule
   * - table
     - the table rules of the interface, with the live streams given
   * - writes
     - exactly one TABLE_CLEAR first and one GENERATION last, then unit
       sources, then slots, no other address, no slot written twice,
       GENERATION equal to the table's generation in bits 15:8
   * - units
     - the units line equals the starting sources with the writes applied, a
       unit that the active table reads does not change, a unit whose own
       stream is live is not given another stream, every slot reads a unit
       that holds a live stream
   * - slots
     - enable set, bits 31:23 clear, fields in range, no copy port read in
       its write cycle, no copy port read twice in a cycle, at most one left
       and one right receiver per row-cycle, the two lanes of a
       read-crossbar pair in different regions in every window cycle (the
       report names both slots)
   * - coverage
     - every tap of every link placed exactly once, with the link's receiver,
       source and delay, and no slot for a tap that is not in the table
   * - incremental
     - an unchanged link keeps its slots and entries with new clear, apart
       from the copy field, and every slot of a new or changed link has new
       set (with ``--renew`` every slot is new)

A kept entry whose copy changed counts as unchanged, because every copy of a
unit holds the same samples, and its new copy is judged by the slot rules
like any other entry. A change to its slot, unit, receiver or delay, or a new
flag, is still reported.

Random tables and placement rate
--------------------------------

The random-table families and the measured placement rates are in the
specification. The seven search failures there (``full/24/0-17/`` 582, 5262
and 7048, ``full/26/0-17/`` 2922, 3680, 4024 and 7642) were each placed by
``place --seed 2 --attempts 15000`` in 753 to 6,281 attempts, so they only
miss the default budget. The full measurement took 1,452 attempts at most
for one table. Both figures are the same with the pair rule.

The pair rule cost no table. On the first 1,000 tables of every case, each
table took the same number of attempts with the rule as without it, so no
attempt that met the bus and copy-port rules failed on pairs, and the lane
search added 3 to 6 ms a table. The ascending assignment that it replaced
broke the rule in every placed full table and in 66% to 84% of the others
(``runs/packer_measure``).

Incremental loads are measured with ``measure --loads``. Over 1,000 full
and 1,000 uniform tables a case, each with one of its shortest links given
another source, every one of the 32 loads that the pair rule used to reject
is placed with one or two kept taps on another copy, and every other outcome
is as before (``runs/packer_measure``).

For CI, ``measure --count 2000`` runs the same twelve cases on 2,000 tables
each. It took 72 s on four cores before the pair rule, and 204 s with it on
four cores of a shared machine under heavy load, so the two times cannot be
compared. The full run stays a separate job.

Tests
-----

``python3 -m pytest tests/packer`` places every example in
``tests/cases/packer`` and compares the outcome with
``tests/cases/packer/expected.txt``, checks the rejection lines, the
incremental and renewed loads of ``incremental-base.table`` and
``incremental-next.table``, and breaks one rule at a time in a valid
placement to show that the checker reports each. It also shows that
``measure`` fails on a rate below 95% and on a placement that the checker
rejects. The eighteen-link examples (``full-18x8-*``) are 144-tap tables of
one eight-tap link per stream with at most two links per receiver.

The pair rule has tests of its own. Random tables at 24 and 26 lanes keep
every pair apart. A full table whose one-tap link gets a new source must put
the new read outside the region of the kept partner, also on a pair that
straddles two rows at 26 lanes, and there no kept tap moves. A clash planted
on lanes 2 and 3, 8 and 9 or 17 and 18 is reported by the checker with both
slots. The tables for these tests are drawn from the random families inside
the tests, so they follow any change of the placer.

Kept taps on other copies are tested on the two examples above
(``full/24/0-17/0`` slot 134 and ``full/26/0-17/0`` slot 67). Each load
moves exactly one kept tap, every other kept entry is written again
unchanged, and ``place`` and the placement file name the moved tap. A
hand-made table puts its only new read on lane 0 in window cycle 4, where
every single move breaks a rule (the other copy is being written or is
read by another lane, or the move puts a kept pair in one region), and the
packer makes two moves instead. Two kept entries of one pair in one region
are separated by one move, and with the copy search disabled both that load
and the blocked one are rejected with the cause pairs. The checker accepts
a legal copy change of a kept tap, reports one that reads a copy in its
write cycle, takes a used port or meets its partner's region, and still
reports a kept entry whose delay, receiver or unit changed along with its
copy.
