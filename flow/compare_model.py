#!/usr/bin/env python3
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
GROUPS = (
    ("west inputs", "input", lambda name: name.startswith("ing_")),
    ("east inputs", "input", lambda name: name.startswith(("axi_", "atom_", "evt_"))),
    ("north inputs", "input", lambda name: name.startswith(("rst_", "scan_"))),
    ("west outputs", "output", lambda name: name.startswith("ing_")),
    ("east outputs", "output", lambda name: name.startswith(("axi_", "atom_", "evt_"))),
    ("north outputs", "output", lambda name: name.startswith("scan_")),
)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(name, values))
            else:
                attributes.setdefault(name, []).append(values)
                if tokens[position] == ";":
                    position += 1
        position += 1
        return kind, arguments, attributes, children

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [float(value) for text in values for value in text.split(",")]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, slew, load):
    kind, arguments, attributes, _ = table
    template = templates.get(arguments[0], {})
    variables = [template.get(f"variable_{axis}", "") for axis in (1, 2)]
    indices = [numbers(attributes[f"index_{axis}"][0]) if f"index_{axis}" in attributes
               else template.get(f"index_{axis}", [0.0]) for axis in (1, 2)]
    values = numbers(attributes["values"][0])
    columns = len(indices[1]) if variables[1] else 1
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(values) // columns)]
    points = [load if "capacitance" in variable else slew for variable in variables]
    low_row, high_row, row_share = interpolate(indices[0], points[0])
    if not variables[1]:
        return rows[low_row][0] + row_share * (rows[high_row][0] - rows[low_row][0])
    low_column, high_column, column_share = interpolate(indices[1], points[1])

    def along(row):
        return rows[row][low_column] + column_share * (rows[row][high_column] - rows[row][low_column])

    return along(low_row) + row_share * (along(high_row) - along(low_row))


def model_arcs(path, loads):
    library = parse_liberty(path)
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            template = {name: value for name, value in attributes.items() if name.startswith("variable")}
            for axis in (1, 2):
                if f"index_{axis}" in attributes:
                    template[f"index_{axis}"] = numbers(attributes[f"index_{axis}"][0])
            templates[arguments[0]] = template
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"compare_model: {path} holds {len(cells)} cells, not one")
    pins = []
    groups = list(cells[0][3])
    while groups:
        group = groups.pop()
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            groups.extend(group[3])
    arcs = {}
    for kind, arguments, attributes, children in pins:
        port = arguments[0]
        # The model gives each output pin the block's own wire and pins as its capacitance, and
        # the timer adds that to the net the pin drives. The tables are therefore read at the
        # port's load plus the pin's capacitance, or every port with a long wire behind it reads
        # several ps early.
        own = {edge: float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", 0.0)))
               for edge in ("rise", "fall")}
        for timing in (child for child in children if child[0] == "timing"):
            timing_type = timing[2].get("timing_type", "")
            tables = {child[0]: child for child in timing[3]}

            def values(*names):
                return [table_value(tables[name], templates, 0.0,
                                    loads.get(port, 0.0) + own["fall" if "fall" in name else "rise"])
                        for name in names if name in tables]

            if timing_type == "setup_rising":
                arcs[("setup", port)] = max(values("rise_constraint", "fall_constraint"))
            elif timing_type == "hold_rising":
                arcs[("hold", port)] = max(values("rise_constraint", "fall_constraint"))
            elif timing_type == "rising_edge" and "sdf_cond" in timing[2]:
                arcs[("output early", port)] = min(values("cell_rise", "cell_fall"))
            elif timing_type == "rising_edge":
                arcs[("output late", port)] = max(values("cell_rise", "cell_fall"))
            elif timing_type == "max_clock_tree_path":
                arcs[("insertion late", port)] = max(values("cell_rise"))
            elif timing_type == "min_clock_tree_path":
                arcs[("insertion early", port)] = min(values("cell_rise"))
    return arcs


def signed(value):
    return "0.0" if round(value, 1) == 0 else f"{value:+.1f}"


def design_arcs(path):
    arcs, loads = {}, {}
    clock = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            late = float(row["late"]) if row["late"] else None
            early = float(row["early"]) if row["early"] else None
            if row["kind"] == "input":
                names = ("setup", "hold")
            elif row["kind"] == "output":
                names = ("output late", "output early")
                loads[row["port"]] = float(row["load"])
            else:
                clock[row["port"]] = (late, early)
                continue
            for name, value in zip(names, (late, early)):
                if value is not None:
                    arcs[(name, row["port"])] = value
    if not arcs or not clock:
        sys.exit(f"compare_model: no timing found in {path}")
    sinks = [times for times in clock.values() if times[0] is not None]
    return arcs, loads, max(times[0] for times in sinks), min(times[1] for times in sinks)


