#!/usr/bin/env python3
import sys

# Copies an SDC without its set_driving_cell commands. The timing model counts the driving cell
# of the clock ports into every arc, so the views are written without them.
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().replace("\\\n", " ").split("\n")
kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
dropped = len(lines) - len(kept)
if dropped == 0:
    sys.exit(f"{source} has no set_driving_cell to drop")
open(target, "w").write("\n".join(kept))
print(f"{target}: {dropped} set_driving_cell commands left out of {source}")
