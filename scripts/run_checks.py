#!/usr/bin/env python3
"""Run the project's checks as make targets and print one closing count line."""
import argparse
import concurrent.futures
import os
import signal
import subprocess
import sys
import time

# The model is built first because several checks link it. The rest run
# side by side, and a check waits for the one named after it.
FIRST = ("model build", "model-build")
CI_CHECKS = [
    ("lint", "lint"),
    ("model tests", "model-test"),
    ("pinout check", "pins-check"),
    ("phy simulation", "phy-sim"),
    ("link unit tests", "link-sim"),
    ("core unit tests", "core-sim"),
    ("control unit tests", "ctl-sim"),
    ("hold checker cases", "hold-test"),
    ("reset check cases", "reset-check-cases"),
    ("reset structure", "reset-check"),
    ("async FIFO cell", "tb-fifo"),
    ("lane unit tests", "lane-sim"),
    ("lane carry cells", "lane-cells"),
    ("lane length tables", "lane-bins"),
    ("top-level testbench", "tb-ci"),
    ("dense content rate", "tb-dense"),
    ("four-state run", "tb-icarus"),
    ("synthesis", "synth"),
    ("pack", "pack-only", "synth"),
    ("link netlist", "tb-gate-link"),
    # The netlist build in Verilator took 13 to 21 minutes on this machine while other jobs ran.
    ("netlist smoke test", "tb-gate", "synth", 1800),
    ("planted faults", "faults"),
]


def known_misses():
    """Checks listed in tests/known_misses.txt are expected to fail for the
    reason given there, which the README's known issues repeat."""
    misses = {}
    path = os.path.join(os.path.dirname(__file__), "..", "tests", "known_misses.txt")
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                target, _, reason = line.partition(" ")
                misses[target] = reason.strip()
    return misses


def run(name, target, build, timeout, log_dir, after=None):
    if after is not None and not after.result():
        print(f"FAIL  {name:24s} ({target}, not run: its input failed)", flush=True)
        return False
    log_path = os.path.join(log_dir, target + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        # Each check runs in its own process group, so a time-out stops the
        # tools it started as well as make.
        process = subprocess.Popen(["make", "--no-print-directory", target, f"BUILD={build}"],
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
            reason = f"exit {code}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = -1
            reason = f"timed out after {timeout} s"
    elapsed = time.time() - start
    ok = code == 0
    print(f"{'PASS' if ok else 'FAIL'}  {name:24s} ({target}, {elapsed:6.1f} s{'' if ok else ', ' + reason})", flush=True)
    if not ok:
        with open(log_path) as log:
            tail = log.readlines()[-25:]
        for line in tail:
            print("      | " + line.rstrip())
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    log_dir = os.path.join(args.build, "ci")
    os.makedirs(log_dir, exist_ok=True)
    checks = [c for c in CI_CHECKS if not args.only or c[1] in args.only]
    first_ok = run(*FIRST, args.build, args.timeout, log_dir)
    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(checks)) as pool:
        for check in checks:
            name, target = check[0], check[1]
            after = futures.get(check[2]) if len(check) > 2 else None
            timeout = check[3] if len(check) > 3 else args.timeout
            futures[target] = pool.submit(run, name, target, args.build, timeout, log_dir, after)
        results = {c[1]: futures[c[1]].result() for c in checks}
    results[FIRST[1]] = first_ok
    misses = known_misses()
    passed = sum(1 for ok in results.values() if ok)
    failed = sum(1 for target, ok in results.items() if not ok and target not in misses)
    for target, reason in misses.items():
        if target in results and not results[target]:
            print(f"known miss: {target}: {reason}")
        elif target in results:
            print(f"known miss now passes, remove it from tests/known_misses.txt: {target}")
            failed += 1
    print(f"{sum(1 for t, ok in results.items() if not ok and t in misses)} known misses, listed in the README")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
