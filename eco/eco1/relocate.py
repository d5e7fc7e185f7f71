#!/usr/bin/env python3
"""Usage: relocate.py COPY

Points the design.json of a patched copy at the copy's own RTL, bench and
constraints. Paths are counted from the repository root, as the sign-off
command reads them.
"""

import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "constraints/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    copy = sys.argv[1].rstrip("/")
    target = pathlib.Path(copy) / "design.json"
    design = json.loads(target.read_text())
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [moved(path, copy) for path in design["flow"]["sdc"]]
    for name in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"relocate.py: {name} is missing")
    target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
