#!/usr/bin/env python3
import argparse
import hashlib
import sys
from xml.sax.saxutils import escape

from vcd_trace import Trace, edge_number

ROWS = ["clk_fast", "rst_n", "clk_half", "clk_qtr"]
LABEL_WIDTH = 90
EDGE_WIDTH = 40
ROW_HEIGHT = 30
MARGIN = 16


def releases_to_draw(trace):
    """The first rst_n release and the first one after scan_mode falls."""
    releases = trace.rises("rst_n")
    if not releases:
        raise ValueError("no rst_n release in the trace")
    chosen = [("After the power-up reset", releases[0], False)]
    scan_ends = trace.falls("scan_mode")
    if not scan_ends:
        raise ValueError("scan_mode never falls in the trace")
    after_scan = [time for time in releases if time > scan_ends[-1]]
    if not after_scan:
        raise ValueError("no rst_n release after the scan exit")
    chosen.append(("After the scan exit", after_scan[0], True))
    return chosen


def wave_points(history, start, stop, x_of, top, bottom):
    level = {"1": top, "0": bottom}
    value = "x"
    for time, change in history:
        if time > start:
            break
        value = change
    y = level.get(value, (top + bottom) / 2)
    points = [(x_of(start), y)]
    for time, change in history:
        if start < time < stop:
            points.append((x_of(time), y))
            y = level.get(change, (top + bottom) / 2)
            points.append((x_of(time), y))
    points.append((x_of(stop), y))
    return " ".join(f"{x:.1f},{y:.1f}" for x, y in points)


def panel(trace, title, release, scan_exit, top, before, after):
    fast = trace.rises("clk_fast")
    numbered = [(edge_number(fast, release, time) if time > release else
                 -sum(1 for rise in fast if time < rise <= release), time) for time in fast]
    shown = [(number, time) for number, time in numbered if -before < number <= after]
    if len(shown) < before + after:
        raise ValueError(f"the trace ends before edge {after} after the release at {release / 1e6:.3f} ns")
    period = shown[1][1] - shown[0][1]
    start = shown[0][1] - period / 2
    stop = shown[-1][1] + period / 2
    scale = EDGE_WIDTH / period

    def x_of(time):
        return MARGIN + LABEL_WIDTH + (time - start) * scale

    half_edges = {edge_number(fast, release, time) for time in trace.rises("clk_half") if release < time <= stop}
    qtr_edges = {edge_number(fast, release, time) for time in trace.rises("clk_qtr") if release < time <= stop}

    # Subtitle with the reset levels around the release
    low = [time for time in trace.falls("rst_n") if time < release]
    low_edges = sum(1 for rise in fast if low and low[-1] < rise <= release)
    note = f"rst_n low {low_edges} edges"
    ring_falls = [time for time in trace.falls("ring_rst_n") if time < release]
    ring_rises = [time for time in trace.rises("ring_rst_n") if time > release]
    if scan_exit and ring_falls and ring_rises:
        note += (f", ring_rst_n low from {(release - ring_falls[-1]) / 1e6:.1f} ns before "
                 f"to {(ring_rises[0] - release) / 1e6:.1f} ns after the release")
    parts = [f'<text x="{MARGIN}" y="{top + 14}" font-family="sans-serif" font-size="12" font-weight="bold">{escape(title)} ({escape(note)})</text>']

    # Edge numbers and grid
    number_y = top + 36
    rows_top = top + 44
    rows_bottom = rows_top + ROW_HEIGHT * len(ROWS)
    for number, time in shown:
        x = x_of(time)
        grid = "#999999" if number in qtr_edges else "#dddddd"
        colour = "#888888" if number <= 0 else "#000000"
        parts.append(f'<line x1="{x:.1f}" y1="{number_y + 4}" x2="{x:.1f}" y2="{rows_bottom}" stroke="{grid}"/>')
        parts.append(f'<text x="{x:.1f}" y="{number_y}" font-family="monospace" font-size="10" '
                     f'text-anchor="middle" fill="{colour}">{number}</text>')
    parts.append(f'<text x="{MARGIN}" y="{number_y}" font-family="monospace" font-size="12">edge</text>')

    # Waves
    for row, name in enumerate(ROWS):
        high = rows_top + row * ROW_HEIGHT + 6
        low_y = high + ROW_HEIGHT - 12
        parts.append(f'<text x="{MARGIN}" y="{low_y - 2}" font-family="monospace" font-size="12">{name}</text>')
        points = wave_points(trace.signal(name), start, stop, x_of, high, low_y)
        parts.append(f'<polyline points="{points}" fill="none" stroke="#1f4e9a" stroke-width="1.5"/>')
        marked = {"clk_half": half_edges, "clk_qtr": qtr_edges}.get(name, set())
        for number, time in shown:
            if number in marked:
                parts.append(f'<circle cx="{x_of(time):.1f}" cy="{high}" r="2.5" fill="#c0392b"/>')
    return parts, rows_bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="VCD of the divided-clock bench")
    parser.add_argument("--netlist", required=True, help="netlist that the trace was simulated on")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--before", type=int, default=3, help="clk_fast edges shown before the release")
    parser.add_argument("--after", type=int, default=14, help="clk_fast edges shown after the release")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        trace = Trace(arguments.trace)
        with open(arguments.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        width = 2 * MARGIN + LABEL_WIDTH + EDGE_WIDTH * (arguments.before + arguments.after)
        body = [f'<text x="{MARGIN}" y="{MARGIN + 8}" font-family="sans-serif" font-size="14" font-weight="bold">Divided clocks after the rst_n release, '
                f'routed netlist, zero delay</text>']
        top = MARGIN + 20
        for title, release, scan_exit in releases_to_draw(trace):
            parts, bottom = panel(trace, title, release, scan_exit, top, arguments.before, arguments.after)
            body += parts
            top = bottom + 14
    except (OSError, ValueError, KeyError) as error:
        print(f"cannot draw {arguments.out}: {error}", file=sys.stderr)
        return 1

    footer = [
        f"Generated by scripts/draw_divided_clocks.py (make divided-clocks) from the waveform of seed {arguments.seed} "
        "of the divided-clock bench",
        f"on {arguments.netlist} (sha256 {digest}), zero delay. Edge n is the nth clk_fast rise after the rst_n release.",
        "Dots mark the divided rises and darker lines the clk_qtr rises.",
    ]
    for line in footer:
        top += 14
        body.append(f'<text x="{MARGIN}" y="{top}" font-family="sans-serif" font-size="11" fill="#444444">{escape(line)}</text>')
    height = top + MARGIN

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
           f'viewBox="0 0 {width} {height}">',
           f'<rect width="{width}" height="{height}" fill="white"/>'] + body + ["</svg>"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
