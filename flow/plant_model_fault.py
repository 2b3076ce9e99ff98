"""Write a copy of a timing model in which one output's clock-to-output tables are 5 ps early.

usage: plant_model_fault.py MODEL.lib COPY.lib PIN

Every value of the pin's cell_rise and cell_fall tables is lowered by 5 ps, which the comparison
must find optimistic. A pin that is missing, or that has no such table, stops the script.
"""
import re
import sys

SHIFT_PS = 5.0
PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TABLE = re.compile(r"^        (\w+)\(\w*\) \{$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def main(model, copy, pin_name):
    with open(model) as handle:
        lines = handle.read().split("\n")
    if 'time_unit : "1ps";' not in "\n".join(lines[:200]):
        sys.exit(f"plant model fault: {model} does not count time in ps")
    pin = None
    table = None
    rows = False
    changed = 0
    for number, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            continue
        if pin != pin_name:
            continue
        header = TABLE.match(line)
        if header:
            table = header.group(1)
        elif line.startswith(" values("):
            rows = table in ("cell_rise", "cell_fall")
        if table in ("cell_rise", "cell_fall") and rows and line.startswith((" values(", ' "')):
            lines[number] = NUMBER.sub(lambda value: f"{float(value.group()) - SHIFT_PS:g}", line)
            changed += 1
            rows = not line.endswith(");")
    if not changed:
        sys.exit(f"plant model fault: no clock-to-output table of {pin_name} in {model}")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{pin_name}: {changed} rows lowered by {SHIFT_PS:g} ps")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
