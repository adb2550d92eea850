#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_def import read_lef  # noqa: E402

UNITS = 10000


def pin_kinds(path):
    kinds = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", open(path).read(), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        kinds[name] = (direction.group(1) if direction else "-", use.group(1) if use else "-")
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference = read_lef(arguments.reference, UNITS)
    candidate = read_lef(arguments.candidate, UNITS)
    reference_kinds = pin_kinds(arguments.reference)
    candidate_kinds = pin_kinds(arguments.candidate)
    problems = []

    if reference["macro"] != candidate["macro"] or reference["size"] != candidate["size"]:
        problems.append(f"macro {candidate['macro']} {candidate['size']} against {reference['macro']} {reference['size']}")
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            problems.append(f"pin {name} missing")
        elif name not in reference["pins"]:
            problems.append(f"pin {name} added")
        elif sorted(reference["pins"][name]) != sorted(candidate["pins"][name]):
            problems.append(f"pin {name} has other shapes")
        elif reference_kinds.get(name) != candidate_kinds.get(name):
            problems.append(f"pin {name} is {candidate_kinds.get(name)} against {reference_kinds.get(name)}")

    print(f"LEF pins: {len(candidate['pins'])} in {arguments.candidate}, {len(reference['pins'])} in {arguments.reference}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"CHECK FAIL ({len(problems)} differences)")
        sys.exit(1)
    print("CHECK PASS (same macro, size, pins, directions, uses and pin shapes)")


main()
