#!/usr/bin/env python3
"""Runs the continuous-integration steps and prints a pass/fail count."""

import argparse
import os
import subprocess
import sys
import threading
import time

PARTITION = "signoff/beam_partition.toml"
COMBINER = "signoff/beamspace_combiner.toml"
LOGS = "build/ci/logs"

# Lanes run side by side, each step of a lane after the one before it. The
# mutant runs are the longest, so each has a lane and four cores of its own.
LANES = [
    [
        ("model self-test", "python3 -m model.selftest"),
        ("vectors match their generators", "python3 tests/check_vectors.py"),
        ("withdrawn shape check fails on a bad input", "python3 tests/check_withdrawn_selftest.py"),
        ("withdrawn shape in sources", "python3 flow/check_withdrawn.py rtl sim designs"),
        ("partition lock, design, bench",
         f"signoff run {PARTITION} --only lock,design,bench --out build/ci/partition_bench"),
        ("combiner lock, design, bench",
         f"signoff run {COMBINER} --only lock,design,bench --out build/ci/combiner_bench"),
        ("four-state simulation of the top", "python3 tests/four_state.py --out build/ci/four_state"),
        ("partition coverage", f"signoff run {PARTITION} --only coverage --out build/ci/partition_coverage"),
        ("combiner coverage", f"signoff run {COMBINER} --only coverage --out build/ci/combiner_coverage"),
    ],
    [
        ("partition mutants", f"signoff run {PARTITION} -j 4 --only mutants --out build/ci/partition_mutants"),
    ],
    [
        ("combiner mutants", f"signoff run {COMBINER} -j 4 --only mutants --out build/ci/combiner_mutants"),
    ],
    [
        ("partition flow through global to detailed placement", "make partition-place"),
        ("withdrawn shape in the partition netlist and database",
         "python3 flow/check_withdrawn.py build/beam_partition"),
        ("partition floorplan and scan targets", "python3 flow/check_targets.py beam_partition"),
        ("partition early sign-off",
         f"signoff run {PARTITION} --early build/beam_partition/7_detail_place.odb --out build/ci/partition_early"),
        ("combiner synthesis", "make top-synth ABSTRACT_SOURCE=7_detail_place"),
        ("combiner early sign-off",
         f"signoff run {COMBINER} --early build/beamspace_combiner/1_synth.v --out build/ci/combiner_early"),
    ],
]


def log_name(name):
    return os.path.join(LOGS, "".join(c if c.isalnum() else "_" for c in name) + ".log")


def run_lane(steps, wanted, results, lock):
    for name, command in steps:
        if wanted and not any(word in name for word in wanted):
            continue
        start = time.time()
        with lock:
            print(f"== {name}: {command}", flush=True)
        with open(log_name(name), "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            results.append((name, result.returncode))
            if result.returncode == 0:
                print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
            else:
                print(f"== FAIL {name} (exit {result.returncode}, {seconds:.0f} s), last lines of "
                      f"{log_name(name)}:", flush=True)
                with open(log_name(name)) as log:
                    print("".join(log.readlines()[-20:]), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated substrings of step names")
    args = parser.parse_args()
    wanted = [word for word in args.only.split(",") if word]
    os.makedirs(LOGS, exist_ok=True)

    results = []
    lock = threading.Lock()
    threads = [threading.Thread(target=run_lane, args=(lane, wanted, results, lock)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [name for name, code in results if code != 0]
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
