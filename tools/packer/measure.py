"""Placement rate over random tables."""

import multiprocessing
import os
import time

from .check import check
from .generate import edited_table, random_table, table_seed
from .placements import format_placement, parse_placement
from .placer import Rejection, place
from .tables import format_streams, format_table

REQUIRED = 0.95


def _run(job):
    family, lanes, live, index, attempts = job
    table = random_table(family, lanes, live, index)
    start = time.perf_counter()
    try:
        result = place(table, lanes, live, attempts=attempts)
    except Rejection as rejection:
        return (job, "rejected", rejection.reasons, time.perf_counter() - start, 0,
                rejection.cause)
    elapsed = time.perf_counter() - start
    problems = check(format_table(table), format_placement(result.placement), live)
    return job, "bad" if problems else "placed", problems, elapsed, result.attempts, None


def run(families, lane_options, live_sets, count, jobs, attempts, out_dir, command):
    cases = [(family, lanes, live) for family in families
             for lanes in lane_options for live in live_sets]
    work = [(family, lanes, live, index, attempts)
            for family, lanes, live in cases for index in range(count)]
    start = time.perf_counter()
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            outcomes = pool.map(_run, work, chunksize=25)
    else:
        outcomes = [_run(job) for job in work]
    wall = time.perf_counter() - start

    os.makedirs(out_dir, exist_ok=True)
    rows = []
    failed = False
    for family, lanes, live in cases:
        mine = [o for o in outcomes if o[0][:3] == (family, lanes, live)]
        placed = [o for o in mine if o[1] == "placed"]
        rejected = [o for o in mine if o[1] == "rejected"]
        bad = [o for o in mine if o[1] == "bad"]
        causes = {}
        for outcome in rejected:
            name = outcome[5]
            causes[name] = causes.get(name, 0) + 1
        rate = len(placed) / len(mine)
        if bad or rate < REQUIRED:
            failed = True
        rows.append({
            "family": family, "lanes": lanes, "live": format_streams(live),
            "tables": len(mine), "placed": len(placed), "rate": rate,
            "causes": causes, "bad": len(bad),
            "attempts": max([o[4] for o in placed], default=0),
            "mean_ms": 1000 * sum(o[3] for o in mine) / len(mine),
        })
        name = f"{family}-{lanes}-{format_streams(live)}.txt"
        with open(os.path.join(out_dir, name), "w") as handle:
            for outcome in rejected + bad:
                job = outcome[0]
                handle.write(f"table {job[3]} ({table_seed(*job[:4])}) {outcome[1]}\n")
                for item in outcome[2]:
                    text = f"link {item[0]}: {item[1]}" if isinstance(item, tuple) else item
                    handle.write(f"    {text}\n")

    lines = [f"command: {command}",
             f"tables per case: {count}, attempts per table: {attempts}, "
             f"jobs: {jobs}, wall time: {wall:.0f} s", ""]
    header = (f"{'family':10} {'lanes':>5} {'live':>6} {'tables':>7} {'placed':>7} "
              f"{'rate':>8} {'worst':>6} {'ms':>6}  rejected by cause, checker failures")
    lines.append(header)
    for row in rows:
        causes = ", ".join(f"{name} {n}" for name, n in sorted(row["causes"].items())) or "none"
        lines.append(
            f"{row['family']:10} {row['lanes']:>5} {row['live']:>6} {row['tables']:>7} "
            f"{row['placed']:>7} {100 * row['rate']:>7.2f}% {row['attempts']:>6} "
            f"{row['mean_ms']:>6.1f}  {causes}, {row['bad']}")
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write(text)
    return text, failed


# Loads of an edited table over a placed one

def _load(job):
    family, lanes, live, index, attempts, edit = job
    table = random_table(family, lanes, live, index)
    try:
        first = place(table, lanes, live, attempts=attempts)
    except Rejection:
        return job, None, []
    current = format_placement(first.placement)
    following = edited_table(table, family, lanes, live, index, edit)
    outcomes = {}
    problems = []
    for renew in (False, True):
        try:
            result = place(following, lanes, live, parse_placement(current), attempts,
                           renew=renew)
        except Rejection as rejection:
            outcomes[renew] = ("rejected", rejection.cause, rejection.reasons[0])
            continue
        problems += check(format_table(following), format_placement(result.placement), live,
                          current, renew)
        outcomes[renew] = ("placed", len(result.moved))
    return job, outcomes, problems


def run_loads(families, lane_options, live_sets, count, jobs, attempts, out_dir, command,
              edit="mix"):
    cases = [(family, lanes, live) for family in families
             for lanes in lane_options for live in live_sets]
    work = [(family, lanes, live, index, attempts, edit)
            for family, lanes, live in cases for index in range(count)]
    start = time.perf_counter()
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            outcomes = pool.map(_load, work, chunksize=10)
    else:
        outcomes = [_load(job) for job in work]
    wall = time.perf_counter() - start

    os.makedirs(out_dir, exist_ok=True)
    lines = [f"command: {command}",
             f"tables per case: {count}, attempts per table: {attempts}, "
             f"jobs: {jobs}, wall time: {wall:.0f} s", "",
             f"{'family':10} {'lanes':>5} {'live':>6} {'first':>6} {'loaded':>7} "
             f"{'moved':>6} {'taps':>5} {'renew':>6}  rejected by cause, checker failures"]
    failed = False
    for family, lanes, live in cases:
        mine = [o for o in outcomes if o[0][:3] == (family, lanes, live) and o[1] is not None]
        loaded = [o for o in mine if o[1][False][0] == "placed"]
        moved = [o[1][False][1] for o in loaded if o[1][False][1]]
        renewed = [o for o in mine if o[1][True][0] == "placed"]
        causes = {}
        for outcome in mine:
            if outcome[1][False][0] == "rejected":
                causes[outcome[1][False][1]] = causes.get(outcome[1][False][1], 0) + 1
        bad = sum(1 for o in mine if o[2])
        failed = failed or bad > 0
        text = ", ".join(f"{name} {n}" for name, n in sorted(causes.items())) or "none"
        lines.append(f"{family:10} {lanes:>5} {format_streams(live):>6} {len(mine):>6} "
                     f"{len(loaded):>7} {len(moved):>6} {max(moved, default=0):>5} "
                     f"{len(renewed):>6}  {text}, {bad}")
        name = f"loads-{edit}-{family}-{lanes}-{format_streams(live)}.txt"
        with open(os.path.join(out_dir, name), "w") as handle:
            for job, results, problems in sorted(mine, key=lambda o: o[0][3]):
                for renew, outcome in sorted(results.items()):
                    mode = "renewed" if renew else "incremental"
                    if outcome[0] == "rejected":
                        ident, reason = outcome[2]
                        handle.write(f"table {job[3]} {mode} rejected ({outcome[1]}): "
                                     f"link {ident}: {reason}\n")
                    elif outcome[1]:
                        handle.write(f"table {job[3]} {mode} placed, {outcome[1]} kept taps "
                                     f"on another copy\n")
                for problem in problems:
                    handle.write(f"table {job[3]} checker: {problem}\n")
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, f"loads-{edit}-summary.txt"), "w") as handle:
        handle.write(text)
    return text, failed
