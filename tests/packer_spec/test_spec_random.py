"""Random tables from the packer's generator: every placement legal, at least 95% placed."""
import multiprocessing
import os
import random
import re
from collections import Counter

import pytest

import spec_rules
from spec_packer import BUILD, rejected_links, run_here

# tables per family and case, and worker processes
COUNTS = {"full": int(os.environ.get("PACKER_SPEC_COUNT", "400")), "uniform": 80, "per-stream": 20}
JOBS = int(os.environ.get("PACKER_SPEC_JOBS", str(min(4, os.cpu_count() or 1))))

# Seeds start well clear of the 0 to 9,999 that the packer's own measurement uses.
FIRST_SEED = 20000

CASES = [(lanes, live) for lanes in (24, 26) for live in ("0-17", "0-9")]


def place_random(job):
    family, lanes, live, seed = job
    directory = BUILD / "random" / f"{family}-{lanes}-{live}"
    directory.mkdir(parents=True, exist_ok=True)
    table_file = directory / f"{seed}.table"
    output = directory / f"{seed}.place"
    if output.exists():
        output.unlink()

    status, out, err = run_here("random", "--family", family, "--lanes", lanes, "--live", live,
                                "--seed", seed, "-o", table_file)
    if status != 0:
        return job, "error", [f"random: status {status} {out}{err}"]
    table_text = table_file.read_text()
    live_set = spec_rules.parse_streams(live)

    status, out, err = run_here("place", table_file, "--lanes", lanes, "--live", live, "-o", output)
    if status == 0:
        problems = spec_rules.check(table_text, output.read_text(), live_set)
        return job, "placed", [f"{rule}: {message}" for rule, message in problems]
    if status != 2:
        return job, "error", [f"place: status {status} {out}{err}"]

    problems = []
    if output.exists():
        problems.append("rejected but the placement file was written")
    table = spec_rules.parse_table(table_text)
    lines = out.splitlines()
    if not lines or not all(re.match(r"link -?\d+: \S", line) for line in lines):
        problems.append(f"rejection lines unreadable: {out!r}")
    if not set(rejected_links(out)) <= set(table.links):
        problems.append(f"rejection names links not in the table: {out!r}")
    for stream, reads in re.findall(r"stream (\d+) needs (\d+) reads", out):
        count = sum(len(link.delays) for link in table.links.values() if link.source == int(stream))
        if count != int(reads):
            problems.append(f"stream {stream} is read {count} times, the rejection says {reads}")
    return job, "rejected", problems, lines[0] if lines else ""


def impossible_with_one_unit(table_text):
    """With every stream live no unit is spare, so more than 33 reads of a stream cannot fit."""
    reads = Counter()
    for link in spec_rules.parse_table(table_text).links.values():
        reads[link.source] += len(link.delays)
    return max(reads.values()) > 33


def judge(results, lanes, live, tables):
    """Summary lines and failures of one case. tables maps (family, seed) to the table text."""
    failures = []
    lines = [f"{lanes} lanes, live {live}, seeds from {FIRST_SEED}"]
    for family in dict.fromkeys(result[0][0] for result in results):
        mine = [result for result in results if result[0][0] == family]
        placed = [result for result in mine if result[1] == "placed"]
        rejected = [result for result in mine if result[1] == "rejected"]
        impossible = [result for result in rejected if live == "0-17"
                      and impossible_with_one_unit(tables[(family, result[0][3])])]
        fraction = len(placed) / len(mine)
        lines.append(f"{family:<11} {len(placed)}/{len(mine)} placed ({100 * fraction:.1f}%), "
                     f"{len(impossible)} of {len(rejected)} rejections read one stream over 33 times")
        for result in rejected:
            lines.append(f"    rejected {family}/{lanes}/{live}/{result[0][3]}: {result[3]}")
        if fraction < 0.95:
            failures.append(f"{family}: {100 * fraction:.1f}% placed")
        for result in mine:
            if result[1] == "error" or result[2]:
                failures.append(f"{family}/{lanes}/{live}/{result[0][3]} {result[1]}: "
                                + "; ".join(result[2][:5]))
    return lines, failures


