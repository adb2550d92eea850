#!/usr/bin/env python3
import re
import sys

# Turns an output port of the top module into an inner wire, so that a netlist whose scan
# outputs are stitched can be compared with an RTL that ties them low.
source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
if not re.search(rf"\b{port}\b", header):
    sys.exit(f"{port} is not a port of the first module in {source}")
header = re.sub(rf"\n\s*{port},", "", header)
header = re.sub(rf",\s*\n\s*{port}\s*$", "", header)

body = text[header_end:]
body, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port};", rf"wire\1 {port};", body, count=1)
if count != 1:
    sys.exit(f"no declaration of output {port} in {source}")

open(target, "w").write(header + body)
