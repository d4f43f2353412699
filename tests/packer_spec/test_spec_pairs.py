"""Read-crossbar pairs: the two lanes of a pair never read one copy in a window cycle."""
import multiprocessing
from collections import Counter

import pytest

import spec_packer
import spec_rules
from spec_packer import BUILD, run_here, workdir
from test_spec_random import JOBS, load_over_random, place_random

# Live sets that put every read into few units. With streams 12 to 17 each
# stream has its own unit only, so every read falls in the last third of the units.
CONCENTRATED = [(lanes, family, live) for lanes in (24, 26)
                for family, live in (("uniform", "12-17"), ("full", "0-5"))]
# Loads over a full table are mostly rejected for want of room, so the loads use uniform tables.
CONCENTRATED_LOADS = [(lanes, "uniform", live) for lanes in (24, 26) for live in ("12-17", "0-5")]
COUNT = 60
INCREMENTAL_COUNT = 20
FIRST_SEED = 40000  # clear of the seeds of test_spec_random and the packer measurement


def case_names(cases):
    return [f"{lanes}-lanes-{family}-live-{live}" for lanes, family, live in cases]


def test_partners():
    pairs_24 = {lane: spec_rules.pair_partner(lane, 24) for lane in range(24)}
    assert pairs_24[0] == 1 and pairs_24[11] == 10 and pairs_24[12] == 13 and pairs_24[23] == 22
    pairs_26 = {lane: spec_rules.pair_partner(lane, 26) for lane in range(26)}
    assert pairs_26[11] == 10 and pairs_26[12] is None
    assert pairs_26[13] == 14 and pairs_26[24] == 23 and pairs_26[25] is None
    assert all(pairs_26[partner] == lane for lane, partner in pairs_26.items() if partner is not None)


# Hand-made placements of one-tap links: (lane, cycle, source, receiver, unit, copy)

def hand_made(lanes, reads, units=None, generation=1):
    units = list(range(spec_rules.UNITS)) if units is None else units
    table = [f"generation {generation}"]
    placement = [f"lanes {lanes}", "units " + " ".join(map(str, units)), "write 0x0106 0x00000000"]
    placement += [f"write 0x{spec_rules.UNIT_SOURCE + unit:04x} 0x{stream:08x}"
                  for unit, stream in enumerate(units) if stream != unit]
    for ident, (lane, cycle, source, receiver, unit, copy) in enumerate(sorted(reads), 1):
        delay = 10 * ident
        table.append(f"{ident} {source} {receiver} {delay}")
        entry = spec_rules.Entry(enable=1, new=1, receiver=receiver, unit=unit, copy=copy,
                                 delay=delay, high=0)
        placement.append(f"write 0x{spec_rules.SHADOW_SLOT + 6 * lane + cycle:04x} "
                         f"0x{spec_rules.encode(entry):08x} link {ident} tap 0")
    placement.append(f"write 0x{spec_rules.GENERATION:04x} 0x{generation << 8:08x}")
    return "\n".join(table) + "\n", "\n".join(placement) + "\n"


ALL_LIVE = "0-17"

