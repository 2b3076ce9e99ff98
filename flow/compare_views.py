"""Differences between two releases' timing models of the block, arc by arc.

usage: compare_views.py OLD.lib NEW.lib [NEW_PIN ...]

Each timing group is named by its pin, related pin, timing type, table and its place among
groups of the same name, and the largest change
of any value in its table is taken. A table that the two models tabulate on a different number
of points is compared at its first point only, and counted. The script prints the largest change for each timing type,
with the arc that has it, and the area of both. An arc that is in one model and not the other stops it,
unless it is in the new model only and at a pin named after the two models, such as an input that
gained a load. Those arcs are listed.
"""
import re
import sys

PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", re.MULTILINE)
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{")
FIELD = re.compile(r"^\s*(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)\"?\s*;", re.MULTILINE)
TABLE = re.compile(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", re.DOTALL)
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.MULTILINE)
UNIT = re.compile(r"time_unit\s*:\s*\"?([^\";]+)\"?\s*;")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("compare views: unbalanced braces")


def arcs(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    pins = list(PIN.finditer(text))
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        for timing in TIMING.finditer(body):
            group = body[timing.start():block_end(body, timing.end() - 1) + 1]
            fields = dict(FIELD.findall(group))
            for table, values in TABLE.findall(group):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
                key = (pin.group(1), fields.get("related_pin", ""), fields.get("timing_type", "combinational"),
                       fields.get("timing_sense", ""), table, 0)
                while key in found:
                    key = key[:5] + (key[5] + 1,)
                found[key] = numbers
    areas = AREA.findall(text)
    unit = UNIT.search(text)
    if not unit:
        sys.exit(f"compare views: no time unit in {path}")
    return found, areas[0] if areas else "?", unit.group(1)


def main(old_path, new_path, new_pins=()):
    old, old_area, old_unit = arcs(old_path)
    new, new_area, new_unit = arcs(new_path)
    if old_unit != new_unit:
        sys.exit(f"compare views: time units {old_unit} and {new_unit}")
    added = sorted(key for key in set(new) - set(old) if key[0] in new_pins)
    unmatched = sorted((set(old) ^ set(new)) - set(added))
    if unmatched:
        sys.exit(f"compare views: {len(unmatched)} arcs in one model only, such as {unmatched[:3]}")
    for key in added:
        values = new.pop(key)
        print(f"new arc at {key[0]} from {key[1]}: {key[2]} {key[4]}, {min(values):.3f} to {max(values):.3f}")
    worst = {}
    resized = 0
    for key, values in old.items():
        if len(values) != len(new[key]):
            resized += 1
            change = abs(values[0] - new[key][0]) if values and new[key] else 0.0
        else:
            change = max((abs(a - b) for a, b in zip(values, new[key])), default=0.0)
        kind = key[2]
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, key)
    print(f"{len(old)} tables in both models, times in {old_unit}; area {old_area} against {new_area}")
    print(f"{resized} tables tabulated on other points, compared at their first point only")
    for kind, (change, key) in sorted(worst.items()):
        print(f"{kind:24} largest change {change:8.3f} at {key[0]} from {key[1]} ({key[4]})")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], tuple(sys.argv[3:]))
