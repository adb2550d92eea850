#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_PS = 0.01  # the slacks are written to 0.001 ps, and both sessions time the same netlist


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            slacks[tuple(fields[:3])] = fields[3]
    if not slacks:
        sys.exit(f"{path} holds no slacks")
    return slacks


def constraints(path):
    lines = open(path).read().replace("\\\n", " ").split("\n")
    return [re.sub(r"\s+", " ", line).strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the hand-off SDC")
    parser.add_argument("handoff", help="result prefix of the session that read the hand-off SDC")
    parser.add_argument("project", help="result prefix of the session that read the project's SDC")
    arguments = parser.parse_args()
    problems = []

    # STANDING ALONE
    for number, line in enumerate(open(arguments.sdc), 1):
        code = re.sub(r"\{[^{}]*\}", "{}", line.split("#", 1)[0])
        words = code.split()
        if words and words[0] in ("source", "include", "read_sdc", "set", "proc", "foreach", "if"):
            problems.append(f"line {number}: {words[0]} in a stand-alone SDC")
        if re.search(r"\[\s*(at_mean_arrival|mean_clock_arrival|expr)\b", code) or "$" in code:
            problems.append(f"line {number}: a computed value: {code.strip()[:100]}")
        if re.search(r"(^|\s)/(opt|work|tmp)/", code):
            problems.append(f"line {number}: a path outside the project: {code.strip()[:100]}")

    unmatched = [line.strip() for line in open(arguments.handoff + ".unmatched") if line.strip()]
    for item in unmatched[:10]:
        problems.append(f"no object matches {item}")
    if len(unmatched) > 10:
        problems.append(f"... {len(unmatched) - 10} more unmatched patterns")

    # SAME CONSTRAINTS
    # The timer writes per-clock lines, such as a limit set on all clocks, in the order in which
    # the session holds its clocks, so the read-back files are compared line for line as sets.
    mine = constraints(arguments.handoff + ".written.sdc")
    theirs = constraints(arguments.project + ".written.sdc")
    if sorted(mine) != sorted(theirs):
        extra = [line for line in mine if line not in theirs]
        missing = [line for line in theirs if line not in mine]
        problems.append(f"read back, the constraints differ: {len(missing)} only in the project's, {len(extra)} only "
                        f"in the hand-off file")
        for line in missing[:3]:
            problems.append(f"only in the project's: {line[:140]}")
        for line in extra[:3]:
            problems.append(f"only in the hand-off file: {line[:140]}")

    # SAME SLACKS
    handoff = read_slacks(arguments.handoff + ".slacks")
    project = read_slacks(arguments.project + ".slacks")
    largest = 0.0
    print(f"{'corner':6} {'clock':9} {'check':6} {'project':>10} {'hand-off':>10}")
    for key in sorted(set(handoff) | set(project)):
        first, second = project.get(key, "missing"), handoff.get(key, "missing")
        print(f"{key[0]:6} {key[1]:9} {key[2]:6} {first:>10} {second:>10}")
        if "missing" in (first, second) or (first == "none") != (second == "none"):
            problems.append(f"{' '.join(key)}: {first} against {second}")
        elif first != "none":
            difference = abs(float(first) - float(second))
            largest = max(largest, difference)
            if difference > TOLERANCE_PS:
                problems.append(f"{' '.join(key)}: slack {first} ps with the project's SDC, {second} ps with the hand-off's")

    print(f"largest slack difference {largest:.3f} ps (tolerance {TOLERANCE_PS} ps), {len(unmatched)} unmatched patterns, "
          f"{len(mine)} constraints read back")
    for problem in problems[:25]:
        print(f"FAIL {problem}")
    if problems:
        print(f"CHECK FAIL (SDC {arguments.sdc}: {len(problems)} problems)")
        return 1
    print(f"CHECK PASS (SDC {arguments.sdc}: stands alone, every object matched, same constraints and slacks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
