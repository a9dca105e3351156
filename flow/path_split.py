"""Worst path to each endpoint split into launch clock, cell delay, wire
delay and required time, at the slow corner, on one kind of parasitics:
placement (the flow's estimate), global (after a global route in this
session) or a SPEF file. With --compare, joins such tables by endpoint and
shows where the slack moved between them.

    SPLIT="STAGE placement|global|FILE.spef OUT.tsv" openroad -python flow/path_split.py
    python3 flow/path_split.py --compare OUT.tsv A.tsv B.tsv [C.tsv]
"""

import os
import sys


def split(stage, parasitics, out, count=2000):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl = design.evalTclString
    tcl("source flow/common.tcl")
    tcl("source flow/corners.tcl")
    tcl(f"load_stage_corners {stage}")
    if parasitics == "placement":
        tcl("estimate_parasitics -placement")
    elif parasitics == "global":
        # as the flow's global route stage, before its repair
        tcl("set_global_routing_layer_adjustment M2 0.25")
        tcl("set_global_routing_layer_adjustment M3 0.20")
        tcl("set_global_routing_layer_adjustment M4-$max_layer 0.15")
        tcl("foreach net [[ord::get_db_block] getNets] {$net setNonDefaultRule NULL}")
        tcl("global_route -congestion_iterations 12 -allow_congestion")
        tcl("estimate_parasitics -global_routing")
    else:
        tcl(f"read_spef -corner slow {parasitics}")
    # the launching register's clock pin; path ends are read before any
    # arrival query, which starts a new search and frees them
    tcl("""proc launch_pin {end} {
      set first [get_property [lindex [get_property $end points] 0] pin]
      if {[string first / [get_full_name $first]] < 0} {
        return ""
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $first]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          return $pin
        }
      }
      return ""
    }""")
    tcl(f"set ::path_ends [find_timing_paths -path_delay max -group_path_count {count} "
        "-endpoint_path_count 1 -corner slow]")
    ends = int(tcl("llength $::path_ends"))
    rows = []
    tcl("set ::launch_pins {}")
    for index in range(ends):
        end = f"[lindex $::path_ends {index}]"
        slack = float(tcl(f"get_property {end} slack"))
        endpoint = tcl(f"get_full_name [get_property {end} endpoint]")
        points = [line.rsplit(" ", 2) for line in tcl(
            f"join [lmap point [get_property {end} points] "
            "{list [get_full_name [get_property $point pin]] [get_property $point arrival] "
            "[get_property [get_property $point pin] direction]}] \\n").splitlines()]
        tcl(f"lappend ::launch_pins [launch_pin {end}]")
        rows.append((endpoint, slack, points))
    with open(out, "w") as stream:
        stream.write("endpoint\tslack_ps\tlaunch_ps\tcell_ps\twire_ps\trequired_ps\n")
        for index, (endpoint, slack, points) in enumerate(rows):
            # an input port launches at its outside delay
            launch = float(tcl(f"set pin [lindex $::launch_pins {index}]; "
                               "expr {$pin eq {} ? 0 : [get_property $pin arrival_max_rise]}"))
            if "/" not in points[0][0]:
                launch = float(points[0][1])
            cell = float(points[0][1]) - launch
            wire = 0.0
            for previous, point in zip(points, points[1:]):
                step = float(point[1]) - float(previous[1])
                if point[2] == "output" and "/" in point[0]:
                    cell += step
                else:
                    wire += step
            arrival = float(points[-1][1])
            stream.write(f"{endpoint}\t{slack:.1f}\t{launch:.1f}\t{cell:.1f}\t{wire:.1f}\t{arrival + slack:.1f}\n")
    print(f"path split: {ends} endpoints written to {out}")


def compare(out, tables, worst=100):
    import csv

    data = []
    for path in tables:
        with open(path) as stream:
            data.append({row["endpoint"]: row for row in csv.DictReader(stream, delimiter="\t")})
    last = data[-1]
    common = [name for name in last if all(name in table for table in data)]
    common.sort(key=lambda name: float(last[name]["slack_ps"]))
    chosen = common[:worst]
    if not chosen:
        raise SystemExit("path split: no endpoint is in every table")
    fields = ["slack_ps", "launch_ps", "cell_ps", "wire_ps", "required_ps"]
    with open(out, "w") as stream:
        stream.write("table\t" + "\t".join(f"mean_{field}" for field in fields) + "\n")
        for path, table in zip(tables, data):
            means = [sum(float(table[name][field]) for name in chosen) / len(chosen) for field in fields]
            stream.write(os.path.basename(path) + "\t" + "\t".join(f"{value:.1f}" for value in means) + "\n")
    print(open(out).read())


if __name__ == "__main__":
    if os.environ.get("SPLIT"):
        split(*os.environ["SPLIT"].split())
    elif len(sys.argv) >= 4 and sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3:])
    else:
        raise SystemExit(__doc__)
