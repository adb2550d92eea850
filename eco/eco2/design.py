#!/usr/bin/env python3
"""Writes the sign-off design file of ECO 2 from the base's, naming the patched copies of the RTL and
bench. The bench's CONTROL run follows its frame_gap run, since the bench may list only 12 runs."""
import json
import sys

base, copy_root, output = sys.argv[1:4]
design = json.load(open(base))
design["files"] = [f"{copy_root}/{name}" for name in design["files"]]
design["inc"] = [f"{copy_root}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{copy_root}/{name}" for name in design["bench"]["files"]]
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
