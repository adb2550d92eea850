#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?", default="build/flow/9_final.log")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print(f"CHECK FAIL: cannot read {arguments.log}: {error}")
        return 1

    failures = []
    found = {"drc": False, "setup": 0, "hold": 0}

    # ROUTER VIOLATIONS
    for match in re.finditer(r"^final: (\d+) violations on signal and clock wires, (\d+) between", text, re.M):
        found["drc"] = True
        signal, supply = int(match.group(1)), int(match.group(2))
        print(f"router violations: {signal} on signal and clock wires, {supply} on supply wires")
        if signal + supply > 0:
            failures.append(("route_drc", f"{signal + supply} router violations"))

    # SETUP
    for match in re.finditer(r"^final( shift)?: +(\w+) +SS WNS +(-?[\d.]+) ps", text, re.M):
        found["setup"] += 1
        mode = "shift" if match.group(1) else "func"
        clock, slack = match.group(2), float(match.group(3))
        print(f"setup {mode} {clock}: {slack:.1f} ps")
        if slack < 0:
            failures.append((f"route_setup_{mode}_{clock}", f"{slack:.1f} ps"))

    # HOLD
    for match in re.finditer(r"^final( shift)?: FF hold WNS (-?[\d.]+) ps, SS hold WNS (-?[\d.]+) ps", text, re.M):
        found["hold"] += 1
        mode = "shift" if match.group(1) else "func"
        fast, slow = float(match.group(2)), float(match.group(3))
        print(f"hold {mode}: FF {fast:.1f} ps, SS {slow:.1f} ps")
        if min(fast, slow) < 0:
            failures.append((f"route_hold_{mode}", f"{min(fast, slow):.1f} ps"))

    # A log without its figures fails, since nothing was measured.
    if not found["drc"] or found["setup"] < 5 or found["hold"] < 2:
        print(f"CHECK FAIL: {arguments.log} lacks the router, setup or hold figures")
        return 1

    listed = pending_keys(arguments.pending)
    unlisted = [item for item in failures if item[0] not in listed]
    for key, figure in failures:
        print(f"{'listed' if key in listed else 'FAIL'}: {key} {figure}")
    if unlisted:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
