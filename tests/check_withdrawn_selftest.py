#!/usr/bin/env python3
"""Shows that the withdrawn-shape check fails on a netlist that uses the shape and passes without it."""

import pathlib
import subprocess
import sys
import tempfile

CHECK = pathlib.Path(__file__).resolve().parent.parent / "flow" / "check_withdrawn.py"
BAD = "module bad (input clk);\n  fakeram_256x128 u_ram (.clk(clk));\nendmodule\n"
GOOD = "module good (input clk);\n  fakeram_256x64 u_ram (.clk(clk));\nendmodule\n"


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "netlist.v"
        path.write_text(text)
        return subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)


def main():
    bad = run(BAD)
    good = run(GOOD)
    print(f"bad input: exit {bad.returncode}: {bad.stdout.strip()} {bad.stderr.strip()}")
    print(f"good input: exit {good.returncode}: {good.stdout.strip()} {good.stderr.strip()}")
    if bad.returncode == 0:
        print("the check passed a netlist that uses the withdrawn shape")
        return 1
    if good.returncode != 0:
        print("the check failed a netlist without the withdrawn shape")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
