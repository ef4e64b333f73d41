#!/usr/bin/env python3
"""Write the A1 design file, with the patched copies' paths from the project's root."""

import json
import os
import sys

source_path, target_path = sys.argv[1], sys.argv[2]
source_root = os.path.dirname(source_path)

with open(source_path) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(source_root, path)
    if not os.path.exists(copied):
        sys.exit(f"a1_design: {copied} is missing")
    return copied


# point sources, bench and model at the patched copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# keep specification, flow and constraints of the project
for path in [design["spec"], design["flow"]["config"], *design["flow"]["sdc"]]:
    if not os.path.exists(path):
        sys.exit(f"a1_design: {path} is missing")

with open(target_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
