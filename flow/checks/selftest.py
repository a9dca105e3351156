#!/usr/bin/env python3
"""Good and bad inputs for each script of flow/checks, written here, and the verdict that each must give."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

# three hand-stitched chains: straight, buffered with an inverter at the end, and behind a clock gate
SCAN_NETLIST = """module scan_fixture (clk_core, test_mode, scan_en, data, scan_in, scan_out);
 input clk_core;
 input test_mode;
 input scan_en;
 input data;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire n00, n01, n02, n10, n11, n11b, n12, n13, n20, n21, n22, n23, n24, gated, low;

 SDFHx1_ASAP7_75t_L \\c0.f[0]  (.CLK(clk_core), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(n00));
 SDFHx1_ASAP7_75t_R \\c0.f[1]  (.CLK(clk_core), .D(data), .SE(scan_en), .SI(n00), .QN(n01));
 SDFHx2_ASAP7_75t_SL \\c0.f[2]  (.CLK(clk_core), .D(data), .SE(scan_en), .SI(n01), .QN(n02));
 BUFx2_ASAP7_75t_R out0 (.A(n02), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk_core), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(n10));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk_core), .D(data), .SE(scan_en), .SI(n10), .QN(n11));
 BUFx2_ASAP7_75t_L hold0 (.A(n11), .Y(n11b));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk_core), .D(data), .SE(scan_en), .SI({c1_f2_si}), .QN(n12));
 SDFHx1_ASAP7_75t_R c1_f3 (.CLK(clk_core), .D(data), .SE(scan_en), .SI(n12), .QN(n13));
 INVx1_ASAP7_75t_R out1 (.A(n13), .Y(scan_out[1]));

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(low), .SE(test_mode), .GCLK(gated));
 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(gated), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(n20));
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(gated), .D(data), .SE(scan_en), .SI(n20), .QN(n21));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(gated), .D(data), .SE(scan_en), .SI(n21), .QN(n22));
 SDFHx1_ASAP7_75t_R c2_f3 (.CLK(gated), .D(data), .SE(scan_en), .SI(n22), .QN(n23));
 SDFHx1_ASAP7_75t_R c2_f4 (.CLK(gated), .D(data), .SE(scan_en), .SI(n23), .QN(n24));
 INVx1_ASAP7_75t_SL out2 (.A(n24), .Y(scan_out[2]));
endmodule
"""
CHAIN_0 = "0\tscan_in[0]\tscan_out[0]\t3\t1\tc0.f[0] c0.f[1] c0.f[2]"
CHAIN_1 = "1\tscan_in[1]\tscan_out[1]\t4\t1\tc1_f0 c1_f1 c1_f2 c1_f3"
CHAIN_2 = "2\tscan_in[2]\tscan_out[2]\t5\t0\tc2_f0 c2_f1 c2_f2 c2_f3 c2_f4"
HEADER = "chain\tscan_in\tscan_out\tlength\tparity\tflops"

TIMING_SDC = """create_clock -name clk_core -period {period} [get_ports clk_core]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk_core -max 100 [get_ports {{data scan_in*}}]
set_input_delay -clock clk_core -min 50 [get_ports {{data scan_in*}}]
set_output_delay -clock clk_core -max 100 [get_ports scan_out*]
set_output_delay -clock clk_core -min -50 [get_ports scan_out*]
"""

SLVT_NETLIST = """module slvt_fixture (a, y);
 input a;
 output y;
 wire n1, n2, n3;
 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u4 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