# the model's delay arcs leave out the derates, which the chip's constraints put back on the
# block's instance, while its checks keep them
def derates(path):
    found = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and len(words) == 4:
            found[words[1].lstrip("-")] = float(words[2])
    if set(found) != {"early", "late"}:
        sys.exit(f"compare_model: no block-wide cell derates in {path}")
    return found


# a model may be pessimistic, but optimistic by no more than this on any arc
OPTIMISM_LIMIT_PS = 1.0
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "output late": -1, "output early": 1,
                   "insertion late": -1, "insertion early": 1}

output_path, ports_path, sdc_path = sys.argv[1:4]
corners = [sys.argv[index:index + 3] for index in range(4, len(sys.argv), 3)]
derate = derates(sdc_path)
lines = []
details = [("corner", "quantity", "port", "model_ps", "design_ps", "difference_ps")]
header = ("corner", "quantity", "ports", "model (ps)", "design (ps)", "largest difference (ps)", "at")
rows = [header]
optimism = []
for corner, model_path, table_path in corners:
    design, loads, insertion_late, insertion_early = design_arcs(table_path)
    model = model_arcs(model_path, loads)
    for kind, port in model:
        if kind in ("output late", "insertion late"):
            model[(kind, port)] *= derate["late"]
        elif kind in ("output early", "insertion early"):
            model[(kind, port)] *= derate["early"]
    clock_pin = next((port for kind, port in model if kind.startswith("insertion")), None)
    if clock_pin is None:
        sys.exit(f"compare_model: {model_path} has no clock tree path")
    design[("insertion late", clock_pin)] = insertion_late
    design[("insertion early", clock_pin)] = insertion_early
    for (kind, port), model_value in model.items():
        if (kind, port) in design:
            optimism.append((OPTIMISTIC_SIGN[kind] * (model_value - design[(kind, port)]), corner, kind, port))
    quantities = (("setup", max), ("hold", max), ("output late", max), ("output early", min))
    for group, direction, member in GROUPS:
        for quantity, worst in quantities:
            if (direction == "input") != (quantity in ("setup", "hold")):
                continue
            ports = sorted({port for kind, port in list(model) + list(design) if kind == quantity and member(port)})
            if not ports:
                continue
            paired = [port for port in ports if (quantity, port) in model and (quantity, port) in design]
            lone = len(ports) - len(paired)
            for port in ports:
                model_value = model.get((quantity, port))
                design_value = design.get((quantity, port))
                difference = "" if model_value is None or design_value is None else f"{model_value - design_value:.2f}"
                details.append((corner, quantity, port, "" if model_value is None else f"{model_value:.2f}",
                                "" if design_value is None else f"{design_value:.2f}", difference))
            if not paired:
                rows.append((corner, f"{quantity}, {group}", f"{len(ports)} (none paired)", "", "", "", ""))
                continue
            largest = max(paired, key=lambda port: abs(model[(quantity, port)] - design[(quantity, port)]))
            rows.append((corner, f"{quantity}, {group}",
                         f"{len(paired)}" + (f" (+{lone} one side only)" if lone else ""),
                         f"{worst(model[(quantity, port)] for port in paired):.1f}",
                         f"{worst(design[(quantity, port)] for port in paired):.1f}",
                         signed(model[(quantity, largest)] - design[(quantity, largest)]), largest))
    for quantity in ("insertion late", "insertion early"):
        model_value = model.get((quantity, clock_pin))
        design_value = design[(quantity, clock_pin)]
        details.append((corner, quantity, clock_pin, f"{model_value:.2f}", f"{design_value:.2f}",
                        f"{model_value - design_value:.2f}"))
        rows.append((corner, f"{quantity}, clock pin", "1", f"{model_value:.1f}", f"{design_value:.1f}",
                     signed(model_value - design_value), clock_pin))

widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
for index, row in enumerate(rows):
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if index == 0:
        lines.append("  ".join("-" * width for width in widths))
lines.append("")
lines.append(f"Output and insertion delays of the model are shown with the constraints' cell derates "
             f"(late {derate['late']}, early {derate['early']}) applied,")
lines.append("as the chip applies them to the block. Setup and hold carry them already. "
             "Differences are model less design.")
lines.append("Output arcs are read at the port's load plus the model pin's own capacitance, "
             "which the timer adds to the net.")
worst = max(optimism)
lines.append("")
lines.append(f"Most optimistic arc: {worst[0]:.2f} ps, {worst[2]} of {worst[3]} at {worst[1]} "
             f"(limit {OPTIMISM_LIMIT_PS} ps).")
text = "\n".join(lines) + "\n"
with open(output_path, "w") as handle:
    handle.write(text)
with open(ports_path, "w") as handle:
    handle.writelines("\t".join(row) + "\n" for row in details)
print(text, end="")
if worst[0] > OPTIMISM_LIMIT_PS:
    sys.exit(f"compare_model: the model is {worst[0]:.2f} ps optimistic on {worst[2]} of {worst[3]} at {worst[1]}")
