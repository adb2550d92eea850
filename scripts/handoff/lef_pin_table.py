#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the LEF was built from, for the header")
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise SystemExit(f"{arguments.lef}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    lines = [
        f"# Pins of the LEF abstract of {arguments.source}, written by scripts/handoff/lef_pin_table.py.",
        "# Obstructions are left out. The pin comparison of a later release reads this file as its reference.",
        f"MACRO {name}",
    ]
    for keyword in ("ORIGIN", "SIZE"):
        found = re.search(rf"^\s*{keyword}\s[^;]*;", body, re.MULTILINE)
        if found:
            lines.append("  " + found.group(0).strip())
        elif keyword == "SIZE":
            raise SystemExit(f"{arguments.lef}: no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        lines.append(f"  PIN {pin.group(1)}")
        for line in pin.group(2).split("\n"):
            words = line.split()
            if words and words[0] in ("DIRECTION", "USE", "LAYER", "RECT"):
                lines.append("    " + line.strip())
        lines.append(f"  END {pin.group(1)}")
    lines.append(f"END {name}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(pins)} pins of {name}")


main()