"""

# eight stand-ins of the partition's outline in two columns of four, with the channels of the top's settings;
# the bad case moves the east column 8 um east
OUTLINE_TCL = """
read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set library [odb::dbLib_create $db outline_fixture [$db getTech]]
set master [odb::dbMaster_create $library beam_partition]
set unit [[$db getTech] getDbUnitsPerMicron]
$master setWidth [expr {int(287.3 * $unit)}]
$master setHeight [expr {int(69.1 * $unit)}]
$master setType BLOCK
$master setFrozen
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip outline_fixture]
$block setDieArea [odb::new_Rect 0 0 [expr {int(605.7 * $unit)}] [expr {int(308.8 * $unit)}]]
foreach row {0 1 2 3} {
  foreach column {0 1} {
    set inst [odb::dbInst_create $block $master u_part_c${row}_p${column}]
    set x [expr {$column ? 10.8 + 287.3 + 8.64 + $::env(EAST_SHIFT_UM) : 10.8}]
    set y [expr {8.64 + (69.1 + 4.32) * $row}]
    $inst setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(DATABASE)
"""

# a block in the style of write_abstract_lef -bloat_occupied_layers: pins at three edges, a supply strap inside,
# every used layer covered whole
ABSTRACT_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_fixture
  FOREIGN pin_fixture 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.104 0.2 1.128 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.2 1.224 ;
    END
  END in_data[1]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.8 2.016 10 2.04 ;
    END
  END out_valid
  PIN cfg_bank
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 4.8 3.024 5 ;
    END
  END cfg_bank
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.016 0 5.04 0.2 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.5 2.5 9.5 2.788 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 10 5 ;
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M3 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 10 5 ;
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M6 ;
     RECT  0 0 10 5 ;
  END
END pin_fixture
END LIBRARY
"""


def stitch(text, chains, bypass=None):
    """A netlist whose SDFH flops are chained in the order written, with clock gates open in shift, and its chain list.
    With bypass = (chain, position), that flop's successor takes its scan input from the flop before it."""
    statements = list(re.finditer(r"^ (SDFHx\d_ASAP7_75t_\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S))
    if not statements:
        raise RuntimeError("no SDFH flop in the netlist")
    size = -(-len(statements) // chains)
    groups = [statements[index:index + size] for index in range(0, len(statements), size)]
    edits, wires, rows = [], [], []
    for chain, group in enumerate(groups):
        previous, outputs, names = f"scan_in[{chain}]", [], []
        for position, match in enumerate(group, 1):
            body = match.group(3)
            output = re.search(r"\.QN\((.*?)\)", body)
            net = output.group(1) if output else f"stitch_{chain}_{position}"
            if not output:
                wires.append(net)
                body += f",\n    .QN({net})"
            source = previous
            if bypass == (chain, position - 1) and position > 2:
                source = outputs[-2]
            body = re.sub(r"\.SE\([^)]*\)", ".SE(scan_en)", body)
            body = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({source})", body)
            edits.append((match.start(3), match.end(3), body))
            outputs.append(net)
            names.append(match.group(2).lstrip("\\"))
            previous = net
        driver = re.search(rf"^ (BUF\w+) (\S+)\s+\(\.A\(([^)]*)\),\s*\.Y\(scan_out\[{chain}\]\)\);", text, re.M)
        if not driver:
            raise RuntimeError(f"no buffer drives scan_out[{chain}]")
        edits.append((driver.start(3), driver.end(3), previous))
        rows.append(f"{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{len(group)}\t{len(group) % 2}\t{' '.join(names)}")
    for gate in re.finditer(r"^ (ICGx\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
        edits.append((gate.start(3), gate.end(3), re.sub(r"\.SE\([^)]*\)", ".SE(scan_en)", gate.group(3))))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    header = text.index(");") + 2
    text = text[:header] + "".join(f"\n wire {net};" for net in wires) + text[header:]
    return text, "\n".join(rows) + "\n"


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/selftest")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--partition-netlist", help="an unstitched partition netlist to stitch and shift at full size")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    python = sys.executable
    cases = []

    # scan shift
    good = out / "scan_fixture.v"
    good.write_text(SCAN_NETLIST.replace("{c1_f2_si}", "n11b"))
    broken = out / "scan_fixture_broken.v"
    broken.write_text(SCAN_NETLIST.replace("{c1_f2_si}", "low"))
    lists = {
        "good": [HEADER, CHAIN_0, CHAIN_1, CHAIN_2],
        "miscounted": [CHAIN_0.replace("\t3\t1\t", "\t4\t1\t").rsplit("\t", 1)[0], CHAIN_1, CHAIN_2],
        "parity": [CHAIN_0, CHAIN_1, CHAIN_2.replace("\t5\t0\t", "\t5\t1\t")],
        "order": [CHAIN_0, CHAIN_1, CHAIN_2.replace("c2_f1 c2_f2", "c2_f2 c2_f1")],
        "missing_chain": [CHAIN_0, CHAIN_1],
        "unparsed": [CHAIN_0, CHAIN_1, CHAIN_2.replace("\t5\t", "\tfive\t")],
    }
    for name, rows in lists.items():
        (out / f"chains_{name}.tsv").write_text("\n".join(rows) + "\n")

    def scan(netlist, chains, folder):
        return [python, str(HERE / "scan_shift.py"), "--top", "scan_fixture", "--netlist", str(netlist),
                "--chains", str(chains), "--out", str(out / folder)]

    cases += [
        ("scan shift, good chains", "PASS", scan(good, out / "chains_good.tsv", "scan_good")),
        ("scan shift, chain 1 broken", "chain 1 (scan_in[1] to scan_out[1]): expected length 4", scan(broken, out / "chains_good.tsv", "scan_broken")),
        ("scan shift, chain 0 miscounted", "expected length 4 parity 1, seen length 3 parity 1", scan(good, out / "chains_miscounted.tsv", "scan_miscounted")),
        ("scan shift, chain 2 with the wrong parity", "seen length 5 parity 0", scan(good, out / "chains_parity.tsv", "scan_parity")),
        ("scan shift, two flops of chain 2 swapped in the list", "2 of 12 listed flops do not hold", scan(good, out / "chains_order.tsv", "scan_order")),
        ("scan shift, a chain missing from the list", "2 listed, 2 distinct, 3 in the netlist", scan(good, out / "chains_missing_chain.tsv", "scan_missing")),
        ("scan shift, unparsed length", "is not a positive number", scan(good, out / "chains_unparsed.tsv", "scan_unparsed")),
        ("scan shift, no chain list", "does not exist", scan(good, out / "no_such.tsv", "scan_no_list")),
    ]

    # the partition at full size, stitched here in the order the flops are written
    if arguments.partition_netlist:
        text = pathlib.Path(arguments.partition_netlist).read_text()
        for name, bypass in (("good", None), ("bypass", (5, 100))):
            stitched, rows = stitch(text, 24, bypass)
            (out / f"partition_{name}.v").write_text(stitched)
            (out / f"partition_{name}.tsv").write_text(rows)
        partition = [python, str(HERE / "scan_shift.py"), "--top", "beam_partition", "--netlist"]
        cases += [
            ("scan shift, partition stitched in order", "PASS",
             partition + [str(out / "partition_good.v"), "--chains", str(out / "partition_good.tsv"),
                          "--out", str(out / "scan_partition_good")]),
            ("scan shift, partition with flop 100 of chain 5 bypassed", "chain 5 (scan_in[5] to scan_out[5])",
             partition + [str(out / "partition_bypass.v"), "--chains", str(out / "partition_good.tsv"),
                          "--out", str(out / "scan_partition_bypass")]),
        ]

    # SLVT share
    slvt = out / "slvt_fixture.v"
    slvt.write_text(SLVT_NETLIST)
    unparsed = out / "slvt_unparsed.v"
    unparsed.write_text(SLVT_NETLIST.replace(" wire n1, n2, n3;", " wire n1, n2, n3;\n always @(a) y = a;"))
    low = out / "slvt_low.v"
    low.write_text(SLVT_NETLIST.replace("u2 (", "u2x (").replace("INVx1_ASAP7_75t_SL u2x", "INVx1_ASAP7_75t_R u2x"))
    slvt_command = [python, str(HERE / "slvt_share.py"), "--level", "slvt_fixture"]
    cases += [
        ("SLVT share, 1 of 4 cells (25%)", "PASS", slvt_command + [str(low)]),
        ("SLVT share, 2 of 4 cells (50%)", "50.0%  TAPCELL 1  FAIL over 25%", slvt_command + [str(slvt)]),
        ("SLVT share, unparsed statement", "unreadable text", slvt_command + [str(unparsed)]),
        ("SLVT share, missing netlist", "does not exist", slvt_command + [str(out / "no_such.v")]),
    ]

    # outline
    script = out / "outline_fixture.tcl"
    script.write_text(OUTLINE_TCL)
    for name, shift in (("good", 0), ("wide", 8)):
        database = out / f"outline_{name}.odb"
        code, lines = run(["openroad", "-no_splash", "-exit", str(script)],
                          env={**os.environ, "KIT": arguments.kit, "DATABASE": str(database),
                               "EAST_SHIFT_UM": str(shift)})
        if code or not database.is_file():
            print(f"FAIL could not write the outline fixture {database}: {' | '.join(lines[-3:])}")
            return 1
    outline_command = [python, str(HERE / "outline.py")]
    cases += [
        ("outline, 605.7 x 308.8 um, channels 4.3 to 11.7 um", "PASS", outline_command + [str(out / "outline_good.odb")]),
        ("outline, east column 8 um further east", "FAIL channels: widest 16.64 um", outline_command + [str(out / "outline_wide.odb")]),
        ("outline, missing database", "does not exist", outline_command + [str(out / "no_such.odb")]),
    ]

    # pin access: the old style, the openings that the abstract's stage writes, and four faults
    covered = out / "pin_covered.lef"
    covered.write_text(ABSTRACT_LEF)
    opened = out / "pin_opened.lef"
    code, lines = run([python, str(HERE.parent / "pin_openings.py"), str(covered), str(opened),
                       "--rule", "M4", "0.024", "0.024", "--rule", "M5", "0.024", "0.024", "--rule", "M6", "0.032", "0.032"])
    if code or not opened.is_file():
        print(f"FAIL could not open the pin fixture: {' | '.join(lines[-3:])}")
        return 1
    text = opened.read_text()
    (out / "pin_wide.lef").write_text(re.sub(r" DESIGNRULEWIDTH [\d.]+", "", text))
    (out / "pin_gap.lef").write_text(text.replace("    LAYER M3 ;\n     RECT  0 0 10 5 ;\n", ""))
    (out / "pin_roofed.lef").write_text(text.replace("  END\nEND pin_fixture", "    LAYER M7 ;\n     RECT  0 0 10 5 ;\n  END\nEND pin_fixture"))
    pin_command = [python, str(HERE / "pin_access.py"), "--tech", f"{arguments.kit}/lef/asap7_tech_1x_201209.lef"]
    cases += [
        ("pin access, every layer covered whole, pins included", "pin in_data[0] (0 1.104 0.2 1.128) on M4 lies inside an obstruction",
         pin_command + [str(covered)]),
        ("pin access, openings around the pins", "PASS", pin_command + [str(opened)]),
        ("pin access, openings with the obstruction taken as wide metal", "on M5 has no corridor of 0.072 um",
         pin_command + [str(out / "pin_wide.lef")]),
        ("pin access, M3 uncovered", "M3: 50.000 um2 of the block open outside the pin openings",
         pin_command + [str(out / "pin_gap.lef")]),
        ("pin access, M7 covered over the supply strap", "pin VDD (0.5 2.5 9.5 2.788) on M6 lies inside the block and is covered on M7",
         pin_command + [str(out / "pin_roofed.lef")]),
        ("pin access, missing abstract", "does not exist", pin_command + [str(out / "no_such.lef")]),
    ]

    # flat timing on the scan fixture alone, without parasitics
    unknown = out / "timing_unknown_cell.v"
    unknown.write_text(SCAN_NETLIST.replace("{c1_f2_si}", "n11b").replace("BUFx2_ASAP7_75t_L hold0", "BUFx2_NO_SUCH hold0"))
    for name, period in (("good", 943), ("short", 20)):
        (out / f"timing_{name}.func.sdc").write_text(TIMING_SDC.format(period=period))

    def timing(netlist, sdc, folder):
        return [python, str(HERE / "flat_timing.py"), "--partition", "scan_fixture", "--partition-netlist", str(netlist),
                "--estimate-without-spef", "--modes", "func", "--corners", "SS", "--kit", arguments.kit,
                "--sdc-pattern", str(out / f"timing_{sdc}.{{mode}}.sdc"), "--out", str(out / folder)]

    # Chain 2's gate has its enable tied low. With test_mode at 0 its five flops are stopped and must be
    # listed; with test_mode at 1 the gate is open and they are timed.
    (out / "timing_held.func.sdc").write_text(TIMING_SDC.format(period=943).replace(
        "set_case_analysis 1 [get_ports test_mode]", "set_case_analysis 0 [get_ports test_mode]"))
    injected = out / "timing_injected.v"
    injected.write_text(SCAN_NETLIST.replace("{c1_f2_si}", "n11b").replace(
        " INVx1_ASAP7_75t_SL out2", " SDFHx1_ASAP7_75t_R c2_f5 (.CLK(gated), .D(data), .SE(scan_en), .SI(n24), .QN());\n"
        " INVx1_ASAP7_75t_SL out2"))
    stopped_header = "mode\tcopy\tregisters\tcount\treason\n"
    for name, count in (("good", 5), ("stale", 6)):
        (out / f"stopped_{name}.tsv").write_text(
            stopped_header + f"func\t-\tc2_f[0-4]/CLK\t{count}\tgate enable tied low in the fixture\n")

    def held(netlist, stopped, folder):
        return timing(netlist, "held", folder) + (["--stopped", str(out / stopped)] if stopped else [])

    cases += [
        ("flat timing, five flops behind a tied gate, listed",
         "PASS: 5 register clock pins held constant and listed as stopped", held(good, "stopped_good.tsv", "held_good")),
        ("flat timing, a sixth flop behind the tied gate, not listed",
         "1 register clock pins held constant and not listed as stopped, so their paths are untimed, such as c2_f5/CLK",
         held(injected, "stopped_good.tsv", "held_injected")),
        ("flat timing, five flops behind a tied gate, no list",
         "5 register clock pins held constant and not listed as stopped", held(good, None, "held_unlisted")),
        ("flat timing, a rule whose count is one too many", "lists 6 stopped clock pins, but matches 5, of which 5 are held",
         held(good, "stopped_stale.tsv", "held_stale")),
        ("flat timing, missing list of stopped registers", "no_such.tsv does not exist",
         held(good, "no_such.tsv", "held_no_list")),
        ("flat timing, the tied gate held open by its test input, no list",
         "PASS: 1 clock gates with ENA at 0 held open by SE at 1", timing(good, "good", "held_open")),
    ]

    cases += [
        ("flat timing, fixture at 943 ps", "PASS", timing(good, "good", "timing_good")),
        ("flat timing, fixture at 20 ps", "FAIL func SS: setup WNS", timing(good, "short", "timing_short")),
        ("flat timing, a cell that no library holds", "BUFx2_NO_SUCH", timing(unknown, "good", "timing_unknown")),
    ]

    # IR drop over both levels, from report.json files in sign-off's form; the partition's figures are
    # those of its second-pass run
    def ir_report(name, rails, text="{pct} % (at most {limit}), {mv} mV at cell (1.0, 2.0)", error=None):
        items = [{"name": f"drop/{rail}", "status": "pass",
                  "text": text.format(pct=pct, limit=1 if name == "partition" else 2, mv=round(pct * 7, 2))}
                 for rail, pct in rails.items()]
        if error:
            items = [{"name": "run", "status": "error", "text": error}]
        report = {"version": "fixture", "name": name, "verdict": "OPEN",
                  "checks": {"ir": {"status": "open" if error else "pass", "items": items}}}
        path = out / f"ir_{name}.json"
        path.write_text(json.dumps(report))
        return str(path)

    ir_partition = ir_report("partition", {"VDD": 0.70743, "VSS": 0.71029})
    ir_reports = {
        "top": ir_report("top", {"VDD": 1.9, "VSS": 2.0}),
        "top_over": ir_report("top_over", {"VDD": 1.9, "VSS": 2.3}),
        "top_no_vss": ir_report("top_no_vss", {"VDD": 1.9}),
        "top_error": ir_report("top_error", {}, error="power.macro_mw: fakeram_256x64 must be a macro of the layout"),
        "top_unparsed": ir_report("top_unparsed", {"VDD": 1.9, "VSS": 2.0}, text="{pct} percent"),
    }

    def ir_sum(top):
        return [python, str(HERE / "ir_sum.py"), "--level", "beam_partition", ir_partition,
                "--level", "beamspace_combiner", ir_reports.get(top, str(out / f"{top}.json"))]

    cases += [
        ("IR sum, 2.607% and 2.710%", "PASS: 14.00 mV   2.710%  3.0%", ir_sum("top")),
        ("IR sum, VSS 0.710% + 2.3%", "VSS: 3.010% over both levels, over 3.0%", ir_sum("top_over")),
        ("IR sum, top without VSS", "beamspace_combiner: no drop for VSS", ir_sum("top_no_vss")),
        ("IR sum, top ir check stopped", "gives no drop: power.macro_mw", ir_sum("top_error")),
        ("IR sum, unparsed drop", "unparsed item drop/VDD", ir_sum("top_unparsed")),
        ("IR sum, missing report", "no_such_report.json does not exist", ir_sum("no_such_report")),
    ]

    # the make target's GDS search: structure names are ASCII in a GDS stream
    gds = out / "withdrawn_bad.gds"
    gds.write_bytes(b"\x00\x1c\x06\x06fakeram_256x128\x00\x00\x04\x07")
    cases.append(("withdrawn shape, a GDS that names it", "withdrawn_bad.gds names fakeram_256x128", [
        "make", "--no-print-directory", "-f", str(HERE.parent / "checks.mk"), "check-withdrawn",
        f"CHECKS={out / 'withdrawn'}", f"WITHDRAWN_GDS={gds}"]))

    # flat timing stops before sta when a named SPEF is missing
    cases.append(("flat timing, missing SPEF", "no_such_SS.spef", [
        python, str(HERE / "flat_timing.py"), "--partition-netlist", str(good), "--partition",
        "scan_fixture", "--partition-spef", str(out / "no_such_SS.spef"), str(out / "no_such_FF.spef"),
        "--sdc-pattern", str(out / "no_such.{mode}.sdc"), "--out", str(out / "flat_missing")]))

    # a good input must pass, with the text after "PASS: " if given; a bad one must fail, for the reason given
    failures = 0
    for text, expected, command in cases:
        code, lines = run(command)
        output = "\n".join(lines)
        passing = expected.startswith("PASS")
        needed = expected.partition("PASS: ")[2] if passing else expected
        right = (code == 0) == passing and needed in output
        failures += not right
        shown = next((line for line in lines if line.startswith("FAIL")), lines[-1] if lines else "no output")
        print(f"{'ok  ' if right else 'FAIL'} {text}: exit {code}, "
              f"expected {'0' if passing else 'non-zero'}{' with: ' + needed if needed else ''}")
        print(f"     {shown[:160]}")
    print(f"selftest: {len(cases) - failures} of {len(cases)} verdicts right")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
