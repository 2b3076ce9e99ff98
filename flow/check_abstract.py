#!/usr/bin/env python3
import re
import sys

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 5
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

lef_path, def_path, tech_path = sys.argv[1:4]
failures = 0


def verdict(rule, faults, detail):
    global failures
    if faults:
        failures += 1
        print(f"FAIL {rule}: {len(faults)} faults, such as {'; '.join(faults[:5])}")
    else:
        print(f"pass {rule}: {detail}")


# routing layers of the kit: direction, width and spacing in microns
layers = {}
layer = None
for line in open(tech_path):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = layers.setdefault(words[1], {})
    elif words[:1] == ["END"]:
        layer = None
    elif layer is not None and len(words) >= 2 and words[0] in ("DIRECTION", "WIDTH", "SPACING"):
        layer.setdefault(words[0], words[1])

# the routed design: units, die, tracks and pins
units = None
die = None
tracks = {}
design_pins = {}
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("TRACKS"):
            words = line.split()
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            tracks.setdefault((words[8], words[1]), set()).update(
                (start + index * step) / units for index in range(count))
        elif line.startswith("PINS"):
            break
    name = None
    for line in handle:
        if line.startswith("END PINS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            use = re.search(r"\+ USE (\w+)", line)
            design_pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
        elif "+ LAYER" in line:
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            design_pins[name]["shapes"].append((words[2], [int(value) for point in points for value in point]))
        elif "+ PLACED" in line or "+ FIXED" in line:
            numbers = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()
            orient = line.split(")")[-1].split()[0]
            if orient != "N":
                sys.exit(f"check_abstract: pin {name} has orientation {orient}, which this check does not handle")
            design_pins[name]["place"] = (int(numbers[0]), int(numbers[1]))
if units is None or die is None or not design_pins:
    sys.exit(f"check_abstract: no units, die or pins found in {def_path}")
width, height = die[2] - die[0], die[3] - die[1]

expected = {}
for name, pin in design_pins.items():
    x, y = pin["place"]
    expected[name] = sorted(
        (layer_name, round((x + x1) / units - die[0], 3), round((y + y1) / units - die[1], 3),
         round((x + x2) / units - die[0], 3), round((y + y2) / units - die[1], 3))
        for layer_name, (x1, y1, x2, y2) in pin["shapes"])

# the abstract
size = None
pins = {}
obstructions = {}
section = None
name = None
layer_name = None
for line in open(lef_path):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section, name = "pin", words[1]
        pins[name] = {"use": None, "shapes": []}
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "USE" and section == "pin":
        pins[name]["use"] = words[1]
    elif words[0] == "LAYER":
        layer_name = words[1]
    elif words[0] == "RECT":
        rect = tuple(round(float(value), 3) for value in words[1:5])
        if section == "pin":
            pins[name]["shapes"].append((layer_name,) + rect)
        elif section == "obs":
            obstructions.setdefault(layer_name, []).append(rect)
    elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
        section = None

if size is None:
    sys.exit(f"check_abstract: no MACRO SIZE in {lef_path}")
verdict("size", [] if abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3
        else [f"{size[0]} by {size[1]} um against the die's {width} by {height}"],
        f"{size[0]} by {size[1]} um, as the die")

# every pin of the design, on its layer and at its place on the edge
faults = []
for name, shapes in sorted(expected.items()):
    if name in SUPPLIES:
        continue
    if name not in pins:
        faults.append(f"{name} missing")
    elif sorted(pins[name]["shapes"]) != shapes:
        faults.append(f"{name} at {sorted(pins[name]['shapes'])[:1]}, routed at {shapes[:1]}")
    else:
        layer_name, x1, y1, x2, y2 = shapes[0]
        if not (x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height):
            faults.append(f"{name} off the edge")
faults += [f"{name} not in the design" for name in sorted(set(pins) - set(expected))]
verdict("pins", faults, f"{len(expected) - len(SUPPLIES)} signal pins on their layers and edges")

# supply pins only on the top supply layer
faults = []
for name, use in SUPPLIES.items():
    if name not in pins:
        faults.append(f"{name} missing")
        continue
    if pins[name]["use"] != use:
        faults.append(f"{name} has USE {pins[name]['use']}")
    if not pins[name]["shapes"]:
        faults.append(f"{name} has no shape")
    faults += [f"{name} on {shape[0]}" for shape in pins[name]["shapes"] if shape[0] != SUPPLY_LAYER]
verdict("supply_pins", faults, f"{', '.join(SUPPLIES)} on {SUPPLY_LAYER}, "
        f"{sum(len(pins[name]['shapes']) for name in SUPPLIES if name in pins)} straps")


# shapes on a layer as (low, high) across its tracks and (start, end) along them
def across(layer_name, rect):
    x1, y1, x2, y2 = rect
    if layers[layer_name]["DIRECTION"] == "HORIZONTAL":
        return (y1, y2), (x1, x2)
    return (x1, x2), (y1, y2)


# every fifth track of M6 and M7 from the die origin stays open, with a wire's spacing beside it
faults = []
open_count = 0
for layer_name in RESERVED_LAYERS:
    axis = "Y" if layers[layer_name]["DIRECTION"] == "HORIZONTAL" else "X"
    positions = sorted(tracks.get((layer_name, axis), ()))
    if not positions:
        sys.exit(f"check_abstract: no {axis} tracks on {layer_name} in {def_path}")
    clear = float(layers[layer_name]["WIDTH"]) / 2 + float(layers[layer_name]["SPACING"])
    shapes = obstructions.get(layer_name, []) + [
        shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer_name]
    for index in range(RESERVED_EVERY - 1, len(positions), RESERVED_EVERY):
        at = positions[index] - (die[1] if axis == "Y" else die[0])
        covering = [rect for rect in shapes
                    if across(layer_name, rect)[0][0] < at + clear - 1e-4
                    and across(layer_name, rect)[0][1] > at - clear + 1e-4]
        if covering:
            faults.append(f"{layer_name} track {index + 1} at {at:.3f} under {covering[0]}")
        else:
            open_count += 1
verdict("reserved_tracks", faults, f"{open_count} reserved tracks open on {', '.join(RESERVED_LAYERS)}")

# the rest of M1 to M7 obstructed over the whole die
faults = []
for layer_name in OBSTRUCTED_LAYERS:
    shapes = obstructions.get(layer_name, [])
    along = width if layers[layer_name]["DIRECTION"] == "HORIZONTAL" else height
    spans = sorted(across(layer_name, rect)[0] for rect in shapes
                   if across(layer_name, rect)[1][0] <= 1e-3 and across(layer_name, rect)[1][1] >= along - 1e-3)
    reserved = set()
    axis = "Y" if layers[layer_name]["DIRECTION"] == "HORIZONTAL" else "X"
    positions = sorted(tracks.get((layer_name, axis), ()))
    if layer_name in RESERVED_LAYERS:
        reserved = set(positions[RESERVED_EVERY - 1::RESERVED_EVERY])
    uncovered = [at for at in positions if at not in reserved
                 and not any(low - 1e-4 <= at - (die[1] if axis == "Y" else die[0]) <= high + 1e-4 for low, high in spans)]
    if not positions:
        uncovered = ["no tracks"]
    faults += [f"{layer_name} track at {at} open" for at in uncovered[:3]]
verdict("obstructions", faults, f"{', '.join(OBSTRUCTED_LAYERS)} closed over the die but for the reserved tracks")

if failures:
    print(f"abstract check: {failures} rules failed")
    sys.exit(1)
print("abstract check: every rule passed")