# name, lanes, reads, rules expected, live streams, units that hold another stream
HAND_CASES = [
    # one copy, units of one third
    ("third-1-row-1", 24, [(2, 0, 6, 0, 6, 1), (3, 0, 11, 5, 11, 1)], {"pair"}, ALL_LIVE, {}),
    ("third-0-row-2-group-b", 24, [(13, 1, 0, 0, 0, 2), (12, 1, 5, 5, 5, 2)], {"pair"}, ALL_LIVE, {}),
    ("third-2-row-0-group-b-26", 26, [(13, 2, 12, 0, 12, 0), (14, 2, 17, 5, 17, 0)], {"pair"},
     ALL_LIVE, {}),
    # one copy, units of two thirds
    ("thirds-0-1-row-1", 24, [(2, 1, 5, 0, 5, 1), (3, 1, 6, 5, 6, 1)], {"pair"}, ALL_LIVE, {}),
    ("thirds-0-2-row-0-group-b", 24, [(12, 0, 0, 0, 0, 0), (13, 0, 17, 5, 17, 0)], {"pair"},
     ALL_LIVE, {}),
    ("thirds-2-1-row-2-group-b-26", 26, [(23, 3, 14, 0, 14, 2), (24, 3, 7, 5, 7, 2)], {"pair"},
     ALL_LIVE, {}),
    ("last-pair-of-group-a-24", 24, [(10, 4, 7, 0, 7, 2), (11, 4, 13, 5, 13, 2)], {"pair"},
     ALL_LIVE, {}),
    ("last-pair-of-group-b-24", 24, [(22, 3, 13, 0, 13, 1), (23, 3, 2, 5, 2, 1)], {"pair"},
     ALL_LIVE, {}),
    ("pair-across-dsp-rows-26", 26, [(8, 5, 1, 0, 1, 1), (9, 5, 16, 5, 16, 1)], {"pair"},
     ALL_LIVE, {}),
    ("second-unit-of-a-stream-one-copy", 24, [(2, 0, 3, 0, 3, 0), (3, 0, 3, 5, 15, 0)], {"pair"},
     "0-14,16,17", {15: 3}),
    # different pairs or different copies
    ("group-boundary-24", 24, [(11, 2, 8, 0, 8, 2), (12, 2, 8, 5, 8, 2)], set(), ALL_LIVE, {}),
    ("group-boundary-26", 26, [(12, 2, 8, 0, 8, 2), (13, 2, 8, 5, 8, 2)], set(), ALL_LIVE, {}),
    ("unpaired-lane-group-a-26", 26, [(11, 4, 7, 0, 7, 2), (12, 4, 15, 5, 15, 2)], set(),
     ALL_LIVE, {}),
    ("unpaired-lane-group-b-26", 26, [(24, 3, 13, 0, 13, 1), (25, 3, 2, 5, 2, 1)], set(),
     ALL_LIVE, {}),
    ("lanes-of-two-pairs", 24, [(3, 0, 6, 0, 6, 1), (4, 0, 11, 5, 11, 1)], set(), ALL_LIVE, {}),
    ("lanes-of-two-pairs-two-thirds", 24, [(3, 0, 6, 0, 6, 1), (4, 0, 16, 5, 16, 1)], set(),
     ALL_LIVE, {}),
    ("one-unit-two-copies", 24, [(2, 3, 3, 0, 3, 0), (3, 3, 3, 5, 3, 1)], set(), ALL_LIVE, {}),
    ("one-third-two-copies", 24, [(2, 1, 5, 0, 5, 1), (3, 1, 0, 5, 0, 2)], set(), ALL_LIVE, {}),
    ("one-third-two-copies-group-b-26", 26, [(15, 5, 12, 0, 12, 0), (16, 5, 17, 5, 17, 1)], set(),
     ALL_LIVE, {}),
    ("two-thirds-two-copies", 24, [(2, 1, 5, 0, 5, 1), (3, 1, 6, 5, 6, 2)], set(), ALL_LIVE, {}),
    ("second-unit-of-a-stream", 24, [(2, 0, 3, 0, 3, 0), (3, 0, 3, 5, 15, 1)], set(),
     "0-14,16,17", {15: 3}),
]


@pytest.mark.parametrize("name,lanes,reads,expected,live,sources", HAND_CASES,
                         ids=[case[0] for case in HAND_CASES])
def test_hand_made_pairs(name, lanes, reads, expected, live, sources):
    units = [sources.get(unit, unit) for unit in range(spec_rules.UNITS)]
    table, placement = hand_made(lanes, reads, units)
    problems = spec_rules.check(table, placement, spec_rules.parse_streams(live))
    assert spec_rules.rules(problems) == expected, problems

    # The later slot of the two is the one named first
    later = max(6 * lane + cycle for lane, cycle, *_ in reads)
    assert all(message.startswith(f"slot {later} ") for rule, message in problems if rule == "pair")

    directory = workdir(f"pairs-{name}")
    (directory / "hand.table").write_text(table)
    (directory / "hand.place").write_text(placement)
    status, out, err = run_here("check", directory / "hand.table", directory / "hand.place", "--live", live)
    if expected:
        assert status == 1 and out.strip(), out + err
    else:
        assert status == 0, out + err


# Placements of random tables

