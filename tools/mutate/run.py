#!/usr/bin/env python3
"""Plant each active fault of the table in a copy of the tree and require that its checks fail."""
import argparse
import csv
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import operators  # noqa: E402

TABLE = Path("tests/mutants.tsv")

# checks per folder, most specific first
CHECKS = [
    ("constraints/", ["make", "-s", "constraints-check"]),
    ("rtl/read/", ["make", "-s", "unit-read"]),
    ("rtl/tap/", ["make", "-s", "unit-tap"]),
    ("rtl/lane/", ["make", "-s", "unit-lane"]),
    # the control testbenches alone, without their own planted faults, which
    # take most of unit-control's time and add nothing to a planted fault here
    ("rtl/control/", ["make", "-s", "-C", "tb/control", "test"]),
    ("rtl/io/", ["make", "-s", "unit-io"]),
    ("rtl/", ["make", "-s", "top-test"]),
    ("tools/packer/", ["make", "-s", "packer-test"]),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    raise SystemExit(f"no check is defined for {path}")


def plant(tree, row):
    target = tree / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    wanted = int(row["occurrence"])
    seen = -1
    for number, text in enumerate(lines):
        if text.strip() == row["anchor"]:
            seen += 1
            if seen == wanted:
                faulty = operators.ALL[row["operator"]](text.rstrip("\n"))
                if faulty is None or faulty == text.rstrip("\n"):
                    return f"operator {row['operator']} does not apply to its line"
                lines[number] = faulty + "\n"
                target.write_text("".join(lines))
                return None
    return "anchor line not found: update the row so the fault follows its line"


def copy_tree(destination):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], check=True,
                            capture_output=True, text=True).stdout.split()
    for name in listed:
        source = Path(name)
        if source.is_file():
            (destination / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination / name)


def run(command, tree, timeout):
    try:
        done = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return done.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", help="comma-separated row ids")
    args = parser.parse_args()

    with TABLE.open() as handle:
        rows = [r for r in csv.DictReader(handle, delimiter="\t") if r["status"] == "active"]
    if args.only:
        wanted = set(args.only.split(","))
        rows = [r for r in rows if r["id"] in wanted]
    if len(rows) < 3:
        sys.exit(f"fault table has {len(rows)} active rows, at least 3 are required")

    baselines = {}
    failures = 0
    for row in rows:
        command = check_for(row["file"])
        key = " ".join(command)
        if key not in baselines:
            with tempfile.TemporaryDirectory(prefix="baseline_") as scratch:
                copy_tree(Path(scratch))
                (Path(scratch) / "build").mkdir()
                baselines[key] = run(command, Path(scratch), args.timeout)
        baseline = baselines[key]
        with tempfile.TemporaryDirectory(prefix="mutant_") as scratch:
            tree = Path(scratch)
            copy_tree(tree)
            (tree / "build").mkdir()
            problem = plant(tree, row)
            outcome = None if problem else run(command, tree, args.timeout)
        if problem:
            verdict = f"error: {problem}"
        elif baseline != 0:
            verdict = f"error: the check fails without the fault (exit {baseline})"
        elif outcome is None:
            verdict = "killed (time-out)"
        elif outcome != 0:
            verdict = "killed"
        else:
            verdict = "survived"
        ok = verdict.startswith("killed")
        failures += not ok
        print(f"fault {row['id']:>3} {row['operator']:<22} {row['file']}: {verdict}", flush=True)

    print(f"{len(rows) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
