#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rev1_design.py : design description of the patched copy
# ----------------------------------------------------------------------------
"""Usage: rev1_design.py DESIGN.json COPY_DIR > COPY.json

Writes the design description with every source, bench and model path moved
into the patched copy, so that synthesis and sign-off read the copy."""

import json
import os
import sys

design_path, copy_dir = sys.argv[1:3]
design = json.load(open(design_path))


def moved(path):
    target = os.path.join(copy_dir, path)
    if not os.path.isfile(target):
        sys.exit(f"rev1_design: {target} is missing from the patched copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
