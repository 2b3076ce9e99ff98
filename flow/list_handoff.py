#!/usr/bin/env python3
import hashlib
import os
import sys

folder, top = sys.argv[1:3]

# file name, what it is, and the stage or step that made it
VIEWS = [
    (f"{top}.odb", "routed database, fill included (the router's own format)", "final (flow/final.tcl)"),
    (f"{top}.def", "routed layout as DEF, for OpenROAD and the sign-off command", "final (flow/final.tcl)"),
    (f"{top}.v", "routed netlist without fill and tap cells", "final (flow/final.tcl)"),
    (f"{top}.gds", "GDS with the kit's cell layouts merged, memories as empty cells", "GDS merge (flow/gds.py)"),
    (f"{top}.lef", "abstract: pins, supply pins on M9, obstructions on M1 to M8 with the reserved M6 and M7 "
     "tracks open", "abstract (flow/abstract_lef.tcl)"),
    (f"{top}.sdc", "functional constraints as the router read them, written out with the port budgets resolved",
     "final (flow/final.tcl)"),
    ("spare_cells.tsv", "spare cells for metal-only ECOs, tie cells included: instance, master, group, lower-left "
     "corner in um, DEF orientation and tie net", "spare list (flow/list_spares.tcl)"),
    ("func.sdc", "functional mode constraints as used by the flow and sign-off", "source"),
    ("shift.sdc", "scan shift mode constraints as used by sign-off", "source"),
]
for corner, kit in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
    VIEWS.append((f"{top}_{corner}.spef", f"parasitics for the {corner} corner ({kit})",
                  "parasitics (flow/extract_corner.tcl)"))
    VIEWS.append((f"{top}_{corner}.lib", f"timing model at {kit}, written with that corner alone loaded",
                  "timing model (flow/timing_model.tcl)"))
VIEWS += [
    ("check_rules.log", "manufacturability rules on the routed layout", "rules check (flow/check_rules.tcl)"),
    ("check_abstract.log", "abstract check against the routed DEF", "abstract check (flow/check_abstract.py)"),
    ("model_comparison.txt", "timing models against the routed design at SS, TT and FF",
     "model comparison (flow/compare_model.tcl, flow/compare_model.py)"),
    ("model_comparison_ports.tsv", "the same comparison for every port",
     "model comparison (flow/compare_model.tcl, flow/compare_model.py)"),
]

names = {name for name, _, _ in VIEWS}
missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))]
unknown = sorted(set(os.listdir(folder)) - names - {"files.tsv"})
if missing or unknown:
    sys.exit(f"list_handoff: missing {sorted(missing)}, unknown {unknown}")

rows = ["name\tbytes\tsha256\tcontents\tmade by"]
for name, contents, stage in VIEWS:
    path = os.path.join(folder, name)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}\t{contents}\t{stage}")
with open(os.path.join(folder, "files.tsv"), "w") as handle:
    handle.write("\n".join(rows) + "\n")
print("\n".join(rows))
