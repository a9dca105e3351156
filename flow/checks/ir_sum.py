#!/usr/bin/env python3
"""Static IR drop of the levels added per rail, from each level's sign-off report, against the specification's total."""

import argparse
import json
import pathlib
import re
import sys

# the specification's total over both levels, % of the supply
LIMIT_PCT = 3.0


class Missing(Exception):
    pass


def drops(path):
    """Drop per rail (%, mV) and the run's description, from the ir check of a report.json."""
    file = pathlib.Path(path)
    if not file.is_file():
        raise Missing(f"{path} does not exist")
    try:
        report = json.loads(file.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise Missing(f"{path}: no ir check ({type(error).__name__} {error})")
    run = f"{report.get('name', '?')}, signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}"
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: unparsed item {name}: {item.get('text')}")
        rails[name.split("/", 1)[1]] = (float(match.group(1)), float(match.group(2)))
    if not rails:
        errors = [item.get("text", "") for item in check.get("items", []) if item.get("status") == "error"]
        raise Missing(f"{path}: the ir check ({check.get('status')}) gives no drop"
                      + (f": {errors[0]}" if errors else ""))
    return rails, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a level and its sign-off report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="total drop per rail, %% of the supply")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    figures = {}
    for name, path in arguments.level:
        try:
            rails, run = drops(path)
        except Missing as error:
            fail(f"{name}: {error}")
            continue
        print(f"{name}: {path} ({run})")
        figures[name] = rails

    # per rail, every level's figure is needed
    print(f"{'rail':6} " + " ".join(f"{name:>22}" for name, _ in arguments.level) + f" {'total':>8}  limit")
    for rail in arguments.rails:
        shares = []
        for name, _ in arguments.level:
            if name in figures and rail in figures[name]:
                shares.append(figures[name][rail])
            else:
                shares.append(None)
                if name in figures:
                    fail(f"{name}: no drop for {rail}")
        shown = " ".join(f"{share[0]:9.3f}% {share[1]:7.2f} mV" if share else f"{'missing':>22}" for share in shares)
        if None in shares:
            print(f"{rail:6} {shown} {'n/a':>8}  {arguments.limit:.1f}%")
            continue
        total = sum(share[0] for share in shares)
        print(f"{rail:6} {shown} {total:7.3f}%  {arguments.limit:.1f}%")
        if total > arguments.limit:
            fail(f"{rail}: {total:.3f}% over both levels, over {arguments.limit:.1f}%")

    print(f"ir_sum: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
