#!/usr/bin/env python3
"""Groups the setup paths that flow/budget.tcl wrote by path class, with the stages of each.

    budget.py PATHS.json PERIOD_PS [TABLE.tsv]

A class is the pair of the start (a port name without its index, or the unit of the launching
register or memory) and the end (the unit of the capturing register, or a port). Each class gets
its count, its worst slack and the stages of its worst path: the input delay and port cell, the
delay cells, the logic cells and their delay, the wire, the register's or memory's clock-to-output
and the clock
arrival at launch and capture. Times are in ps. The table goes to standard output, and the rows
of every endpoint to TABLE.tsv when it is named.
"""
import json
import re
import sys

DELAY_CELL = re.compile(r"^HB\d")


def unit(instance):
    """The unit of an instance: the last u_ level of its hierarchical name."""
    parts = [p for p in instance.split(".") if p.startswith("u_") and not p.startswith("u_cell")]
    parts = [p for p in parts if not p.startswith("u_gate")]
    return parts[-1][2:] if parts else "top"


def port_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def stages(check):
    points = check["source_path"]
    clock = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    launch = clock[-1]["arrival"] * 1e12 if clock else 0.0
    capture = target[-1]["arrival"] * 1e12 if target else 0.0
    first = points[0]
    row = {
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "slack": check["slack"] * 1e12,
        "launch": launch,
        "capture": capture,
        "input": 0.0,
        "port_cell": 0.0,
        "delay_cells": 0,
        "delay_cell_ps": 0.0,
        "logic_cells": 0,
        "logic_ps": 0.0,
        "wire_ps": 0.0,
        "clk_to_q_ps": 0.0,
        "setup": check.get("margin", 0.0) * 1e12,
    }
    if first["instance"] == "":
        kind = "input"
        row["input"] = first["arrival"] * 1e12 - launch
        start = port_base(first["pin"])
    else:
        start = unit(first["instance"])
        kind = "macro" if first["cell"].startswith("fake") else "register"
    row["kind"] = kind
    # an output pin's arrival less the input pin's before it is the cell, an input pin's less the
    # output pin's before it is the wire
    if kind != "input":
        row["clk_to_q_ps"] = first["arrival"] * 1e12 - launch
    previous = first
    for point in points[1:]:
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point["instance"] == previous["instance"] and point["instance"] != "":
            if kind == "input" and point["instance"].startswith("input") and row["port_cell"] == 0.0:
                row["port_cell"] += step
            elif DELAY_CELL.match(point["cell"]):
                row["delay_cells"] += 1
                row["delay_cell_ps"] += step
            else:
                row["logic_cells"] += 1
                row["logic_ps"] += step
        else:
            row["wire_ps"] += step
        previous = point
    last = check["endpoint"]
    if "/" in last:
        end = unit(last.rsplit("/", 1)[0])
    else:
        end = port_base(last)
    row["class"] = f"{start} -> {end}"
    return row


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        checks = json.load(source)["checks"]
    period = float(sys.argv[2])
    if not checks:
        sys.exit(f"{sys.argv[1]}: no paths")
    rows = [stages(check) for check in checks]
    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)
    order = sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1]))
    fields = ("input", "port_cell", "delay_cell_ps", "logic_ps", "wire_ps", "clk_to_q_ps", "launch", "capture", "setup")
    print(f"# setup paths under the margin at {period:.0f} ps, func SS, worst path of each class")
    print("class\tends\tfailing\tworst_ps\tstart\tinput_ps\tport_cell_ps\tdelay_cells\tdelay_cell_ps"
          "\tlogic_cells\tlogic_ps\twire_ps\tclk_to_q_ps\tlaunch_clock_ps\tcapture_clock_ps\tsetup_ps")
    for name, members in order:
        worst = min(members, key=lambda r: r["slack"])
        failing = sum(1 for r in members if r["slack"] < 0)
        values = "\t".join(f"{worst[f]:.1f}" for f in fields[:2])
        print(f"{name}\t{len(members)}\t{failing}\t{worst['slack']:.1f}\t{worst['startpoint']}\t{values}"
              f"\t{worst['delay_cells']}\t{worst['delay_cell_ps']:.1f}\t{worst['logic_cells']}\t{worst['logic_ps']:.1f}"
              f"\t{worst['wire_ps']:.1f}\t{worst['clk_to_q_ps']:.1f}\t{worst['launch']:.1f}\t{worst['capture']:.1f}"
              f"\t{worst['setup']:.1f}")
    print(f"# {len(rows)} ends in {len(classes)} classes, {sum(1 for r in rows if r['slack'] < 0)} failing")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as table:
            table.write("endpoint\tstartpoint\tclass\tslack_ps\n")
            for row in sorted(rows, key=lambda r: r["slack"]):
                table.write(f"{row['endpoint']}\t{row['startpoint']}\t{row['class']}\t{row['slack']:.1f}\n")


if __name__ == "__main__":
    main()
