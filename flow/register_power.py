"""Power of the register groups in the sign-off workload.

usage: register_power.py NETLIST INSTANCES_TSV ACTIVITY_TCL PERIOD_NS [GROUPS]

A group is one register of the RTL, all of its bits. Each group gets its registers' power from
sign-off's power/instances.tsv, how often its clock pins rise and how often its outputs change
in a cycle, from the workload's activity (sign-off's activity/activity.tcl, by pin). A register that changes in fewer than half of the cycles
in which it is clocked holds its value in more than half of them. The GROUPS largest groups by
register power are printed, with their clock gate. A register without activity on its clock or
output pin, or without a power row, stops the script.
"""
import collections
import csv
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\[\d+\]")


def plain(name):
    return name.replace("\\", "").strip()


def group_of(instance):
    name = instance.split("$")[0]
    return BIT.sub("", name)


def main(netlist_path, power_path, activity_path, period_ns, shown=5):
    period = float(period_ns) * 1e-9
    registers = {}
    gates = {}
    with open(netlist_path) as handle:
        text = handle.read()
    for cell, instance, pins in CELL.findall(text):
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        if cell.startswith(("SDFH", "DFFH")):
            output = "QN" if "QN" in connections else "Q"
            registers[plain(instance)] = (connections["CLK"], output)
        elif cell.startswith("ICG"):
            gates[connections["GCLK"]] = plain(instance)
    if not registers:
        sys.exit("register power: no register in the netlist")

    rates = {}
    with open(activity_path) as handle:
        for line in handle:
            found = ACTIVITY.match(line.strip())
            if found:
                rates[plain(found.group(1))] = float(found.group(2))

    power = {}
    with open(power_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[plain(row["instance"])] = float(row["total_w"])

    groups = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "clocked": 0.0, "changes": 0.0, "nets": set()})
    for instance, (clock_net, output) in registers.items():
        for pin in ("CLK", output):
            if f"{instance}.{pin}" not in rates:
                sys.exit(f"register power: no activity on {instance}/{pin}")
        if instance not in power:
            sys.exit(f"register power: no power row for {instance}")
        group = groups[group_of(instance)]
        group["count"] += 1
        group["power"] += power[instance]
        # a clock pin toggles twice a cycle, an output once a change
        group["clocked"] += rates[f"{instance}.CLK"] * period / 2.0
        group["changes"] += rates[f"{instance}.{output}"] * period
        group["nets"].add(clock_net)

    print(f"{'register group':58} {'bits':>5} {'mW':>7} {'clocked':>8} {'changes':>8} {'holds':>6}")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    for name, group in ranked[: int(shown)]:
        clocked = group["clocked"] / group["count"]
        changes = group["changes"] / group["count"]
        holds = 1.0 - changes / clocked if clocked else 1.0
        print(f"{name:58} {group['count']:5d} {group['power'] * 1e3:7.3f} {clocked:8.3f} {changes:8.3f} {holds:6.1%}")
    total = sum(group["power"] for group in groups.values())
    print(f"{'all registers':58} {len(registers):5d} {total * 1e3:7.3f}")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    main(*sys.argv[1:])
