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
cycle the two lanes of a pair must read different copies (EBR rows),
whichever units they read. Two reads of one unit already differ in copy, so
the rule only constrains partners that read different units. In a window
cycle with two readable copies every full pair reads one of each, and a full
port group of 12 lanes then takes exactly six reads through each copy. At 26
lanes the pairs of lanes 8 and 9 and of lanes 17 and 18 straddle two DSP
rows, and lanes 12 and 25 have no partner. An earlier form of the rule only
kept apart reads of one region (copy c of units 0 to 5, 6 to 11 or 12 to
17), and the figures below compare with that region rule.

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
     - ``link 15: kept slot 6 reads copy 0 like slot 0 of link 30, its
       read-crossbar pair in window cycle 0, and no choice of copies
       separates them, so the table needs --renew``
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
   * - search
     - ``link 17: no placement after 1500 attempts: the copy search stopped
       at its limit of 20,000 states in 1500 of them, the last in port B
       window cycle 4``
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
link. There is no bound for the pair rule, and none is needed, because an
attempt that meets the bus and copy-port rules can always be given lanes
and copies that keep the pair rule (see below). The cause pairs after the
search is therefore only given when the copy search has proved that no
attempt had such a choice, and a copy search that stops at its limit of
states gives the cause search instead.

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
row has spare lanes, through a copy other than the one its partner reads (a
kept entry, or the lane just set). Among the choices, the copy with the most
free ports of the streams still wanted goes first, so the pairs that follow
keep a choice of copies. The search backtracks when a lane has no choice. A
run stops after 200 visited lanes, and up to ten runs take the pairs in lane
order, in reverse order and then shuffled. If every run fails, the group
goes to the exhaustive copy search described under incremental loads,
which with no kept lanes only chooses the lanes and copies of the new
reads.

For example, take port B in window cycle 4 at 24 lanes, where only copies 0
and 2 can be read, in the random table ``full/24/0-17/220``. Row 1 (lanes 12
to 15, two pairs) carries receiver 9 with one read each of streams 9, 13, 15
and 10. Row 2 (lanes 16 to 23, four pairs) carries receiver 4 with two reads
of stream 12 and receiver 6 with two reads each of streams 17 and 5 and one
each of streams 10 and 15. Every stream has one unit, so the pairs of reads
of streams 12, 17 and 5 take three reads through each copy, and row 2 can
only be filled if streams 10 and 15 also read different copies there. Row 1
must therefore read streams 10 and 15 through different copies, which lane
order only finds out after row 1 is set. The first run ran out of its
budget, and the reversed run, which fills row 2 first, found an order.

On the first 500 tables of every case (67,679 port groups) the first run
failed on 8 port groups and the reversed run placed each of them, against 1
port group under the region rule. Finally the taps of each link are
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
that fails are the port groups of the attempt filled again by the copy
search, in which kept lanes may change copy. The packer then goes on
through its attempts and keeps the one with the fewest moves in total, and
stops early only at an attempt that needs none (or, for kept pairs on one
copy, one move per pair). The copy search makes no random choices, and the
lane order inside it draws from its own random source, so the attempts
themselves are the same as without it.

The copy search takes one port group in one window cycle and is exhaustive.
It first tries the lane order with every kept tap on its own copy. If that
fails, it visits the pairs of the group one at a time, the pairs with kept
lanes first, and gives every lane one of these:

* a free lane, a read of its own row (receiver, stream and copy) or nothing
  while its row has spare lanes
* a kept lane, one of the readable copies of its own unit

and never the copy that the other lane of the pair has just taken. Within a
copy the units of one stream are alike, so the units of the new reads are
only picked at the end. Between two pairs the search is therefore fully
described by the lanes each receiver still needs in each row, the reads
still wanted from each stream and the free ports of each stream and copy.
Every such state that failed is remembered with the moves that it had to
spare, and it is not entered again with as few. A state is also dropped at
once when a stream wants more reads, counting its kept lanes still to come,
than it has free ports. The moves allowed start at the number of kept pairs
on one copy and grow by one until a placement is found, so the first one
found moves the fewest kept taps in the group. A moved tap frees its old
copy port and takes the new one, never reads a copy in its write cycle, and
never reads the copy that its partner reads.

The search stops after 20,000 states in one group (``COPY_STATES`` in
``placer.py``), which takes about 3 s. An attempt whose group reaches the
limit counts as failed, and when no attempt succeeds the load is rejected
with the cause search and a line that names the limit. It is not rejected
with the cause pairs, because a search that stopped has proved nothing. In
the runs below no search came near the limit. The most states visited in
one group were 75 in the reloads of region-rule placements, 50 in the
loads chosen because they need a move and 44 in the ``source`` loads,
counted by wrapping the search with a profiling hook during the same
commands.

