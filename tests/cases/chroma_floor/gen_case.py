import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(FOLDER))))

from model.casefiles import write_case  # noqa: E402
from model.dsc import (  # noqa: E402
    CHUNK_BITS, HALF, LINE_WIDTH, Pps, decode_frame, decode_slice, mmap_predict,
    qlevels, ycocg_to_rgb, rgb_to_ycocg,
)
from model.encoder import SliceEncoder, picture_to_lines  # noqa: E402

# qp held at 0 by the range tables, so that every group but a flat one codes its pixels exactly.
# A flat group takes qp 7, where chroma residuals count in steps of 16.
PPS = Pps(
    slice_height=8,
    picture_height=8,
    initial_qp=0,
    flatness_enable=1,
    flatness_qp=7,
    block_pred_enable=0,
    min_qp=(0,) * 15,
    max_qp=(0,) * 15,
    last_column=0,
)

# One run of low chroma a line: (component, lane, supergroup). Lane k is pixel 3g + k of a group.
RUNS = (
    (2, 2, 1), (2, 1, 2), (2, 0, 3),
    (1, 2, 4), (1, 1, 5), (1, 0, 6),
    (2, 2, 3), (2, 2, 5),
)

# The run's component is 12 up to the lane's pixel of the flat group, which predicts it from 12.
# A target of 2 quantizes to a residual of -1, and 12 - 16 is clamped to 0. Luma 128 keeps the
# output pixel apart from that of any other stored value.
LUMA = 128
BASE = 12
LOW = 2

# The step from mid-grey to BASE is split over the line's first two pixels. A residual of
# -244 would need 9 bits, the largest size, and hold the component in midpoint prediction,
# which can never go below 0.
START = 140


def pixel(component, value):
    chroma = [HALF[1], HALF[2]]
    chroma[component - 1] = value
    rgb = ycocg_to_rgb(LUMA, *chroma)
    if rgb_to_ycocg(*rgb) != (LUMA, chroma[0], chroma[1]):
        raise SystemExit("(%d, %d, %d) is outside RGB" % (LUMA, chroma[0], chroma[1]))
    return rgb


def picture():
    lines = np.zeros((PPS.picture_height, LINE_WIDTH, 3), dtype=np.uint8)
    for line, (component, lane, supergroup) in enumerate(RUNS):
        lines[line] = pixel(component, BASE)
        lines[line, 0] = pixel(component, START)
        lines[line, 12 * supergroup + lane:12 * supergroup + 9] = pixel(component, LOW)
    return lines


class FloorEncoder(SliceEncoder):
    """Codes the supergroup where a run of low chroma starts as flat, and no other."""

    def _options(self, line_pixels, supergroup):
        start = 12 * supergroup
        low = any(LOW in value[1:] for value in line_pixels[start:start + 3])
        return [(1, None)] if low else [(0, None)]


def floors(stream):
    """Pixels whose chroma sum went below 0: the value is 0 and the prediction is off the residual grid."""
    found = []
    slice_bytes = PPS.slice_height * CHUNK_BITS // 8
    for row in range(PPS.picture_height // PPS.slice_height):
        trace = []
        lines = decode_slice(stream[row * slice_bytes:(row + 1) * slice_bytes], PPS, trace)
        planes = [[[pixels[x][c] for x in range(len(pixels))] for pixels in lines] for c in range(3)]
        for entry in trace:
            if entry["ich"]:
                continue
            line = entry["line"]
            for c in (1, 2):
                step = 1 << qlevels(entry["qp"])[c]
                cur = planes[c][line]
                prev = planes[c][line - 1] if line else None
                for lane in range(3):
                    x = 3 * entry["group"] + lane
                    if entry["modes"][c] == "midpoint":
                        prediction = HALF[c]
                    elif entry["modes"][c] == "block":
                        prediction = cur[x - entry["vector"] - 3]
                    else:
                        prediction = mmap_predict(cur, prev, x, HALF[c])
                    if cur[x] == 0 and prediction % step:
                        found.append((row * PPS.slice_height + line, x, c, lane, prediction, lines[line][x]))
    return found


def stands_out(value, component):
    """True if the pixel's RGB changes whatever other value the clamped component took."""
    output = ycocg_to_rgb(*value)
    for other in range(1, 512):
        changed = list(value)
        changed[component] = other
        if ycocg_to_rgb(*changed) == output:
            return False
    return True


def main():
    stream, tracked, _ = FloorEncoder(PPS).encode(picture_to_lines(picture()))
    decoded = decode_frame(stream, PPS)
    output = np.array([[ycocg_to_rgb(*value) for value in line[:LINE_WIDTH]] for line in tracked])
    if not np.array_equal(decoded, output):
        raise SystemExit("the model's decoder does not reproduce the encoder's output")

    found = floors(stream)
    for line, x, c, lane, prediction, value in found:
        print("line %d x %2d lane %d %s: prediction %d, clamped to 0, pixel %s" % (
            line, x, lane, "Co" if c == 1 else "Cg", prediction, value))
        if not stands_out(value, c):
            raise SystemExit("line %d x %d: another value of the component gives the same RGB" % (line, x))
    for line, (component, lane, supergroup) in enumerate(RUNS):
        x = 12 * supergroup + lane
        if not any(hit[:3] == (line, x, component) for hit in found):
            raise SystemExit("line %d: no clamp at x %d" % (line, x))

    write_case(FOLDER, PPS, stream, decoded)
    return 0


if __name__ == "__main__":
    sys.exit(main())
