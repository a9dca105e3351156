#!/usr/bin/env python3
"""Fails when a committed vector file differs from what its generator writes now."""

import filecmp
import pathlib
import subprocess
import sys
import tempfile

GENERATORS = [
    ("model.gen_cases", "tests/cases/partition"),
    ("model.gen_combiner_cases", "tests/cases/combiner"),
]


def compare(committed, fresh):
    """Lists the files that differ, are missing or are extra under two folders."""
    committed_files = {p.relative_to(committed) for p in committed.rglob("*") if p.is_file()}
    fresh_files = {p.relative_to(fresh) for p in fresh.rglob("*") if p.is_file()}
    faults = [f"missing from the repository: {name}" for name in sorted(fresh_files - committed_files)]
    faults += [f"not written by the generator: {name}" for name in sorted(committed_files - fresh_files)]
    for name in sorted(committed_files & fresh_files):
        if not filecmp.cmp(committed / name, fresh / name, shallow=False):
            faults.append(f"differs: {name}")
    return faults


def main():
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        for module, target in GENERATORS:
            fresh = pathlib.Path(folder) / module
            result = subprocess.run([sys.executable, "-m", module, "--out", str(fresh)],
                                    capture_output=True, text=True)
            if result.returncode:
                print(f"{module} failed:\n{result.stdout}{result.stderr}")
                return 1
            found = compare(pathlib.Path(target), fresh)
            print(f"{target}: {len(found)} differences")
            faults += [f"{target}: {line}" for line in found]
    for line in faults:
        print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
