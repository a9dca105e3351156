#!/usr/bin/env python3
"""Flat setup and hold across both levels, and clock insertion delay and skew at every register."""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import statistics
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "flat_timing.tcl"

# the specification's targets, ps
INSERTION_LIMITS = {"clk_core": 595.0, "clk_ctrl": 420.0}
SKEW_LIMIT = 100.0
COPIES = 8
SESSION_SECONDS = 3600


class CannotRun(Exception):
    pass


def liberty(arguments, corner):
    """The kit's Liberty files that the flow reads at SS, taken at this corner, and the SRAMs' typical views.
    The FF set also holds a later SIMPLE_RVT release, which the flow never reads."""
    kit = pathlib.Path(arguments.kit) / "lib/NLDM"
    files = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            slow = sorted(kit.glob(f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib"))
            if len(slow) != 1:
                raise CannotRun(f"{len(slow)} Liberty files for {group} {vt}VT at SS in {kit}")
            path = kit / slow[0].name.replace("_SS_", f"_{corner}_")
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
            if group == "SEQ":
                path = mended(arguments, path)
            files.append(str(path))
    srams = sorted(kit.glob("fakeram*.lib"))
    if not srams:
        raise CannotRun(f"no SRAM Liberty in {kit}")
    return files + [str(path) for path in srams]


def mended(arguments, path):
    """A copy of a SEQ file whose clock gates pass a rising edge while held open.
    The kit puts a condition on the gate's falling-only arc, and OpenSTA then drops the rising edge
    when ENA or SE is held at 1, which leaves every register behind the gate untimed in shift."""
    text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                          path.read_text(errors="replace"))
    if not count:
        raise CannotRun(f"{path}: no clock gate arc to mend")
    copy = pathlib.Path(arguments.out) / "liberty" / path.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    if not copy.is_file() or copy.read_text(errors="replace") != text:
        copy.write_text(text)
    return copy


def session(arguments, mode, corner):
    """One sta run; returns its figures and latency lines, or raises CannotRun."""
    reports = pathlib.Path(arguments.out) / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    spef = {}
    if not arguments.estimate_without_spef:
        spef["PARTITION_SPEF"] = arguments.partition_spef[corner]
        spef["TOP_SPEF"] = arguments.top_spef[corner] if arguments.top_netlist else ""
    environment = dict(os.environ, LIBERTY=" ".join(arguments.liberty[corner]), CORNER=corner, REPORTS=str(reports),
                       PARTITION=arguments.partition, TOP=arguments.top or "",
                       PARTITION_NETLIST=arguments.partition_netlist, TOP_NETLIST=arguments.top_netlist or "",
                       PARTITION_SPEF=spef.get("PARTITION_SPEF", ""), TOP_SPEF=spef.get("TOP_SPEF", ""),
                       SDC=arguments.sdc_pattern.format(mode=mode), IDEAL_CLOCKS="1" if arguments.ideal_clocks else "0")
    log = reports / "sta.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{mode} {corner}: sta timed out after {SESSION_SECONDS} s, see {log}")
    text = log.read_text(errors="replace")

    # any error, unknown cell or unread parasitic fails the session
    faults = [line for line in text.splitlines()
              if re.match(r"(Error|\[ERROR)", line) or re.search(r"Warning \d+: .*(not found|black box)", line)
              or re.search(r"Warning \d+: .*spef", line, re.I)]
    if result.returncode or faults or "figure done 1" not in text:
        raise CannotRun(f"{mode} {corner}: sta exit {result.returncode}, see {log}\n      "
                        + "\n      ".join(faults[:5] or text.splitlines()[-5:]))

    figures, latencies, unannotated, copies = {}, [], [], []
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("copy "):
            copies.append(fields[1])
        elif line.startswith("figure "):
            figures[fields[1]] = " ".join(fields[2:])
        elif line.startswith("unannotated "):
            unannotated.append(fields[1])
        elif line.startswith("latency "):
            if len(fields) != 8 or fields[6] not in ("0", "1", "X"):
                raise CannotRun(f"{mode} {corner}: unparsed line in {log}: {line}")
            latencies.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]), fields[7], fields[6]))

    figures["unannotated_names"] = " ".join(unannotated[:5])
    figures["copy_names"] = copies
    return figures, latencies


