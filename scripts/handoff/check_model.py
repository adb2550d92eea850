#!/usr/bin/env python3
import argparse
import re
import sys

# A bound without clock latency (set_max_delay -ignore_clock_latency) is counted by the model from
# its clock pin, so there the slack through the model is expected to differ from the flat one by
# the clock latency at the register on the inner end.
#
# Tolerance: 0.5% of the period of the port's clock (the inner end's clock for a bound without
# one), and at least 2 ps. What the model may change is table interpolation and the slews that the
# flat timer merges where paths join, and both grow with the length of the path, which scales with
# the period. That is 3.4 ps on clk_fast and 50 ps on ring_clk, each well under the clock's own
# setup uncertainty (20 ps and 100 ps).
TOLERANCE_SHARE = 0.005
TOLERANCE_LEAST_PS = 2.0


def read_slacks(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 7:
            name, direction, delay, launch, capture, slack, offset = fields
            rows[(name, delay)] = (direction, launch, capture, float(slack), float(offset))
    return rows


def read_periods(path):
    periods = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            periods[fields[0]] = float(fields[3])
    if not periods:
        sys.exit(f"{path} lists no clock")
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("model")
    parser.add_argument("clocks", help="clock periods, as the flat session wrote them")
    parser.add_argument("flat")
    parser.add_argument("wrapper")
    arguments = parser.parse_args()

    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", open(arguments.model).read(), re.M)
    periods = read_periods(arguments.clocks)
    flat = read_slacks(arguments.flat)
    wrapper = read_slacks(arguments.wrapper)
    if not flat:
        sys.exit(f"{arguments.flat} holds no timed port")

    problems = []
    largest = {}
    worst_share = 0.0
    for key, (direction, launch, capture, slack, offset) in sorted(flat.items()):
        name, delay = key
        clock = capture if direction == "input" else launch
        if clock == "-":
            clock = launch if direction == "input" else capture
        tolerance = max(TOLERANCE_LEAST_PS, TOLERANCE_SHARE * periods.get(clock, 0.0))
        if key not in wrapper:
            problems.append(f"{name} {delay}: timed flat ({slack:.1f} ps, {launch} to {capture}), not through the model")
            continue
        difference = wrapper[key][3] - slack - offset
        worst_share = max(worst_share, abs(difference) / tolerance)
        group = (direction, delay, "bound" if offset else "clocked")
        if group not in largest or abs(difference) > abs(largest[group][0]):
            largest[group] = (difference, name, tolerance)
        if abs(difference) > tolerance:
            problems.append(f"{name} {delay}: {slack:.1f} ps flat, {wrapper[key][3]:.1f} ps through the model"
                            + (f", {offset:+.1f} ps expected from the clock latency" if offset else "")
                            + f" (tolerance {tolerance:.1f} ps)")
    for key in sorted(set(wrapper) - set(flat)):
        problems.append(f"{key[0]} {key[1]}: timed through the model only")

    print(f"{arguments.corner.upper()}: model {arguments.model} (cell {', '.join(cells)}), "
          f"{len(flat)} port checks timed flat, {len(wrapper)} through the model")
    print(f"  {'ports':26} {'largest':>9} {'tolerance':>9}  port")
    for (direction, delay, kind), (difference, name, tolerance) in sorted(largest.items()):
        label = f"{direction} {'setup' if delay == 'max' else 'hold'}, {kind}"
        print(f"  {label:26} {difference:+9.2f} {tolerance:9.1f}  {name}")
    overall = max((abs(value[0]) for value in largest.values()), default=0.0)
    for problem in problems[:15]:
        print(f"  FAIL {problem}")
    if len(problems) > 15:
        print(f"  FAIL ... {len(problems) - 15} more")
    summary = (f"largest difference {overall:.2f} ps, at most {100 * worst_share:.0f}% of its port's tolerance")
    if problems:
        print(f"CHECK FAIL ({arguments.corner.upper()}: {summary}, {len(problems)} ports beyond)")
        return 1
    print(f"CHECK PASS ({arguments.corner.upper()}: {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
