#!/usr/bin/env python3
"""Routed length by layer (from the DEF) and extracted capacitance (from the SS SPEF) of the nets
on a traced path, for each release.

    wires.py LABEL RELEASE...

reads path_LABEL_RELEASE.tsv, as trace.tcl writes it, and prints one table per release.
"""
import collections
import os
import re
import sys
from pathlib import Path

# the tables that trace.tcl wrote, in its FLOW_DIR
HERE = Path(os.environ["FLOW_DIR"])
# the release clones, each with its build/ beside it, in one folder named by MARGIN_BUILDS
BUILDS = Path(os.environ["MARGIN_BUILDS"])


def plain(name):
    return name.replace("\\", "")


def path_nets(label, release):
    nets = []
    for line in (HERE / f"path_{label}_{release}.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            nets.append((fields[1], plain(fields[6])))
        elif fields[0] == "data" and fields[6] != "-":
            nets.append((fields[1], plain(fields[6])))
    return nets


def via_layers(def_text):
    """Bottom and top routing layer of each via that the DEF defines, by name."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
            names = re.findall(r"\bM(\d+)\b", match.group(2))
            if names:
                levels = sorted({int(n) for n in names})
                layers[match.group(1)] = (levels[0], levels[-1])
    return layers


def routed(def_text, wanted):
    """Length in um on each layer and the via count of each wanted net."""
    vias = via_layers(def_text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M).group(1)
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
        name = plain(match.group(1))
        if name not in wanted:
            continue
        lengths = collections.Counter()
        cuts = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            layer = None
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if layer is None:
                    layer = int(token[1:]) if re.fullmatch(r"M\d+", token) else None
                    index += 1
                    continue
                if token == "RECT":
                    index += 6
                    continue
                if token == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    index += 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        lengths[f"M{layer}"] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                    continue
                if token in vias or re.fullmatch(r"VIA\d\d\S*", token):
                    cuts += 1
                    if token in vias:
                        low, high = vias[token]
                    else:
                        low, high = int(token[3]), int(token[4])
                    layer = high if layer == low else low
                index += 1
        found[name] = ({key: value / 1000.0 for key, value in lengths.items()}, cuts)
    return found


def capacitance(spef_path, wanted):
    """Total, grounded and coupling capacitance in fF of each wanted net."""
    names = {}
    found = {}
    current = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = plain(names.get(key, key))
                current = name if name in wanted else None
                if current:
                    found[current] = [float(total) * 1000.0, 0.0, 0.0]
            elif line.startswith("*END"):
                current = None
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
            elif line.startswith("*") and not found and not current:
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
            elif current and section == "*CAP" and re.match(r"\d+ ", line):
                fields = line.split()
                if len(fields) == 3:
                    found[current][1] += float(fields[2]) * 1000.0
                elif len(fields) == 4:
                    found[current][2] += float(fields[3]) * 1000.0
    return found


def main():
    label = sys.argv[1]
    for release in sys.argv[2:]:
        flow = BUILDS / release / "build" / "flow" / "final"
        nets = path_nets(label, release)
        wanted = {net for _, net in nets}
        wires = routed((flow / "chandalar_rxe.def").read_text(), wanted)
        caps = capacitance(flow / "chandalar_rxe_slow.spef", wanted)
        print(f"{release}, path {label}: driver, net, routed um by layer, vias, SS capacitance fF (total, ground, coupling)")
        total_length = 0.0
        for driver, net in nets:
            lengths, cuts = wires.get(net, ({}, 0))
            length = sum(lengths.values())
            total_length += length
            layers = " ".join(f"{layer}:{value:.2f}" for layer, value in sorted(lengths.items()))
            cap = caps.get(net, [float("nan")] * 3)
            print(f"  {driver:24s} {net:44s} {length:7.2f} um  {layers:40s} {cuts:3d}  "
                  f"{cap[0]:6.2f} {cap[1]:6.2f} {cap[2]:6.2f}")
        print(f"  routed length on the data path: {total_length:.2f} um")


if __name__ == "__main__":
    main()