For example, in ``full/24/0-17/0`` link 21 has one tap, in slot 123 (lane
20, window cycle 3, port B), and the edit used in the tests gives it stream
16 instead of stream 3. The slot is the only free one, its partner lane 21
reads unit 8 through copy 1 (slot 129), and kept slots 75 and 93 read unit
16 through copies 0 and 2. The only free copy port of stream 16 is copy 1,
the partner's copy, so without moves no attempt succeeds. The packer moves
slot 129 (link 4, tap 5) from copy 1 to copy 0 and gives the new read copy
1. In ``full/26/0-17/1`` the new read in slot 136 (window cycle 4, port B)
gets unit 17 through copy 2 after its partner, slot 130 (link 29, tap 1),
moves from copy 2 to copy 0.

A move can force the next one. In ``full/24/0-17/1`` the tests give link
17, whose one tap sits in lane 18 in window cycle 4 on port B, stream 6
instead of stream 3. Only copies 0 and 2 can be read there, and lane 13
already reads unit 6 through copy 2, so the new read takes copy 0. Its
partner, lane 19, then has to leave copy 0 for copy 2, which lane 16 reads
from the same unit (2), so lane 16 goes to copy 0. Lane 16's partner, lane
17, has to go to copy 2, held by lane 20 for unit 13, and lane 20's partner
lane 21 finally moves from copy 0 to copy 2. That is five moves (slots 100,
106, 118, 124 and 130), and the search finds them after the bounds of zero
to four moves have failed. The enumeration of move sets that the packer
used before gave up after 300 choices and rejected this load with the cause
pairs.

Moving copies is always enough for the pair rule. Fix which unit each lane
of a port group reads. Two lanes then need different copies only if they
read the same unit or are partners. In a window cycle with two readable
copies no unit is read by more than two lanes, so each lane has at most one
neighbour of each kind, the constraints form chains and even loops, and two
copies always satisfy them. With three copies each lane has at most three
neighbours and no four lanes are all tied to each other, so by Brooks'
theorem three copies always suffice. An attempt of an incremental load that
meets the bus and copy-port rules therefore always has a choice of lanes
and copies, and the copy search finds it unless it stops at its limit.

``place`` prints one line for each moved tap after its summary, for example
``link 4 tap 5 kept in slot 129, moved from copy 1 to copy 0``, and the
placement file notes the old copy in the comment of the slot write::

    write 0x1081 0x003f2221 link 4 tap 5            # SHADOW_SLOT[129], kept, copy 1 before

A table placed under the region rule, or under no pair rule, can have two
kept entries of one pair on one copy. The loader would refuse the later
slot, so one of the two has to move to another copy. The packer treats this
like any other port group that needs a move, also when the load has no new
link. If the copy search finds no choice, the load is rejected with the
cause pairs, naming the link of the later slot, and ``--renew`` places it.
If it stops at its limit, the same line is given with the cause search.

