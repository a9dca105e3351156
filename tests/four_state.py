#!/usr/bin/env python3
"""Four-state simulation of beamspace_combiner in Icarus: no control output unknown after reset."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/beamspace_combiner_four_state_tb.sv"
MODELS = ["sim/asap7_cells.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv"]

# Icarus reports constant part selects inside always_comb this way and then
# simulates them correctly, with a wider sensitivity list.
KNOWN_NOTE = "sorry: constant selects in always_* processes are not"


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


def source_files(rtl):
    design = json.loads((ROOT / "designs/beamspace_combiner.json").read_text())
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            path = rtl / name[len("rtl/"):]
        else:
            path = ROOT / name
        if not path.is_file():
            fail(f"missing source {path}")
        files.append(str(path))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder that stands in for rtl/")
    parser.add_argument("--out", default=str(ROOT / "build/four_state"), help="build folder")
    parser.add_argument("--cycles", type=int, default=1500, help="core cycles to simulate")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)

    # build
    sources = [str(ROOT / name) for name in MODELS] + source_files(rtl) + [str(ROOT / BENCH)]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "beamspace_combiner_four_state_tb"] + sources
    build = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (out / "build.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    messages = [line for line in (build.stdout + build.stderr).splitlines() if KNOWN_NOTE not in line]
    if build.returncode != 0 or not image.is_file():
        print("\n".join(messages[-20:]))
        fail(f"iverilog exited with {build.returncode}, see {out / 'build.log'}")
    if messages:
        print("\n".join(messages[-20:]))
        fail(f"iverilog printed {len(messages)} unexpected lines, see {out / 'build.log'}")

    # run
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], capture_output=True, text=True,
                             cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    lines = [line for line in log.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("UNKNOWN", "ERROR", "four_state:")):
            print(line)
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}, see {out / 'run.log'}")
    summary = [line for line in lines if line.startswith("four_state:")]
    if not summary:
        fail(f"no summary line, see {out / 'run.log'}")
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    if verdicts != ["FOUR-STATE PASS"] or any(line.startswith(("UNKNOWN", "ERROR")) for line in lines):
        fail(f"unknown values or errors, see {out / 'run.log'}")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
