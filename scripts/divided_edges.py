#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

from vcd_trace import Trace, edge_number

CASES = {
    "power-up": "rst_n pulse from the random start state",
    "warm": "second rst_n pulse while the clocks run",
    "scan-exit": "scan shift and capture, ring_rst_n low for 4 ring_clk edges, then the rst_n pulse",
}
SPACING = {"clk_half": 2, "clk_qtr": 4}
LISTED = 12


def read_log(path):
    record = {"rises": {}, "phases": {}, "order": [], "passed": False}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.strip() == "CHECK PASS":
                record["passed"] = True
            elif len(fields) >= 3 and fields[0] == "RISES":
                record["rises"][(fields[1], fields[2])] = [int(edge) for edge in fields[3:]]
            elif len(fields) == 5 and fields[0] == "PHASE":
                record["order"].append(fields[1])
                record["phases"][fields[1]] = {
                    "low": int(fields[2]), "first": int(fields[3]), "release": int(fields[4])}
    return record


def trace_rises(path, cases):
    """Divided rises after each rst_n release, numbered from the trace itself."""
    trace = Trace(path)
    fast = trace.rises("clk_fast")
    releases = trace.rises("rst_n")
    stops = sorted(trace.falls("rst_n") + trace.rises("scan_mode"))
    if len(releases) != len(cases):
        raise ValueError(f"{len(releases)} rst_n releases in the trace, {len(cases)} in the log")
    found = {}
    for case, release in zip(cases, releases):
        stop = min([time for time in stops if time > release], default=trace.end + 1)
        for clock in SPACING:
            rises = [time for time in trace.rises(clock) if release < time < stop]
            found[(case, clock)] = [edge_number(fast, release, time) for time in rises[:LISTED]]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="bench logs named seed_N.log")
    parser.add_argument("--first-edge", type=int, required=True, help="expected clk_fast edge of the first rise")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", help="waveform of the first seed, numbered again as a cross-check")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    records = {}
    for path in arguments.logs:
        match = re.search(r"seed_(\d+)\.log$", path)
        if not match:
            sys.exit(f"CHECK FAIL: {path} is not named seed_N.log")
        try:
            records[int(match.group(1))] = read_log(path)
        except OSError as error:
            failures.append(f"cannot read {path}: {error}")
    seeds = sorted(records)

    # PER SEED
    # Every listed rise must sit on its clock's grid from the first rise, and both clocks
    # must start on the same edge.
    cases = list(CASES)
    offsets = set()
    releases = set()
    for seed in seeds:
        record = records[seed]
        if not record["passed"]:
            failures.append(f"seed {seed}: the bench did not pass")
        if record["order"] != cases:
            failures.append(f"seed {seed}: cases {record['order']}, expected {cases}")
            continue
        for case in cases:
            firsts = set()
            for clock, spacing in SPACING.items():
                edges = record["rises"].get((case, clock), [])
                if len(edges) != LISTED:
                    failures.append(f"seed {seed} {case}: {len(edges)} {clock} rises listed, expected {LISTED}")
                    continue
                grid = [edges[0] + spacing * k for k in range(LISTED)]
                if edges != grid:
                    off = [edge for edge, expected in zip(edges, grid) if edge != expected]
                    failures.append(f"seed {seed} {case}: {clock} rises off the {spacing}-edge grid at {off}")
                firsts.add(edges[0])
            phase = record["phases"][case]
            firsts.add(phase["first"])
            if len(firsts) != 1:
                failures.append(f"seed {seed} {case}: first rises {sorted(firsts)} differ between the clocks")
            offsets.update(firsts)
            releases.add(phase["release"])

    # ACROSS SEEDS
    if len(offsets) != 1:
        failures.append(f"first divided rise differs between seeds or cases: edges {sorted(offsets)}")
    elif arguments.first_edge not in offsets:
        failures.append(f"first divided rise on edge {min(offsets)}, expected {arguments.first_edge}")
    if len(releases) != 1:
        failures.append(f"release edge differs between seeds or cases: {sorted(releases)}")
    reference = records[seeds[0]] if seeds else None
    if reference:
        for seed in seeds[1:]:
            for key, edges in reference["rises"].items():
                if records[seed]["rises"].get(key) != edges:
                    failures.append(f"seed {seed}: {key[0]} {key[1]} rises differ from seed {seeds[0]}")

    # WAVEFORM CROSS-CHECK
    # The trace is numbered here from its own clk_fast and rst_n edges, apart from the bench's count.
    if arguments.trace and reference and reference["order"] == cases:
        try:
            found = trace_rises(arguments.trace, cases)
            for key, edges in found.items():
                if edges != reference["rises"].get(key):
                    failures.append(f"trace of seed {seeds[0]}: {key[0]} {key[1]} rises on {edges}, "
                                    f"the bench lists {reference['rises'].get(key)}")
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"trace {arguments.trace}: {error}")

    # EXCERPT
    try:
        with open(arguments.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    except OSError as error:
        failures.append(f"cannot read {arguments.netlist}: {error}")
        digest = "unread"

    lines = [
        "Generated by make divided-clocks (scripts/divided_edges.py) from the divided-clock bench. Do not edit.",
        f"Netlist {arguments.netlist} (sha256 {digest}), routed, zero delay: cell timing off and no SDF.",
        f"Seeds {' '.join(str(seed) for seed in seeds)}, each from its own random two-state start state.",
        "Edge n is the nth clk_fast rise after the rst_n release.",
        "",
        "Cases, in the order each seed runs them:",
    ]
    lines += [f"  {case:<10} {text}" for case, text in CASES.items()]
    lines += ["", f"First {LISTED} rises of each divided clock (clk_fast edge numbers)"]
    lines.append(f"{'case':<10} {'clock':<9} {'spacing':<8} edges")
    if reference and reference["order"] == cases:
        for case in cases:
            for clock, spacing in SPACING.items():
                edges = reference["rises"].get((case, clock), [])
                same = all(records[seed]["rises"].get((case, clock)) == edges for seed in seeds)
                lines.append(f"{case:<10} {clock:<9} {spacing:<8} {' '.join(str(edge) for edge in edges)}"
                             + ("" if same else f"  (seed {seeds[0]} only, others differ)"))
    lines += ["", "Release is the clk_fast edge on which the three functional domains leave reset.",
              "seed  rst_n low (edges)  first rise  release edge  bench",
              "      per case           per case    per case"]
    for seed in seeds:
        record = records[seed]
        phases = [record["phases"].get(case) for case in cases]
        low = "/".join(str(phase["low"]) if phase else "-" for phase in phases)
        first = "/".join(str(phase["first"]) if phase else "-" for phase in phases)
        release = "/".join(str(phase["release"]) if phase else "-" for phase in phases)
        lines.append(f"{seed:<5} {low:<18} {first:<11} {release:<13} {'pass' if record['passed'] else 'FAIL'}")
    lines.append("")
    if failures:
        lines += [f"FAIL  {failure}" for failure in failures]
        lines.append("Result: FAIL")
    else:
        lines.append(f"Result: clk_half rises on every 2nd and clk_qtr on every 4th clk_fast edge, both first on "
                     f"edge {arguments.first_edge} after the rst_n release, in every seed and case.")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
