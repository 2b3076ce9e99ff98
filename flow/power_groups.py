"""Power of the sign-off workload by group of placed cells.

Reads sign-off's power/instances.tsv and report.json, and the groups that the cell breakdown
wrote, and prints the power of each group in mW. The memories take the report's macro power,
which adds the configured power of each memory to its Liberty figure. An instance that is in one
file and not the other stops it, and so does a total that differs from the report's.
"""
import csv
import json
import sys

GROUPS = [
    ("clock tree", {"clock_buffers", "clock_gates", "clock_gate_copies", "clock_delay_cells"}),
    ("registers", {"registers"}),
    ("memories", {"macros"}),
    ("port buffers", {"port_buffers"}),
    ("setup and design repair cells", {"repair"}),
    ("hold cells", {"hold_buffers"}),
    ("other logic", {"logic", "ties"}),
    ("taps and fill", {"taps", "fill"}),
]


def plain(name):
    return name.replace("\\", "")


def main(power_path, groups_path, report_path):
    with open(groups_path) as handle:
        groups = {plain(row["instance"]): row["group"] for row in csv.DictReader(handle, delimiter="\t")}
    totals = {title: 0.0 for title, _ in GROUPS}
    counts = {title: 0 for title, _ in GROUPS}
    seen = set()
    with open(power_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = plain(row["instance"])
            if name not in groups:
                sys.exit(f"power groups: {name} has no group in {groups_path}")
            seen.add(name)
            group = groups[name]
            title = next((title for title, members in GROUPS if group in members), None)
            if title is None:
                sys.exit(f"power groups: no title for group {group}")
            totals[title] += float(row["total_w"]) * 1e3
            counts[title] += 1
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    totals["memories"] = figures["macro_power_mw"]
    if abs(sum(totals.values()) - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        sys.exit(f"power groups: {sum(totals.values()):.2f} mW in all, against {figures['power_mw']:.2f} in the report")
    missing = set(groups) - seen
    if missing:
        sys.exit(f"power groups: {len(missing)} instances without power, such as {sorted(missing)[:3]}")
    print(f"{'group':32} {'cells':>8} {'power (mW)':>11}")
    for title, _ in GROUPS:
        print(f"{title:32} {counts[title]:8d} {totals[title]:11.2f}")
    print(f"{'total':32} {sum(counts.values()):8d} {sum(totals.values()):11.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: power_groups.py INSTANCES.tsv GROUPS.tsv REPORT.json")
    main(*sys.argv[1:])
