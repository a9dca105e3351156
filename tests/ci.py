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
FLOW = "partition flow through global to detailed placement, and combiner synthesis"

# Lanes run side by side, each step of a lane after the one before it. A
# lane that names a step starts once that step has ended, and its steps fail
# unrun if that step failed.
#
# The flow is the longest lane, about 20 minutes to the placed partition at
# 4 threads and then the views and both early runs, so it starts at once.
#
# The combiner's bench, coverage and mutant models differ, so each is built
# once, in its own lane from the start. Each build compiles the bench's class
# on one core for about 8 minutes. The mutant runs after it get 8 cores, which
# with the flow's 4 and the other two builds' last minutes fill the machine's
# 15. The early runs come last, when the rest has ended, and get 6 each.
#
# One make copies the kit once and builds both synthesized netlists and the
# placed partition, which the later flow steps read.
LANES = [
    (None, [
        (FLOW, "make -j 2 partition-place build/beamspace_combiner/1_synth.v"),
    ]),
    (FLOW, [
        ("withdrawn shape in the partition netlist and database",
         "python3 flow/check_withdrawn.py build/beam_partition"),
        ("partition floorplan and scan targets", "python3 flow/check_targets.py beam_partition"),
        ("partition early sign-off",
         f"signoff run {PARTITION} -j 6 --early build/beam_partition/7_detail_place.odb --out build/ci/partition_early"),
    ]),
    (FLOW, [
        ("combiner synthesis check on the placed partition's views",
         "make -j 4 top-synth ABSTRACT_SOURCE=7_detail_place"),
        ("combiner early sign-off",
         f"signoff run {COMBINER} -j 6 --early build/beamspace_combiner/1_synth.v --out build/ci/combiner_early"),
    ]),
    (None, [
        ("combiner lock, design, bench",
         f"signoff run {COMBINER} -j 4 --only lock,design,bench --out build/ci/combiner_bench"),
    ]),
    (None, [
        ("combiner coverage", f"signoff run {COMBINER} -j 4 --only coverage --out build/ci/combiner_coverage"),
    ]),
    (None, [
        ("combiner mutants", f"signoff run {COMBINER} -j 8 --only mutants --out build/ci/combiner_mutants"),
    ]),
    (None, [
        ("model self-test", "python3 -m model.selftest"),
        ("vectors match their generators", "python3 tests/check_vectors.py"),
        ("withdrawn shape check fails on a bad input", "python3 tests/check_withdrawn_selftest.py"),
        ("withdrawn shape in sources", "python3 flow/check_withdrawn.py rtl sim designs"),
        ("partition lock, design, bench",
         f"signoff run {PARTITION} -j 4 --only lock,design,bench --out build/ci/partition_bench"),
        ("partition coverage", f"signoff run {PARTITION} -j 4 --only coverage --out build/ci/partition_coverage"),
        ("partition mutants", f"signoff run {PARTITION} -j 4 --only mutants --out build/ci/partition_mutants"),
        ("four-state simulation of the top", "python3 tests/four_state.py --out build/ci/four_state"),
    ]),
]


def log_name(name):
    return os.path.join(LOGS, "".join(c if c.isalnum() else "_" for c in name) + ".log")


def run_step(name, command, after, state):
    """Runs one step and returns its exit code; a step whose prerequisite failed fails unrun."""
    if after and state["codes"].get(after, 0) != 0:
        with state["lock"]:
            print(f"== FAIL {name} (not run, since '{after}' failed)", flush=True)
        return 1
    start = time.time()
    with state["lock"]:
        print(f"== {name} (+{start - state['start']:.0f} s): {command}", flush=True)
    with open(log_name(name), "w") as log:
        code = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with state["lock"]:
        if code == 0:
            print(f"== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            print(f"== FAIL {name} (exit {code}, {seconds:.0f} s), last lines of {log_name(name)}:", flush=True)
            with open(log_name(name)) as log:
                print("".join(log.readlines()[-20:]), flush=True)
    return code


def run_lane(after, steps, wanted, state):
    if after in state["ended"]:
        state["ended"][after].wait()
    lane_start = time.time()
    for name, command in steps:
        if wanted and not any(word in name for word in wanted):
            continue
        code = 1
        try:
            code = run_step(name, command, after, state)
        finally:
            with state["lock"]:
                state["codes"][name] = code
                state["results"].append((name, code))
            if name in state["ended"]:
                state["ended"][name].set()
    with state["lock"]:
        ran = [name for name, _ in steps if name in state["codes"]]
        if ran:
            print(f"== lane of '{ran[0]}' ended at +{time.time() - state['start']:.0f} s "
                  f"({time.time() - lane_start:.0f} s)", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="comma-separated substrings of step names")
    args = parser.parse_args()
    wanted = [word for word in args.only.split(",") if word]
    os.makedirs(LOGS, exist_ok=True)

    # a lane waits only for a step that runs
    awaited = {after for after, _ in LANES if after}
    selected = {name for _, steps in LANES for name, _ in steps
                if not wanted or any(word in name for word in wanted)}
    state = {
        "start": time.time(),
        "lock": threading.Lock(),
        "results": [],
        "codes": {},
        "ended": {name: threading.Event() for name in awaited & selected},
    }
    print(f"== load average at start: {' '.join(f'{load:.2f}' for load in os.getloadavg())}", flush=True)
    threads = [threading.Thread(target=run_lane, args=(after, steps, wanted, state)) for after, steps in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print(f"== load average at end: {' '.join(f'{load:.2f}' for load in os.getloadavg())}", flush=True)
    print(f"== took {time.time() - state['start']:.0f} s", flush=True)
    failed = [name for name, code in state["results"] if code != 0]
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(state['results']) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
