import argparse
import sys
from dataclasses import dataclass

import numpy as np

BIT_DEPTH = (8, 9, 9)
HALF = (128, 256, 256)
MAX_VALUE = (255, 511, 511)
LINE_WIDTH = 80
CODED_WIDTH = 81
GROUPS_PER_LINE = 27
CHUNK_BITS = 480
CHUNK_WORDS = 15
MUX_WORD_BITS = 48
MUX_WORDS_PER_LINE = 10
REFILL_LEVEL = 40
HISTORY_SIZE = 32
HISTORY_RESET = (0, 256, 256)

DEFAULT_THRESH = (256, 512, 768, 1024, 1280, 1536, 1792, 2048, 2304, 2560, 2816, 3072, 3328, 3584)
DEFAULT_MIN_QP = (0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9)
DEFAULT_MAX_QP = (2, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9, 10, 11, 12, 15)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# PICTURE PARAMETER SET

@dataclass
class Pps:
    slice_height: int = 8
    picture_height: int = 1080
    initial_qp: int = 4
    initial_fullness: int = 0
    rc_model_size: int = 4096
    tgt_offset_hi: int = 3
    tgt_offset_lo: int = 3
    flatness_enable: int = 1
    flatness_qp: int = 6
    block_pred_enable: int = 1
    thresh: tuple = DEFAULT_THRESH
    min_qp: tuple = DEFAULT_MIN_QP
    max_qp: tuple = DEFAULT_MAX_QP
    last_column: int = 23

    def registers(self):
        words = [
            (self.picture_height & 0x7FF) << 16 | (self.slice_height & 0x7FF),
            (self.initial_fullness & 0xFFFF) << 16 | (self.initial_qp & 0xF),
            (self.tgt_offset_lo & 0xF) << 20 | (self.tgt_offset_hi & 0xF) << 16 | (self.rc_model_size & 0xFFFF),
            (self.block_pred_enable & 1) << 8 | (self.flatness_qp & 0xF) << 4 | (self.flatness_enable & 1),
        ]
        for n in range(7):
            words.append((self.thresh[2 * n + 1] & 0xFFFF) << 16 | (self.thresh[2 * n] & 0xFFFF))
        for n in range(4):
            word = 0
            for i in range(4):
                index = 4 * n + i
                if index < 15:
                    word |= ((self.max_qp[index] & 0xF) << 4 | (self.min_qp[index] & 0xF)) << (8 * i)
            words.append(word)
        words.append(self.last_column & 0x1F)
        return words

    @classmethod
    def from_registers(cls, words):
        if len(words) != 16:
            raise ValueError("a parameter set is 16 registers, got %d" % len(words))
        thresh = []
        for n in range(7):
            thresh += [words[4 + n] & 0xFFFF, words[4 + n] >> 16 & 0xFFFF]
        min_qp = []
        max_qp = []
        for index in range(15):
            byte = words[11 + index // 4] >> (8 * (index % 4)) & 0xFF
            min_qp.append(byte & 0xF)
            max_qp.append(byte >> 4)
        return cls(
            slice_height=words[0] & 0x7FF,
            picture_height=words[0] >> 16 & 0x7FF,
            initial_qp=words[1] & 0xF,
            initial_fullness=words[1] >> 16 & 0xFFFF,
            rc_model_size=words[2] & 0xFFFF,
            tgt_offset_hi=words[2] >> 16 & 0xF,
            tgt_offset_lo=words[2] >> 20 & 0xF,
            flatness_enable=words[3] & 1,
            flatness_qp=words[3] >> 4 & 0xF,
            block_pred_enable=words[3] >> 8 & 1,
            thresh=tuple(thresh),
            min_qp=tuple(min_qp),
            max_qp=tuple(max_qp),
            last_column=words[15] & 0x1F,
        )

    def geometry_legal(self):
        return (self.slice_height >= 8 and self.slice_height % 8 == 0
                and 0 < self.picture_height <= 1080 and self.picture_height % self.slice_height == 0)


# SHARED STEPS

def group_budget(group):
    return 12 if group == GROUPS_PER_LINE - 1 else 18


def qlevels(qp):
    return (qp >> 1, (qp + 1) >> 1, (qp + 1) >> 1)


def max_sizes(levels):
    return tuple(BIT_DEPTH[c] - levels[c] for c in range(3))


def predicted_size(last_size, last_qlevel, qlevel, max_size):
    return clamp(last_size + last_qlevel - qlevel, 0, max_size)


def prefix_cap(component, max_size, pred_size):
    return max_size - pred_size + (1 if component == 0 else 0)


def residual_bits_needed(value):
    if value == 0:
        return 0
    return (value if value > 0 else ~value).bit_length() + 1


def required_size(residuals):
    return max(residual_bits_needed(r) for r in residuals)


def mmap_predict(cur, prev, x, half):
    if prev is None:
        return cur[x - 1] if x else half
    b = prev[x]
    if x == 0:
        return b
    a = cur[x - 1]
    c = prev[x - 1]
    return clamp(a + b - c, min(a, b), max(a, b))


def rate_control(pps, qp_used, fullness, bits, group):
    budget = group_budget(group)
    fullness = clamp(fullness + bits - budget, 0, pps.rc_model_size)
    level = sum(1 for t in pps.thresh if t <= fullness)
    qp = qp_used
    if bits - budget > pps.tgt_offset_hi:
        qp += 1
    elif bits - budget < -pps.tgt_offset_lo:
        qp -= 1
    qp = min(max(qp, pps.min_qp[level]), pps.max_qp[level])
    return qp, fullness


def push_history(history, pixels):
    return [pixels[2], pixels[1], pixels[0]] + history[:HISTORY_SIZE - 3]


def ycocg_to_rgb(y, co, cg):
    co -= 256
    cg -= 256
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return clamp(r, 0, 255), clamp(g, 0, 255), clamp(b, 0, 255)


def rgb_to_ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co + 256, cg + 256


# SUBSTREAMS

class BitFifo:
    def __init__(self):
        self.value = 0
        self.length = 0

    def push(self, word):
        self.value = self.value << MUX_WORD_BITS | word
        self.length += MUX_WORD_BITS

    def read(self, count):
        if count > self.length:
            raise RuntimeError("substream FIFO ran short")
        self.length -= count
        result = self.value >> self.length
        self.value &= (1 << self.length) - 1
        return result

    def read_signed(self, count):
        if count == 0:
            return 0
        value = self.read(count)
        return value - (1 << count) if value >> (count - 1) else value

    def count_ones(self, cap):
        # The terminating zero, when present, is consumed here too.
        count = 0
        while count < cap and self.read(1):
            count += 1
        return count


class MuxReader:
    def __init__(self, data, slice_height):
        self.data = data
        self.words = slice_height * MUX_WORDS_PER_LINE
        self.next = 0

    def word(self):
        index = self.next
        self.next += 1
        if index >= self.words:
            return 0
        return int.from_bytes(self.data[6 * index:6 * index + 6], "big")


# DECODER

def decode_slice(data, pps, trace=None):
    """Decode one slice (slice_height x 60 bytes) to lines of 81 (Y, Co, Cg) pixels."""
    height = pps.slice_height
    if len(data) != height * CHUNK_BITS // 8:
        raise ValueError("slice data must be %d bytes" % (height * CHUNK_BITS // 8))

    mux = MuxReader(data, height)
    fifos = [BitFifo(), BitFifo(), BitFifo()]
    for fifo in fifos:
        fifo.push(mux.word())

    qp = pps.initial_qp
    fullness = pps.initial_fullness
    last_size = [0, 0, 0]
    last_qlevel = [0, 0, 0]
    prev = None
    lines = []

    for line in range(height):
        cur = [[0] * CODED_WIDTH for _ in range(3)]
        history = [HISTORY_RESET] * HISTORY_SIZE
        block_pred = 0
        vector = 0

        for group in range(GROUPS_PER_LINE):
            x0 = 3 * group
            start = [fifo.length for fifo in fifos]

            # supergroup flags
            flat = 0
            if group % 4 == 0:
                block_pred = 0
                vector = 0
                if pps.flatness_enable:
                    flat = fifos[0].read(1)
                if group >= 4 and pps.block_pred_enable:
                    block_pred = fifos[0].read(1)
                    if block_pred:
                        vector = fifos[0].read(3)

            # The flat bit sets the qp of its own group only. The other groups of the supergroup
            # take qp from rate control.
            qp_used = pps.flatness_qp if flat else qp
            level = qlevels(qp_used)
            size_limit = max_sizes(level)
            pred = [predicted_size(last_size[c], last_qlevel[c], level[c], size_limit[c]) for c in range(3)]

            # Y prefix and ICH escape
            cap = prefix_cap(0, size_limit[0], pred[0])
            unary = fifos[0].count_ones(cap)
            ich = unary == cap
            sizes = [None, None, None]
            modes = [None, None, None]
            indices = None
            if ich:
                indices = [fifos[0].read(5) for _ in range(3)]
                pixels = [history[i] for i in indices]
                for i in range(3):
                    for c in range(3):
                        cur[c][x0 + i] = pixels[i][c]
            else:
                sizes[0] = pred[0] + unary
                residuals = [[fifos[0].read_signed(sizes[0]) for _ in range(3)], None, None]
                for c in (1, 2):
                    cap = prefix_cap(c, size_limit[c], pred[c])
                    unary = fifos[c].count_ones(cap)
                    sizes[c] = pred[c] + unary
                    residuals[c] = [fifos[c].read_signed(sizes[c]) for _ in range(3)]

                # reconstruction
                for c in range(3):
                    plane = cur[c]
                    if sizes[c] == size_limit[c]:
                        modes[c] = "midpoint"
                    elif block_pred:
                        modes[c] = "block"
                    else:
                        modes[c] = "mmap"
                    for i in range(3):
                        x = x0 + i
                        if modes[c] == "midpoint":
                            predictor = HALF[c]
                        elif modes[c] == "block":
                            predictor = plane[x - vector - 3]
                        else:
                            predictor = mmap_predict(plane, prev[c] if prev else None, x, HALF[c])
                        plane[x] = clamp(predictor + (residuals[c][i] << level[c]), 0, MAX_VALUE[c])
                    last_size[c] = required_size(residuals[c])
                    last_qlevel[c] = level[c]
                pixels = [(cur[0][x0 + i], cur[1][x0 + i], cur[2][x0 + i]) for i in range(3)]

            bits = sum(start[k] - fifos[k].length for k in range(3))
            qp, fullness = rate_control(pps, qp_used, fullness, bits, group)
            history = push_history(history, pixels)

            for k in range(3):
                if fifos[k].length < REFILL_LEVEL:
                    fifos[k].push(mux.word())

            if trace is not None:
                trace.append({
                    "line": line, "group": group, "qp": qp_used, "flat": flat,
                    "block_pred": block_pred, "vector": vector if block_pred else None,
                    "ich": ich, "indices": indices, "pred_size": pred, "size": sizes,
                    "modes": modes, "bits": bits, "fullness": fullness, "next_qp": qp,
                    "words_requested": mux.next,
                })

        lines.append([(cur[0][x], cur[1][x], cur[2][x]) for x in range(CODED_WIDTH)])
        prev = cur
    return lines


def decode_frame(stream, pps, trace=None):
    """Decode a column frame to an array of picture_height x 80 RGB pixels."""
    height = pps.slice_height
    slice_bytes = height * CHUNK_BITS // 8
    rows = pps.picture_height // height
    if len(stream) < rows * slice_bytes:
        raise ValueError("stream is shorter than the picture")
    picture = np.zeros((pps.picture_height, LINE_WIDTH, 3), dtype=np.uint8)
    for row in range(rows):
        row_trace = [] if trace is not None else None
        lines = decode_slice(stream[row * slice_bytes:(row + 1) * slice_bytes], pps, row_trace)
        if trace is not None:
            for entry in row_trace:
                entry["row"] = row
            trace.extend(row_trace)
        for line, pixels in enumerate(lines):
            for x in range(LINE_WIDTH):
                picture[row * height + line, x] = ycocg_to_rgb(*pixels[x])
    return picture


# TRACE CLI

def main(argv=None):
    from model import casefiles
    parser = argparse.ArgumentParser(description="Decode a case folder and print the group trace.")
    parser.add_argument("case", help="case folder holding pps.hex and stream.hex")
    parser.add_argument("--row", type=int, default=None, help="print only this slice row")
    args = parser.parse_args(argv)
    pps = casefiles.read_pps(args.case)
    stream = casefiles.read_stream(args.case)
    trace = []
    decode_frame(stream, pps, trace)
    for entry in trace:
        if args.row is not None and entry["row"] != args.row:
            continue
        sizes = "ich %s" % entry["indices"] if entry["ich"] else \
            "size %s %s" % (entry["size"], "/".join(entry["modes"]))
        print("row %d line %d group %2d qp %2d flat %d bp %d vec %s pred %s %s bits %d full %d words %d" % (
            entry["row"], entry["line"], entry["group"], entry["qp"], entry["flat"], entry["block_pred"],
            entry["vector"], entry["pred_size"], sizes, entry["bits"], entry["fullness"],
            entry["words_requested"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