def stopped_rules(path):
    """The registers listed as stopped: mode, copy ('-' for the design itself), a regular expression over
    the clock pin's name inside the copy, the number of clock pins it must match, and the reason."""
    file = pathlib.Path(path)
    if not file.is_file():
        raise CannotRun(f"list of stopped registers {path} does not exist")
    rules = []
    for line_number, line in enumerate(file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[:4] == ["mode", "copy", "registers", "count"]:
            continue
        where = f"{path} line {line_number}"
        if len(fields) != 5 or not fields[4].strip():
            raise CannotRun(f"{where}: needs mode, copy, registers, count and reason, separated by tabs")
        mode, copy, pattern, count, reason = fields
        try:
            expression = re.compile((f"{re.escape(copy)}/" if copy != "-" else "") + pattern)
        except re.error as error:
            raise CannotRun(f"{where}: {error}")
        if not count.isdigit() or not int(count):
            raise CannotRun(f"{where}: count {count} is not a positive number")
        rules.append({"mode": mode, "copy": copy, "pattern": pattern, "expression": expression,
                      "count": int(count), "reason": reason, "where": where})
    if not rules:
        raise CannotRun(f"{path} lists no registers")
    return rules


def number(figures, key, where):
    if key not in figures:
        raise CannotRun(f"{where}: the report has no {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise CannotRun(f"{where}: {key} is not a number: {figures[key]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="beam_partition", help="partition module")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", nargs=2, metavar=("SS", "FF"), help="the partition's SPEF at SS and FF")
    parser.add_argument("--top", help="top module (leave out to time the partition alone)")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", nargs=2, metavar=("SS", "FF"))
    parser.add_argument("--sdc-pattern", required=True, help="the SDC of a mode, with {mode}")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--estimate-without-spef", action="store_true", help="read no SPEF; figures are estimates")
    parser.add_argument("--ideal-clocks", action="store_true", help="before the clock tree; figures are estimates")
    parser.add_argument("--stopped", help="list of registers whose clocks are stopped by design, with reasons")
    arguments = parser.parse_args()

    failures = []
    estimate = []
    if arguments.estimate_without_spef:
        estimate.append("no parasitics")
    if arguments.ideal_clocks:
        estimate.append("ideal clocks")

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        # every named file must exist, SPEF included
        needed = [arguments.partition_netlist, *(arguments.sdc_pattern.format(mode=mode) for mode in arguments.modes)]
        if bool(arguments.top) != bool(arguments.top_netlist):
            raise CannotRun("--top and --top-netlist go together")
        if arguments.top_netlist:
            needed.append(arguments.top_netlist)
        if not arguments.estimate_without_spef:
            if not arguments.partition_spef or (arguments.top_netlist and not arguments.top_spef):
                raise CannotRun("SPEF of every level is needed (or --estimate-without-spef)")
            arguments.partition_spef = dict(zip(["SS", "FF"], arguments.partition_spef))
            needed += [arguments.partition_spef[corner] for corner in arguments.corners]
            if arguments.top_netlist:
                arguments.top_spef = dict(zip(["SS", "FF"], arguments.top_spef))
                needed += [arguments.top_spef[corner] for corner in arguments.corners]
        missing = [path for path in needed if not pathlib.Path(path).is_file()]
        if missing:
            raise CannotRun(f"missing: {' '.join(missing)}")

        rules = stopped_rules(arguments.stopped) if arguments.stopped else []
        arguments.liberty = {corner: liberty(arguments, corner) for corner in arguments.corners}
        runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            results = dict(zip(runs, pool.map(lambda run: session(arguments, *run), runs)))
    except CannotRun as error:
        fail(f"flat timing could not run: {error}")
        print(f"flat_timing: FAIL, {len(failures)} failures")
        return 1

    label = "partition alone" if not arguments.top else f"{arguments.top} with its {arguments.partition} copies"
    print(f"flat timing: {label}{', estimate: ' + ', '.join(estimate) if estimate else ''}")

    # slack
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10} "
          f"{'between levels setup':>21} {'hold':>8}")
    for (mode, corner), (figures, _) in results.items():
        where = f"{mode} {corner}"
        try:
            if arguments.top:
                copies = int(number(figures, "copies", where))
                if copies != COPIES:
                    fail(f"{where}: {copies} copies of {arguments.partition}, not {COPIES}")
            if not arguments.estimate_without_spef and number(figures, "unannotated_drivers", where):
                fail(f"{where}: {figures['unannotated_drivers']} loaded drivers without parasitics, "
                     f"such as {figures['unannotated_names']}")
            slack = {key: number(figures, key, where) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            opened = int(number(figures, "opened_gates", where))
            between = {}
            for check in ("setup", "hold"):
                sides = [number(figures, f"{check}_{side}_wns", where) for side in ("into", "out_of")
                         if arguments.top or f"{check}_{side}_wns" in figures]
                between[check] = min(sides) if sides else None
        except CannotRun as error:
            fail(str(error))
            continue
        shown = {key: f"{value:.1f}" if value is not None else "n/a" for key, value in between.items()}
        print(f"{mode:6} {corner:6} {slack['setup_wns']:10.1f} {slack['setup_tns']:10.1f} {slack['hold_wns']:10.1f} "
              f"{slack['hold_tns']:10.1f} {shown['setup']:>21} {shown['hold']:>8}")
        if opened:
            print(f"       {opened} clock gates with ENA at 0 held open by SE at 1, timed with ENA set to 1")
        # A register whose clock pin is held by a constant has no clock in this configuration (a clock
        # gate with its enable tied). Only the registers of the list may be stopped, each rule must match
        # exactly its count of held clock pins, and any other held register fails.
        entries = {entry[5]: entry for entry in results[(mode, corner)][1]}
        unclocked = [name for name, entry in entries.items() if not math.isfinite(entry[3]) or not math.isfinite(entry[4])]
        held = [name for name in unclocked if entries[name][6] != "X"]
        lost = [name for name in unclocked if entries[name][6] == "X"]
        if lost and not arguments.ideal_clocks:
            fail(f"{where}: {len(lost)} register clock pins get no clock arrival, so their paths are untimed, "
                 f"such as {' '.join(lost[:3])}")
        excused = set()
        for rule in rules:
            if rule["mode"] != mode:
                continue
            if rule["copy"] != "-" and rule["copy"] not in figures["copy_names"]:
                if arguments.top:
                    fail(f"{where}: {rule['where']} names {rule['copy']}, which is not a copy of {arguments.partition}")
                continue
            matched = [name for name in entries if rule["expression"].fullmatch(name)]
            stopped = [name for name in matched if name in held]
            if len(stopped) != rule["count"] or len(matched) != len(stopped):
                fail(f"{where}: {rule['where']} ({rule['copy']} {rule['pattern']}) lists {rule['count']} stopped "
                     f"clock pins, but matches {len(matched)}, of which {len(stopped)} are held")
            excused.update(stopped)
        if excused:
            print(f"       {len(excused)} register clock pins held constant and listed as stopped "
                  f"({arguments.stopped}), untimed")
        unlisted = [name for name in held if name not in excused]
        if unlisted:
            fail(f"{where}: {len(unlisted)} register clock pins held constant and not listed as stopped, so their "
                 f"paths are untimed, such as {' '.join(unlisted[:3])}")
        for check in ("setup", "hold"):
            if slack[f"{check}_wns"] < 0:
                fail(f"{where}: {check} WNS {slack[check + '_wns']:.1f} ps, TNS {slack[check + '_tns']:.1f} ps")
            for side in ("into", "out_of"):
                if f"{check}_{side}_path" in figures:
                    print(f"       worst {check} path {side.replace('_', ' ')} a partition: "
                          f"{number(figures, check + '_' + side + '_wns', where):.1f} ps, "
                          f"{figures[check + '_' + side + '_path']}")

    # insertion delay and skew, functional mode
    print("clock insertion delay at register clock pins, func mode (ps, late arrival; skew is max - min)")
    if "func" not in arguments.modes:
        fail("insertion delay and skew not measured: the func mode was not run")
    for (mode, corner), (figures, latencies) in results.items():
        if mode != "func":
            continue
        if arguments.ideal_clocks:
            fail(f"func {corner}: insertion delay and skew not measured with ideal clocks")
            continue
        clocks = sorted({entry[0] for entry in latencies})
        latencies = [entry for entry in latencies if math.isfinite(entry[3]) and math.isfinite(entry[4])]
        for clock in INSERTION_LIMITS:
            if arguments.top and clock not in clocks or clock == "clk_core" and clock not in clocks:
                fail(f"func {corner}: no register clock pin of {clock}")
        for clock in clocks:
            if clock not in INSERTION_LIMITS:
                fail(f"func {corner}: clock {clock} has no target")
                continue
            groups = [("all flops", lambda e: e[2] == "flop"), ("top flops", lambda e: e[1] == "top" and e[2] == "flop"),
                      ("partition flops", lambda e: e[1] == "partition" and e[2] == "flop"), ("SRAMs", lambda e: e[2] == "sram")]
            for name, test in groups:
                late = [entry[3] for entry in latencies if entry[0] == clock and test(entry)]
                early = [entry[4] for entry in latencies if entry[0] == clock and test(entry)]
                if not late:
                    continue
                print(f"  {corner} {clock:8} {name:16} {len(late):6} pins  max {max(late):6.1f}  min {min(late):6.1f}  "
                      f"mean {statistics.fmean(late):6.1f}  skew {max(late) - min(late):6.1f}  "
                      f"(early min {min(early):6.1f})")
                if name == "all flops":
                    if max(late) > INSERTION_LIMITS[clock]:
                        fail(f"func {corner}: {clock} insertion delay {max(late):.1f} ps over {INSERTION_LIMITS[clock]:.0f} ps")
                    if clock == "clk_core" and max(late) - min(late) > SKEW_LIMIT:
                        fail(f"func {corner}: clk_core skew {max(late) - min(late):.1f} ps over {SKEW_LIMIT:.0f} ps")
            if not any(entry[0] == clock and entry[2] == "flop" for entry in latencies):
                fail(f"func {corner}: {clock} reaches no flop")

    verdict = "FAIL" if failures else "PASS"
    print(f"flat_timing: {verdict}{' (estimate)' if estimate else ''}, {len(failures)} failures, reports in {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
