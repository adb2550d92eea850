#!/usr/bin/env python3
import argparse
import csv
import sys

# Groups by the instance's cell, first match wins
GROUPS = [
    ("frame store macros", lambda cell: cell.startswith("fakeram7_2048x39")),
    ("register file macros", lambda cell: cell.startswith("fakeregfile_128x64")),
    ("clock gates", lambda cell: cell.startswith("ICG")),
    ("other cells", lambda cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
    with open(arguments.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(rows.fieldnames or []):
            sys.exit(f"{arguments.instances}: columns {sorted(needed)} expected, found {rows.fieldnames}")
        for row in rows:
            for name, test in GROUPS:
                if test(row["cell"]):
                    entry = totals[name]
                    entry[0] += 1
                    for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                        entry[index + 1] += float(row[key])
                    break

    print(f"{'group':<22} {'instances':>9} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10}")
    for name, _ in GROUPS:
        count, internal, switching, leakage, total = totals[name]
        print(f"{name:<22} {count:>9} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} {leakage * 1e3:>11.3f} {total * 1e3:>10.3f}")
    print("The macros' fixed figure of the configuration (power.macro_mw) is not in this file.")


main()