We placed the first 20 tables of each ``full`` and ``uniform`` case with
the packer of the region rule (``python3 -m tools.packer place`` at commit
6cb44ed) and loaded each unchanged table over its own placement with
``python3 -m tools.packer place TABLE --current PLACEMENT``. All 160 loads
were placed, moving up to 44 kept taps in at most 0.03 s each, and every
placement passed the checker. The enumeration with its budget of 300
choices placed only 54 of them (2 full and 52 uniform) and rejected the
others with the cause pairs. A fresh table is not affected, and neither
are the loads over placements of this packer below.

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
       read-crossbar pair on different copies in every window cycle (the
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
specification. With the pair rule on copies, ``python3 -m tools.packer
measure --count 10000 --jobs 6`` placed exactly the same number of tables in
every case as with the region rule, from 98.73% (``full``, 26 lanes, 18
live streams) to 100%. It rejected 232 tables for reads, 7 for the search
budget and 1 for the buses, took 1,452 attempts at most for one table, and
every placement passed the checker. The run took 499 s on six cores of a
shared machine. The seven search failures (``full/24/0-17/`` 582, 5262 and
7048, ``full/26/0-17/`` 2922, 3680, 4024 and 7642) were each placed by
``place --seed 2 --attempts 15000`` in 753 to 6,281 attempts, so they only
miss the default budget.

The change of rule cost no table. We placed the first 1,000 tables of every
case with the packer of the region rule and with this one, and every table
had the same outcome and took the same number of attempts, so no attempt
that met the bus and copy-port rules failed on pairs. Judged by the new
checker, the placements of the region rule broke the copy rule in every
placed ``full`` table and in 83% to 100% of the others.

Incremental loads are measured with ``measure --loads``. ``python3 -m
tools.packer measure --loads source --count 1000 --family full,uniform
--jobs 4`` placed 917, 972, 891 and 962 loads of full tables and 995, 997,
994 and 996 of uniform ones. That is the same as with the region rule apart
from one more in ``full`` at 24 lanes with ten live streams. None was
rejected for pairs, and every placement passed the checker. Kept taps moved
in 27 to 42 loads of each full case, against 3 to 12 with the region rule,
and at most four taps in one load. ``measure --loads mix --count 200
--family full,uniform --jobs 4`` placed 11, 14, 9 and 20 full loads and 180,
183, 170 and 188 uniform ones. The one load fewer than with the region rule
(``full/24/0-17/49``) fails the receiver bound, because its first placement
has a tap of link 27 in another row and the edit frees that lane.

The exhaustive copy search changed none of these outcomes. We ran each
command with the enumeration of move sets (budget 300) and with the
exhaustive search, back to back on four cores of a shared machine, and
every rejection list and every count of moved taps was the same. The loads
that need a move are rare in these runs, so the last two rows of the table
come from loads chosen for it. One row takes every load that the kept-copy
test selects (a one-tap link of a ``full`` table gets another source, and
only the pair rule blocks every free read) from the first 40 tables at each
lane count with all streams live, each placed with ``python3 -m
tools.packer place TABLE --current PLACEMENT`` and judged by the
independent checker of the tests. The other row is the region-rule reloads
above.

.. list-table:: Budgeted enumeration and exhaustive copy search
   :header-rows: 1

   * - Run
     - Enumeration
     - Exhaustive search
   * - ``measure --count 2000 --jobs 4``
     - 98.80% to 100%, 119 s
     - same tables placed, 95 s
   * - ``measure --loads source --count 1000 --family full,uniform --jobs 4``
     - 917, 972, 891, 962 and 995, 997, 994, 996 loaded, 129 s
     - same loads, 119 s
   * - ``measure --loads mix --count 200 --family full,uniform --jobs 4``
     - 11, 14, 9, 20 and 180, 183, 170, 188 loaded, 21 s
     - same loads, 24 s
   * - 107 loads at 24 lanes that need a move
     - 105 placed, 2 rejected for pairs
     - 107 placed, up to 5 moves
   * - 81 loads at 26 lanes that need a move
     - 81 placed, up to 4 moves
     - 81 placed, up to 4 moves
   * - 160 region-rule reloads
     - 54 placed, 106 rejected for pairs
     - 160 placed, up to 44 moves

The two loads that the enumeration rejected are ``full/24/0-17/1`` with
link 17 on stream 6 (the chain above) and ``full/24/0-17/34`` with link 9
on stream 13, which also needs five moves. With the exhaustive search no
load in any of these runs was rejected for pairs, and every placement passed
the checker. The wall times
move both ways between the two searches, which is the load of the shared
machine. The exhaustive part of the copy search ran for only 172 of the
8,000 tables of the ``source`` run and 23 of the 1,600 of the ``mix`` run,
counting the first placement and the incremental load of each.

For CI, ``measure --count 2000 --jobs 4`` runs the same twelve cases on
2,000 tables each. It gave 98.80% to 100% with the same counts as the region
rule, and with the exhaustive copy search in 95 s on four cores of a shared
machine. The full run stays a separate job.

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
the new read on another copy than the kept partner, also on a pair that
straddles two rows at 26 lanes, and there no kept tap moves. A clash planted
on lanes 2 and 3, 8 and 9 or 17 and 18 is reported by the checker with both
slots. The tables for these tests are drawn from the random families inside
the tests, so they follow any change of the placer.

Kept taps on other copies are tested on the two examples above
(``full/24/0-17/0`` slot 123 and ``full/26/0-17/1`` slot 136). Each load
moves exactly one kept tap, every other kept entry is written again
unchanged, and ``place`` and the placement file name the moved tap. A
hand-made table puts its only new read on lane 0 in window cycle 4, where
every single move breaks a rule (the other copy is being written or is
read by another lane, or the move puts a kept pair on one copy), and the
packer makes two moves instead. Two kept entries of one pair on one copy
are separated by one move, and with the copy search disabled both that load
and the blocked one are rejected with the cause pairs. The checker accepts
a legal copy change of a kept tap, reports one that reads a copy in its
write cycle, takes a used port or reads its partner's copy, and still
reports a kept entry whose delay, receiver or unit changed along with its
copy. ``tests/packer_spec`` places, at each lane count, the first two loads
over ``full`` tables 0 to 9 that need a move and judges them with its own
checker. At 24 lanes the second of them is the five-move chain above.
