#!/usr/bin/env python3
import json
import sys

released, copy_root, output = sys.argv[1:4]
design = json.load(open(released))
design["files"] = [f"{copy_root}/{name}" for name in design["files"]]
design["inc"] = [f"{copy_root}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{copy_root}/{name}" for name in design["bench"]["files"]]
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
