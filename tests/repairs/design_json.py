#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

usage: design_json.py DESIGN_JSON COPY_DIR OUT_JSON

Every RTL and bench file that the copy holds is named by its path in the copy; the memories'
models (tb/macros) and the documents stay where they are. A file that the description names and
the copy lacks stops the script, so that no description can mix copied and original sources
without notice.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy_dir, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")) or path.startswith("tb/macros/"):
            return path
        copied = os.path.join(copy_dir, path)
        if not os.path.isfile(copied):
            sys.exit(f"design_json: {copied} is missing from the copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out + ".partial", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".partial", out)


if __name__ == "__main__":
    main()
