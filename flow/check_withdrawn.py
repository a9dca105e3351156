#!/usr/bin/env python3
"""Fails when RTL, a netlist, LEF, DEF or a database refers to the withdrawn SRAM shape."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram_256x128"
TEXT_SUFFIXES = {".sv", ".svh", ".v", ".vh", ".lef", ".def", ".lib", ".sdc", ".f"}

# every master in the database and its libraries
LISTING = """
read_db {path}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{ puts "master [$master getName]" }}
}}
set block [ord::get_db_block]
if {{$block ne "NULL"}} {{
  foreach inst [$block getInsts] {{ puts "instance [[$inst getMaster] getName]" }}
}}
"""


def database_listing(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(LISTING.format(path=path))
        script.flush()
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"{path}: openroad could not list it\n{result.stderr}{result.stdout[-2000:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="files or folders of a level (rtl, build/LEVEL)")
    arguments = parser.parse_args()

    files = []
    for name in arguments.paths:
        path = pathlib.Path(name)
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            files.append(path)
        else:
            print(f"check_withdrawn: {path} does not exist", file=sys.stderr)
            return 1

    found = []
    checked = 0
    for path in files:
        if path.suffix == ".odb":
            text = database_listing(path)
        elif path.suffix in TEXT_SUFFIXES:
            text = path.read_text(errors="replace")
        else:
            continue
        checked += 1
        for number, line in enumerate(text.splitlines(), 1):
            if WITHDRAWN in line:
                found.append(f"{path}:{number}: {line.strip()[:120]}")

    if not checked:
        print("check_withdrawn: nothing to check", file=sys.stderr)
        return 1
    for line in found:
        print(line)
    if found:
        print(f"check_withdrawn: {len(found)} references to the withdrawn {WITHDRAWN} in {checked} files")
        return 1
    print(f"check_withdrawn: {checked} files, no reference to {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