def pair_use(placement):
    """Window cycles of the placement in which both lanes of a pair read, those on one copy, and
    those on units of one third."""
    entries = {}
    for write in placement.writes:
        slot = write.address - spec_rules.SHADOW_SLOT
        if 0 <= slot < 6 * placement.lanes:
            entries[slot] = spec_rules.decode(write.value)
    both = one_copy = one_third = 0
    for lane in range(placement.lanes):
        partner = spec_rules.pair_partner(lane, placement.lanes)
        if partner is None or partner < lane:
            continue
        for cycle in range(6):
            low, high = entries.get(6 * lane + cycle), entries.get(6 * partner + cycle)
            if low is not None and high is not None:
                both += 1
                one_copy += low.copy == high.copy
                one_third += low.unit // 6 == high.unit // 6
    return both, one_copy, one_third


@pytest.mark.parametrize("lanes,family,live", CONCENTRATED, ids=case_names(CONCENTRATED))
def test_concentrated_random_tables(lanes, family, live):
    jobs = [(family, lanes, live, FIRST_SEED + index) for index in range(COUNT)]
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        results = pool.map(place_random, jobs, chunksize=2)

    failures = []
    totals = Counter()
    for (_, _, _, seed), outcome, problems, *_ in results:
        totals[outcome] += 1
        failures += [f"{family}/{lanes}/{live}/{seed}: {problem}" for problem in problems[:3]]
        if outcome == "placed":
            text = (BUILD / "random" / f"{family}-{lanes}-{live}" / f"{seed}.place").read_text()
            placement, _ = spec_rules.parse_placement(text)
            both, one_copy, one_third = pair_use(placement)
            totals["pair cycles read on both lanes"] += both
            totals["of them on one copy"] += one_copy
            totals["of them in one third"] += one_third
    print(f"{lanes} lanes, {family}, live {live}: "
          + ", ".join(f"{key} {value}" for key, value in sorted(totals.items())))
    assert not failures, "\n".join(failures[:20])
    assert totals["pair cycles read on both lanes"] > 0, totals
    assert totals["of them on one copy"] == 0, totals
    if live == "12-17":
        assert totals["of them in one third"] == totals["pair cycles read on both lanes"], totals


@pytest.mark.parametrize("lanes,family,live", CONCENTRATED_LOADS, ids=case_names(CONCENTRATED_LOADS))
def test_concentrated_loads_over_active_table(lanes, family, live):
    jobs = [(family, lanes, live, FIRST_SEED + index) for index in range(INCREMENTAL_COUNT)]
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        results = pool.map(load_over_random, jobs, chunksize=2)

    totals = Counter()
    failures = []
    for (_, _, _, seed), outcome, problems in results:
        totals.update(outcome)
        failures += [f"{family}/{lanes}/{live}/{seed}: {problem}" for problem in problems[:3]]
    print(f"{lanes} lanes, {family}, live {live}: "
          + ", ".join(f"{key} {value}" for key, value in sorted(totals.items())))
    assert not failures, "\n".join(failures[:20])
    assert totals["incremental placed"] > 0, totals


def test_load_in_one_third_over_a_kept_link():
    """Every read is in the last third, and each pair that reads on both lanes uses two rows."""
    directory = workdir("pairs-kept")
    first_table, first_place = hand_made(24, [(2, 0, 12, 0, 12, 1)])
    current = directory / "current.place"
    current.write_text(first_place)
    assert spec_rules.check(first_table, first_place, spec_rules.parse_streams("12-17")) == []

    # link 1 kept and 19 new links of five taps, 96 taps in all
    lines = ["generation 2", "1 12 0 10"]
    pairs = [(source, receiver) for receiver in range(10) for source in range(12, 18)]
    for ident, (source, receiver) in enumerate(pairs[1:20], 2):
        lines.append(f"{ident} {source} {receiver} " + " ".join(str(7 * ident + tap) for tap in range(5)))
    table = directory / "next.table"
    table.write_text("\n".join(lines) + "\n")
    _, placement = spec_packer.place_legal(directory, table, live="12-17", current=current)
    slot, entry = spec_rules.placed_links(placement)[1][1][0]
    assert slot == 12 and not entry.new
    both, one_copy, one_third = pair_use(placement)
    assert both >= 24 and one_copy == 0 and one_third == both, (both, one_copy, one_third)
