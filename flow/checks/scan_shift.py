#!/usr/bin/env python3
"""Shifts a pseudo-random pattern through every scan chain of a final netlist in Icarus."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

import netlist

MAX_LENGTH = 400
EXTRA_CYCLES = 64
SNAPSHOTS = 16
PERIOD_NS = 10
SIMULATION_SECONDS = 3600
MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
# dff.v repeats three flops of the SEQ file without their scan twins
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
PARITY = {"0": 0, "even": 0, "1": 1, "odd": 1}


class CannotRun(Exception):
    pass


class Chain:
    def __init__(self, fields, where):
        if len(fields) < 5:
            raise CannotRun(f"{where}: {len(fields)} columns, at least 5 expected")
        self.name, self.scan_in, self.scan_out = fields[0], fields[1], fields[2]
        if not fields[3].isdigit() or int(fields[3]) < 1:
            raise CannotRun(f"{where}: length {fields[3]!r} is not a positive number")
        self.length = int(fields[3])
        if fields[4].lower() not in PARITY:
            raise CannotRun(f"{where}: inversion parity {fields[4]!r} is not 0, 1, even or odd")
        self.parity = PARITY[fields[4].lower()]
        # ODB names escape brackets and a slash that is not a hierarchy step
        self.flops = [[part.replace("\\", "") for part in re.split(r"(?<!\\)/", name)]
                      for field in fields[5:] for name in re.split(r"[\s,]+", field) if name]
        if self.flops and len(self.flops) != self.length:
            raise CannotRun(f"{where}: chain {self.name} lists {len(self.flops)} flops for a length of {self.length}")


def read_chains(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if not chains and fields[0].lower() == "chain" and fields[3:4] and not fields[3].isdigit():
            continue
        chains.append(Chain(fields, f"{path}:{number}"))
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


def bit(port):
    """scan_in[3] -> ("scan_in", 3); a scalar port -> (name, None)."""
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", port)
    if not match:
        raise CannotRun(f"unreadable port name {port!r}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def reference(modules, top, parts, tables):
    """Hierarchical reference to a flop's output from the top."""
    module, path = modules[top], "/".join(parts)
    names = []
    for index, part in enumerate(parts):
        if module.name not in tables:
            tables[module.name] = {name.lstrip("\\"): master for master, name in module.instances}
        master = tables[module.name].get(part)
        if master is None:
            raise CannotRun(f"flop {path}: no instance {part} in module {module.name}")
        names.append(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
        if index + 1 < len(parts):
            if master not in modules:
                raise CannotRun(f"flop {path}: {part} is a {master}, not a module of the netlists")
            module = modules[master]
    if not re.match(r"(SDF|DFF|DHL|DLL)", master):
        raise CannotRun(f"flop {path} is a {master}, not a flop")
    pin = "QN" if re.match(r"(SDF[HL]|DFF[HL]QN)", master) else "Q"
    return "dut." + ".".join(names) + "." + pin


def through_blocks(modules, top, blocks):
    """Chains of the top that run through each instance of a hardened block, from the block's chain list.
    The top may put buffers, inverters and assigns between its scan ports and the block's pins."""
    module = modules[top]
    drivers, loads = {}, {}
    for (master, _), connections in zip(module.instances, module.connections):
        inverting = master.startswith("INV")
        if re.match(r"(BUF|HB\dx|INV)", master) and set(connections) >= {"A", "Y"}:
            source, sink = module.bits(connections["A"])[0], module.bits(connections["Y"])[0]
            drivers[sink] = (source, inverting)
            loads.setdefault(source, []).append((sink, inverting))
    for left, right in module.assigns:
        for sink, source in zip(module.bits(left), module.bits(right)):
            drivers[sink] = (source, False)
            loads.setdefault(source, []).append((sink, False))
    inputs = {bit for direction, name, _ in module.ports if direction == "input" for bit in module.bits([name])}
    outputs = {bit for direction, name, _ in module.ports if direction == "output" for bit in module.bits([name])}

    def back(net):
        inverted = 0
        for _ in range(64):
            if net in inputs:
                return net, inverted
            if net not in drivers:
                break
            net, flip = drivers[net]
            inverted ^= flip
        raise CannotRun(f"{net} reaches no top input through buffers")

    def forward(net):
        reached, frontier = [], [(net, 0)]
        for _ in range(64):
            following = []
            for name, inverted in frontier:
                if name in outputs:
                    reached.append((name, inverted))
                following += [(sink, inverted ^ flip) for sink, flip in loads.get(name, [])]
            frontier = following
        if len(reached) != 1:
            raise CannotRun(f"{net} reaches {len(reached)} top outputs through buffers, not one")
        return reached[0]

    chains = []
    for master, path in blocks:
        rows = read_chains(path)
        copies = [(name.lstrip("\\"), connections) for (kind, name), connections
                  in zip(module.instances, module.connections) if kind == master]
        if not copies:
            raise CannotRun(f"{top} holds no instance of {master}")
        for name, connections in copies:
            for row in rows:
                ends = []
                for side, trace in (("scan_in", back), ("scan_out", forward)):
                    port, index = bit(getattr(row, side))
                    if port not in connections:
                        raise CannotRun(f"{name} has no pin {port} connected")
                    nets = module.bits(connections[port])
                    net = nets[len(nets) - 1 - (index or 0)]
                    try:
                        ends.append(trace(net))
                    except CannotRun as error:
                        raise CannotRun(f"{name}/{getattr(row, side)}: {error}")
                (scan_in, inverted_in), (scan_out, inverted_out) = ends
                fields = [f"{name}/{row.name}", scan_in, scan_out, str(row.length),
                          str(row.parity ^ inverted_in ^ inverted_out)]
                chain = Chain(fields, path)
                chain.flops = [[name, *flop] for flop in row.flops]
                chains.append(chain)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", nargs="+", required=True, help="final netlists (the top's and the partition's)")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the level")
    parser.add_argument("--memories", nargs="*", default=["sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv"])
    parser.add_argument("--out", required=True, help="folder for the testbench, the run and its log")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--held", nargs="*", default=["test_mode=1", "scan_en=1"], help="inputs held in shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER=TSV",
                        help="a hardened block of the top and its own chain list")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        chains = read_chains(arguments.chains)
        modules = netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise CannotRun(f"no module {arguments.top} in the netlists")
        blocks = [entry.split("=", 1) for entry in arguments.block]
        if any(len(entry) != 2 for entry in blocks):
            raise CannotRun("--block takes MASTER=TSV")
        chains += through_blocks(modules, arguments.top, blocks)
        ports = {name: (direction, width) for direction, name, width in modules[arguments.top].ports}
        held = dict(entry.split("=") for entry in arguments.held)
        for name in [arguments.clock, *held]:
            if ports.get(name, ("",))[0] != "input":
                raise CannotRun(f"{arguments.top} has no input {name}")
        missing = [path for path in [*(MODELS / name for name in MODEL_FILES), *map(pathlib.Path, arguments.memories)]
                   if not path.is_file()]
        if missing:
            raise CannotRun(f"missing models: {' '.join(map(str, missing))}")

        # each scan port bit in exactly one chain, and every scan port bit used
        if len({(bit(chain.scan_in)[0], bit(chain.scan_out)[0]) for chain in chains}) != 1:
            raise CannotRun("the chains use more than one pair of scan port names")
        for side in ("scan_in", "scan_out"):
            used = [bit(getattr(chain, side)) for chain in chains]
            names = {name for name, _ in used}
            for name in names:
                direction, width = ports.get(name, (None, 0))
                if direction != ("input" if side == "scan_in" else "output"):
                    raise CannotRun(f"{arguments.top} has no {'input' if side == 'scan_in' else 'output'} {name}")
                bits = [index for port, index in used if port == name]
                expected = list(range(width)) if width > 1 else [None]
                if sorted(bits, key=lambda value: -1 if value is None else value) != expected:
                    fail(f"{side} bits of {name} in the chain list: {len(bits)} listed, {len(set(bits))} distinct, "
                         f"{width} in the netlist")
        long = [chain.name for chain in chains if chain.length > MAX_LENGTH]
        if long:
            fail(f"chains over {MAX_LENGTH} flops: {' '.join(long)}")

        # flops named in the list, for the snapshots
        probes, tables = [], {}
        for chain in chains:
            for position, flop in enumerate(chain.flops, 1):
                probes.append((chain, position, "/".join(flop), reference(modules, arguments.top, flop, tables)))

        # run-time copies: one flavour of model for every threshold voltage, and a clock-to-output
        # delay on each sequential cell, so that a zero-delay clock tree cannot race the data
        models = []
        for name in MODEL_FILES:
            text = (MODELS / name).read_text(errors="replace")
            if "SEQ" in name:
                text, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
                if not count:
                    raise CannotRun(f"no output buffer to delay in {name}")
            (out / name).write_text(text)
            models.append(out / name)
        sources = []
        for index, path in enumerate(arguments.netlist):
            text = pathlib.Path(path).read_text(errors="replace")
            copy = out / f"netlist_{index}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", text))
            sources.append(copy)

        # pattern: one random bit a cycle for each chain
        cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
        generator = random.Random(arguments.seed)
        patterns = {chain.name: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
        write_testbench(out, arguments, ports, held, chains, patterns, cycles, probes)
    except (CannotRun, netlist.NetlistError, OSError, ValueError) as error:
        fail(f"scan shift could not run: {error}")
        print(f"scan_shift: FAIL, {len(failures)} failures")
        return 1

    # Icarus
    binary = (out / "shift.vvp").resolve()
    log = out / "shift.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(out / "scan_shift_tb.v"),
               *map(str, sources), *map(str, models), *arguments.memories]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
        # The kit's models use ifnone on edge paths in specify blocks, which Icarus skips.
        messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                    if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
        log.write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
        if compiled.returncode or any(re.search(r"error|warning|unknown module", line, re.I) for line in messages):
            raise CannotRun(f"iverilog exit {compiled.returncode}: " + " | ".join(messages[:4]))
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=SIMULATION_SECONDS,
                             cwd=out)
        with open(log, "a") as stream:
            stream.write(run.stdout + run.stderr)
        if run.returncode or "SHIFT DONE" not in run.stdout:
            raise CannotRun(f"vvp exit {run.returncode}: {(run.stdout + run.stderr).strip()[-300:]}")
        samples = (out / "scan_out.txt").read_text().split()
        snapshots = (out / "flops.txt").read_text().split() if probes else []
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        fail(f"scan shift could not run: {error}, see {log}")
        print(f"scan_shift: FAIL, {len(failures)} failures")
        return 1

    # judge each chain at its scan_out
    width = ports[bit(chains[0].scan_out)[0]][1]
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        fail(f"scan_out.txt holds {len(samples)} samples, {cycles} of {width} bits expected")
    else:
        passed = 0
        for chain in chains:
            index = bit(chain.scan_out)[1] or 0
            seen = [sample[width - 1 - index] for sample in samples]
            sent = patterns[chain.name]
            window = range(chain.length - 1, cycles)
            expected = [str(sent[cycle - chain.length + 1] ^ chain.parity) for cycle in window]
            if [seen[cycle] for cycle in window] == expected:
                passed += 1
                continue
            found = measured(seen, sent, cycles)
            fail(f"chain {chain.name} ({chain.scan_in} to {chain.scan_out}): expected length {chain.length} "
                 f"parity {chain.parity}, seen {found}")
        print(f"scan shift: {passed} of {len(chains)} chains deliver the pattern after exactly their length, "
              f"with their parity ({cycles} shift cycles, lengths {min(c.length for c in chains)} to "
              f"{max(c.length for c in chains)})")

    # each listed flop holds the pattern for its position
    if probes:
        if len(snapshots) != SNAPSHOTS * len(probes):
            fail(f"flops.txt holds {len(snapshots)} values, {SNAPSHOTS * len(probes)} expected")
        else:
            wrong = []
            for number, (chain, position, flop, _) in enumerate(probes):
                values = snapshots[number::len(probes)]
                sent = patterns[chain.name]
                expected = [sent[cycle - position + 1] for cycle in range(cycles - SNAPSHOTS, cycles)]
                flipped = [str(value ^ 1) for value in expected]
                if values not in ([str(value) for value in expected], flipped):
                    wrong.append(f"{chain.name} position {position} {flop}: {''.join(values)}")
            if wrong:
                fail(f"{len(wrong)} of {len(probes)} listed flops do not hold the bit of their place in the chain")
                for line in wrong[:10]:
                    print(f"     {line}")
            print(f"scan shift: {len(probes) - len(wrong)} of {len(probes)} listed flops hold the bit of their "
                  f"place in the chain over the last {SNAPSHOTS} cycles")
    else:
        print("scan shift: the chain list names no flops, so positions inside the chains were not checked")

    print(f"scan_shift: {arguments.top} {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


def measured(seen, sent, cycles):
    """The length and parity that the output shows, if any."""
    seen = "".join(seen)
    for length in range(1, cycles - EXTRA_CYCLES // 2):
        for parity in (0, 1):
            expected = "".join(str(value ^ parity) for value in sent[:cycles - length + 1])
            if seen[length - 1:] == expected:
                return f"length {length} parity {parity}"
    return f"no delayed copy of the pattern (last 16 bits {seen[-16:]})"


def write_testbench(out, arguments, ports, held, chains, patterns, cycles, probes):
    scan_in, scan_out = bit(chains[0].scan_in)[0], bit(chains[0].scan_out)[0]
    in_width, out_width = ports[scan_in][1], ports[scan_out][1]
    rows = []
    for cycle in range(cycles):
        vector = ["0"] * in_width
        for chain in chains:
            index = bit(chain.scan_in)[1] or 0
            vector[in_width - 1 - index] = str(patterns[chain.name][cycle])
        rows.append("".join(vector))
    (out / "pattern.txt").write_text("\n".join(rows) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  reg [{in_width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{in_width - 1}:0] {scan_in};", f"  wire [{out_width - 1}:0] {scan_out};",
             f"  reg {arguments.clock} = 0;"]
    connections = [f".{arguments.clock}({arguments.clock})", f".{scan_in}({scan_in})", f".{scan_out}({scan_out})"]
    for name, (direction, width) in ports.items():
        if name in (arguments.clock, scan_in, scan_out):
            continue
        if direction == "input":
            value = held.get(name, "0")
            connections.append(f".{name}({width}'d{value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {arguments.top} dut (\n    " + ",\n    ".join(connections) + ");")
    lines += [
        "  integer cycle, samples, flops;",
        f"  always #{PERIOD_NS / 2} {arguments.clock} = ~{arguments.clock};",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    samples = $fopen(\"scan_out.txt\", \"w\");",
        "    flops = $fopen(\"flops.txt\", \"w\");",
        f"    {scan_in} = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {arguments.clock});",
        f"      $fdisplay(samples, \"%b\", {scan_out});",
    ]
    if probes:
        lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) begin")
        for _, _, _, probe in probes:
            lines.append(f"        $fdisplay(flops, \"%b\", {probe});")
        lines.append("      end")
    lines += [
        f"      if (cycle + 1 < {cycles}) {scan_in} = pattern[cycle + 1];",
        "    end",
        "    $fclose(samples);",
        "    $fclose(flops);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (out / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