@pytest.mark.parametrize("lanes,live", CASES, ids=[f"{lanes}-lanes-live-{live}" for lanes, live in CASES])
def test_random_tables(lanes, live):
    jobs = [(family, lanes, live, FIRST_SEED + index)
            for family, count in COUNTS.items() for index in range(count)]
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        results = pool.map(place_random, jobs, chunksize=4)

    tables = {(family, seed): (BUILD / "random" / f"{family}-{lanes}-{live}" / f"{seed}.table").read_text()
              for family, _, _, seed in jobs}
    lines, failures = judge(results, lanes, live, tables)
    (BUILD / "random" / f"summary-{lanes}-{live}.txt").write_text("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    assert not failures, "\n".join(failures[:20])


# Loads over a placed random table

INCREMENTAL_COUNTS = {"full": 40, "uniform": 20}


def edited(table, lanes, live, seed):
    """Drop a link, shift the delays of one, move one to a free receiver and add one."""
    rng = random.Random(f"edit/{seed}")
    links = dict(table.links)
    order = sorted(links)
    rng.shuffle(order)
    if len(order) >= 3:
        del links[order[0]]
        link = links[order[1]]
        links[link.ident] = spec_rules.Link(link.ident, link.source, link.receiver,
                                            tuple((delay + 1) % 1001 for delay in link.delays))
        link = links[order[2]]
        pairs = {(other.source, other.receiver) for other in links.values()}
        free = [receiver for receiver in range(10) if (link.source, receiver) not in pairs]
        if free:
            links[link.ident] = spec_rules.Link(link.ident, link.source, rng.choice(free), link.delays)
    pairs = {(link.source, link.receiver) for link in links.values()}
    room = 6 * lanes - sum(len(link.delays) for link in links.values())
    unused = [(source, receiver) for source in sorted(spec_rules.parse_streams(live))
              for receiver in range(10) if (source, receiver) not in pairs]
    if room > 0 and unused and len(links) < 128:
        source, receiver = rng.choice(unused)
        ident = max(links, default=0) + 1
        links[ident] = spec_rules.Link(ident, source, receiver,
                                       tuple(rng.randint(0, 1000) for _ in range(min(8, room))))
    lines = [f"generation {(table.generation + 1) % 256}"]
    lines += [" ".join(map(str, (link.ident, link.source, link.receiver, *link.delays)))
              for link in links.values()]
    return "\n".join(lines) + "\n"


def load_over_random(job):
    family, lanes, live, seed = job
    directory = BUILD / "random-incremental" / f"{family}-{lanes}-{live}"
    directory.mkdir(parents=True, exist_ok=True)
    first = directory / f"{seed}.table"
    first_place = directory / f"{seed}.place"
    run_here("random", "--family", family, "--lanes", lanes, "--live", live, "--seed", seed, "-o", first)
    status, out, err = run_here("place", first, "--lanes", lanes, "--live", live, "-o", first_place)
    if status == 2:
        return job, {"first rejected": 1}, []
    if status != 0:
        return job, {}, [f"first place: status {status} {out}{err}"]

    second = directory / f"{seed}-next.table"
    second.write_text(edited(spec_rules.parse_table(first.read_text()), lanes, live, seed))
    outcome = {}
    problems = []
    for renew in (False, True):
        output = directory / f"{seed}-next{'-renew' if renew else ''}.place"
        if output.exists():
            output.unlink()
        options = ["--renew"] if renew else []
        status, out, err = run_here("place", second, "--live", live, "--current", first_place,
                                    "-o", output, *options)
        mode = "renew" if renew else "incremental"
        if status == 0:
            outcome[f"{mode} placed"] = 1
            found = spec_rules.check(second.read_text(), output.read_text(),
                                     spec_rules.parse_streams(live), first_place.read_text(), renew)
            moves, notes = spec_rules.copy_moves(second.read_text(), output.read_text(),
                                                 first_place.read_text(), renew)
            problems += [f"{mode} {rule}: {message}" for rule, message in found + notes]
            if moves:
                outcome[f"{mode} placed with kept taps on other copies"] = 1
        elif status == 2 and not output.exists() and rejected_links(out):
            outcome[f"{mode} rejected"] = 1
        else:
            problems.append(f"{mode}: status {status}, file {output.exists()}: {out}{err}")
    return job, outcome, problems


@pytest.mark.parametrize("lanes,live", CASES, ids=[f"{lanes}-lanes-live-{live}" for lanes, live in CASES])
def test_random_loads_over_active_table(lanes, live):
    jobs = [(family, lanes, live, FIRST_SEED + index)
            for family, count in INCREMENTAL_COUNTS.items() for index in range(count)]
    with multiprocessing.get_context("fork").Pool(JOBS) as pool:
        results = pool.map(load_over_random, jobs, chunksize=2)

    totals = Counter()
    failures = []
    for (family, _, _, seed), outcome, problems in results:
        totals.update(outcome)
        failures += [f"{family}/{lanes}/{live}/{seed}: {problem}" for problem in problems[:3]]
    summary = f"{lanes} lanes, live {live}: " + ", ".join(f"{key} {value}" for key, value in sorted(totals.items()))
    (BUILD / "random-incremental" / f"summary-{lanes}-{live}.txt").write_text(
        "\n".join([summary] + failures) + "\n")
    print(summary)
    assert not failures, "\n".join(failures[:20])


# The judgement itself must fail on a low rate, an illegal placement and a packer error

def fake_results(placed, rejected, problem=None, status="placed"):
    results = [(("full", 24, "0-17", seed), "placed", []) for seed in range(placed)]
    results += [(("full", 24, "0-17", placed + seed), "rejected", [], "link 0: reason")
                for seed in range(rejected)]
    if problem is not None:
        results[0] = (results[0][0], status, [problem])
    return results


def test_judge_passes_95_percent():
    results = fake_results(95, 5)
    tables = {("full", result[0][3]): "generation 0\n1 0 0 5\n" for result in results}
    assert judge(results, 24, "0-17", tables)[1] == []


def test_judge_fails_94_percent():
    results = fake_results(94, 6)
    tables = {("full", result[0][3]): "generation 0\n1 0 0 5\n" for result in results}
    assert judge(results, 24, "0-17", tables)[1] == ["full: 94.0% placed"]


def test_judge_fails_illegal_placement():
    results = fake_results(100, 0, "port: slot 3 and slot 9 read unit 2 copy 0 port A")
    tables = {("full", result[0][3]): "generation 0\n1 0 0 5\n" for result in results}
    assert len(judge(results, 24, "0-17", tables)[1]) == 1


def test_judge_fails_packer_error():
    results = fake_results(100, 0, "place: status 3", status="error")
    tables = {("full", result[0][3]): "generation 0\n1 0 0 5\n" for result in results}
    assert len(judge(results, 24, "0-17", tables)[1]) == 1
