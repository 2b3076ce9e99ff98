#!/usr/bin/env python3
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+?)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").replace(" ", "")


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


netlist_path, output_path = sys.argv[1], sys.argv[2]
with open(netlist_path) as handle:
    text = handle.read()
if not re.search(r"^\s*module\s+chandalar_rxe\b", text, re.M):
    fail(f"no module chandalar_rxe in {netlist_path}")

# drivers of single-bit nets on the scan path
driver = {}
flops = {}
for cell, name, body in INSTANCE.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
    if cell.startswith("SDFH") and net_name(name).startswith("spare_"):
        continue  # spare flops stay off the chains until an ECO takes them
    if cell.startswith("SDFH"):
        if "QN" not in pins or "SI" not in pins:
            fail(f"scan flop {name} lacks QN or SI")
        flops[name] = pins
        driver[pins["QN"]] = ("flop", name, pins["SI"])
    elif re.match(r"(BUF|HB)\w*x", cell) and "A" in pins and "Y" in pins:
        driver[pins["Y"]] = ("buffer", name, pins["A"])
    elif cell.startswith("INVx") and "A" in pins and "Y" in pins:
        driver[pins["Y"]] = ("inverter", name, pins["A"])
alias = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
if not flops:
    fail("no scan flops")

# walk each chain back from its output
owner = {}
lengths = []
inversions = []
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    head = f"scan_in[{chain}]"
    count = 0
    inverted = 0
    seen = set()
    while True:
        while net in alias and net not in driver and net != head:
            net = alias[net]
        if net == head:
            break
        if net in seen or net not in driver:
            fail(f"chain {chain} is broken at net {net} after {count} flops")
        seen.add(net)
        kind, name, source = driver[net]
        if kind == "flop":
            if name in owner:
                fail(f"flop {name} is on chain {owner[name]} and chain {chain}")
            owner[name] = chain
            count += 1
            inverted ^= 1
        elif kind == "inverter":
            inverted ^= 1
        net = source
    if count == 0:
        fail(f"chain {chain} holds no flop")
    lengths.append(count)
    inversions.append(inverted)

missing = [name for name in flops if name not in owner]
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

with open(output_path, "w") as handle:
    for chain in range(CHAINS):
        handle.write(f"+length_{chain}={lengths[chain]}\n+invert_{chain}={inversions[chain]}\n")
print(f"scan chains: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}")
