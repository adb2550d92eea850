#!/usr/bin/env python3
"""Copies a netlist with each spare flop that a mapping's register lines name given the instance name
of its RTL register in the synthesized netlist, so that a check that matches registers by name can
pair them. Fails where a name is not found exactly once."""
import re
import shlex
import sys

netlist, mapping, synthesized, output = sys.argv[1:5]

pairs = []
for line in open(mapping):
    words = shlex.split(line, comments=True)
    if words and words[0] == "register":
        if len(words) != 3:
            sys.exit(f"unreadable register line in {mapping}: {line.strip()}")
        pairs.append((words[1], words[2]))
if not pairs:
    sys.exit(f"{mapping} names no register")

synthesized_text = open(synthesized).read()
text = open(netlist).read()
for spare, register in pairs:
    names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s+\(", synthesized_text))
    if len(names) != 1:
        sys.exit(f"{register}: {len(names)} registers of that name in {synthesized}")
    name = names.pop()
    pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s+\()")
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"{spare}: {count} instances in {netlist}")
    print(f"{spare} -> {name}")
open(output, "w").write(text)
