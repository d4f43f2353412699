#!/usr/bin/env python3
"""Run the CI checks, several at a time, and close with one pass/fail count."""
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# a check waits for the ones it names
CHECKS = {
    "lint": [],
    "model-test": [],
    "packer-test": [],
    "sta-test": [],
    "constraints-check": [],
    "unit-read": [],
    "unit-tap": ["model-test"],
    "unit-lane": [],
    "unit-control": [],
    "unit-io": [],
    "unit-capture": [],
    "fourstate": [],
    "top-test": ["model-test"],
    "synth": [],
    "pack": ["synth"],
    "mutants": ["unit-read", "unit-tap", "unit-lane", "unit-control", "unit-io", "unit-capture",
                "top-test", "constraints-check"],
}


def run(name, logs):
    started = time.time()
    log = logs / f"{name}.log"
    with log.open("w") as handle:
        code = subprocess.run(["make", "-s", name], stdout=handle, stderr=subprocess.STDOUT).returncode
    return name, code, time.time() - started, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("checks", nargs="*", default=list(CHECKS))
    args = parser.parse_args()

    unknown = [c for c in args.checks if c not in CHECKS]
    if unknown:
        sys.exit(f"unknown checks: {unknown}")
    logs = Path("build/checks")
    logs.mkdir(parents=True, exist_ok=True)

    results = {}
    pending = list(args.checks)
    running = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while pending or running:
            for name in list(pending):
                waits = [d for d in CHECKS[name] if d in args.checks]
                if all(d in results for d in waits) and len(running) < args.jobs:
                    pending.remove(name)
                    running[name] = pool.submit(run, name, logs)
            done = [n for n, f in running.items() if f.done()]
            for name in done:
                _, code, seconds, log = running.pop(name).result()
                results[name] = code
                verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
                print(f"{name:<18} {verdict:<16} {seconds:7.0f} s", flush=True)
                if code != 0:
                    tail = log.read_text().splitlines()[-40:]
                    print("\n".join("    " + line for line in tail), flush=True)
            time.sleep(0.5)

    failed = sum(1 for c in results.values() if c != 0)
    print(f"checks: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
