#!/usr/bin/env python3
"""Worst setup slack by port class in both releases, and the nearest spare group to each cell of
the traced paths, from the tables that trace.tcl writes."""
import os
import collections
import statistics
from pathlib import Path

# the tables that trace.tcl wrote, in its FLOW_DIR
HERE = Path(os.environ["FLOW_DIR"])


def ports(release):
    found = {}
    for line in (HERE / f"ports_{release}.tsv").read_text().splitlines():
        name, direction, slack, x, y = line.split("\t")
        found[name] = (direction, float(slack), float(x), float(y))
    return found


def port_class(name, direction):
    if name.startswith("ing_"):
        return "west inputs" if direction == "input" else "west output"
    return "other inputs" if direction == "input" else "outputs"


def compare_classes():
    before, after = ports("rel14"), ports("rel15")
    classes = collections.defaultdict(list)
    for name, (direction, slack, _, _) in before.items():
        if name in after:
            classes[port_class(name, direction)].append((slack, after[name][1], name))
    print("class, ports, worst 1.4, worst 1.5, median change, worse by 10 ps, better by 10 ps, under 50 ps (1.4, 1.5)")
    for name, entries in classes.items():
        changes = [new - old for old, new, _ in entries]
        print(f"  {name:13s} {len(entries):5d} {min(e[0] for e in entries):7.1f} {min(e[1] for e in entries):7.1f} "
              f"{statistics.median(changes):+6.1f} {sum(c < -10 for c in changes):5d} {sum(c > 10 for c in changes):5d} "
              f"{sum(e[0] < 50 for e in entries):4d} {sum(e[1] < 50 for e in entries):4d}")
    print("west inputs under 40 ps in either release")
    for old, new, name in sorted(classes["west inputs"], key=lambda e: min(e[0], e[1])):
        if min(old, new) >= 40:
            break
        print(f"  {name:14s} 1.4 {old:6.1f}  1.5 {new:6.1f}  pin at y = {after[name][3]:.2f} um")


def nearest_spares():
    groups = []
    for line in (HERE / "spares_rel15.tsv").read_text().splitlines():
        group, x0, y0, x1, y1, _ = line.split("\t")
        groups.append((group, float(x0), float(y0), float(x1), float(y1)))
    print("1.5 path cells: distance (um, Manhattan) from the cell centre to the cell centres of the nearest spare group")
    for label in ("ing50", "ing97"):
        for line in (HERE / f"path_{label}_rel15.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] not in ("port", "data") and not fields[1].endswith("$_DFF_P_"):
                continue
            x, y = float(fields[3]), float(fields[4])
            distance, group = min((max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1), group)
                                  for group, x0, y0, x1, y1 in groups)
            print(f"  {label} {fields[1]:44s} ({x:7.2f}, {y:6.2f})  group {group} at {distance:5.1f}")


if __name__ == "__main__":
    compare_classes()
    nearest_spares()
