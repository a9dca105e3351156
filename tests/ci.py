#!/usr/bin/env python3
"""Runs the continuous-integration steps in order and prints a pass/fail count."""

import argparse
import subprocess
import sys
import time

PARTITION = "signoff/beam_partition.toml"
COMBINER = "signoff/beamspace_combiner.toml"

STEPS = [
    ("model self-test", "python3 -m model.selftest"),
    ("vectors match their generators", "python3 tests/check_vectors.py"),
    ("withdrawn shape check fails on a bad input", "python3 tests/check_withdrawn_selftest.py"),
    ("withdrawn shape in sources", "python3 flow/check_withdrawn.py rtl sim designs"),
    ("partition lock, design, bench",
     f"signoff run {PARTITION} --only lock,design,bench --out build/ci/partition_bench"),
    ("combiner lock, design, bench",
     f"signoff run {COMBINER} --only lock,design,bench --out build/ci/combiner_bench"),
    ("four-state simulation of the top", "python3 tests/four_state.py --out build/ci/four_state"),
    ("partition mutants", f"signoff run {PARTITION} --only mutants --out build/ci/partition_mutants"),
    ("combiner mutants", f"signoff run {COMBINER} --only mutants --out build/ci/combiner_mutants"),
    ("partition coverage", f"signoff run {PARTITION} --only coverage --out build/ci/partition_coverage"),
    ("combiner coverage", f"signoff run {COMBINER} --only coverage --out build/ci/combiner_coverage"),
    ("partition flow through global to detailed placement", "make partition-place"),
    ("withdrawn shape in the partition netlist and database",
     "python3 flow/check_withdrawn.py build/beam_partition"),
    ("partition floorplan and scan targets", "python3 flow/check_targets.py beam_partition"),
    ("partition early sign-off",
     f"signoff run {PARTITION} --early build/beam_partition/7_detail_place.odb --out build/ci/partition_early"),
    ("combiner synthesis", "make top-synth"),
    ("combiner early sign-off",
     f"signoff run {COMBINER} --early build/beamspace_combiner/1_synth.v --out build/ci/combiner_early"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated substrings of step names")
    args = parser.parse_args()
    wanted = [word for word in args.only.split(",") if word]

    passed = 0
    failed = []
    for name, command in STEPS:
        if wanted and not any(word in name for word in wanted):
            continue
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"== FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)

    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
