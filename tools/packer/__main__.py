import argparse
import os
import shlex
import sys

from . import measure
from .check import check
from .generate import FAMILIES, random_table
from .placements import format_placement, read_placement
from .placer import Rejection, place
from .tables import FormatError, format_streams, format_table, parse_streams, read_table


def _read(path):
    with open(path) as handle:
        return handle.read()


def _write(path, text):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def command_place(options):
    if options.renew and not options.current:
        raise ValueError("--renew needs --current")
    table = read_table(options.table)
    current = read_placement(options.current) if options.current else None
    lanes = options.lanes or (current.lanes if current else 24)
    try:
        result = place(table, lanes, options.live, current, options.attempts, options.seed,
                       options.renew)
    except Rejection as rejection:
        for ident, text in rejection.reasons:
            print(f"link {ident}: {text}")
        return 2
    text = format_placement(result.placement)

    # The placement goes out only if the independent checker agrees
    problems = check(_read(options.table), text, options.live,
                     _read(options.current) if options.current else None, options.renew)
    if problems:
        for problem in problems:
            print(f"internal error: {problem}", file=sys.stderr)
        return 3
    _write(options.output, text)
    print(f"placed {len(table.links)} links ({len(result.kept)} kept, "
          f"{len(result.fresh)} new or changed) in {result.attempts} attempts")
    for ident, tap, slot, old_copy, new_copy in result.moved:
        print(f"link {ident} tap {tap} kept in slot {slot}, moved from copy {old_copy} "
              f"to copy {new_copy}")
    return 0


def command_check(options):
    problems = check(_read(options.table), _read(options.placement), options.live,
                     _read(options.current) if options.current else None, options.renew)
    for problem in problems:
        print(problem)
    return 1 if problems else 0


def command_random(options):
    table = random_table(options.family, options.lanes, options.live, options.seed)
    comment = (f"random {options.family} table {options.seed}, {options.lanes} lanes, "
               f"live {format_streams(options.live)}")
    _write(options.output, format_table(table, comment))
    return 0


def command_measure(options):
    lanes = [int(value) for value in options.lanes.split(",")]
    families = options.family.split(",")
    live_sets = [parse_streams(text) for text in (options.live or ["0-17", "0-9"])]
    command = "python3 -m tools.packer " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    if options.loads:
        text, failed = measure.run_loads(families, lanes, live_sets, options.count, options.jobs,
                                         options.attempts, options.out, command, options.loads)
    else:
        text, failed = measure.run(families, lanes, live_sets, options.count, options.jobs,
                                   options.attempts, options.out, command)
    print(text, end="")
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tools.packer")
    commands = parser.add_subparsers(dest="command", required=True)

    streams = dict(type=parse_streams, default=parse_streams("0-17"),
                   help="live streams, for example 0-9 or 0-13,16 (default 0-17)")

    sub = commands.add_parser("place", help="place a link table")
    sub.add_argument("table")
    sub.add_argument("--current", help="placement of the active table")
    sub.add_argument("--renew", action="store_true",
                     help="place every link anew, keeping only the active table's units")
    sub.add_argument("--lanes", type=int, choices=(24, 26))
    sub.add_argument("--live", **streams)
    sub.add_argument("--attempts", type=int, default=1500)
    sub.add_argument("--seed", type=int, default=1)
    sub.add_argument("-o", "--output", required=True)
    sub.set_defaults(run=command_place)

    sub = commands.add_parser("check", help="check a placement against its table")
    sub.add_argument("table")
    sub.add_argument("placement")
    sub.add_argument("--current")
    sub.add_argument("--renew", action="store_true", help="the placement was made with --renew")
    sub.add_argument("--live", **streams)
    sub.set_defaults(run=command_check)

    sub = commands.add_parser("random", help="write one random table")
    sub.add_argument("--family", choices=FAMILIES, default="full")
    sub.add_argument("--lanes", type=int, choices=(24, 26), default=24)
    sub.add_argument("--live", **streams)
    sub.add_argument("--seed", type=int, default=0)
    sub.add_argument("-o", "--output", required=True)
    sub.set_defaults(run=command_random)

    sub = commands.add_parser("measure", help="placement rate over random tables")
    sub.add_argument("--count", type=int, default=10000)
    sub.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1))
    sub.add_argument("--lanes", default="24,26")
    sub.add_argument("--live", action="append", help="repeat for each live set (default 0-17 and 0-9)")
    sub.add_argument("--family", default=",".join(FAMILIES))
    sub.add_argument("--attempts", type=int, default=1500)
    sub.add_argument("--out", default="build/packer/measure")
    sub.add_argument("--loads", choices=("mix", "source"),
                     help="load an edited copy of each placed table over its placement")
    sub.set_defaults(run=command_measure)

    options = parser.parse_args(argv)
    try:
        return options.run(options)
    except (FormatError, ValueError, IndexError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
