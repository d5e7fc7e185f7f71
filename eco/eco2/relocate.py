#!/usr/bin/env python3
"""Usage: relocate.py FROM TO

Points the design.json of a copy made from another patched copy (FROM) at
the new copy's own files (TO).
"""

import json
import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = (argument.rstrip("/") + "/" for argument in sys.argv[1:])
    target = pathlib.Path(new) / "design.json"
    design = json.loads(target.read_text())

    def moved(path):
        return new + path[len(old):] if path.startswith(old) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    for name in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]:
        if not name.startswith(new) and name.startswith(("rtl/", "tb/", "constraints/", "build/")):
            sys.exit(f"relocate.py: {name} is not in the copy")
        if not pathlib.Path(name).is_file():
            sys.exit(f"relocate.py: {name} is missing")
    target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
