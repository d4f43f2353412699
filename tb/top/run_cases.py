#!/usr/bin/env python3
"""Run the top-level testbench cases one simulator process each and count the results."""
import argparse
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

# name, case, plusargs. CASES run in CI, EXTENDED with the release checks.
CASES = [
    ("bring_up_far_first", "bring_up_far_first", []),
    ("delays_edge_0", "delays", ["+clkdivf_start_edge=0"]),
    ("reset_core", "reset_core", []),
    ("reset_ctrl", "reset_ctrl", []),
    ("reset_eth_tx", "reset_eth_tx", []),
    ("reset_eth_rx", "reset_eth_rx", []),
    ("domain_reset", "domain_reset", []),
    ("host_frames_drift", "host_frames", ["+rxc_offset_ppm=-100", "+rxc_wander_ppm=1000"]),
    ("host_preamble", "host_preamble", []),
    ("host_overflow", "host_overflow", []),
    ("busy_retry", "busy_retry", []),
    ("mdio", "mdio", []),
    ("lane_loss", "lane_loss", []),
    ("reset_board", "reset_board", ["+max_us=4000"]),
    ("reset_release", "reset_release", []),
    ("counters", "counters", []),
]
EXTENDED = [
    ("bring_up_far_last", "bring_up_far_last", []),
    ("random_tables", "random_tables", []),
    ("random_tables_drift", "random_tables", ["+rxc_offset_ppm=-100", "+rxc_wander_ppm=1000"]),
    ("full_table", "full_table", []),
    ("keyframe_ramps", "keyframe_ramps", []),
    ("slot_reuse", "slot_reuse", []),
    ("saturation", "saturation", []),
    ("delays_edge_1", "delays", ["+clkdivf_start_edge=1"]),
    ("registers", "registers", []),
]
SMOKE = [("smoke", "smoke", [])]
# one gain bit is flipped on its way to the model only, so this case must fail
CORRUPT_CASE = "bring_up_far_first"


def raise_stack_limit():
    # The coverage build overflows the default 8 MB stack at start-up
    _, hard = resource.getrlimit(resource.RLIMIT_STACK)
    resource.setrlimit(resource.RLIMIT_STACK, (hard, hard))


def run_case(simulator, logs, name, case, plusargs, timeout):
    log = logs / f"{name}.log"
    command = [str(simulator), f"+case={case}", *plusargs]
    started = time.time()
    try:
        with log.open("w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  preexec_fn=raise_stack_limit).returncode
        text = log.read_text(errors="replace")
        passed = code == 0 and f"CASE {case} PASS" in text
        reason = "" if passed else next((line for line in text.splitlines() if line.startswith("CASE ")),
                                        f"exit {code}, no verdict")
    except subprocess.TimeoutExpired:
        passed, reason = False, f"wall-clock time-out after {timeout} s"
    return passed, reason, time.time() - started, log


def mismatches(log):
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"compared (\d+) samples x 10 receivers: (\d+) mismatching words", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def corrupt_check(simulator, logs, clean_log, plusargs, timeout):
    """The corrupted run must fail and show more mismatching words than the clean run."""
    name, case, case_plusargs = next(e for e in CASES + EXTENDED if e[0] == CORRUPT_CASE)
    ok, _, seconds, bad_log = run_case(simulator, logs, f"{name}_corrupt", case,
                                       case_plusargs + plusargs + ["+corrupt_model_gain"], timeout)
    clean, corrupt = mismatches(clean_log), mismatches(bad_log)
    caught = clean is not None and corrupt is not None and not ok and corrupt[1] > clean[1]
    detail = (f"clean {clean[1]} and corrupted {corrupt[1]} mismatching words" if clean and corrupt
              else "no comparison summary")
    return caught, detail, seconds, bad_log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusargs", action="append", default=[])
    parser.add_argument("--smoke", action="store_true")
    parser.add_argument("--extended", action="store_true")
    parser.add_argument("--no-corrupt-check", action="store_true")
    parser.add_argument("--known-misses", help="tab-separated case names and reasons")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    table = SMOKE if args.smoke else EXTENDED if args.extended else CASES
    if args.cases:
        known = {name: entry for entry in CASES + EXTENDED + SMOKE for name in [entry[0]]}
        unknown = [c for c in args.cases if c not in known]
        if unknown:
            sys.exit(f"unknown cases: {unknown}")
        table = [known[c] for c in args.cases]

    simulator = Path(args.simulator)
    if not simulator.exists():
        print(f"simulator {simulator} missing")
        print(f"0 passed, {len(table)} failed")
        sys.exit(1)
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # A case listed as a known miss still runs. Its failure is reported but
    # not counted, and a listed case that passes fails the run until the
    # list is brought up to date.
    misses = {}
    if args.known_misses:
        for line in Path(args.known_misses).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, why = line.partition("\t")
                misses[name.strip()] = why.strip()

    passed = failed = known = 0
    logs_by_name = {}
    for name, case, plusargs in table:
        ok, reason, seconds, log = run_case(simulator, logs, name, case, plusargs + args.plusargs, args.timeout)
        logs_by_name[name] = log
        detail = f"  ({reason})" if reason else ""
        if name in misses and not ok:
            verdict = "KNOWN MISS"
            detail += f"  [listed: {misses[name]}]"
            known += 1
        elif name in misses:
            verdict = "FAIL"
            detail += "  [listed as a known miss but passed: update the list]"
            failed += 1
        else:
            verdict = "PASS" if ok else "FAIL"
            passed += ok
            failed += not ok
        print(f"{name:<22} {verdict:<10} {seconds:6.0f} s  {log}{detail}", flush=True)

    if CORRUPT_CASE in logs_by_name and not args.no_corrupt_check:
        ok, detail, seconds, log = corrupt_check(simulator, logs, logs_by_name[CORRUPT_CASE], args.plusargs,
                                                 args.timeout)
        print(f"{'corrupted_model_input':<22} {'PASS' if ok else 'FAIL':<10} {seconds:6.0f} s  {log}  ({detail})",
              flush=True)
        passed += ok
        failed += not ok
    if known:
        print(f"known misses: {known} (listed in {args.known_misses})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
