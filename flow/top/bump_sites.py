#!/usr/bin/env python3
"""Holds the sign-off configuration's power sources to the bump sites of the built grid."""

import argparse
import csv
import re
import sys
import tomllib

HEADER = "[power.sources]"
COMMENT = "# Source points on the M9 straps under each bump pad (flow/top/bump_sites.py --write)"


def built_sites(path):
    sites = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            sites.setdefault(row["net"], []).append((row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3)))
    if set(sites) != {"VDD", "VSS"}:
        raise SystemExit(f"bump sites: {path} lists nets {sorted(sites)}, not VDD and VSS")
    return {net: sorted(points) for net, points in sites.items()}


def configured_sites(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    found = {}
    for net, points in sources.items():
        found[net] = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points)
    return found


def block_text(sites):
    lines = [COMMENT, HEADER]
    for net in ("VDD", "VSS"):
        lines.append(f"{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in sites[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def write(config_path, sites):
    with open(config_path) as stream:
        text = stream.read()
    pattern = re.compile(rf"(?:{re.escape(COMMENT)}\n)?{re.escape(HEADER)}\n.*?(?=^\[|\Z)", re.S | re.M)
    if pattern.search(text):
        text = pattern.sub(lambda _: block_text(sites), text)
    else:
        text = text.rstrip("\n") + "\n\n" + block_text(sites)
    with open(config_path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites", help="bump_sites.tsv of the power stage")
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="rewrite the configuration's power sources")
    options = parser.parse_args()

    built = built_sites(options.sites)
    if options.write:
        write(options.config, built)
    configured = configured_sites(options.config)
    faults = 0
    for net in ("VDD", "VSS"):
        have = set(configured.get(net, []))
        want = set(built[net])
        missing = sorted(want - have)
        extra = sorted(have - want)
        if missing or extra:
            faults += 1
            print(f"bump sites: {net} has {len(missing)} sites missing from {options.config} and {len(extra)} "
                  f"that the grid lacks, for example {(missing + extra)[:3]}")
        else:
            print(f"bump sites: {net} {len(want)} sites, as configured")
    if faults:
        print(f"bump sites: run flow/top/bump_sites.py --write {options.sites} {options.config}")
        sys.exit(1)


if __name__ == "__main__":
    main()
