#!/usr/bin/env python3
"""SLVT share of each level's standard cells, from its final netlist."""

import argparse
import collections
import fnmatch
import re
import sys

import netlist

LIMIT = 0.25
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
# physical cells, never counted: they carry no logic and no leakage path of note
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "NETLIST"), required=True,
                        help="a level's module and its final netlist")
    parser.add_argument("--macros", nargs="+", default=["fakeram*", "beam_partition"],
                        help="masters that are macros or hardened blocks, counted apart")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'level':20} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>10}  excluded")
    for name, path in arguments.level:
        try:
            modules = netlist.read([path])
            if name not in modules:
                raise netlist.NetlistError(f"{path} has no module {name}")
            counts, excluded, unknown = collections.Counter(), collections.Counter(), collections.Counter()
            for master, _ in modules[name].instances:
                match = KIT_CELL.match(master)
                if match and any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
                    excluded[match.group(1)] += 1
                elif match:
                    counts[FLAVOURS[match.group(2)]] += 1
                elif any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macros) or master in modules:
                    excluded[master] += 1
                else:
                    unknown[master] += 1
            if unknown:
                raise netlist.NetlistError(f"masters that are neither kit cells nor macros: "
                                           f"{', '.join(f'{m} ({n})' for m, n in unknown.most_common(5))}")
            total = sum(counts.values())
            if not total:
                raise netlist.NetlistError(f"{path}: module {name} has no standard cell")
        except netlist.NetlistError as error:
            print(f"FAIL {name}: could not count: {error}")
            failures += 1
            continue
        share = counts["SLVT"] / total
        passed = share <= LIMIT
        failures += not passed
        kept_out = ", ".join(f"{master} {count}" for master, count in sorted(excluded.items())) or "none"
        print(f"{name:20} {total:7} {counts['LVT']:7} {counts['RVT']:7} {counts['SLVT']:7} {100 * share:9.1f}%  "
              f"{kept_out}{'' if passed else f'  FAIL over {100 * LIMIT:.0f}%'}")
        if counts["SRAM"]:
            print(f"{'':20} {counts['SRAM']} cells of the SRAM flavour are counted in the total")

    print(f"slvt_share: {'FAIL' if failures else 'PASS'}, {failures} failures (limit {100 * LIMIT:.0f}% of each level's "
          f"cells; tap, filler and decap cells, macros and hardened blocks are not counted)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
